#!/usr/bin/env python3
"""Counts of the top's RTL at and past 255, held to the interface manual's rules from the design's own edges.

The stimulus is planned on the reference model, and the model's read responses that differ are listed.
"""
import argparse
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/cases"))

import gen_cases as cases  # noqa: E402

sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import KIT_FILES  # noqa: E402

COUNTS = ["early", "malformed", "read drops", "status drops", "peak drops", "frames"]
EARLY, MALFORMED, READ_DROPS, STATUS_DROPS, PEAK_DROPS, FRAMES = range(6)
FIELDS = {0x65: (EARLY, MALFORMED), 0x66: (READ_DROPS, STATUS_DROPS), 0x67: (PEAK_DROPS, FRAMES)}
SL = cases.SL


class Fail(Exception):
    pass


# stimulus

def rx_errors(run):
    """An early and a malformed word in every 2 * SL edges, RX_ERRORS read in the free edges beside
    the 253rd to 257th of each."""
    words = cases.plane_wave(0x0200, 0x0100, 40)
    model = run.model

    def word(channel, first):
        run.edge(1, 0, first, 0, words[channel])

    def spare(read):
        if read:
            run.edge(1, 1, 0, 0, 0x8000 | cases.RX_ERRORS)
        else:
            run.idle(1)

    for _ in range(258):
        near_early = 252 <= model.rx_early <= 256
        near_malformed = 252 <= model.rx_malformed <= 256
        word(0, 1)
        spare(near_early)
        word(1, 0)
        for index in range(SL - 3):
            spare((index == 0 and near_early) or (index == SL - 4 and near_malformed))
        word(1, 0)
        spare(near_malformed)
        run.idle(SL - 2)
    run.idle(SL)
    run.read(cases.RX_ERRORS, now=True)
    run.idle(8)


def quiet(model):
    return model.writer is None and not any(model.waiting.values())


def hold_fifo(run, words):
    """The report FIFO at exactly `words`, with rpt_ready low and nothing waiting or being written."""
    model = run.model
    run.set(rpt_ready=0)
    for _ in range(400):
        if not quiet(model):
            run.idle(1)
        elif len(model.fifo) == words:
            run.idle(2)
            if quiet(model) and len(model.fifo) == words:
                return
        elif len(model.fifo) < words - 1:
            run.edge(1, 1, 0, 0, 0x8000 | cases.SCAN_DAZ)
        elif model.committed:
            run.set(rpt_ready=1)
            run.edge()
            run.set(rpt_ready=0)
        else:
            run.idle(1)
    raise Fail(f"the FIFO not held at {words} words by edge {run.now}")


def status_drop_edge(run, edges=12):
    """The edge at which a probe drops the waiting status request, with the inputs held."""
    ahead = run.probe(0)
    for _ in range(edges):
        waiting = ahead.model.waiting["status"]
        ahead.edge()
        if waiting and not ahead.model.waiting["status"] and ahead.model.writer is None:
            return ahead.now - 1
    raise Fail(f"no status drop within {edges} edges of {run.now}")


def rpt_drops(run):
    """Status messages and read responses dropped for want of room, RPT_DROPS read with its header at
    the edges of their 254th to 257th drops."""
    model = run.model

    # With 16 words every status message drops. With 14 the status message drops and the read of
    # RPT_DROPS whose header enters at the drop's edge fits.
    number = model.drops_status
    while number < 257:
        near = number >= 253
        hold_fifo(run, 14 if near else 16)
        before = model.drops_status
        run.edge(1, 1, 0, 0, cases.STATUS_REQ)
        run.edge(1, 1, 0, 0, 0x0000)
        if near:
            drop = status_drop_edge(run)
            run.idle(drop - 1 - run.now)
            run.edge(1, 1, 0, 0, 0x8000 | cases.RPT_DROPS)
        run.idle(6)
        number += 1
        if model.drops_status != min(before + 1, 255) or len(model.fifo) != 16:
            raise Fail(f"status drop {number} not made by edge {run.now}")

    # With 15 words a waiting read drops. The read of RPT_DROPS whose header enters at that edge is
    # taken, and a word that leaves at the same edge makes room for its response at the next.
    number = model.drops_read
    while number < 257:
        near = number >= 253
        hold_fifo(run, 15 if near else 16)
        before = model.drops_read
        answered = len(model.messages["read"])
        run.edge(1, 1, 0, 0, 0x8000 | cases.SCAN_DAZ)
        if near:
            run.edge(1, 1, 0, 0, 0x8000 | cases.RPT_DROPS)
            run.set(rpt_ready=1)
            run.edge()
            run.set(rpt_ready=0)
        run.idle(5)
        number += 1
        if model.drops_read != min(before + 1, 255) or len(model.messages["read"]) != answered + int(near):
            raise Fail(f"read drop {number} not made by edge {run.now}")

    run.set(rpt_ready=1)
    run.idle(30)
    run.read(cases.RPT_DROPS, now=True)
    run.idle(8)


