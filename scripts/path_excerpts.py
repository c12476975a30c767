#!/usr/bin/env python3
"""Short excerpts of a sign-off run's worst paths: setup at the slow corner and hold at the fast one,
for each functional mode, as its own timing reports give them."""
import argparse
import re
import sys
from pathlib import Path

ROLES = (("setup", "slow", "setup.rpt"), ("hold", "fast", "hold.rpt"))
KEEP = 8


class Fail(Exception):
    pass


def paths_of(report):
    """Each path of a report as (slack, lines), worst first."""
    if not report.is_file():
        raise Fail(f"missing report {report}")
    text = report.read_text(errors="replace")
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise Fail(f"{report}: a path without a slack line")
        paths.append((float(slack.group(1)), block.rstrip().splitlines()))
    if not paths:
        raise Fail(f"{report}: no path")
    return sorted(paths, key=lambda path: path[0])


def excerpt(lines):
    """The path's header, the data path from the launching clock pin, and the check's end."""
    header = [line for line in lines if re.match(r"(Startpoint|Endpoint|Path Group|Path Type):", line)]
    arrival = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
    if arrival is None:
        raise Fail(f"no data arrival time in the path to {header[1] if len(header) > 1 else '?'}")
    steps = [index for index, line in enumerate(lines[:arrival]) if re.search(r"\s[\^v]\s\S", line)]
    launch = next((index for index in steps if re.search(r"/(CLK|clk|A_CLK|B_CLK)\b", lines[index])), None)
    if launch is None:
        launch = next((index for index in steps if re.search(r"\((in)\)|external delay", lines[index])), steps[0])
    data = [lines[index] for index in steps if index >= launch]
    if len(data) > 2 * KEEP:
        data = data[:KEEP] + [f"        ... {len(data) - 2 * KEEP} stages ..."] + data[-KEEP:]
    tail = [line for line in lines[arrival:] if re.search(r"data arrival|data required|library (setup|hold)|"
                                                            r"clock (uncertainty|reconvergence)|slack \(", line)]
    tail = [line for index, line in enumerate(tail) if index == 0 or line != tail[index - 1]]
    return header + [""] + data + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder, such as build/signoff/bsp_top")
    parser.add_argument("--mode", action="append", required=True)
    args = parser.parse_args()
    try:
        run = Path(args.run)
        corners = {}
        for folder in (run / "timing" / args.mode[0]).glob("*"):
            for role in ("slow", "fast"):
                if folder.name.startswith(role):
                    corners[role] = folder.name
        for _, role, _ in ROLES:
            if role not in corners:
                raise Fail(f"{run}: no {role} corner under timing/{args.mode[0]}")
        for mode in args.mode:
            for check, role, name in ROLES:
                slack, lines = paths_of(run / "timing" / mode / corners[role] / name)[0]
                print(f"--- {check}, {mode}, {corners[role]}: worst of the reported paths, slack {slack:+.3f} ns")
                print("\n".join(excerpt(lines)))
                print()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
