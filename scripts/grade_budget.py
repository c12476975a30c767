#!/usr/bin/env python3
"""Groups the failing paths of a budget report (flow/budget.tcl) by cause, for the speed grade's budget
(specification, Clocking).

Each failing endpoint's worst path falls in the first class that fits:
  memory read   the path starts at a memory's clock pin
  output port   the path ends at an output port
  input port    the path starts at an input port
  wire          wire delay is at least WIRE_SHARE of the data path, or one net takes WIRE_NET ns or more
  logic depth   the rest
Within a class, paths are grouped by the register banks at both ends (instance names without bit
indices), and each group gets its count, worst slack, stages, data path, wire share and clock skew.
A report without a path, or a path that cannot be read, fails the run.
"""
import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path

WIRE_SHARE = 0.30
WIRE_NET = 0.20
PIN = re.compile(r"^\s*(?:(\d+)\s+(\S+)\s+)?(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


class Fail(Exception):
    pass


def bank(name):
    """A register's bank: its name without bit indices and without the generated suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"/\w+$", "", name) if "/" in name and not name.startswith("u_beamformer") else name
    return re.sub(r"\[\d+\]", "[]", name)


def parse(report):
    text = report.read_text(errors="replace")
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
        start_kind = lines[1].strip()
        end_line = next((index for index, line in enumerate(lines) if line.startswith("Endpoint: ")), None)
        if end_line is None:
            raise Fail(f"{report}: a path without an endpoint")
        end = lines[end_line].split()[1]
        end_kind = lines[end_line + 1].strip()
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise Fail(f"{report}: the path to {end} has no slack line")
        latencies = [float(value) for value in
                     re.findall(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay", block, re.M)]
        arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
        points = []
        for line in lines[:arrival]:
            match = PIN.match(line)
            if match:
                fanout, _cap, _slew, delay, time, pin, cell = match.groups()
                points.append((fanout is not None, float(delay), float(time), pin, cell))
        if not points:
            raise Fail(f"{report}: the path to {end} has no pins")
        # the data path starts at the launching register's clock pin or at the input port
        first = next((index for index, point in enumerate(points)
                      if point[4] != "in" and not point[0] and index + 1 < len(points) and points[index + 1][0]), 0)
        data = points[first:]
        cells = [point for point in data[1:] if point[0]]
        wires = [point for point in data[1:] if not point[0]]
        macro_start = data[0][4].startswith("RM_") or any(point[4].startswith("RM_") for point in data[:2])
        paths.append({
            "start": start, "end": end, "slack": float(slack.group(1)),
            "start_port": "input port" in start_kind, "end_port": "output port" in end_kind,
            "macro": macro_start, "stages": len(cells),
            "data": data[-1][2] - data[0][2],
            "cell": sum(point[1] for point in cells), "wire": sum(point[1] for point in wires),
            "longest_net": max((point[1] for point in wires), default=0.0),
            "launch": latencies[0] if latencies else None,
            "capture": latencies[1] if len(latencies) > 1 else None,
        })
    if not paths:
        raise Fail(f"{report}: no path")
    return paths


def kind(path):
    if path["macro"]:
        return "memory read"
    if path["end_port"]:
        return "output port"
    if path["start_port"]:
        return "input port"
    if path["data"] > 0 and (path["wire"] / path["data"] >= WIRE_SHARE or path["longest_net"] >= WIRE_NET):
        return "wire"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--all", action="store_true", help="group every reported path, not only failing ones")
    args = parser.parse_args()
    status = 0
    for report in args.reports:
        try:
            paths = parse(report)
        except (Fail, OSError, StopIteration, AttributeError) as error:
            print(f"grade_budget: FAIL {report}: {error}")
            status = 1
            continue
        chosen = [path for path in paths if args.all or path["slack"] < 0]
        print(f"== {report.name}: {len(paths)} paths read, {len(chosen)} "
              f"{'listed' if args.all else 'failing'}, worst {paths[0]['slack']:+.3f} ns")
        groups = OrderedDict()
        for path in sorted(chosen, key=lambda path: path["slack"]):
            key = (kind(path), bank(path["start"]), bank(path["end"]))
            groups.setdefault(key, []).append(path)
        for (cause, start, end), members in groups.items():
            worst = members[0]
            skew = ("" if worst["launch"] is None or worst["capture"] is None
                    else f", clock {worst['launch']:.2f}->{worst['capture']:.2f}")
            print(f"  {cause:12s} {len(members):4d} worst {worst['slack']:+.3f}  {start} -> {end}: "
                  f"{worst['stages']} stages, data {worst['data']:.2f} ns, wire {worst['wire']:.2f} "
                  f"(longest net {worst['longest_net']:.2f}){skew}")
    return status


if __name__ == "__main__":
    sys.exit(main())
