#!/usr/bin/env python3
"""Runs the slot-order bench on the partition's RTL or netlist, or on an altered copy that must fail."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ["tests/review/slot_order_words.sv", "tests/review/weight_memory.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--package", required=True, help="the package that sets MAC_UNITS")
    parser.add_argument("--design", nargs="+", required=True, help="the partition's sources, or its netlist")
    parser.add_argument("--models", nargs="*", default=[], help="cell models for a netlist")
    parser.add_argument("--copy", help="a folder of altered files, each in place of the source of its name")
    parser.add_argument("--must-fail", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = args.models + [args.package] + BENCH + args.design + ["tests/review/slot_order_tb.sv"]
    if args.copy:
        altered = {path.name: path for path in Path(args.copy).iterdir()}
        if not altered:
            sys.exit(f"FAIL: {args.copy} holds no altered file")
        used = [name for name in altered if any(Path(path).name == name for path in files)]
        if len(used) != len(altered):
            sys.exit(f"FAIL: altered files {sorted(set(altered) - set(used))} replace no source")
        files = [str(altered.get(Path(path).name, path)) for path in files]
    for path in files:
        if not Path(path).is_file():
            sys.exit(f"FAIL: missing input {path}")
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    if not os.environ.get("SIM_NETLIST"):
        sys.exit("FAIL: SIM_NETLIST, the simulator's command line, is not set")
    command = os.environ["SIM_NETLIST"].split() + ["slot_order_tb", "-f", str(work / "files.f")]
    log = work / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800).returncode
    text = log.read_text(errors="replace")
    for line in re.findall(r"^SLOTS \d.*$", text, re.M):
        print(line)

    passed = status == 0 and re.search(r"^SLOTS PASS$", text, re.M) and not re.search(r"^SLOTS FAIL", text, re.M)
    # an altered copy counts as caught only on a wrong beam, not on a bench that did not run
    caught = status != 0 and re.search(r"^SLOTS FAIL edge \d+:", text, re.M)
    if args.must_fail:
        first = re.search(r"^SLOTS FAIL edge .*$", text, re.M)
        if not caught:
            sys.exit(f"FAIL: the copy {args.copy} was not caught (exit {status}), see {log}")
        print(f"caught {Path(args.copy).name}: {first.group(0)}")
    elif not passed:
        tail = "\n".join(text.splitlines()[-10:])
        sys.exit(f"FAIL: slot order (exit {status}), see {log}\n{tail}")
    else:
        print(f"slot order: pass, {' '.join(Path(path).name for path in args.design)}")


if __name__ == "__main__":
    main()
