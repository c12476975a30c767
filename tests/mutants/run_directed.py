#!/usr/bin/env python3
"""Runs a directed bench of the top's RTL, or of a mutant copy that the bench must catch."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import KIT_FILES  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="the bench's module")
    parser.add_argument("--words", required=True, help="the words that start the bench's verdict lines")
    parser.add_argument("--design", nargs="+", required=True, help="the top's sources, the package first")
    parser.add_argument("--copy", type=Path, help="a folder of mutated files, each in place of the source of its name")
    parser.add_argument("--must-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    files = [str(path) for path in KIT_FILES] + args.design + [args.bench]
    if args.copy:
        altered = {path.name: path for path in args.copy.iterdir()} if args.copy.is_dir() else {}
        if not altered:
            sys.exit(f"FAIL: {args.copy} holds no mutated file")
        unused = sorted(name for name in altered if not any(Path(path).name == name for path in files))
        if unused:
            sys.exit(f"FAIL: mutated files {unused} replace no source")
        files = [str(altered.get(Path(path).name, path)) for path in files]
    for path in files:
        if not Path(path).is_file():
            sys.exit(f"FAIL: missing input {path}")
    (args.work / "files.f").write_text("".join(f"{path}\n" for path in files))

    if not os.environ.get("SIM_NETLIST"):
        sys.exit("FAIL: SIM_NETLIST, the simulator's command line, is not set")
    command = os.environ["SIM_NETLIST"].split() + [args.top, "-f", str(args.work / "files.f")]
    log = args.work / "sim.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: simulation timed out after {args.timeout} s, see {log}")
    text = log.read_text(errors="replace")
    words = re.escape(args.words)
    for line in re.findall(rf"^{words} .*$", text, re.M):
        print(line)

    verdicts = re.findall(rf"^{words} (PASS|FAIL)\b", text, re.M)
    findings = re.findall(rf"^{words} (?!PASS|FAIL).*$", text, re.M)
    # a mutant counts as caught only on a finding of the bench, not on a bench that did not run
    if args.must_fail:
        if status == 0 or verdicts != ["FAIL"] or not findings or "watchdog" in text:
            sys.exit(f"FAIL: the mutant in {args.copy} was not caught (exit {status}, verdicts {verdicts}), see {log}")
        print(f"caught {args.copy.name}: {findings[0]}")
    elif status != 0 or verdicts != ["PASS"] or findings:
        tail = "\n".join(text.splitlines()[-10:])
        sys.exit(f"FAIL: {args.top} (exit {status}, verdicts {verdicts}), see {log}\n{tail}")
    else:
        print(f"{args.top}: pass")


if __name__ == "__main__":
    main()
