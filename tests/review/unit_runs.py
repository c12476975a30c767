#!/usr/bin/env python3
"""Runs of the bsp_top testbench at both legal MAC_UNITS, each built from the reference model into a work folder.

The package is copied with each MAC_UNITS. With --release the RTL files that differ between a release and HEAD
are taken from the release, and with --copy the runs are made on altered copies of the RTL, each of which at
least one run must catch at every MAC_UNITS. --reset-lines makes one such copy for each assignment in the
reset branches of an RTL file, with the line replaced by an empty statement. --zero-start runs a module in two
states from a start of zeros, as the sign-off bench's simulator starts every register.
"""
import argparse
import importlib.util
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import KIT_FILES  # noqa: E402

RUNS = ["track_in_flight", "track_after_idle", "search_overlap", "search_held"]
PACKAGE = "rtl/bsp_pkg.sv"

# name: (file, text, replacement)
COPIES = {
    "bank_now": ("rtl/acq_region.sv", "assign search_rdata = bank_rdata[search_bank_read];",
                 "assign search_rdata = bank_rdata[!bank];"),
    "restart_on_start": ("rtl/acq_peak_search.sv",
                         "assign launch = (start || waiting) && (!busy || done) && !result_wanted;",
                         "assign launch = start || (waiting && (!busy || done) && !result_wanted);"),
    "result_taken_early": ("rtl/acq_peak_search.sv",
                           "assign launch = (start || waiting) && (!busy || done) && !result_wanted;",
                           "assign launch = (start || waiting) && (!busy || done);"),
    "stale_page_arms": ("rtl/top_steering.sv",
                        "assign loop_arm = vector_end & first_use & (state == TRACK) & (active.kind == TRACK) "
                        "& active.live & ~loop_restart;",
                        "assign loop_arm = vector_end & first_use & (state == TRACK) & (active.kind == TRACK) "
                        "& ~loop_restart;"),
    "track_az_no_reset": ("rtl/top_config.sv", "track_az <= 16'd0;", ";"),
}


class Fail(Exception):
    pass


def reset_line_copies(path):
    """A copy for each assignment in the `if (!rst_n)` branches of an RTL file, named no_reset_REGISTER."""
    text = (ROOT / path).read_text()
    copies = {}
    in_reset = False
    for line in text.splitlines():
        words = line.strip()
        if words.startswith("if (!rst_n)"):
            in_reset = True
        elif in_reset and words.startswith("end"):
            in_reset = False
        elif in_reset:
            match = re.fullmatch(r"(\w+)\s*<=\s*[^;]+;", words)
            if not match:
                raise Fail(f"{path}: unparsed line in a reset branch: '{words}'")
            if text.count(words) != 1:
                raise Fail(f"{path}: '{words}' found {text.count(words)} times")
            copies[f"no_reset_{match.group(1)}"] = (path, words, ";")
    if not copies:
        raise Fail(f"{path}: no assignment in a reset branch")
    return copies


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, check=True, capture_output=True, text=True).stdout


def sources(folder, release, copy=None):
    """Design files, with those that differ at the release taken from it or the copy's file altered, and the
    package apart."""
    design = json.loads((ROOT / "designs/bsp_top.json").read_text())["files"]
    texts = {}
    if release:
        changed = git("diff", "--name-only", release, "HEAD", "--", "rtl").split()
        for path in changed:
            if path not in design:
                raise Fail(f"{path} differs from release {release} and is not a design file")
            texts[path] = git("show", f"{release}:{path}")
        print(f"release {release}: {' '.join(changed) or 'no RTL file differs from HEAD'}")
    if copy:
        path, text, replacement = COPIES[copy]
        if path not in design:
            raise Fail(f"{path} of the copy {copy} is not a design file")
        original = (ROOT / path).read_text()
        if original.count(text) != 1:
            raise Fail(f"{path}: '{text}' found {original.count(text)} times, so the copy {copy} cannot be made")
        texts[path] = original.replace(text, replacement)
        print(f"copy {copy}: {path} with '{replacement}'")
    if PACKAGE not in design:
        raise Fail(f"{PACKAGE} is not a design file")
    package = texts.pop(PACKAGE, None) or (ROOT / PACKAGE).read_text()
    copies = folder / "rtl"
    copies.mkdir(parents=True, exist_ok=True)
    files = []
    for path in design:
        if path in texts:
            (copies / Path(path).name).write_text(texts[path])
            files.append(copies / Path(path).name)
        else:
            files.append(ROOT / path)
    return files, package


def build(folder, package_path, units, runs):
    """Cases of the runs for the package's MAC_UNITS, by gen_cases loaded anew, since it reads the package once."""
    os.environ["BSP_PACKAGE"] = str(package_path)
    spec = importlib.util.spec_from_file_location(f"gen_cases_{units}", ROOT / "tests/cases/gen_cases.py")
    cases = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(cases)
    if cases.U != units:
        raise Fail(f"the cases read MAC_UNITS = {cases.U} from {package_path}, not {units}")
    cases.OUT = str(folder / "tests/cases")
    os.makedirs(cases.OUT, exist_ok=True)
    for name in runs:
        cases.RUNS[name]()


