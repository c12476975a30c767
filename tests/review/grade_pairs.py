#!/usr/bin/env python3
"""Each block that the 150 MHz grade changed, run beside release 1.2's on the same random stimulus."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RELEASE = "25bd0f2"
CHANGED = ["acq_peak_search", "top_track_loop", "acq_integrator", "top_config", "top_steering", "bf_weight_gen"]

# copies that must be caught: (file, [(text, replacement, times)])
WRONG = {
    "rank_before_candidate": ("acq_peak_search", [("valid[2] &&", "valid[1] &&", 3)]),
    "done_early": ("acq_peak_search", [("+ 9'd10;", "+ 9'd2;", 1)]),
    "select_from_phase": ("top_track_loop", [("case (phase_next)", "case (phase)", 1)]),
    "next_step_of_old_page": ("top_steering", [("? 3'd0 : building.step + 3'd1;", "? 3'd0 : active.step + 3'd1;", 1)]),
    "shift_at_write": ("acq_integrator", [("pw_data[32*lane +: 32] >> pwr_shift", "pw_data[32*lane +: 32]", 1),
                                          ("assign shifted = addend[32*h +: 32];",
                                           "assign shifted = addend[32*h +: 32] >> pwr_shift;", 1)]),
    "taper_early": ("bf_weight_gen", [("table_taper <= stage_taper;", "table_taper <= taper_ring[0];", 1)]),
}


def fail(message):
    sys.exit(f"FAIL: {message}")


def sources(work, wrong):
    files = [ROOT / "rtl/bsp_pkg.sv", ROOT / "rtl/bf_trig_table.sv"]
    for name in CHANGED:
        text = (ROOT / f"rtl/{name}.sv").read_text()
        if wrong and WRONG[wrong][0] == name:
            for old, new, times in WRONG[wrong][1]:
                if text.count(old) != times:
                    fail(f"{name}: '{old}' found {text.count(old)} times, not {times}")
                text = text.replace(old, new)
        path = work / f"{name}.sv"
        path.write_text(text)
        files.append(path)

        shown = subprocess.run(["git", "show", f"{RELEASE}:rtl/{name}.sv"], cwd=ROOT, capture_output=True, text=True)
        if shown.returncode != 0:
            fail(f"release 1.2's {name} not found at {RELEASE}")
        renamed, count = re.subn(rf"^module {name}\b", f"module {name}_release", shown.stdout, flags=re.M)
        if count != 1:
            fail(f"release 1.2's {name} has no module line")
        path = work / f"{name}_release.sv"
        path.write_text(renamed)
        files.append(path)
    files.append(ROOT / "tests/review/grade_pairs_tb.sv")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong", choices=list(WRONG), help="an altered copy of the grade's RTL, which must fail")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = sources(work, args.wrong)
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    if not os.environ.get("SIM_NETLIST"):
        fail("SIM_NETLIST, the simulator's command line, is not set")
    command = os.environ["SIM_NETLIST"].split() + ["grade_pairs_tb", "-f", "files.f", f"+seed={args.seed}"]
    log = work / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=3600).returncode
    text = log.read_text(errors="replace")
    lines = re.findall(r"^PAIRS .*$", text, re.M)
    mismatches = [line for line in lines if line.startswith("PAIRS FAIL cycle")]
    passed = status == 0 and "PAIRS PASS" in lines
    if args.wrong:
        if not mismatches:
            fail(f"the copy {args.wrong} was not caught (exit {status}), see {log}")
        print(f"caught {args.wrong}: {mismatches[0]}")
    elif not passed:
        print("\n".join(lines[:20]))
        fail(f"pairs (exit {status}), see {log}")
    else:
        print("\n".join(line for line in lines if line.startswith("PAIRS checked")))
        print(f"pairs: pass, seed {args.seed}")


if __name__ == "__main__":
    main()
