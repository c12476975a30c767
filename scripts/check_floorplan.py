#!/usr/bin/env python3
"""Checks the partition's placed DEF against its floorplan rules and exits 1 with the reasons."""
import argparse
import fnmatch
import re
import shlex
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.02
TOP_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LEGAL_ORIENTS = {"N", "S", "FN", "FS"}
BUFFER_INPUT = "A"

# edge that a macro's south pin edge ends up on, by orientation
PIN_EDGE = {"N": "south", "FN": "south", "S": "north", "FS": "north"}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, pin_edges = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            if re.search(r"CLASS\s+BLOCK", body):
                pin_edges[name] = signal_pin_edge(body, width, height)
    return sizes, pin_edges


def signal_pin_edge(body, width, height):
    edges = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2)):
            x1, y1, x2, y2 = map(float, rect.groups())
            if y1 <= 0.01:
                edges.add("south")
            elif y2 >= height - 0.01:
                edges.add("north")
            elif x1 <= 0.01:
                edges.add("west")
            elif x2 >= width - 0.01:
                edges.add("east")
    return edges.pop() if len(edges) == 1 else None


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
            if place:
                x, y = int(place.group(2)) / self.units, int(place.group(3)) / self.units
                self.components[unescape(match.group(1))] = (match.group(2), x, y, place.group(4))
            else:
                self.components[unescape(match.group(1))] = (match.group(2), None, None, None)
        self.pins = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section(text, "PINS"), re.S | re.M):
            body = match.group(2)
            use = re.search(r"\+\s+USE\s+(\w+)", body)
            place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", body)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            self.pins[unescape(match.group(1))] = {
                "use": use.group(1) if use else "SIGNAL",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "layer": layer.group(1) if layer else None,
            }
        self.nets = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
            self.nets[unescape(match.group(1))] = [(unescape(owner), pin) for owner, pin in pins]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(sizes, master, x, y):
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def check(args):
    failures = []
    settings = read_settings(args.settings)
    sizes, pin_edges = read_lef_sizes(args.lef)
    placed = Def(args.def_file)
    floorplan_def = args.floorplan_def or str(Path(args.def_file).with_name("2_floorplan.def"))
    if not Path(floorplan_def).exists():
        return [f"no floorplan DEF {floorplan_def} for the utilization"]
    floorplan = Def(floorplan_def)

    missing = sorted({c[0] for c in placed.components.values()} - set(sizes))
    if missing:
        return [f"no LEF size for {', '.join(missing[:5])}"]

    # outline
    die_x1, die_y1, die_x2, die_y2 = placed.die
    margin_x, margin_y = float(settings["CORE_MARGIN_X"]), float(settings["CORE_MARGIN_Y"])
    core = (die_x1 + margin_x, die_y1 + margin_y, die_x2 - margin_x, die_y2 - margin_y)
    for name, (x1, y1, x2, y2) in (("die", placed.die), ("core", core)):
        ratio = (x2 - x1) / (y2 - y1)
        if abs(ratio - 2.0) > 2.0 * ASPECT_TOLERANCE:
            failures.append(f"{name} is {x2 - x1:.2f} x {y2 - y1:.2f} um, {ratio:.3f}:1, not 2:1 east-west")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # frozen outline
    frozen_core = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    frozen_die = (frozen_core[0] + 2 * margin_x, frozen_core[1] + 2 * margin_y)
    for name, (x1, y1, x2, y2), (width, height) in (("die", placed.die, frozen_die), ("core", core, frozen_core)):
        if abs(x2 - x1 - width) > 0.005 or abs(y2 - y1 - height) > 0.005:
            failures.append(f"{name} is {x2 - x1:.2f} x {y2 - y1:.2f} um, not the frozen {width:.2f} x {height:.2f} um")

    # utilization at the floorplan
    target = float(settings["CORE_UTILIZATION"])
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan.components.values())
    utilization = 100.0 * cell_area / core_area
    print(f"utilization at the floorplan: {utilization:.2f}% ({cell_area:.0f} um2 in {core_area:.0f} um2)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.2f}% is not within {target} +/- {UTILIZATION_TOLERANCE}")
    plain_flops = [n for n, c in floorplan.components.items() if re.match(r"sg13g2_dfrbpq?_\d", c[0])]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops at the floorplan are not scan flops, such as {plain_flops[0]}")

    # memories
    halo_x, halo_y = map(float, settings["MACRO_PLACE_HALO"].split())
    macros = sorted((n for n, c in placed.components.items() if c[0] in pin_edges), key=natural)
    if len(macros) != 2:
        failures.append(f"{len(macros)} memories, not 2")
        return failures
    keepouts = []
    tolerance = 4.0
    for name, edge in zip(macros, ("north", "south")):
        master, x, y, orient = placed.components[name]
        if orient not in LEGAL_ORIENTS:
            failures.append(f"{name} is placed {orient}, which turns its long side upright")
            continue
        x1, y1, x2, y2 = box(sizes, master, x, y)
        keepouts.append((name, (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)))
        if x1 - core[0] > tolerance:
            failures.append(f"{name} is {x1 - core[0]:.2f} um from the west end of the core")
        gap = core[3] - y2 if edge == "north" else y1 - core[1]
        if abs(gap) > tolerance:
            failures.append(f"{name} is {gap:.2f} um from the {edge} edge of the core")
        facing = PIN_EDGE[orient] if pin_edges[master] == "south" else None
        wanted = "south" if edge == "north" else "north"
        if facing != wanted:
            failures.append(f"{name} ({orient}) has its pins on its {facing} edge, not facing the core")

    # keep-outs
    for cell, (master, x, y, orient) in placed.components.items():
        if master in pin_edges or x is None:
            continue
        cell_box = box(sizes, master, x, y)
        for macro, keepout in keepouts:
            if overlaps(cell_box, keepout):
                failures.append(f"{cell} lies inside the keep-out of {macro}")

    # pins
    memory_east = box(sizes, *placed.components[macros[0]][:3])[2]
    groups = []
    for group in settings["NORTH_PIN_GROUPS"].split():
        label, patterns = group.split(":")
        groups.append((label, patterns.split(",")))
    spans = {}
    for pin, info in placed.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        if info["x"] is None:
            failures.append(f"pin {pin} is not placed")
            continue
        if abs(info["y"] - die_y2) > 1.0:
            failures.append(f"pin {pin} is at y = {info['y']:.2f} um, not on the north edge")
        if info["x"] <= memory_east:
            failures.append(f"pin {pin} is at x = {info['x']:.2f} um, not east of memory 0")
        label = next((label for label, patterns in groups
                      if any(fnmatch.fnmatchcase(pin, p) or fnmatch.fnmatchcase(pin.split("[")[0], p)
                             for p in patterns)), None)
        if label is None:
            failures.append(f"pin {pin} is in no pin group")
            continue
        low, high = spans.get(label, (info["x"], info["x"]))
        spans[label] = (min(low, info["x"]), max(high, info["x"]))
    order = [label for label, _ in groups if label in spans]
    for west, east in zip(order, order[1:]):
        if spans[west][1] >= spans[east][0]:
            failures.append(f"pins of {west} reach east of the first pin of {east}")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    if top not in LAYERS or LAYERS.index(top) > LAYERS.index(TOP_LAYER):
        failures.append(f"MAX_ROUTING_LAYER is {top}, not {TOP_LAYER} or below")
    for pin, info in placed.pins.items():
        if info["use"] not in ("POWER", "GROUND") and info["layer"] not in LAYERS[:LAYERS.index(TOP_LAYER) + 1]:
            failures.append(f"pin {pin} is on {info['layer']}")

    failures += check_chains(placed, int(settings["SCAN_CHAINS"]))
    return failures


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def buffered(net, loads, net_of, buffers):
    """The net and every net that buffers and inverters drive from it."""
    reached, pending = set(), [net]
    while pending:
        current = pending.pop()
        if current in reached or current not in loads:
            continue
        reached.add(current)
        for owner, pin in loads[current]:
            if pin == BUFFER_INPUT and owner in buffers:
                output = net_of.get((owner, buffers[owner]))
                if output:
                    pending.append(output)
    return reached