def reset_in_traffic(run):
    """rst_n with messages waiting in the FIFO and a vector begun; reads from the first edge that takes a word."""
    run.set(rpt_ready=0)
    run.read(cases.SCAN_DAZ, now=True)
    run.write(cases.STATUS_REQ, 0, now=True)
    run.edge(1, 0, 1, 0, 0x1234)
    run.idle(2)
    run.reset(3)
    run.set(rpt_ready=1)
    run.edge(1, 1, 0, 0, 0x8000 | cases.RPT_DROPS)
    run.idle(1)
    for address in (cases.RX_ERRORS, cases.RPT_DROPS, cases.ACQ_STATUS):
        run.edge(1, 1, 0, 0, 0x8000 | address)
        run.idle(2)
    run.idle(40)


def peak_drops(run, rng):
    """Peak reports dropped until the region's count passes 256, ACQ_STATUS read with its header at
    the edges around the 254th to 257th drops, then a power cycle with reads around the release."""
    model = run.model
    target = (0x0800, 0x2000)
    cases.configure_scan(run, steps=1, dwell=cases.DMIN)
    run.write(cases.CTRL, 1)
    run.flush()
    for _ in range(3):
        cases.traffic(run, rng, 1, target)
    hold_fifo(run, 16)
    frames, reports, drops = model.region_frames, len(model.messages["peak"]), model.region_peak_drops

    def dropped():
        return drops + model.region_frames - frames - (len(model.messages["peak"]) - reports)

    def next_search(edges):
        ahead = run.probe(0)
        searched = ahead.model.region_frames
        for _ in range(edges):
            ahead.edge()
            if ahead.model.region_frames != searched:
                return ahead.now - 1
        return None

    while dropped() < 250:
        cases.traffic(run, rng, 1, target)
    while (search := next_search(400)) is not None:
        run.idle(search + 6 - run.now)
    if dropped() != model.region_peak_drops:
        raise Fail(f"{model.region_peak_drops} peak drops counted by the model, {dropped()} made")

    # One vector a frame, its search alone in the run. With the search ending at D, the frame counts at D,
    # the report drops at D + 1 and the drop counts at D + 2; ACQ_STATUS is read at D + 1 and D + 2, or
    # at D + 2 and D + 4.
    while dropped() < 257:
        before = dropped()
        hold_fifo(run, 12)
        run.vector(cases.plane_wave(*target, 50, 2.0, rng))
        search = next_search(1000)
        if search is None:
            raise Fail(f"no search within 1000 edges of {run.now}")
        if before + 1 >= 254:
            for entry in [search + 1, search + 2] if before % 2 else [search + 2, search + 4]:
                run.idle(entry - 1 - run.now)
                run.edge(1, 1, 0, 0, 0x8000 | cases.ACQ_STATUS)
        run.idle(search + 10 - run.now)
        if dropped() != before + 1 or model.region_peak_drops != min(before + 1, 255):
            raise Fail(f"peak drop {before + 1} not made by edge {run.now}")

    # drained, then the region off and on again with reads under the clamps and around the release
    run.set(rpt_ready=1)
    run.idle(60)
    run.read(cases.ACQ_STATUS, now=True)
    run.idle(8)
    run.set(acq_pwr_on=0)
    run.idle(40)
    run.read(cases.ACQ_STATUS, now=True)
    run.idle(8)
    release = cases.region_release(run)
    run.set(acq_pwr_on=1)
    run.idle(release - 3 - run.now)
    for _ in range(3):
        run.edge(1, 1, 0, 0, 0x8000 | cases.ACQ_STATUS)
        run.idle(1)
    for _ in range(4):
        cases.traffic(run, rng, 1, target)
    run.read(cases.ACQ_STATUS, now=True)
    run.idle(8)


