#!/usr/bin/env python3
"""Runs of the bsp_top testbench at both legal MAC_UNITS, each built from the reference model into a work folder.

The package is copied with each MAC_UNITS, and with --release the RTL files that differ between a release and
HEAD are taken from the release.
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


class Fail(Exception):
    pass


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, check=True, capture_output=True, text=True).stdout


def sources(folder, release):
    """Design files, with those that differ at the release taken from it, and the package apart."""
    design = json.loads((ROOT / "designs/bsp_top.json").read_text())["files"]
    texts = {}
    if release:
        changed = git("diff", "--name-only", release, "HEAD", "--", "rtl").split()
        for path in changed:
            if path not in design:
                raise Fail(f"{path} differs from release {release} and is not a design file")
            texts[path] = git("show", f"{release}:{path}")
        print(f"release {release}: {' '.join(changed) or 'no RTL file differs from HEAD'}")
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


def simulate(folder, files, runs):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--units", nargs="+", type=int, default=[2, 4], choices=[2, 4])
    parser.add_argument("--release", help="a commit whose RTL replaces every RTL file that differs from HEAD")
    parser.add_argument("--must-fail", action="store_true", help="every run must fail at every MAC_UNITS")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    results = {}
    try:
        for units in args.units:
            folder = work / f"u{units}"
            files, package = sources(folder, args.release)
            if len(re.findall(r"MAC_UNITS\s*=\s*\d+;", package)) != 1:
                raise Fail("MAC_UNITS is not set once in the package")
            package_path = folder / "rtl" / Path(PACKAGE).name
            package_path.write_text(re.sub(r"MAC_UNITS\s*=\s*\d+;", f"MAC_UNITS = {units};", package))
            files[files.index(ROOT / PACKAGE)] = package_path
            build(folder, package_path, units, args.runs)
            for name, result in simulate(folder, files, args.runs).items():
                results[(units, name)] = result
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
