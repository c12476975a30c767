#!/usr/bin/env python3
"""Starting utilization of each level and the clock arrival at the registers of every level."""
import argparse
import re
import sys
from pathlib import Path

# physical-only cells, which utilization leaves out
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}


class Fail(Exception):
    pass


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise Fail(f"missing LEF {path}")
        text = Path(path).read_text(errors="replace")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            if not size or not kind:
                raise Fail(f"{path}: macro {macro.group(1)} has no size or class")
            macros[macro.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1), kind.group(2) or "")
    return macros


def utilization(def_path, macros):
    if not Path(def_path).is_file():
        raise Fail(f"missing DEF {def_path}")
    text = Path(def_path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Fail(f"{def_path}: no rows")
    if len(rows) != len(re.findall(r"^ROW\s", text, re.M)):
        raise Fail(f"{def_path}: unparsed rows")
    sites = {}
    for path in LEF_FILES:
        for site, width, height in re.findall(r"^SITE\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              Path(path).read_text(errors="replace"), re.S | re.M):
            sites[site] = (float(width), float(height))
    left = bottom = right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise Fail(f"no size of the site {site}")
        x, y = int(x), int(y)
        width = (int(count_x) - 1) * int(step_x) + round(sites[site][0] * units)
        height = (int(count_y) - 1) * int(step_y) + round(sites[site][1] * units)
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = x + width if right is None else max(right, x + width)
        top = y + height if top is None else max(top, y + height)
    core = (right - left) * (top - bottom) / units ** 2

    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise Fail(f"{def_path}: no components")
    cells = blocks = 0.0
    counts = {"cells": 0, "blocks": 0, "physical": 0}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if master not in macros:
            raise Fail(f"{def_path}: no LEF for {master} of {name}")
        area, kind, subclass = macros[master]
        if kind == "BLOCK":
            blocks += area
            counts["blocks"] += 1
        elif kind == "CORE" and subclass not in PHYSICAL_CLASSES:
            cells += area
            counts["cells"] += 1
        else:
            counts["physical"] += 1
    return {"core": core, "cells": cells, "blocks": blocks, "counts": counts,
            "utilization": 100.0 * (cells + blocks) / core}


SWITCHED_REGION = "u_acq"


def placed_cells(def_path, macros):
    """Placed cells of a final layout by kind, and those in a fence."""
    if not Path(def_path).is_file():
        raise Fail(f"missing DEF {def_path}")
    text = Path(def_path).read_text(errors="replace")
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise Fail(f"{def_path}: no components")
    counts = {"logic": 0, "buffers": 0, "clock": 0, "diodes": 0, "fillers": 0, "switched": 0, "spares": 0,
              "switched spares": 0}
    blocks = {}
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components.group(1), re.M)
    if len(entries) != int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1)):
        raise Fail(f"{def_path}: unparsed components")
    for name, master, rest in entries:
        if master not in macros:
            raise Fail(f"{def_path}: no LEF for {master} of {name}")
        kind, subclass = macros[master][1:]
        if kind == "BLOCK":
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if subclass == "ANTENNACELL" or "antenna" in master:
            counts["diodes"] += 1
            continue
        if subclass in PHYSICAL_CLASSES or "_fill_" in master or "_decap_" in master:
            counts["fillers"] += 1
            continue
        region = re.search(r"\+\s*REGION\s+(\S+)", rest)
        if name.startswith("spare_"):
            counts["spares"] += 1
            counts["switched spares"] += bool(region and region.group(1) == SWITCHED_REGION)
            continue
        if name.startswith(("clkbuf_", "clkload")) or "gcp" in master:
            counts["clock"] += 1
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            counts["buffers"] += 1
        else:
            counts["logic"] += 1
        # placement guides are regions too, so only the switched region's fence counts
        if region and region.group(1) == SWITCHED_REGION:
            counts["switched"] += 1
    counts["placed"] = counts["logic"] + counts["buffers"] + counts["clock"]
    return counts, blocks


