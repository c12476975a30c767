#!/usr/bin/env python3
"""Track pages swapped in at the edge where the reference model last takes them, and the held update's worst case.

Cases are planned on the reference model, written into the work folder and run on the locked testbench.
"""
import argparse
import contextlib
import io
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/cases"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases as cases  # noqa: E402
import bsp_model  # noqa: E402
from scan_shift import KIT_FILES  # noqa: E402

SL = cases.SL
OFFSETS = (-2, -1, 0, 1, 2, 3)


class Fail(Exception):
    pass


def track_start(run):
    kp, ki = cases.recommended_gains()
    run.start()
    run.idle(8)
    run.write(cases.KP, kp)
    run.write(cases.KI, ki)
    run.write(cases.TRACK_AZ, 0xF000)
    run.write(cases.TRACK_EL, 0x0C00)
    run.write(cases.CTRL, 2)
    run.flush()


def words(rng):
    return cases.plane_wave(0x0000, 0x0000, 50, 2.0, rng)


def until_issue(run, rng):
    """Vectors until the loop filter issues steering, then idle edges until the model holds it."""
    issued = len(run.model.steering)
    while len(run.model.steering) == issued:
        if run.probe(80).model.steering[issued:]:
            run.idle(1)
        else:
            run.vector(words(rng))


def first_use(run, samples):
    swaps = len(run.model.swaps)
    return len(run.probe(2, plan=lambda ahead: ahead.edge(1, 0, 1, 0, samples[0])).model.swaps) > swaps


def last_swap_edge(run, samples):
    """The last edge at which channel 0 of the next vector can enter and still be formed with the waiting page."""
    swaps = len(run.model.swaps)
    ahead = run.probe(300)
    ready = ahead.model.rebuilds[-1].ready
    if ready is None:
        raise Fail(f"the model's rebuild from edge {ahead.model.rebuilds[-1].start} did not end")
    taken = []
    for start in range(max(run.now, ready - 12), ready + 12):
        def plan(ahead, start=start):
            ahead.idle(start - ahead.now)
            ahead.edge(1, 0, 1, 0, samples[0])
        if len(run.probe(4, plan=plan).model.swaps) > swaps:
            taken.append(start)
    if not taken:
        raise Fail(f"no start edge near the model's ready edge {ready} swaps the page in")
    # channel 0 is sent at or after the first edge that takes the page, so the last edge that misses it
    # is one before that
    return taken[0] - 1


def swap_edge(run, rng, offsets):
    """Channel 0 of the vector after each loop update sent at the given edges after the last one at which the
    model misses its page."""
    track_start(run)
    edges = []
    for offset in offsets:
        until_issue(run, rng)
        samples = words(rng)
        missed = last_swap_edge(run, samples)
        run.idle(missed + offset - run.now)
        edges.append(run.now - missed)
        run.vector(samples)
    cases.traffic(run, rng, 3, (0x0000, 0x0000))
    return edges


def held_update(run, rng):
    """A CTRL track command issued at the last edge before the vector's end that keeps its loop filter update,
    so that the update is held behind the command's rebuild, with the later vectors at full rate."""
    track_start(run)
    worst = []
    for _ in range(1):
        until_issue(run, rng)
        samples = words(rng)
        while not first_use(run, samples):
            run.vector(words(rng))
        placed = None
        # the command's data word in a free edge before channel 31, latest first, where the model still
        # keeps the loop update of the vector and holds it behind the command's page
        for slot in range(1, SL - 1):
            def plan(ahead, slot=slot):
                for channel, word in enumerate(samples):
                    ahead.edge(1, 0, int(channel == 0), int(channel == 31), word)
                    if channel == 30:
                        ahead.idle(SL - 1 - slot - 1)
                        ahead.edge(1, 1, 0, 0, cases.CTRL)
                        ahead.edge(1, 1, 0, 0, 2)
                        ahead.idle(slot - 1)
                    elif channel < 31:
                        ahead.idle(SL - 1)
            updates = len(run.model.filter_updates)
            ahead = run.probe(400, plan=plan)
            kept = ahead.model.filter_updates[updates:]
            if kept and any(r.start < kept[0].cycle < (r.ready or 1 << 30) for r in ahead.model.rebuilds):
                placed = slot
                break
        if placed is None:
            raise Fail(f"no edge before channel 31 at edge {run.now} holds the loop update")
        for channel, word in enumerate(samples):
            run.edge(1, 0, int(channel == 0), int(channel == 31), word)
            if channel == 30:
                run.idle(SL - 1 - placed - 1)
                run.edge(1, 1, 0, 0, cases.CTRL)
                run.edge(1, 1, 0, 0, 2)
                run.idle(placed - 1)
            elif channel < 31:
                run.idle(SL - 1)
        worst.append(placed)
        for _ in range(5):
            run.vector(words(rng))
    cases.traffic(run, rng, 3, (0x0000, 0x0000))
    return worst