def blocked_frame(run, rng):
    """A frame whose search ends while the region's previous report is still being written.

    Reads every second edge hold the previous report back, since a read response goes first, and stop
    eight edges before the search ends, so that the report is granted and its nine words span that edge.
    ACQ_STATUS is read between the end of the search and the request of its report.
    """
    feed = cases.Feed(rng, (0x0800, 0x2000))
    feed.ready = 1
    run.set(rpt_ready=1)
    for _ in range(2 * (32 * SL + 1)):
        feed.edge(run)
    ahead = run.probe(0)
    ahead_feed = cases.copy.deepcopy(feed)
    searches = []
    while len(searches) < 2:
        searched = ahead.model.region_frames
        ahead_feed.edge(ahead)
        if ahead.model.region_frames != searched:
            searches.append(ahead.now - 1)
    first, second = searches
    last = -10
    while run.now < second + 12:
        entry = run.now + 1
        free = feed.peek() is None
        upcoming = feed.slots[1] if len(feed.slots) > 1 else 1
        due = first <= entry <= second - 8 and (entry - last >= 2 or upcoming is not None)
        if free and (due or entry in (second + 2, second + 3) and last < second):
            feed.edge(run, 0x8000 | cases.ACQ_STATUS)
            last = entry
        else:
            feed.edge(run)
    for _ in range(32 * SL):
        feed.edge(run)
    while feed.slots:
        feed.edge(run)


def starved_report(run, rng):
    """Reads every second edge for two frames, so that a search ends while the previous report still
    waits for its grant."""
    feed = cases.Feed(rng, (0x0800, 0x2000))
    feed.ready = 1
    run.set(rpt_ready=1)
    for _ in range(32 * SL + 1):
        feed.edge(run)
    last = -10
    end = run.now + 2 * (32 * SL + 1)
    while run.now < end:
        entry = run.now + 1
        upcoming = feed.slots[1] if len(feed.slots) > 1 else 1
        if feed.peek() is None and (entry - last >= 2 or upcoming is not None):
            feed.edge(run, 0x8000 | cases.SCAN_DAZ)
            last = entry
        else:
            feed.edge(run)
    for _ in range(32 * SL):
        feed.edge(run)
    while feed.slots:
        feed.edge(run)
    run.read(cases.ACQ_STATUS, now=True)
    run.idle(8)


def plan(work, starved):
    rng = np.random.default_rng(23)
    run = cases.Run("count_edges")
    run.start()
    run.idle(24)
    rx_errors(run)
    rpt_drops(run)
    peak_drops(run, rng)
    blocked_frame(run, rng)
    if starved:
        starved_report(run, rng)
    reset_in_traffic(run)
    run.set(rpt_ready=1)
    run.idle(60)
    cases.OUT = str(work)
    run.write_files(optional_tail=0)
    rows = sum(1 for line in (work / "count_edges.stim.hex").read_text().splitlines() if not line.startswith("//"))
    return run, rows


# simulation

