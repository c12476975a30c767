#!/usr/bin/env python3
"""Hold a level's Liberty views to the timing of its netlist with sign-off's parasitics: input setup and hold,
clock to output and the clock pin's insertion, at two points of each table, in every functional mode."""
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import liberty

ABSOLUTE = 0.005
RELATIVE = 0.01
SESSION = Path(__file__).resolve().parent.parent / "flow" / "handoff_lib_timing.tcl"
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
LEFT_OUT = {"min_pulse_width", "minimum_period"}
CLOCK = "related_pin_transition"
DATA = "constrained_pin_transition"
SLEW = "input_net_transition"
LOAD = "total_output_net_capacitance"


class View:
    """The arcs of one corner's Liberty view, by what the check compares."""

    def __init__(self, path):
        self.path = path
        self.text, library = liberty.read(path)
        if library.attributes.get("time_unit", "1ns") != "1ns" or \
                library.complex.get("capacitive_load_unit", ["1", "pf"])[1].lower() != "pf":
            raise ValueError(f"{path}: the check reads ns and pF only")
        templates = liberty.templates_of(library)
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path} holds {len(cells)} cells")
        self.arcs = {}
        self.unchecked = {}
        self.clock = None
        for pin in liberty.pins(cells[0]):
            port = pin.args[0]
            if pin.attributes.get("clock") == "true":
                self.clock = port
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                tables = {group.kind: liberty.Table(group, templates, group.spans.get("values"))
                          for group in timing.groups if "values" in group.complex}
                if kind in CHECKS:
                    for edge in ("rise", "fall"):
                        if f"{edge}_constraint" in tables:
                            self.arcs.setdefault((CHECKS[kind], port, edge), []).append(tables[f"{edge}_constraint"])
                elif kind == "rising_edge":
                    for edge in ("rise", "fall"):
                        if f"cell_{edge}" in tables:
                            self.arcs.setdefault(("output", port, edge), []).append(tables[f"cell_{edge}"])
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    for edge in ("rise", "fall"):
                        if f"cell_{edge}" in tables:
                            self.arcs.setdefault((kind[:3] + "_tree", port, edge), []).append(tables[f"cell_{edge}"])
                elif kind not in LEFT_OUT:
                    self.unchecked.setdefault(kind, []).append(port)

    def axis_values(self, kinds, variable, port=None):
        """The values that every table of these kinds has on the variable's axis."""
        common = None
        for (kind, name, _), tables in self.arcs.items():
            if kind not in kinds or (port is not None and name != port):
                continue
            for table in tables:
                values = table.axis(variable)
                if values is not None:
                    common = set(values) if common is None else common & set(values)
        return common

    def points(self, slew, load):
        """The least point of the tables and the one nearest a typical slew and load."""
        clock = None
        for axis in (self.axis_values({"setup", "hold"}, CLOCK), self.axis_values({"output", "min_tree", "max_tree"}, SLEW)):
            if axis is not None:
                clock = axis if clock is None else clock & axis
        data = self.axis_values({"setup", "hold"}, DATA)
        if not clock or not data:
            raise ValueError(f"{self.path}: the tables share no clock slew or no data slew")
        outputs = sorted({name for kind, name, _ in self.arcs if kind == "output"})
        loads = {}
        for output in outputs:
            values = self.axis_values({"output"}, LOAD, output)
            if not values:
                raise ValueError(f"{self.path}: the tables of {output} share no load")
            loads[output] = values
        nearest = lambda values, wanted: min(sorted(values), key=lambda value: abs(value - wanted))
        return [
            {"name": "least", "clock": min(clock), "data": min(data),
             "loads": {output: min(values) for output, values in loads.items()}},
            {"name": "typical", "clock": nearest(clock, slew), "data": nearest(data, slew),
             "loads": {output: nearest(values, load) for output, values in loads.items()}},
        ]

    def expected(self, points):
        """{(kind, port, edge, point): value} of the view at the points."""
        found = {}
        for point in points:
            for (kind, port, edge), tables in self.arcs.items():
                place = {CLOCK: point["clock"], DATA: point["data"], SLEW: point["clock"],
                         LOAD: point["loads"].get(port, 0.0)}
                values = [table.value(place) for table in tables]
                if kind == "output":
                    # The early arcs stand in their own groups, so the least of them is early and the most late.
                    found[("early", port, edge, point["name"])] = min(values)
                    found[("late", port, edge, point["name"])] = max(values)
                else:
                    found[(kind, port, edge, point["name"])] = max(values)
        return found

    def written(self, points, measured):
        """The view's text with the measured values in place of the compared ones."""
        replaced = {}
        for point in points:
            for (kind, port, edge), tables in self.arcs.items():
                place = {CLOCK: point["clock"], DATA: point["data"], SLEW: point["clock"],
                         LOAD: point["loads"].get(port, 0.0)}
                if kind == "output":
                    keys = [("early", port, edge, point["name"]), ("late", port, edge, point["name"])]
                    ordered = sorted(tables, key=lambda table: table.value(place))
                    pairs = [(ordered[0], keys[0])] + [(table, keys[1]) for table in ordered[1:]]
                else:
                    pairs = [(table, (kind, port, edge, point["name"])) for table in tables]
                for table, key in pairs:
                    if key in measured:
                        row, column = table.place(place)
                        table.rows[row][column] = measured[key]
                        replaced[id(table)] = table
        text = self.text
        for table in sorted(replaced.values(), key=lambda table: table.span[0], reverse=True):
            text = text[:table.span[0]] + table.text() + text[table.span[1]:]
        return text


