#!/usr/bin/env python3
"""Runs the kit's antenna rule deck on a level's GDS through the kit's own DRC runner, and counts the
markers of its report by rule. Any marker, a missing report or a failed run fails.

With --strict it runs a stricter copy of the deck, made in the work folder at run time: the kit's deck takes
a net as protected once any diode joins it at the last metal, so a gate that a lower metal reaches before
the diode's metal does passes. The copy counts each layer's area only where no diode joins the net by that
layer, and never takes the deck's protected ratio. Each edit must find its text in the deck, or the run
fails."""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

RUNNER = "libs.tech/klayout/tech/drc/run_drc.py"
DECKS = "libs.tech/klayout/tech/drc/rule_decks"

# (text in the kit's deck, its replacement): no diode flag, and each layer's area only without a diode
STRICT_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(decks, out):
    """Writes the stricter copy of the kit's antenna deck to out; returns an error text or None."""
    source = decks / "antenna.drc"
    if not source.is_file():
        return f"missing {source}"
    text = source.read_text()
    for old, new in STRICT_EDITS:
        if text.count(old) != 1:
            return f"{source} holds '{old}' {text.count(old)} times, not once"
        text = text.replace(old, new)
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        return f"{source} sets script_dir {len(found)} times, not once"
    lines[found[0]] = f"  script_dir = '{decks}'"
    out.write_text("\n".join(lines))
    return None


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
    parser.add_argument("--strict", action="store_true", help="run the stricter copy of the deck")
    parser.add_argument("--decks", type=Path, help="the kit's rule decks (default: under PDK_ROOT)")
    args = parser.parse_args()

    if args.report_only:
        report = args.report_only
    elif args.strict:
        decks = args.decks or Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / DECKS
        if not args.gds.is_file():
            print(f"antenna: missing {args.gds}")
            return 1
        args.work.mkdir(parents=True, exist_ok=True)
        deck = args.work / "antenna_strict.drc"
        error = strict_deck(decks, deck)
        if error:
            print(f"antenna: cannot make the stricter deck: {error}")
            return 1
        # the deck takes a relative report path from the layout's folder, so both are given whole
        report = args.work.resolve() / "antenna_strict.lyrdb"
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.parts}"]
        with open(args.work / "run.log", "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if done.returncode != 0 or not report.is_file():
            print(f"antenna: the stricter deck's run failed ({done.returncode}), see {args.work / 'run.log'}")
            return 1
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