def simulate(work, rows, files):
    if not os.environ.get("SIM_NETLIST"):
        raise Fail("SIM_NETLIST, the simulator's command line, is not set")
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    log = work / "counts.log"
    command = os.environ["SIM_NETLIST"].split() + [
        "count_edges_tb", "-f", str(work / "files.f"), f"+stim={work / 'count_edges.stim.hex'}", f"+log={log}",
        f"+rows={rows}"]
    with open(work / "sim.log", "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600).returncode
    text = (work / "sim.log").read_text(errors="replace")
    if status != 0 or "COUNTS DONE" not in text or not log.is_file():
        raise Fail(f"simulation did not finish (exit {status}), see {work / 'sim.log'}")
    return log.read_text().splitlines()


# rules

def check(lines):
    """Problems found, the design's read responses in order, and the figures of the run."""
    held = {index: [] for index in range(6)}
    events = {index: [] for index in range(6)}
    resets, region_resets, taken, words, clamp, requests, lasts, grants = set(), set(), [], [], [], [], [], []
    end = None
    for line in lines:
        kind, *fields = line.split()
        if kind == "V":
            held[int(fields[1])].append((int(fields[0]), int(fields[2]) if fields[2].isdigit() else None))
        elif kind == "E":
            events[int(fields[1])].append(int(fields[0]))
        elif kind == "R":
            resets.add(int(fields[0]))
        elif kind == "Z":
            region_resets.add(int(fields[0]))
        elif kind == "T":
            taken.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
        elif kind == "W":
            words.append((int(fields[0]), int(fields[1], 16), int(fields[2])))
        elif kind == "P":
            requests.append(int(fields[0]))
        elif kind == "L":
            lasts.append(int(fields[0]))
        elif kind == "G":
            grants.append(int(fields[0]))
        elif kind == "K":
            clamp.append((int(fields[0]), fields[1] == "1"))
        elif kind == "END":
            end = int(fields[0])
    if end is None:
        raise Fail("the log has no end")

    def before(timeline, edge):
        value = None
        for at, level in timeline:
            if at > edge:
                break
            value = level
        return value

    problems = []

    # Each count against its own events and resets, edge by edge: an event at edge k shows from k + 1,
    # the top's reset clears its counts at once, and the region's reset at its next edge.
    for index in range(6):
        hits = set(events[index])
        changes = dict(held[index])
        expected = value = None
        for edge in range(end):
            value = changes.get(edge, value)
            if index < PEAK_DROPS and edge in resets:
                expected = 0
            if expected is None or value is None:
                expected = value
            elif value != expected:
                if len(problems) < 30:
                    problems.append(f"{COUNTS[index]} holds {value} before edge {edge}, its events give {expected}")
                expected = value
            if index >= PEAK_DROPS and edge in region_resets:
                expected = 0
            elif edge in hits and expected is not None:
                expected = (expected + 1) % 256 if index == FRAMES else min(expected + 1, 255)

    # a read takes the value held just before its header's edge, and ACQ_STATUS is 0 under the clamps
    for edge, address, data in taken:
        if address not in FIELDS:
            continue
        high, low = FIELDS[address]
        want = (before(held[high], edge) or 0) << 8 | (before(held[low], edge) or 0)
        if address == 0x67 and not before(clamp, edge):
            want = 0
        if data != want:
            problems.append(f"read of {address:02x} at edge {edge} took {data:04x}, the rule gives {want:04x}")

    # the responses on the port, in order, are reads that were taken
    responses = []
    for index, (edge, word, last) in enumerate(words):
        if word >> 28 == 3 and index + 1 < len(words) and words[index + 1][2] == 1:
            responses.append((edge, word & 0xFF, words[index + 1][1] & 0xFFFF))
    pending = [(address, data) for _, address, data in taken]
    for edge, address, data in responses:
        while pending and pending[0] != (address, data):
            pending.pop(0)
        if not pending:
            problems.append(f"response {address:02x} {data:04x} at edge {edge} was never taken")
            break
        pending.pop(0)

    # what the run has to have shown, so that a passing run means something
    def taken_at(address, edge):
        return any(at == edge and a == address for at, a, _ in taken)

    for index, address in ((READ_DROPS, 0x66), (STATUS_DROPS, 0x66), (PEAK_DROPS, 0x67)):
        if len(events[index]) < 257:
            problems.append(f"{COUNTS[index]}: {len(events[index])} events, not 257")
            continue
        for number in (254, 255, 256, 257):
            if not taken_at(address, events[index][number - 1]):
                problems.append(f"{COUNTS[index]}: no read taken at the edge of event {number}")
    for index in (EARLY, MALFORMED):
        if len(events[index]) < 257:
            problems.append(f"{COUNTS[index]}: {len(events[index])} events, not 257")
            continue
        for number in (254, 255, 256):
            at = events[index][number - 1]
            if not (taken_at(0x65, at - 1) and taken_at(0x65, at + 1)):
                problems.append(f"{COUNTS[index]}: no reads taken beside event {number}")
    for address in FIELDS:
        after = [edge for edge, a, data in taken if a == address and any(r < edge for r in resets)
                 and data == 0 and edge - max(r for r in resets if r < edge) <= 12]
        if not after:
            problems.append(f"no read of {address:02x} within 12 edges of a reset returning 0")
    if not any(data >> 8 == 255 for _, a, data in taken if a == 0x67) or not any(
            before(clamp, edge) is False for edge, a, _ in taken if a == 0x67):
        problems.append("ACQ_STATUS not read at 255 and under the clamps")
    # A frame counts when its search ends, and its report is requested at that edge, or at the last word
    # of a report that the region is still writing then.
    blocked = 0
    for done in events[FRAMES]:
        request = next((edge for edge in requests if edge >= done), None)
        last = next((edge for edge in lasts if edge >= done), None)
        if request == done:
            continue
        if request is None or request != last:
            problems.append(f"the search that ended at edge {done} requested its report at {request}, "
                            f"not then or at the last word of the report being written ({last})")
            continue
        blocked += 1
        if not any(done < edge <= request for edge, address, _ in taken if address == 0x67):
            problems.append(f"ACQ_STATUS not read between the search's end at {done} and its request at {request}")
    if not blocked:
        problems.append("no search ended while a report was being written")
    # Every search's report is granted or counted as dropped, unless the clamps engage or the region is
    # reset while it waits.
    happenings = sorted([(edge, 0, "grant") for edge in grants] + [(edge, 0, "drop") for edge in events[PEAK_DROPS]]
                        + [(edge, 0, "clear") for edge in region_resets]
                        + [(edge, 0, "clear") for edge, released in clamp if not released]
                        + [(edge, 1, "search") for edge in events[FRAMES]])
    waiting = None
    for edge, _, what in happenings:
        if what == "search":
            if waiting is not None:
                problems.append(f"the report of the search at edge {waiting} was neither granted nor counted as "
                                f"dropped before the search at {edge} replaced it")
            waiting = edge
        else:
            waiting = None
    figures = {COUNTS[index]: len(events[index]) for index in range(6)}
    figures["deferred requests"] = blocked
    return problems, responses, figures


def compare_model(run, responses, kind):
    """A model's read responses on the same stimulus against the design's, in order."""
    model = kind(cases.U)
    for inputs in run.edges:
        model.step(dict(inputs))
    delivered = model.transfers
    expected = [(word & 0xFF, delivered[index + 1][1] & 0xFFFF) for index, (_, word, last) in enumerate(delivered)
                if word >> 28 == 3 and not last and index + 1 < len(delivered) and delivered[index + 1][2]]
    design = [(address, data, edge) for edge, address, data in responses]
    differences = []
    for (address, want), (other, data, edge) in zip(expected, design):
        if address != other:
            differences.append(f"the model answers {address:02x} where the design answers {other:02x} at edge {edge}")
            break
        if want != data:
            differences.append(f"{address:02x} at edge {edge}: model {want:04x}, design {data:04x}")
    if len(expected) != len(design):
        differences.append(f"model {len(expected)} read responses, design {len(design)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", nargs="+", required=True, help="the top's RTL, package first")
    parser.add_argument("--copy", help="a folder of altered files, each in place of the source of its name")
    parser.add_argument("--must-fail", action="store_true")
    parser.add_argument("--model-agrees", action="store_true", help="a difference from the model fails too")
    parser.add_argument("--starved", action="store_true", help="a search that ends while the previous report waits")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = [str(path) for path in KIT_FILES] + list(args.design)
    if args.copy:
        altered = {path.name: path for path in Path(args.copy).iterdir()}
        if not altered or any(not any(Path(f).name == name for f in files) for name in altered):
            raise Fail(f"{args.copy} holds no altered file, or one that replaces no source")
        files = [str(altered.get(Path(path).name, path)) for path in files]
    files.append("tests/review/count_edges_tb.sv")
    for path in files:
        if not (ROOT / path).is_file():
            raise Fail(f"missing input {path}")

    run, rows = plan(work, args.starved)
    problems, responses, figures = check(simulate(work, rows, files))
    print("COUNTS events: " + ", ".join(f"{name} {number}" for name, number in figures.items()))
    differences = compare_model(run, responses, cases.bsp_model.BspModel)
    print(f"COUNTS {len(responses)} read responses, {len(differences)} differences from the model")
    for line in differences[:16]:
        print(f"COUNTS model: {line}")
    for line in problems[:20]:
        print(f"COUNTS rule: {line}")
    failed = bool(problems) or (args.model_agrees and bool(differences))
    if args.must_fail:
        if not problems:
            raise Fail(f"the copy {args.copy} was not caught")
        print(f"caught {Path(args.copy).name}: {problems[0]}")
    elif failed:
        raise Fail(f"{len(problems)} rule problems, {len(differences)} differences from the model")
    else:
        print("COUNTS PASS")


if __name__ == "__main__":
    try:
        main()
    except (Fail, SystemExit) as error:
        if isinstance(error, SystemExit) and error.code in (0, None):
            raise
        print(f"COUNTS FAIL {error}", file=sys.stderr)
        sys.exit(1)