def run_session(args, job):
    work = Path(args.work) / job["name"]
    work.mkdir(parents=True, exist_ok=True)
    points = work / "points.txt"
    lines = [f"point {point['name']} {point['clock']} {point['data']}" for point in job["points"]]
    lines += [f"load {point['name']} {port} {value}" for point in job["points"] for port, value in point["loads"].items()]
    points.write_text("\n".join(lines) + "\n")
    result = work / "result.txt"
    result.unlink(missing_ok=True)
    env = dict(os.environ, LIB_LIBS=" ".join(job["libs"]), LIB_NETLIST=job["netlist"], LIB_TOP=args.level,
               LIB_SDC=job["sdc"], LIB_SPEF=job["spef"], LIB_POINTS=str(points), LIB_RESULT=str(result))
    with open(work / "sta.log", "w") as log:
        status = subprocess.run([args.sta, "-no_splash", "-exit", str(SESSION)], env=env, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    text = result.read_text().splitlines() if result.exists() else []
    if status != 0 or not text or text[-1] != "end":
        tail = " | ".join((work / "sta.log").read_text().strip().splitlines()[-3:])
        raise RuntimeError(f"the timer stopped with status {status} ({tail}), see {work / 'sta.log'}")
    measured = {}
    for line in text[:-1]:
        words = line.split()
        if words[0] in ("setup", "hold"):
            measured[(words[0], words[2], words[3], words[1])] = float(words[4])
        elif words[0] == "output":
            measured[("early", words[2], words[3], words[1])] = float(words[4])
            measured[("late", words[2], words[3], words[1])] = float(words[5])
        elif words[0] == "tree":
            measured[("min_tree", job["clock"], words[2], words[1])] = float(words[3])
            measured[("max_tree", job["clock"], words[2], words[1])] = float(words[4])
        elif words[0] == "clock" and words[1] != job["clock"]:
            raise RuntimeError(f"the netlist's clock port is {words[1]}, the view's {job['clock']}")
    return measured


NAMES = {"setup": "setup", "hold": "hold", "early": "clock to output, early", "late": "clock to output, late",
         "min_tree": "clock insertion, least", "max_tree": "clock insertion, most"}


def compare(expected, measured):
    """Failures as (difference, text), the worst difference of each kind, and the view's arcs that timing finds
    no path for in this mode, since case analysis holds their port or the paths behind it."""
    failures = []
    worst = {}
    held = set()
    for key in sorted(set(expected) | set(measured)):
        kind, port, edge, point = key
        label = f"{port} {NAMES[kind]} {edge} at the {point} point"
        if key not in measured:
            held.add(key)
            continue
        if key not in expected:
            failures.append((float("inf"), f"{label}: timing finds {measured[key]:.4f} ns, the view has no arc"))
            continue
        difference = expected[key] - measured[key]
        if abs(difference) > abs(worst.get(kind, (0.0, ""))[0]):
            worst[kind] = (difference, port)
        if abs(difference) > max(ABSOLUTE, RELATIVE * abs(measured[key])):
            failures.append((abs(difference), f"{label}: view {expected[key]:.4f} ns, netlist {measured[key]:.4f} ns"))
    failures.sort(key=lambda failure: -failure[0])
    return failures, worst, held


def jobs_of(args, modes, corners):
    jobs = []
    for corner, view_name, libs in corners:
        view = View(f"{args.view}_{view_name}.lib")
        if view.unchecked:
            raise ValueError(f"{view.path} has arcs that the check does not read: "
                             + ", ".join(f"{kind} ({len(ports)})" for kind, ports in view.unchecked.items()))
        if view.clock is None:
            raise ValueError(f"{view.path} has no clock pin")
        points = view.points(args.slew, args.load)
        for mode in modes:
            jobs.append({"name": f"{mode}_{corner}", "mode": mode, "corner": corner, "view": view, "points": points,
                         "clock": view.clock, "netlist": args.netlist,
                         "libs": libs.split() + [f"{prefix}_{view_name}.lib" for prefix in args.macro_view],
                         "sdc": str(Path(args.sdc_dir) / f"{args.level}_{mode}_{corner}.sdc"),
                         "spef": "" if args.no_parasitics else str(Path(args.spef_dir) / f"{corner}.spef")})
    return jobs


def measure(args, jobs):
    for job in jobs:
        for path in [job["netlist"], job["sdc"], job["spef"], *job["libs"]]:
            if path and not Path(path).is_file():
                raise ValueError(f"missing {path}")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(lambda job: run_session(args, job), jobs))


