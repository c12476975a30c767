#!/usr/bin/env python3
"""Runs the kit's antenna rule deck on a level's GDS through the kit's own DRC runner, and counts the
markers of its report by rule. Any marker, a missing report or a failed run fails."""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

RUNNER = "libs.tech/klayout/tech/drc/run_drc.py"


def markers(report):
    """{rule: count} of a klayout report database."""
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report} has no items section")
    return Counter(item.findtext("category", "?").strip("'") for item in items.findall("item"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--parts", type=int, default=4)
    parser.add_argument("--report-only", type=Path, help="count an existing report and run nothing")
    args = parser.parse_args()

    if args.report_only:
        report = args.report_only
    else:
        runner = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / RUNNER
        if not args.gds.is_file() or not runner.is_file():
            print(f"antenna: missing {args.gds if not args.gds.is_file() else runner}")
            return 1
        args.work.mkdir(parents=True, exist_ok=True)
        command = [sys.executable, str(runner), f"--path={args.gds}", f"--topcell={args.top}", "--antenna_only",
                   f"--run_dir={args.work}", f"--mp={args.parts}"]
        with open(args.work / "run.log", "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if done.returncode != 0:
            print(f"antenna: the deck's run failed ({done.returncode}), see {args.work / 'run.log'}")
            return 1
        reports = sorted(args.work.glob("*antenna*.lyrdb"))
        if len(reports) != 1:
            print(f"antenna: expected one antenna report in {args.work}, found {len(reports)}")
            return 1
        report = reports[0]
    try:
        found = markers(report)
    except (ElementTree.ParseError, ValueError, OSError) as error:
        print(f"antenna: cannot read {report}: {error}")
        return 1
    for rule, count in sorted(found.items()):
        print(f"antenna: {args.top} {rule}: {count} markers")
    total = sum(found.values())
    print(f"antenna: {args.top} {'FAIL' if total else 'pass'}, {total} markers in {report}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
