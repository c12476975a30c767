#!/usr/bin/env python3
"""Time each hand-off SDC with the hand-off netlist, Liberty and SPEF in a plain timer, and hold the result
to the sign-off run's figures and constraints."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from handoff_sdc import modes, outside

TOLERANCE = 0.001
ROLES = {"setup", "hold", "recovery", "removal", "output_setup", "output_hold", "gating_setup", "gating_hold"}
NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?")
SESSION = Path(__file__).resolve().parent.parent / "flow" / "handoff_timing.tcl"


def run_session(args, job):
    work = Path(args.work) / job["name"]
    work.mkdir(parents=True, exist_ok=True)
    result = work / "result.txt"
    result.unlink(missing_ok=True)
    env = dict(os.environ, HANDOFF_LIBS=" ".join(job["libs"]), HANDOFF_NETLIST=job["netlist"], HANDOFF_TOP=args.level,
               HANDOFF_SDC=str(job["sdc"]), HANDOFF_SPEF=job["spef"], HANDOFF_RESULT=str(result),
               HANDOFF_CONSTRAINTS=str(work / "constraints.sdc"))
    with open(work / "sta.log", "w") as log:
        status = subprocess.run([args.sta, "-no_splash", "-exit", str(SESSION)], env=env, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    lines = result.read_text().splitlines() if result.exists() else []
    if status != 0 or not lines or lines[-1] != "end":
        tail = " | ".join((work / "sta.log").read_text().strip().splitlines()[-3:])
        return {"crash": f"the timer stopped with status {status} ({tail}), see {work / 'sta.log'}"}
    measured = {"roles": {}, "constraints": work / "constraints.sdc"}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "worst":
            measured[words[1]] = float(words[2])
        elif words[0] == "role":
            measured["roles"][words[1]] = float(words[2])
        elif words[0] == "unannotated":
            measured["unannotated"] = int(words[1])
    return measured


def item_value(text):
    """The figure at the head of an item's text and half a unit of its last printed digit."""
    match = re.match(r"(-?\d+(?:\.(\d+))?) ns", text)
    if not match:
        return None
    return float(match.group(1)), 0.5 * 10 ** -len(match.group(2) or "")


def same_constraints(mine, theirs):
    """The lines that differ, after sorting, with numbers taken as equal within a millionth."""
    ours = sorted(line for line in Path(mine).read_text().splitlines() if line and not line.startswith("#"))
    held = sorted(line for line in Path(theirs).read_text().splitlines() if line and not line.startswith("#"))
    differences = []
    for left, right in zip(ours, held):
        if left == right:
            continue
        if NUMBER.sub("#", left) == NUMBER.sub("#", right) and all(
                abs(float(a) - float(b)) <= 1e-6 * max(1.0, abs(float(b)))
                for a, b in zip(NUMBER.findall(left), NUMBER.findall(right))):
            continue
        differences.append(f"'{left}' against '{right}'")
    if len(ours) != len(held):
        differences.append(f"{len(ours)} lines against {len(held)}")
    return differences


def compare(args, job, measured, report):
    """Failures of one mode and corner, and the line that reports it."""
    if "crash" in measured:
        return [measured["crash"]], f"{job['mode']} {job['corner']}: no figures"
    mode, corner = job["mode"], job["corner"]
    figures = report.get("figures", {})
    failures = []
    shown = []
    for side, kind in (("max", "setup"), ("min", "hold")):
        key = f"{kind}_slack_{mode}_{corner}_ns"
        if key not in figures:
            failures.append(f"{args.report} has no figure {key}")
            continue
        if side not in measured:
            failures.append(f"the timer gave no worst {kind} slack")
            continue
        shown.append(f"{kind} {measured[side]:.6f} (sign-off {figures[key]:.6f})")
        if abs(measured[side] - figures[key]) > TOLERANCE:
            failures.append(f"worst {kind} slack {measured[side]:.6f} ns, sign-off {figures[key]:.6f} ns")

    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        role, _, rest = item.get("name", "").partition("/")
        if role in ROLES and rest == f"{mode}/{corner}":
            items[role] = item_value(item.get("text", ""))
    if not items:
        failures.append(f"{args.report} lists no slack items for {mode}/{corner}")
    for role in sorted(set(items) | set(measured["roles"])):
        if role not in measured["roles"]:
            failures.append(f"sign-off lists {role} slack, the timer found no {role} check")
        elif role not in items:
            failures.append(f"the timer found {role} checks, sign-off lists none")
        elif items[role] is None:
            failures.append(f"cannot read sign-off's {role}/{mode}/{corner} item")
        elif abs(measured["roles"][role] - items[role][0]) > TOLERANCE + items[role][1]:
            failures.append(f"{role} checks: worst slack {measured['roles'][role]:.6f} ns, sign-off's item {items[role][0]} ns")

    effective = Path(args.signoff) / "timing" / mode / corner / "effective.sdc"
    if not effective.exists():
        failures.append(f"no constraints of sign-off's timer at {effective}")
    else:
        differences = same_constraints(measured["constraints"], effective)
        shown.append(f"constraints {'as sign-off held them' if not differences else f'{len(differences)} lines apart'}")
        failures += [f"constraint {difference}" for difference in differences[:3]]
        if len(differences) > 3:
            failures.append(f"and {len(differences) - 3} more constraint lines apart")
    return failures, f"{mode} {corner}: {', '.join(shown)}"