def report(args, job, failures, worst, compared, limit=5):
    shown = ", ".join(f"{NAMES[kind]} {value * 1000:+.1f} ps ({port})" for kind, (value, port) in sorted(worst.items()))
    print(f"handoff-lib: {args.level} {job['mode']} {job['corner']}: {compared} values, {len(failures)} outside "
          f"{RELATIVE:.0%} or {ABSOLUTE * 1000:g} ps; worst view less netlist: {shown}: {'FAIL' if failures else 'pass'}")
    for _, text in failures[:limit]:
        print(f"    {text}")
    if len(failures) > limit:
        print(f"    and {len(failures) - limit} more")


def selftest(args, jobs):
    """One mode and corner: the view with the netlist's values written in must pass, and with one arc 5% later
    must fail."""
    job = next(job for job in jobs if job["mode"] == args.mode) if args.mode else jobs[0]
    measured = measure(args, [job])[0]
    view = job["view"]
    work = Path(args.work)
    agreeing = work / f"selftest_{Path(view.path).name}"
    agreeing.write_text(View(view.path).written(job["points"], measured))
    failures, _, _ = compare(View(agreeing).expected(job["points"]), measured)
    print(f"handoff-lib selftest: {args.level} {job['mode']} {job['corner']}, the view with the netlist's values "
          f"written in: {'FAIL' if failures else 'pass'}")
    for _, text in failures[:3]:
        print(f"    {text}")

    # the late arc of the first output whose early and late arcs are apart
    rewritten = View(agreeing)
    key = next(key for key in sorted(rewritten.arcs) if key[0] == "output" and len(rewritten.arcs[key]) > 1)
    changed = work / f"selftest_changed_{Path(view.path).name}"
    late = max(rewritten.arcs[key], key=lambda table: table.rows[0][0])
    late.rows = [[value * 1.05 for value in row] for row in late.rows]
    text = rewritten.text[:late.span[0]] + late.text() + rewritten.text[late.span[1]:]
    changed.write_text(text)
    caught, _, _ = compare(View(changed).expected(job["points"]), measured)
    print(f"handoff-lib selftest: clock to {key[1]} {key[2]}, late arc 5% longer: "
          f"{'fails as it must' if caught else 'NOT CAUGHT'}")
    for _, text in caught[:3]:
        print(f"    {text}")
    return 1 if failures or not caught else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--view", required=True, help="the level's Liberty views without their _VIEW.lib ending")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc-dir", required=True, help="the hand-off SDC folder, one file a mode and corner")
    parser.add_argument("--spef-dir", required=True, help="sign-off's parasitics, one file a corner")
    parser.add_argument("--modes", nargs="+", required=True, help="the functional modes")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "LIBS"))
    parser.add_argument("--macro-view", action="append", default=[])
    parser.add_argument("--slew", type=float, default=0.1, help="typical slew in ns, for the second point")
    parser.add_argument("--load", type=float, default=0.02, help="typical load in pF, for the second point")
    parser.add_argument("--no-parasitics", action="store_true", help="time the netlist without wires")
    parser.add_argument("--allow-untimed", action="store_true",
                        help="pass arcs that no functional mode times, as of ports that only test modes use")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--mode", help="the self-test's mode, the first by default")
    args = parser.parse_args()

    try:
        jobs = jobs_of(args, args.modes, args.corner)
        Path(args.work).mkdir(parents=True, exist_ok=True)
        if args.selftest:
            return selftest(args, jobs)
        results = measure(args, jobs)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print(f"handoff-lib: {args.level}: cannot check: {error}")
        return 1

    # An arc of the view must be timed in some functional mode, though case analysis may hold it in others.
    status = 0
    held = {}
    for job, measured in zip(jobs, results):
        expected = job["view"].expected(job["points"])
        failures, worst, untimed = compare(expected, measured)
        report(args, job, failures, worst, len(set(expected) | set(measured)))
        held[job["corner"]] = held.get(job["corner"], untimed) & untimed
        status |= bool(failures)
    for corner, keys in held.items():
        ports = sorted({key[1] for key in keys})
        if ports:
            print(f"handoff-lib: {args.level} {corner}: the view has arcs of {len(ports)} ports that no functional mode "
                  f"times: {' '.join(ports[:8])}{' ...' if len(ports) > 8 else ''}")
            status |= not args.allow_untimed
    print(f"handoff-lib: {args.level} {'FAIL' if status else 'pass'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