def check_chains(placed, count):
    failures = []
    loads = {}
    for net, pins in placed.nets.items():
        for owner, pin in pins:
            loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, pins in placed.nets.items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    # spare flops (specification, Spare cells) stay off the chains
    flops = {n for n, c in placed.components.items() if c[0].startswith("sg13g2_sdfrbp") and not n.startswith("spare_")}
    spare_flops = {n for n, c in placed.components.items() if c[0].startswith("sg13g2_sdfrbp") and n.startswith("spare_")}
    buffers = {}
    for name, component in placed.components.items():
        if re.match(r"sg13g2_buf_\d", component[0]):
            buffers[name] = "X"
        elif re.match(r"sg13g2_inv_\d", component[0]):
            buffers[name] = "Y"
    seen = set()
    lengths = []
    for chain in range(count):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        length = 0
        visited_nets = set()
        complete = False
        while net is not None and net not in visited_nets:
            reached = buffered(net, loads, net_of, buffers)
            visited_nets |= reached
            if any(("PIN", f"scan_out[{chain}]") in loads[each] for each in reached):
                complete = True
                break
            following = [owner for each in reached for owner, pin in loads[each]
                         if pin == "SCD" and owner in (flops | spare_flops)]
            if len(following) > 1:
                failures.append(f"chain {chain} forks at net {net}")
                break
            if not following or following[0] in seen:
                break
            seen.add(following[0])
            length += 1
            net = net_of.get((following[0], "Q"))
        if not complete:
            failures.append(f"chain {chain} from {port} does not reach scan_out[{chain}]")
        lengths.append(length)
    print(f"scan chains: {lengths} of {len(flops)} scan flops")
    if len(seen & flops) != len(flops):
        failures.append(f"{len(flops - seen)} scan flops are in no chain")
    if seen & spare_flops:
        failures.append(f"spare flops on a chain: {sorted(seen & spare_flops)[:5]}")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are not balanced: {lengths}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="the DEF at the floorplan; beside the placed DEF by default")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        failures = [f"cannot check: {error!r}"]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
