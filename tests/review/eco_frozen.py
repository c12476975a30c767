#!/usr/bin/env python3
"""The top's sign-off frozen check of a changed layout against its base, and of a copy with one spare moved."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KEEP = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]


class Fail(Exception):
    pass


def configuration(work, final, base, label):
    text = (ROOT / "signoff/bsp_top.toml").read_text()
    text, count = re.subn(r'^def = ".*"$', f'def = "{final}"', text, flags=re.M)
    if count != 1:
        raise Fail("signoff/bsp_top.toml has no single files.def")
    text += f'\n[frozen]\nstart = "{base}"\nkeep = {KEEP!r}\n'.replace("'", '"')
    path = work / f"{label}.toml"
    path.write_text(text)
    return path


def frozen(work, final, base, label):
    """The check's verdict line and the lines of its items."""
    config = configuration(work, final, base, label)
    out = work / f"signoff_{label}"
    result = subprocess.run(["signoff", "run", str(config), "--only", "frozen", "--out", str(out), "-v"],
                            cwd=ROOT, capture_output=True, text=True, timeout=3600)
    text = result.stdout + result.stderr
    (work / f"{label}.log").write_text(text)
    verdict = re.search(r"^(PASS|FAIL|ERROR)\s+frozen\b.*$", text, re.M)
    if not verdict:
        raise Fail(f"no verdict of the frozen check for {label}, see {work / (label + '.log')}")
    items = re.findall(r"^\s+(?:pass|fail|error)\b.*$", text, re.M)
    figures = re.search(r"^figures: .*$", text, re.M)
    return verdict.group(1), [verdict.group(0)] + items + ([figures.group(0)] if figures else [])


def moved_copy(final, target):
    """The DEF with its first spare cell one site to the east."""
    text = Path(final).read_text()
    pattern = re.compile(r"^(\s*-\s+spare_\S+\s+\S+.*?\+\s*(?:PLACED|FIRM|FIXED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
    match = pattern.search(text)
    if not match:
        raise Fail(f"{final}: no placed spare cell")
    target.write_text(text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):])
    return match.group(0).split()[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="a folder, from the project's root")
    parser.add_argument("--final", required=True, help="the changed layout's DEF, from the project's root")
    parser.add_argument("--base", required=True, help="the base layout's DEF, from the project's root")
    args = parser.parse_args()
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    final, base = args.final, args.base
    for path in (final, base):
        if Path(path).is_absolute() or not (ROOT / path).is_file():
            raise Fail(f"{path} is not a file given from the project's root")

    verdict, lines = frozen(work, final, base, "changed")
    for line in lines:
        print(f"FROZEN changed: {line.strip()}")
    if verdict != "PASS":
        raise Fail(f"the changed layout {final} fails the frozen check")

    moved = f"{args.work}/moved.def"
    name = moved_copy(ROOT / final, ROOT / moved)
    verdict, lines = frozen(work, moved, base, "moved")
    for line in lines:
        print(f"FROZEN moved {name}: {line.strip()}")
    if verdict != "FAIL":
        raise Fail(f"the copy with {name} moved passes the frozen check")
    print("FROZEN PASS")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FROZEN FAIL {error}", file=sys.stderr)
        sys.exit(1)
