#!/usr/bin/env python3
"""Four-state reset simulation of a level's netlist: no control output may stay unknown after reset."""
import argparse
import sys
import time
from pathlib import Path

from scan_shift import KIT_FILES, LEVELS, ROOT, Fail, bench_result, fail, run_sim

RESET_CYCLES = 8
IDLE_CYCLES = 400


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="the partition's netlist, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=str(ROOT / "tests/netlist/xcheck_tb.sv"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.netlist, args.bench] + ([args.partition] if args.level == "top" else [])
    for path in inputs:
        if not path or not Path(path).is_file():
            fail(f"missing input {path}")

    lines = [f"localparam int RESET_CYCLES = {RESET_CYCLES};", f"localparam int IDLE_CYCLES = {IDLE_CYCLES};"]
    if args.level == "top":
        lines.insert(0, "`define LEVEL_TOP")
    (work / "xcheck.svh").write_text("\n".join(lines) + "\n")

    files = KIT_FILES + ([Path(args.partition)] if args.level == "top" else []) + [Path(args.netlist), Path(args.bench)]

    # the top leaves reset both with the region's supply requested and without it
    settings = ["1", "0"] if args.level == "top" else ["1"]
    failures = []
    for setting in settings:
        text, status = run_sim(files, "xcheck_tb", work, plusargs=[f"+acq_pwr_on={setting}"],
                               timeout=args.timeout, log_name=f"sim_acq_pwr_on_{setting}.log")
        try:
            bench_result(text, status, "XCHECK")
        except Fail as error:
            failures.append(str(error))
    if failures:
        fail("\n".join(failures))
    print(f"reset check {LEVELS[args.level]}: pass in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