def clock_arrivals(log_path):
    if not Path(log_path).is_file():
        raise Fail(f"missing timing log {log_path}")
    text = Path(log_path).read_text(errors="replace")
    arrivals = {}
    for level, count, early, late in re.findall(
            r"^flat: \S+ \S+ clock (\S+) registers (\d+) arrival (-?[\d.]+) to (-?[\d.]+) ns", text, re.M):
        arrivals[level] = (int(count), float(early), float(late))
    for level, count in re.findall(r"^flat: \S+ \S+ clock (\S+) registers (\d+) ideal", text, re.M):
        arrivals[level] = (int(count), 0.0, 0.0)
    unclocked = re.findall(r"^flat: \S+ \S+ clock (\S+) registers (\d+) unclocked", text, re.M)
    if unclocked:
        raise Fail(f"{log_path}: registers without a clock arrival: {unclocked}")
    clock = re.search(r"top clock (\w+)", text)
    parasitics = re.search(r"^flat: parasitics (.*)$", text, re.M)
    if not arrivals or not clock or not parasitics:
        raise Fail(f"{log_path}: no clock arrivals")
    return arrivals, clock.group(1), parasitics.group(1)


LEF_FILES = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-log", required=True)
    parser.add_argument("--final", nargs=2, action="append", metavar=("NAME", "DEF"), default=[],
                        help="a final layout; the first is the partition, the last the top")
    args = parser.parse_args()

    LEF_FILES.extend(args.lef)
    macros = read_lef_macros(args.lef)

    print("Starting utilization, after scan substitution and before buffering")
    print(f"{'level':<16}{'cells':>8}{'cell um2':>12}{'blocks':>8}{'block um2':>14}{'core um2':>14}{'util %':>9}")
    for name, def_path in args.level:
        figures = utilization(def_path, macros)
        print(f"{name:<16}{figures['counts']['cells']:>8}{figures['cells']:>12.0f}{figures['counts']['blocks']:>8}"
              f"{figures['blocks']:>14.0f}{figures['core']:>14.0f}{figures['utilization']:>9.1f}")

    if args.final:
        print()
        print("Placed cells of the final layouts: logic, buffers and clock cells; spares apart; diodes and fillers "
              "left out")
        print(f"{'level':<16}{'copies':>7}{'logic':>8}{'buffers':>9}{'clock':>7}{'placed':>8}{'switched':>10}"
              f"{'spares':>8}{'switched':>10}{'diodes':>8}{'fillers':>9}")
        figures = [(name, *placed_cells(def_path, macros)) for name, def_path in args.final]
        top_blocks = figures[-1][2]
        total = switched = spares = switched_spares = 0
        for name, counts, _ in figures:
            copies = top_blocks.get(name, 1)
            total += copies * counts["placed"]
            switched += copies * counts["switched"]
            spares += copies * counts["spares"]
            switched_spares += copies * counts["switched spares"]
            print(f"{name:<16}{copies:>7}{counts['logic']:>8}{counts['buffers']:>9}{counts['clock']:>7}"
                  f"{counts['placed']:>8}{counts['switched']:>10}{counts['spares']:>8}{counts['switched spares']:>10}"
                  f"{counts['diodes']:>8}{counts['fillers']:>9}")
        print(f"{'all levels':<16}{'':>7}{'':>8}{'':>9}{'':>7}{total:>8}{switched:>10}{spares:>8}{switched_spares:>10}"
              f"   (estimates: about 83,000 placed, 4,500 switched)")
        print(f"{'with spares':<16}{'':>7}{'':>8}{'':>9}{'':>7}{total + spares:>8}{switched + switched_spares:>10}")

    arrivals, clock, parasitics = clock_arrivals(args.clock_log)
    print()
    print(f"Clock arrival at the registers, slow corner, func, top clock {clock}")
    if clock == "ideal":
        print("(the top's registers at 0, each partition's measured from its clock pin)")
    print(f"({parasitics})")
    print(f"{'level':<16}{'registers':>10}{'min ns':>9}{'max ns':>9}{'spread ns':>11}")
    for level in sorted(arrivals, key=lambda name: (name != "top", name)):
        count, early, late = arrivals[level]
        print(f"{level:<16}{count:>10}{early:>9.3f}{late:>9.3f}{late - early:>11.3f}")
    count = sum(value[0] for value in arrivals.values())
    early = min(value[1] for value in arrivals.values())
    late = max(value[2] for value in arrivals.values())
    print(f"{'all levels':<16}{count:>10}{early:>9.3f}{late:>9.3f}{late - early:>11.3f}")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
