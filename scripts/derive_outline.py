#!/usr/bin/env python3
"""Derives both levels' outlines from the synthesized netlists.

Each core is the area of standard cells (every flop counted as its scan twin) and macros over the
target utilization, made 2:1 and rounded to whole rows and sites. At the top a partition counts at
its die. With --check the derived settings must equal those of the floorplan settings files.
"""
import argparse
import math
import re
import sys
from pathlib import Path

ROW = 3.78
SITE = 0.48


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not sizes:
        sys.exit("outline: no macro sizes in the LEF files")
    return sizes


def scan_twin(master):
    match = re.fullmatch(r"sg13g2_dfrbp(q?)_(\d+)", master)
    return f"sg13g2_sdfrbp{match.group(1)}_{match.group(2)}" if match else master


def netlist_areas(path, top, sizes, blocks):
    text = Path(path).read_text()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        sys.exit(f"outline: no module {top} in {path}")
    cells = 0.0
    macros = 0.0
    counts = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", module.group(1), re.M):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if master in blocks:
            counts[master] = counts.get(master, 0) + 1
            continue
        master = scan_twin(master)
        if master not in sizes:
            sys.exit(f"outline: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master.startswith("sg13g2_"):
            cells += width * height
        else:
            macros += width * height
    return cells, macros, counts


def core(area, utilization):
    needed = area / (utilization / 100.0)
    rows = round(math.sqrt(needed / 2.0) / ROW)
    height = rows * ROW
    width = SITE * round(2.0 * height / SITE)
    return width, height, 100.0 * area / (width * height)


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*:?=\s*(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition-settings", default="flow/bsp_beamformer.mk")
    parser.add_argument("--top-settings", default="flow/bsp_top.mk")
    parser.add_argument("--check", action="store_true", help="fail unless the settings files hold the derived outline")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    part = settings(args.partition_settings)
    top = settings(args.top_settings)
    for name, table in (("CORE_MARGIN_X", part), ("CORE_MARGIN_Y", part), ("CORE_UTILIZATION", part),
                        ("TOP_CORE_MARGIN_X", top), ("TOP_CORE_MARGIN_Y", top), ("TOP_CORE_UTILIZATION", top)):
        if name not in table:
            sys.exit(f"outline: no {name} in the settings")

    cells, macros, _ = netlist_areas(args.partition, "bsp_beamformer", sizes, set())
    width, height, fill = core(cells + macros, float(part["CORE_UTILIZATION"]))
    die_width = width + 2 * float(part["CORE_MARGIN_X"])
    die_height = height + 2 * float(part["CORE_MARGIN_Y"])
    derived = {"CORE_WIDTH": width, "CORE_HEIGHT": height}
    print(f"partition: cells {cells:,.0f} um2, macros {macros:,.0f} um2, core {width:.2f} x {height:.2f} um, "
          f"die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:,.0f} um2), utilization {fill:.2f}%")

    top_cells, top_macros, blocks = netlist_areas(args.top, "bsp_top", sizes, {"bsp_beamformer"})
    if blocks.get("bsp_beamformer") != 4:
        sys.exit(f"outline: {blocks.get('bsp_beamformer', 0)} partitions in the top, not 4")
    partitions = 4 * die_width * die_height
    top_width, top_height, top_fill = core(top_cells + top_macros + partitions, float(top["TOP_CORE_UTILIZATION"]))
    top_die_width = top_width + 2 * float(top["TOP_CORE_MARGIN_X"])
    top_die_height = top_height + 2 * float(top["TOP_CORE_MARGIN_Y"])
    derived.update({"TOP_CORE_WIDTH": top_width, "TOP_CORE_HEIGHT": top_height})
    print(f"top: cells {top_cells:,.0f} um2, macros {top_macros:,.0f} um2, partitions 4 x {die_width * die_height:,.0f} um2, "
          f"core {top_width:.2f} x {top_height:.2f} um, die {top_die_width:.2f} x {top_die_height:.2f} um "
          f"({top_die_width * top_die_height:,.0f} um2), utilization {top_fill:.2f}%")

    failed = False
    for name, value in derived.items():
        table = top if name.startswith("TOP_") else part
        held = table.get(name)
        line = f"{name} = {value:.2f}"
        if held is None or abs(float(held) - value) > 0.005:
            line += f" (settings hold {held})"
            failed = True
        print(line)
    if args.check and failed:
        sys.exit("outline: the settings differ from the outline that the netlists give")


if __name__ == "__main__":
    main()
