#!/usr/bin/env python3
"""Largest TopMetal2 strap pitch in each strip of the top, from a sign-off run's power per instance.

A strap of width w and length L, fed at both ends and loaded evenly, drops I R / 8 at its middle, with
R = rho L / w. A strip W wide that draws I_s puts I_s p / W on a strap of each net at pitch p, so a drop
of at most dV in the straps needs p <= 8 dV w W / (rho L I_s). The partitions load the array, the
region's cells its fence, and the top's other cells the west column or the east strip by their place.
A partition draws the power of its own sign-off run. Cells of the north and south strips inside the
array's width hang on the buses and are left out.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path


def floorplan(log):
    text = Path(log).read_text()
    found = {}
    patterns = {
        "core": r"floorplan: cells .* core ([0-9.]+) x ([0-9.]+) um, die ([0-9.]+) x ([0-9.]+) um",
        "array": r"floorplan: partition .* array ([0-9.]+) x ([0-9.]+) um",
        "strips": r"floorplan: west column ([0-9.]+) um, east strip ([0-9.]+) um",
        "region": r"floorplan: region \S+ at ([0-9.]+) ([0-9.]+) to ([0-9.]+) ([0-9.]+) um",
    }
    for name, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            sys.exit(f"strap pitch: no {name} line in {log}")
        found[name] = [float(value) for value in match.groups()]
    return found


def placements(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"strap pitch: no units or components in {def_path}")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1), re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the top's sign-off run")
    parser.add_argument("--partition-run", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--sheet", type=float, default=0.0145, help="TopMetal2, ohm per square")
    parser.add_argument("--width", type=float, default=6.0, help="strap width, um")
    parser.add_argument("--budget-mv", type=float, default=3.6)
    parser.add_argument("--pitch", type=float, default=75.6, help="pitch in use, um")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()

    plan = floorplan(args.floorplan_log)
    core_width, core_height, die_width, die_height = plan["core"]
    array_width, _ = plan["array"]
    west, east = plan["strips"]
    margin = (die_width - core_width) / 2
    west_x2 = margin + west
    array_x2 = west_x2 + array_width
    fence = plan["region"]
    length = die_height

    places = placements(args.def_path)
    watts = {"partition array": 0.0, "east strip": 0.0, "region (VSS)": 0.0, "west column": 0.0}
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power = float(row["total_w"])
            if power == 0.0:
                continue
            name = row["instance"].replace("\\", "")
            if name not in places:
                sys.exit(f"strap pitch: {name} has power but no place in {args.def_path}")
            x, y = places[name]
            if row["cell"] == "bsp_beamformer":
                continue
            if fence[0] <= x < fence[2] and fence[1] <= y < fence[3]:
                watts["region (VSS)"] += power
            elif x < west_x2:
                watts["west column"] += power
            elif x >= array_x2:
                watts["east strip"] += power
    # a partition's power is that of its own run, as sign-off counts it at the top
    partition_mw = json.loads(Path(args.partition_run).read_text()).get("figures", {}).get("power_mw")
    if partition_mw is None:
        sys.exit(f"strap pitch: no power_mw in {args.partition_run}")
    partitions = sum(1 for name in places if re.fullmatch(r"u_beamformer_\d+", name))
    if partitions != 4:
        sys.exit(f"strap pitch: {partitions} partitions placed in {args.def_path}, not 4")
    watts["partition array"] = partitions * partition_mw * 1e-3

    widths = {"partition array": array_width, "east strip": die_width - margin - array_x2,
              "region (VSS)": fence[2] - fence[0], "west column": west}
    rows = []
    for strip, power in watts.items():
        current = power / args.volts
        width = widths[strip]
        largest = 8 * args.budget_mv * 1e-3 * args.width * width / (args.sheet * length * current)
        drop = current * args.pitch * args.sheet * length / (8 * args.width * width) * 1e3
        rows.append((strip, width, current * 1e3, largest, drop))

    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - Strip\n     - Width (um)\n     - Current (mA)\n     - Largest pitch (um)\n"
              f"     - Drop at {args.pitch} um (mV)")
        for strip, width, current, largest, drop in rows:
            print(f"   * - {strip}\n     - {width:.2f}\n     - {current:.1f}\n     - {largest:.0f}\n     - {drop:.1f}")
    else:
        print(f"strap length {length:.2f} um, {args.width} um wide, {args.sheet} ohm per square, {args.budget_mv} mV")
        for strip, width, current, largest, drop in rows:
            print(f"{strip:16s} {width:8.2f} um {current:7.1f} mA  largest pitch {largest:6.0f} um  "
                  f"drop at {args.pitch} um {drop:4.1f} mV")
    failed = [strip for strip, _, _, largest, _ in rows if largest < args.pitch]
    if failed:
        sys.exit(f"strap pitch: {args.pitch} um is over the largest pitch in {', '.join(failed)}")


if __name__ == "__main__":
    main()
