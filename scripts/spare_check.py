#!/usr/bin/env python3
"""Spare cells of a final layout: ties, open outputs, supplies, fence, and their reach to the logic.

Logic is every core cell of the netlist but fill, ties, diodes and spares. Buffers and inverters that repair
and the clock tree added (SOURCE TIMING) are left out, since a change reconnects the netlist's own cells.
"""
import argparse
import copy
import re
import sys
from pathlib import Path

NAME = re.compile(r"^(spare_[a-z_]+?_\d+_\d+)_(?:\d+_\S+|tie\d+)$")
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")


class Fail(Exception):
    pass


def read_lef(paths):
    """Each macro's size in um and its signal pins' directions."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise Fail(f"missing LEF {path}")
        text = Path(path).read_text(errors="replace")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise Fail(f"{path}: macro {macro.group(1)} has no size or class")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1), pins)
    return macros


def read_def(path):
    if not Path(path).is_file():
        raise Fail(f"missing DEF {path}")
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    supplies = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not components or not nets or not supplies:
        raise Fail(f"{path}: no UNITS, COMPONENTS, NETS or SPECIALNETS section")
    scale = float(units.group(1))

    regions = {}
    if section := re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M):
        for name, x1, y1, x2, y2 in re.findall(r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                               section.group(1), re.M):
            regions[name] = tuple(int(value) / scale for value in (x1, y1, x2, y2))

    cells = {}
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components.group(2), re.M)
    if len(entries) != int(components.group(1)):
        raise Fail(f"{path}: {len(entries)} of {components.group(1)} components read")
    for name, master, rest in entries:
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not place:
            raise Fail(f"{path}: {name} is not placed")
        region = re.search(r"\+\s*REGION\s+(\S+)", rest)
        cells[name] = {"master": master, "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
                       "region": region.group(1) if region else "", "repair": "+ SOURCE TIMING" in rest}

    pins = {}
    statements = re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(2), re.S | re.M)
    if len(statements) != int(nets.group(1)):
        raise Fail(f"{path}: {len(statements)} of {nets.group(1)} nets read")
    for net, body in statements:
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0]):
            pins[(inst, pin)] = net

    # "*" stands for every instance with that pin
    supply = {}
    statements = re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", supplies.group(2), re.S | re.M)
    if len(statements) != int(supplies.group(1)):
        raise Fail(f"{path}: {len(statements)} of {supplies.group(1)} supply nets read")
    for net, body in statements:
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0]):
            supply[(inst, pin)] = net
    for name in cells:
        if ("*", "VDD") in supply and (name, "VDD") not in supply:
            supply[(name, "VDD")] = supply[("*", "VDD")]
    return {"cells": cells, "pins": pins, "supply": supply, "regions": regions}


def check(layout, macros, sets, region, used=()):
    """Problems found, and a table row for each set of clusters. Spares that a change took are held to
    their supply and fence alone."""
    cells, pins, supply, regions = layout["cells"], layout["pins"], layout["supply"], layout["regions"]
    problems = []
    if region and region not in regions:
        problems.append(f"the layout defines no region {region}")
    fence = regions.get(region)

    clusters = {}
    for name, cell in cells.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            problems.append(f"{name}: not a cluster's name")
            continue
        clusters.setdefault(match.group(1), []).append(name)

    nets = {}
    for (inst, pin), net in pins.items():
        nets.setdefault(net, []).append((inst, pin))

    for cluster, members in sorted(clusters.items()):
        switched = cluster.startswith("spare_acq_")
        for name in members:
            cell = cells[name]
            width, height, _, directions = macros[cell["master"]]
            x, y = cell["x"] + width / 2, cell["y"] + height / 2
            inside = bool(fence) and fence[0] <= x <= fence[2] and fence[1] <= y <= fence[3]
            want = "VDD_ACQ" if switched else "VDD"
            if supply.get((name, "VDD")) != want:
                problems.append(f"{name}: supply {supply.get((name, 'VDD'))}, not {want}")
            if switched and (not inside or cell["region"] != region):
                problems.append(f"{name}: outside the fence of {region}")
            if not switched and (inside or (region and cell["region"] == region)):
                problems.append(f"{name}: an always-on spare inside the fence of {region}")
            if name in used:
                continue
            for pin, direction in directions.items():
                net = pins.get((name, pin))
                if direction == "OUTPUT":
                    tie = re.search(r"_tie\d+$", name)
                    loads = [other for other in nets.get(net, []) if other != (name, pin)]
                    if tie and not loads:
                        problems.append(f"{name}: a tie cell with no load")
                    if tie and any(not other[0].startswith(cluster + "_") or other[0] in used for other in loads):
                        problems.append(f"{name}: ties pins of another cluster or of the logic")
                    if not tie and loads:
                        problems.append(f"{name}/{pin}: drives {len(loads)} pins")
                    continue
                drivers = [other for other in nets.get(net, []) if other[0] != name
                           and re.search(r"_tie\d+$", other[0]) and other[0].startswith(cluster + "_")]
                if net is None or not drivers:
                    problems.append(f"{name}/{pin}: not tied by a tie cell of {cluster}")

    rows = []
    for prefix, reach, domain in sets:
        centres = []
        area = 0.0
        count = 0
        for cluster, members in clusters.items():
            if not re.fullmatch(rf"{prefix}_\d+_\d+", cluster):
                continue
            points = []
            for name in members:
                width, height = macros[cells[name]["master"]][:2]
                area += width * height
                count += 1
                points.append((cells[name]["x"] + width / 2, cells[name]["y"] + height / 2))
            centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        if not centres:
            problems.append(f"no clusters {prefix}_*")
            continue
        logic = []
        for name, cell in cells.items():
            master = cell["master"]
            if (name.startswith("spare_") or cell["repair"] or LEFT_OUT.match(master)
                    or macros[master][2] != "CORE"):
                continue
            switched = bool(region) and cell["region"] == region
            if (domain == "region" and not switched) or (domain == "always-on" and switched):
                continue
            width, height = macros[master][:2]
            logic.append((name, cell["x"] + width / 2, cell["y"] + height / 2))
        worst = (0.0, "")
        beyond = 0
        for name, x, y in logic:
            distance = min(max(abs(x - cx), abs(y - cy)) for cx, cy in centres)
            if distance > reach:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name)
        if beyond:
            problems.append(f"{prefix}: {beyond} of {len(logic)} logic cells lie beyond {reach} um, "
                            f"the farthest {worst[1]} at {worst[0]:.1f} um")
        rows.append((prefix, domain, len(centres), count, area, reach, len(logic), worst[0]))
    return problems, rows


def report(args):
    macros = read_lef(args.lef)
    layout = read_def(args.def_path)
    for name, cell in layout["cells"].items():
        if cell["master"] not in macros:
            raise Fail(f"no LEF for {cell['master']} of {name}")
    used = read_used(args.used)
    for name in used:
        if name not in layout["cells"] or not name.startswith("spare_"):
            raise Fail(f"{name}, named as a used spare, is no spare of the layout")
    problems, rows = check(layout, macros, parse_sets(args.set), args.region, used)
    if used:
        print(f"{len(used)} spares taken by a change, held to their supply and fence: {', '.join(sorted(used))}")
    print(f"Spare cells of {args.def_path}")
    print(f"{'clusters':<14}{'domain':<11}{'count':>7}{'cells':>7}{'um2':>9}{'reach um':>10}{'logic':>8}"
          f"{'farthest um':>13}")
    for prefix, domain, clusters, count, area, reach, logic, worst in rows:
        print(f"{prefix + '_*':<14}{domain:<11}{clusters:>7}{count:>7}{area:>9.1f}{reach:>10.0f}{logic:>8}{worst:>13.1f}")
    print(f"{'all':<14}{'':<11}{sum(r[2] for r in rows):>7}{sum(r[3] for r in rows):>7}{sum(r[4] for r in rows):>9.1f}")
    return problems


def read_used(path):
    if not path:
        return set()
    if not Path(path).is_file():
        raise Fail(f"missing list of used spares {path}")
    names = set(Path(path).read_text().split())
    if not names:
        raise Fail(f"{path} names no spare")
    return names


def parse_sets(values):
    sets = []
    for value in values:
        match = re.fullmatch(r"(spare_[a-z_]+)=(\d+(?:\.\d+)?):(all|always-on|region)", value)
        if not match:
            raise Fail(f"a set is PREFIX=REACH:DOMAIN, not {value}")
        sets.append((match.group(1), float(match.group(2)), match.group(3)))
    return sets


def selftest(args):
    """Broken copies of the layout must each fail."""
    macros = read_lef(args.lef)
    layout = read_def(args.def_path)
    sets = parse_sets(args.set)
    problems, _ = check(layout, macros, sets, args.region)
    if problems:
        raise Fail(f"the layout itself fails: {problems[0]}")
    spares = sorted(name for name in layout["cells"] if name.startswith("spare_") and "_tie" not in name)
    victim = spares[0]

    faults = []
    broken = copy.deepcopy(layout)
    pin = next(key for key in broken["pins"] if key[0] == victim)
    broken["pins"][pin] = "some_logic_net"
    faults.append(("an untied input", broken))
    broken = copy.deepcopy(layout)
    broken["supply"][(victim, "VDD")] = "VDD_ACQ" if not victim.startswith("spare_acq_") else "VDD"
    faults.append(("a spare on the other supply", broken))
    broken = copy.deepcopy(layout)
    broken["cells"][victim]["x"] += 3000.0
    faults.append(("a spare moved 3 mm", broken))
    if args.region:
        switched = next((name for name in spares if name.startswith("spare_acq_")), None)
        if switched:
            broken = copy.deepcopy(layout)
            broken["cells"][switched]["x"] = broken["regions"][args.region][0] - 50.0
            broken["cells"][switched]["region"] = ""
            faults.append(("a region spare outside the fence", broken))
    tight = [(prefix, 1.0, domain) for prefix, _, domain in sets]
    for label, broken in faults + [("a reach of 1 um", layout)]:
        found, _ = check(broken, macros, tight if label == "a reach of 1 um" else sets, args.region)
        if not found:
            raise Fail(f"self-test: {label} passes")
        print(f"self-test: {label} fails: {found[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--set", action="append", required=True, help="PREFIX=REACH:DOMAIN, such as spare_g=100:all")
    parser.add_argument("--region", default="")
    parser.add_argument("--used", help="a file naming the spares that a change took, one a line")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            selftest(args)
            return 0
        problems = report(args)
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    for problem in problems[:40]:
        print(f"FAIL: {problem}")
    if len(problems) > 40:
        print(f"FAIL: and {len(problems) - 40} more")
    print("spares: " + ("FAIL" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
