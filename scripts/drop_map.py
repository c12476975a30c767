#!/usr/bin/env python3
"""Static drop of each supply from the sign-off run's voltage files: a report and a map over the die."""
import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

GROUNDS = {"VSS"}
SEPARATOR = 4


def read_drops(path, supply):
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if row["Terminal"].rstrip("!").upper().startswith("VSS") else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        raise ValueError(f"{path} holds no points")
    return points


def total_power(log):
    match = re.search(r"^Total power\s*:\s*(\S+)\s*W", Path(log).read_text(), re.M)
    if not match:
        raise ValueError(f"{log} gives no total power")
    return float(match.group(1))


# colour ramp from dark blue through green and yellow to red at the limit; white above it
def colour(fraction):
    stops = np.array([[20, 30, 90], [30, 140, 200], [60, 180, 80], [240, 220, 40], [220, 40, 30]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    rgb = stops[low] * (1 - weight) + stops[low + 1] * weight
    rgb[fraction > 1.0] = 255
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for the die")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--bin", type=float, default=10.0, help="um a pixel")
    parser.add_argument("--picture")
    parser.add_argument("--report")
    parser.add_argument("--run", help="the sign-off run's report.json, whose verdict and judged files head the report")
    args = parser.parse_args()

    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", Path(args.def_file).read_text(), re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", Path(args.def_file).read_text(), re.M)
    if not die or not units:
        raise ValueError(f"{args.def_file} gives no die area")
    args.die = [(int(die.group(3)) - int(die.group(1))) / int(units.group(1)),
                (int(die.group(4)) - int(die.group(2))) / int(units.group(1))]

    lines = [f"{'net':<8} {'power_mw':>9} {'worst_%':>8} {'worst_mv':>9} {'limit_%':>8} {'x_um':>9} {'y_um':>9}  instance"]
    panels = []
    failed = False
    columns = int(np.ceil(args.die[0] / args.bin))
    rows = int(np.ceil(args.die[1] / args.bin))
    for net in args.nets:
        folder = Path(args.ir)
        points = read_drops(folder / f"{net}.voltage.csv", args.supply)
        power = total_power(folder / f"{net}.log")
        x, y, drop, where = max(points, key=lambda point: point[2])
        percent = 100.0 * drop / args.supply
        failed |= percent > args.limit
        lines.append(f"{net:<8} {1e3 * power:>9.2f} {percent:>8.3f} {1e3 * drop:>9.2f} {args.limit:>8.2f} {x:>9.2f} {y:>9.2f}  {where}")

        grid = np.full((rows, columns), -1.0)
        for px, py, value, _ in points:
            column = min(columns - 1, max(0, int(px / args.bin)))
            row = min(rows - 1, max(0, rows - 1 - int(py / args.bin)))
            grid[row, column] = max(grid[row, column], 100.0 * value / args.supply)
        image = colour(grid / args.limit)
        image[grid < 0] = 235
        panels.append(image)

    if args.run:
        run = json.loads(Path(args.run).read_text())
        judged = [f"{digest[:16]}  {name}" for name, digest in sorted(run["inputs"].items()) if name.endswith((".gds", ".def"))]
        lines = [f"sign-off run {Path(args.run).parent} of {run['name']}: verdict {run['verdict']}",
                 *judged, f"maps: {', '.join(args.nets)} stacked from the top, {args.bin:g} um a pixel, "
                 f"scaled to the limit and white above it", ""] + lines
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if args.picture:
        separator = np.full((SEPARATOR, columns, 3), 255, np.uint8)
        stacked = [panels[0]]
        for panel in panels[1:]:
            stacked += [separator, panel]
        write_png(args.picture, np.concatenate(stacked))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