def jobs_of(args, sdc_dir):
    corners = {corner: (view, libs.split()) for corner, view, libs in args.corner}
    jobs = []
    for mode in modes(args.config):
        for corner, (view, libs) in corners.items():
            libs = libs + [f"{prefix}_{view}.lib" for prefix in args.macro_view]
            jobs.append({"name": f"{mode}_{corner}", "mode": mode, "corner": corner, "libs": libs,
                         "sdc": Path(sdc_dir) / f"{args.level}_{mode}_{corner}.sdc",
                         "netlist": str(Path(args.handoff) / f"{args.level}.v"),
                         "spef": str(Path(args.handoff) / "spef" / f"{corner}.spef")})
    return jobs


def check(args, jobs, report):
    """Runs every job and returns the failures, printing a line for each mode and corner."""
    failures = []
    runnable = []
    for job in jobs:
        missing = [path for path in [job["sdc"], job["netlist"], job["spef"], *job["libs"]] if not Path(path).is_file()]
        if missing:
            failures.append(f"{job['mode']} {job['corner']}: missing {' '.join(map(str, missing))}")
            continue
        reaching = outside(Path(job["sdc"]).read_text())
        if reaching:
            failures.append(f"{job['sdc']} reaches outside the hand-off folder: {' '.join(reaching)}")
            continue
        runnable.append(job)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_session(args, job), runnable))
    for job, measured in zip(runnable, results):
        found, line = compare(args, job, measured, report)
        print(f"handoff-sdc: {args.level} {line}: {'FAIL' if found else 'pass'}")
        failures += [f"{job['mode']} {job['corner']}: {failure}" for failure in found]
    return failures


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"handoff-sdc: cannot read the sign-off report {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise SystemExit(f"handoff-sdc: {path} holds no figures")
    return report


def selftest(args, report):
    """The check on one mode and corner as handed off, then on two wrong copies of its SDC, which it must fail."""
    mode = args.mode or next(iter(modes(args.config)))
    corner = args.corner[0][0]
    job = next(job for job in jobs_of(args, Path(args.handoff) / "sdc") if job["mode"] == mode and job["corner"] == corner)
    text = Path(job["sdc"]).read_text()

    wrong = {}
    dropped = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    if dropped != text:
        wrong["reference pin dropped, the budgets counted from the clock's edge"] = dropped
    raised, count = re.subn(r"^(set_output_delay\b[^\n]*?-max )(\d+(?:\.\d+)?)",
                            lambda match: f"{match.group(1)}{float(match.group(2)) + 0.1:g}", text, count=1, flags=re.M)
    if count:
        wrong["the first output budget raised by 0.1 ns"] = raised
    if len(wrong) < 2:
        print("handoff-sdc selftest: cannot make both wrong copies of the SDC (no reference pin or no literal -max budget)")
        return 1

    status = 0
    failures = check(args, [dict(job, name=f"selftest_{mode}_{corner}")], report)
    print(f"handoff-sdc selftest: {args.level} {mode} {corner} as handed off: {'FAIL' if failures else 'pass'}")
    if failures:
        status = 1
    for number, (label, content) in enumerate(wrong.items()):
        copy = Path(args.work) / f"selftest_wrong_{number}" / Path(job["sdc"]).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(content)
        failures = check(args, [dict(job, name=f"selftest_wrong_{number}", sdc=copy)], report)
        caught = [failure for failure in failures if "stopped with status" not in failure]
        print(f"handoff-sdc selftest: {label}: {'fails as it must' if caught else 'NOT CAUGHT'}")
        for failure in caught[:3]:
            print(f"    {failure}")
        if not caught:
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "LIBS"),
                        help="sign-off corner, the suffix of the views' Liberty at it, and the kit's Liberty files")
    parser.add_argument("--macro-view", action="append", default=[],
                        help="a macro's hand-off Liberty without its _VIEW.lib ending")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--mode", help="the self-test's mode, the first by default")
    args = parser.parse_args()
    args.report = str(Path(args.signoff) / "report.json")
    report = read_report(args.report)

    if args.selftest:
        return selftest(args, report)

    sdc_dir = Path(args.handoff) / "sdc"
    jobs = jobs_of(args, sdc_dir)
    expected = {job["sdc"].name for job in jobs}
    stray = sorted(path.name for path in sdc_dir.glob("*.sdc") if path.name not in expected)
    failures = [f"{sdc_dir}/{name} is no mode and corner of sign-off" for name in stray]
    failures += check(args, jobs, report)
    for failure in failures:
        print(f"handoff-sdc: {args.level} {failure}")
    print(f"handoff-sdc: {args.level} {len(jobs)} modes and corners, {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