CASES = {f"swap_edge_{offset + 2}": (lambda run, rng, offset=offset: swap_edge(run, rng, [offset] * 2), 11)
         for offset in OFFSETS}
CASES["held_update"] = (held_update, 12)


def plan(work, names):
    folder = work / "tests/cases"
    folder.mkdir(parents=True, exist_ok=True)
    cases.OUT = str(folder)
    for name in names:
        build, seed = CASES[name]
        run = cases.Run(name)
        rng = np.random.default_rng(seed)
        with contextlib.redirect_stdout(io.StringIO()):
            detail = build(run, rng)
        run.updates = cases.loop_updates(run)
        if not run.updates:
            raise Fail(f"{name}: the model made no loop update to measure")
        with contextlib.redirect_stdout(io.StringIO()):
            run.finish()
        spans = [first - error for error, first in run.updates]
        print(f"plan {name}: model rebuild {bsp_model.REBUILD_EDGES} edges, {run.now} edges, {detail}, "
              f"updates in use after {min(spans)} to {max(spans)} vectors")


def simulate(work, names, copy):
    design = json.loads((ROOT / "designs/bsp_top.json").read_text())["files"]
    altered = {}
    if copy:
        altered = {path.name: path.resolve() for path in Path(copy).iterdir()}
        unused = set(altered) - {Path(path).name for path in design}
        if not altered or unused:
            raise Fail(f"{copy}: altered files {sorted(unused) or 'none'} replace no source")
    files = [str(path) for path in KIT_FILES]
    files += [str(altered.get(Path(path).name, ROOT / path)) for path in design]
    files.append(str(ROOT / "tb/bsp_top_tb.sv"))
    for path in files:
        if not Path(path).is_file():
            raise Fail(f"missing input {path}")
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    if not os.environ.get("SIM_NETLIST"):
        raise Fail("SIM_NETLIST, the simulator's command line, is not set")
    results = {}
    for name in names:
        log = work / f"{name}.log"
        command = os.environ["SIM_NETLIST"].split() + ["bsp_top_tb", "-f", "files.f", f"+test={name}"]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=3600).returncode
        text = log.read_text(errors="replace")
        for line in re.findall(r"^(?:MISMATCH|FIGURE|BENCH).*$", text, re.M)[:6]:
            print(f"  {name}: {line}")
        if status == 0 and re.search(r"^BENCH PASS$", text, re.M):
            results[name] = "pass"
        elif re.search(r"^BENCH FAIL \d+ mismatches$", text, re.M):
            results[name] = "fail"
        else:
            raise Fail(f"{name}: the bench did not run to its verdict (exit {status}), see {log}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases", nargs="+", default=list(CASES), choices=list(CASES))
    parser.add_argument("--rebuild-edges", type=int, help="the model's rebuild length in edges, if not its own")
    parser.add_argument("--copy", help="a folder of altered files, each in place of the source of its name")
    parser.add_argument("--must-fail", action="store_true")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.rebuild_edges:
        bsp_model.REBUILD_EDGES = args.rebuild_edges
    try:
        plan(work, args.cases)
        results = simulate(work, args.cases, args.copy)
    except (Fail, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL: {error}")
    failed = sorted(name for name, result in results.items() if result == "fail")
    what = f"copy {Path(args.copy).name}" if args.copy else "RTL"
    if args.must_fail:
        if not failed:
            sys.exit(f"FAIL: the {what} was not caught")
        print(f"caught {what}: {' '.join(failed)}")
    elif failed:
        sys.exit(f"FAIL: {' '.join(failed)} on the {what}, see {work}")
    else:
        print(f"swap edges: pass on the {what}, {' '.join(args.cases)}")


if __name__ == "__main__":
    main()
