#!/usr/bin/env python3
"""Power by group of cells from sign-off runs, one table per level, with a second run beside the first."""
import argparse
import json
import re
import shutil
import sys
import tempfile
from pathlib import Path

# sign-off's own groups, in the order of the table, and the figures that hold them
GROUPS = [("partitions", None), ("registers", "sequential_power_mw"), ("clock tree", "clock_power_mw"),
          ("combinational", "combinational_power_mw"), ("memories", None), ("pads", "pad_power_mw")]
TOLERANCE_MW = 1e-3


class Fail(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise Fail(f"missing {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Fail(f"{path}: {error}") from None


def cell_groups(path):
    """Register and clock-tree instances as sign-off's timing session named them."""
    if not path.is_file():
        raise Fail(f"missing {path}")
    group_of = {}
    clocks = 0
    finished = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if match := re.fullmatch(r"GROUP (sequential|clock) (\S+)", line):
            group_of[match[2]] = match[1]
        elif re.fullmatch(r"CLOCK \S+ \S+ \d+", line):
            clocks += 1
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line):
            raise Fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not finished or not clocks:
        raise Fail(f"{path}: the timing session did not finish or named no clock")
    return group_of


def instance_power(path):
    if not path.is_file():
        raise Fail(f"missing {path}")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Fail(f"{path}: not the table of instance power")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append((fields[0], fields[1], *[float(value) for value in fields[2:]]))
        except ValueError:
            raise Fail(f"{path}:{number}: unparsed line: {line[:80]}") from None
    return rows


def level_power(folder):
    report = read_json(folder / "report.json")
    level = report.get("name", folder.name)
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Fail(f"{folder}: no passing power check in report.json")
    figures = report.get("figures", {})
    wanted = ["power_mw", "macro_power_mw"] + [figure for _, figure in GROUPS if figure]
    if missing := [figure for figure in wanted if not isinstance(figures.get(figure), (int, float))]:
        raise Fail(f"{folder}/report.json: no {', '.join(missing)}")
    run = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    workload = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", run)
    if not workload:
        raise Fail(f"{folder}/report.json: the power check names no run, mode and corner")

    group_of = cell_groups(folder / "power" / "clocks.log")
    rows = instance_power(folder / "power" / "instances.tsv")
    macros = {path.name for path in (folder / "macros").iterdir() if path.is_dir()} \
        if (folder / "macros").is_dir() else set()

    # a hardened block counts with the power of its own run, as sign-off counts it
    hardened = {}
    for note in check.get("notes", []):
        if match := re.fullmatch(r"each (\S+) counts with the (\S+) mW of its own run", note):
            own = read_json(folder.parent / match[1] / "report.json").get("figures", {}).get("power_mw")
            if not isinstance(own, (int, float)) or abs(float(match[2]) - own) > 0.01 * own:
                raise Fail(f"{folder}: {match[1]} counts with {match[2]} mW, its own run beside gives {own}")
            hardened[match[1]] = own
    if unknown := set(hardened) - macros:
        raise Fail(f"{folder}: {', '.join(sorted(unknown))} counted as blocks but not among the macros")

    power = {group: 0.0 for group, _ in GROUPS}
    copies = {}
    for name, cell, _, _, _, watts in rows:
        milliwatts = watts * 1e3
        if cell in hardened:
            power["partitions"] += milliwatts + hardened[cell]
            copies[cell] = copies.get(cell, 0) + 1
        elif cell in macros:
            power["memories"] += milliwatts
        else:
            power[{"sequential": "registers", "clock": "clock tree"}.get(group_of.get(name), "combinational")] \
                += milliwatts
    named = {row[0] for row in rows}
    if missing := [name for name in group_of if name not in named]:
        raise Fail(f"{folder}: {len(missing)} grouped instances are not in the power table, e.g. {missing[0]}")

    # the sums must give sign-off's own figures
    sums = {figure: power[group] for group, figure in GROUPS if figure}
    sums["macro_power_mw"] = power["partitions"] + power["memories"]
    sums["power_mw"] = sum(power.values())
    for figure, value in sums.items():
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise Fail(f"{folder}: the instances sum to {value:.4f} mW of {figure}, report.json has {figures[figure]:.4f}")
    return {"level": level, "power": power, "total": sums["power_mw"], "copies": copies,
            "workload": workload.groups(), "macros": macros}


def run_levels(folder):
    folder = Path(folder)
    if (folder / "report.json").is_file():
        found = [level_power(folder)]
    else:
        levels = sorted(path for path in folder.iterdir() if (path / "report.json").is_file()) \
            if folder.is_dir() else []
        if not levels:
            raise Fail(f"{folder}: no sign-off level with a report.json")
        found = [level_power(path) for path in levels]
    # blocks ahead of the levels that place them
    found.sort(key=lambda level: sum(level["level"] in other["macros"] for other in found), reverse=True)
    return {level["level"]: level for level in found}


def label_of(folder):
    folder = Path(folder).resolve()
    if (folder / "report.json").is_file():
        folder = folder.parent
    return folder.parent.name if folder.name == "signoff" else folder.name


def rows_of(levels):
    shown = [group for group, _ in GROUPS if any(level["power"][group] for level in levels)]
    rows = []
    for group in shown:
        name = group
        if group == "partitions":
            blocks = levels[0]["copies"] or levels[-1]["copies"]
            name = "partitions (" + ", ".join(f"{count} x {cell}" for cell, count in blocks.items()) + ")"
        rows.append((name, [level["power"][group] for level in levels]))
    rows.append(("total", [level["total"] for level in levels]))
    return rows


def text_table(name, levels, labels):
    run, mode, corner = levels[0]["workload"]
    print(f"{name}: power by group, {run}, mode {mode}, corner {corner}")
    if len(levels) == 1:
        print(f"{'group':<44}{'mW':>9}{'share %':>9}")
        for group, (value,) in rows_of(levels):
            print(f"{group:<44}{value:>9.2f}{100 * value / levels[0]['total']:>9.1f}")
    else:
        print(f"{'group':<44}{labels[0] + ' mW':>14}{labels[1] + ' mW':>14}{'change mW':>11}{'change %':>10}")
        for group, (first, second) in rows_of(levels):
            change = f"{100 * (second - first) / first:>10.1f}" if first else f"{'':>10}"
            print(f"{group:<44}{first:>14.2f}{second:>14.2f}{second - first:>+11.2f}{change}")
    print()


def rst_table(name, levels, labels):
    run, mode, corner = levels[0]["workload"]
    print(f"Power of ``{name}`` by group ({run}, mode {mode}, corner {corner}), in mW:")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    heads = ["Group"] + (labels if len(levels) == 2 else ["Power (mW)", "Share"])
    if len(levels) == 2:
        heads.append("Change")
    print("\n".join(f"   {'*' if index == 0 else ' '} - {head}" for index, head in enumerate(heads)))
    for group, values in rows_of(levels):
        cells = [group] + [f"{value:.2f}" for value in values]
        if len(levels) == 1:
            cells.append(f"{100 * values[0] / levels[0]['total']:.1f}%")
        else:
            cells.append(f"{values[1] - values[0]:+.2f}" + (f" ({100 * (values[1] - values[0]) / values[0]:+.1f}%)"
                                                            if values[0] else ""))
        print("\n".join(f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(cells)))
    print()


def report(folders, labels, rst):
    runs = [run_levels(folder) for folder in folders]
    names = list(runs[0])
    if len(runs) == 2 and set(runs[1]) != set(names):
        raise Fail(f"the runs hold different levels: {sorted(names)} and {sorted(runs[1])}")
    for name in names:
        (rst_table if rst else text_table)(name, [run[name] for run in runs], labels)


# self-test on broken copies of a level's run

def selftest(folder):
    folder = Path(folder)
    if not (folder / "report.json").is_file():
        raise Fail(f"the self-test needs one level's run folder, not {folder}")
    level_power(folder)
    print(f"selftest: {folder} as it is: taken")

    def drop_figure(copy):
        data = json.loads((copy / "report.json").read_text())
        del data["figures"]["clock_power_mw"]
        (copy / "report.json").write_text(json.dumps(data))

    def drop_check(copy):
        data = json.loads((copy / "report.json").read_text())
        del data["checks"]["power"]
        (copy / "report.json").write_text(json.dumps(data))

    def bad_line(copy):
        with open(copy / "power" / "instances.tsv", "a") as table:
            table.write("u_stray\tsg13g2_inv_1\t1e-6\t0.0\n")

    def regroup(copy):
        log = copy / "power" / "clocks.log"
        log.write_text(log.read_text().replace("GROUP clock ", "GROUP sequential ", 1))

    def unknown_line(copy):
        log = copy / "power" / "clocks.log"
        log.write_text("Error: no clock\n" + log.read_text())

    def no_table(copy):
        (copy / "power" / "instances.tsv").unlink()

    cases = {"report.json without clock_power_mw": drop_figure, "report.json without its power check": drop_check,
             "a short line in instances.tsv": bad_line,
             "a clock cell moved to the registers": regroup, "an error line in clocks.log": unknown_line,
             "instances.tsv removed": no_table}
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, damage in cases.items():
            copy = Path(scratch) / name.replace(" ", "_") / folder.name
            (copy / "power").mkdir(parents=True)
            shutil.copy(folder / "report.json", copy)
            for part in ("clocks.log", "instances.tsv"):
                shutil.copy(folder / "power" / part, copy / "power")
            if (folder / "macros").is_dir():
                for macro in (folder / "macros").iterdir():
                    if macro.is_dir():
                        (copy / "macros" / macro.name).mkdir(parents=True)
            for sibling in folder.parent.iterdir():
                if sibling != folder and (sibling / "report.json").is_file():
                    (copy.parent / sibling.name).mkdir()
                    shutil.copy(sibling / "report.json", copy.parent / sibling.name)
            damage(copy)
            try:
                level_power(copy)
            except Fail as error:
                print(f"selftest: {name}: fails as it should: {error}")
                continue
            print(f"selftest: {name}: passed, which it must not")
            failed += 1
    if failed:
        raise Fail(f"{failed} broken runs were taken")
    print("selftest: pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="FOLDER",
                        help="build/signoff or build/signoff/LEVEL; a second folder is shown beside the first")
    parser.add_argument("--names", nargs=2, metavar=("FIRST", "SECOND"))
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        for folder in args.runs:
            selftest(folder)
        return
    if len(args.runs) > 2:
        raise Fail("at most two runs side by side")
    labels = args.names or [label_of(folder) for folder in args.runs]
    if len(labels) == 2 and labels[0] == labels[1]:
        labels = [f"{label} ({index})" for index, label in enumerate(labels, 1)]
    report(args.runs, labels, args.rst)


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