def simulate(folder, files, runs, zero_start=None):
    (folder / "files.f").write_text("".join(f"{path}\n" for path in [*KIT_FILES, *files, ROOT / "tb/bsp_top_tb.sv"]))
    for path in [*KIT_FILES, *files]:
        if not Path(path).is_file():
            raise Fail(f"missing input {path}")
    if not os.environ.get("SIM_NETLIST"):
        raise Fail("SIM_NETLIST, the simulator's command line, is not set")
    results = {}
    for name in runs:
        log = folder / f"{name}.log"
        command = os.environ["SIM_NETLIST"].split() + ["bsp_top_tb", "-f", "files.f", f"+test={name}"]
        if zero_start:
            if not os.environ.get("SIM_ZERO_START"):
                raise Fail("SIM_ZERO_START, the simulator's options for a start of zeros, is not set")
            command += os.environ["SIM_ZERO_START"].split() + [zero_start]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=3600).returncode
        text = log.read_text(errors="replace")
        lines = re.findall(r"^(?:loop window|frames \d).*$", text, re.M)
        lines += re.findall(r"^(?:MISMATCH|BENCH).*$", text, re.M)[:4]
        for line in lines:
            print(f"  {folder.name} {name}: {line}")
        if status == 0 and re.search(r"^BENCH PASS$", text, re.M):
            results[name] = "pass"
        elif re.search(r"^BENCH FAIL \d+ mismatches$", text, re.M):
            results[name] = "fail"
        else:
            raise Fail(f"{name}: the bench did not run to its verdict (exit {status}), see {log}")
    return results


def run_all(work, units_list, runs, release=None, copy=None, zero_start=None):
    results = {}
    for units in units_list:
        folder = work / f"u{units}"
        files, package = sources(folder, release, copy)
        if len(re.findall(r"MAC_UNITS\s*=\s*\d+;", package)) != 1:
            raise Fail("MAC_UNITS is not set once in the package")
        package_path = folder / "rtl" / Path(PACKAGE).name
        package_path.write_text(re.sub(r"MAC_UNITS\s*=\s*\d+;", f"MAC_UNITS = {units};", package))
        files[files.index(ROOT / PACKAGE)] = package_path
        build(folder, package_path, units, runs)
        for name, result in simulate(folder, files, runs, zero_start).items():
            results[(units, name)] = result
    return results


def check_copies(work, args):
    """Every copy must fail at least one run at every MAC_UNITS."""
    survived = []
    for copy in args.copy:
        results = run_all(work / copy, args.units, args.runs, copy=copy, zero_start=args.zero_start)
        for units in args.units:
            caught = [name for name in args.runs if results[(units, name)] == "fail"]
            if caught:
                print(f"copy {copy} at U = {units}: caught by {', '.join(caught)}")
            else:
                print(f"copy {copy} at U = {units}: survived {', '.join(args.runs)}")
                survived.append(f"{copy} at U = {units}")
    if survived:
        sys.exit(f"FAIL: {', '.join(survived)} survived every run")
    print(f"caught at U = {', '.join(map(str, args.units))}: {', '.join(args.copy)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--units", nargs="+", type=int, default=[2, 4], choices=[2, 4])
    parser.add_argument("--release", help="a commit whose RTL replaces every RTL file that differs from HEAD")
    parser.add_argument("--must-fail", action="store_true", help="every run must fail at every MAC_UNITS")
    parser.add_argument("--copy", nargs="+", choices=sorted(COPIES),
                        help="altered copies of the RTL, each run in a folder of its own and caught by a run")
    parser.add_argument("--reset-lines", help="an RTL file, one copy for each assignment in its reset branches")
    parser.add_argument("--zero-start", help="a module simulated in two states from a start of zeros")
    args = parser.parse_args()
    if args.reset_lines:
        try:
            lines = reset_line_copies(args.reset_lines)
        except Fail as error:
            sys.exit(f"FAIL: {error}")
        COPIES.update(lines)
        args.copy = (args.copy or []) + sorted(lines, key=list(lines).index)
    if args.copy and (args.release or args.must_fail):
        parser.error("--copy alters the RTL of the work tree and has a verdict of its own")

    work = Path(args.work).resolve()
    try:
        if args.copy:
            check_copies(work, args)
            return
        results = run_all(work, args.units, args.runs, args.release, zero_start=args.zero_start)
    except (Fail, subprocess.TimeoutExpired, subprocess.CalledProcessError) as error:
        sys.exit(f"FAIL: {error}")

    what = f"release {args.release}" if args.release else "RTL"
    table = ", ".join(f"{name} U={units} {result}" for (units, name), result in results.items())
    if args.must_fail:
        passed = [f"{name} at U = {units}" for (units, name), result in results.items() if result == "pass"]
        if passed:
            sys.exit(f"FAIL: {', '.join(passed)} passed on the {what}")
        print(f"caught on the {what}: {table}")
    elif any(result == "fail" for result in results.values()):
        sys.exit(f"FAIL: {table}, see {work}")
    else:
        print(f"pass on the {what}: {table}")


if __name__ == "__main__":
    main()
