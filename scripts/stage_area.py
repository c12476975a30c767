#!/usr/bin/env python3
"""Standard-cell area of a level's DEF at each stage, fill and decap left out, as sign-off counts its cell area."""
import argparse
import re
import sys

LEFT_OUT = re.compile(r"^sg13g2_(fill|decap)_")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


def stage_area(def_path, sizes):
    text = open(def_path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"stage_area: {def_path} has no COMPONENTS section")
    area = 0.0
    cells = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        master = match.group(2)
        if master not in sizes or LEFT_OUT.match(master):
            continue
        area += sizes[master]
        cells += 1
    return area, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="the standard cells' LEF")
    parser.add_argument("--stage", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    args = parser.parse_args()
    sizes = cell_sizes(args.lef)
    if not sizes:
        sys.exit("stage_area: no cell sizes in the LEF files")
    print(f"{'stage':32s} {'um2':>10s} {'cells':>8s}")
    for name, def_path in args.stage:
        area, cells = stage_area(def_path, sizes)
        if cells == 0:
            sys.exit(f"stage_area: no standard cell in {def_path}")
        print(f"{name:32s} {area:10,.0f} {cells:8,d}")


if __name__ == "__main__":
    main()
