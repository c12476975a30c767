#!/usr/bin/env python3
"""Checks the top's placed DEF against its floorplan, grid and scan rules and exits 1 with the reasons."""
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Def, natural, read_lef_sizes, read_settings, section, unescape

UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.02
MAX_CHANNEL = 30.0
BOUNDARY_DISTANCE = 30.0
MID_HEIGHT_TOLERANCE = 0.1
TOP_LAYER = "TopMetal1"
SUPPLY_LAYER = "TopMetal2"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PARTITION = "bsp_beamformer"
ORIENTS = {"u_beamformer_0": "N", "u_beamformer_1": "N", "u_beamformer_2": "FS", "u_beamformer_3": "FS"}
PASS_THROUGH = {"A": "X"}
EPSILON = 1e-6


def module_instances(rtl, module):
    return re.findall(r"^\s*%s\b.*\s(\w+)\s*\($" % module, rtl, re.M)


def region_of(path, name):
    text = Path(path).read_text()
    box = re.search(r"^\s*-\s+%s\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)" % re.escape(name),
                    section(text, "REGIONS"), re.M)
    members = set()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        if re.search(r"\+\s+REGION\s+%s\b" % re.escape(name), match.group(2)):
            members.add(unescape(match.group(1)))
    return box, members


def supply_taps(path, units):
    """Each supply pin's ports as (net, layer, x1, y1, x2, y2) in microns."""
    taps = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(Path(path).read_text(), "PINS"),
                             re.S | re.M):
        body = match.group(3)
        if not re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        for port in re.split(r"\+\s+PORT", body)[1:] or [body]:
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not layer or not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            taps.append((match.group(2), layer.group(1), (x + min(x1, x2)) / units, (y + min(y1, y2)) / units,
                         (x + max(x1, x2)) / units, (y + max(y1, y2)) / units))
    return taps


def outline(sizes, component):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    # boxes that only touch do not overlap, whatever the rounding of their sums
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def check(args):
    failures = []
    settings = read_settings(args.settings)
    sizes, _ = read_lef_sizes(args.lef)
    rtl = Path(args.rtl).read_text()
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
    margin_x, margin_y = float(settings["TOP_CORE_MARGIN_X"]), float(settings["TOP_CORE_MARGIN_Y"])
    core = (die_x1 + margin_x, die_y1 + margin_y, die_x2 - margin_x, die_y2 - margin_y)
    for name, (x1, y1, x2, y2) in (("die", placed.die), ("core", core)):
        ratio = (x2 - x1) / (y2 - y1)
        print(f"{name}: {x2 - x1:.2f} x {y2 - y1:.2f} um")
        if abs(ratio - 2.0) > 2.0 * ASPECT_TOLERANCE:
            failures.append(f"{name} is {x2 - x1:.2f} x {y2 - y1:.2f} um, {ratio:.3f}:1, not 2:1 east-west")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # frozen outline
    frozen_core = (float(settings["TOP_CORE_WIDTH"]), float(settings["TOP_CORE_HEIGHT"]))
    frozen_die = (frozen_core[0] + 2 * margin_x, frozen_core[1] + 2 * margin_y)
    for name, (x1, y1, x2, y2), (width, height) in (("die", placed.die, frozen_die), ("core", core, frozen_core)):
        if abs(x2 - x1 - width) > 0.005 or abs(y2 - y1 - height) > 0.005:
            failures.append(f"{name} is {x2 - x1:.2f} x {y2 - y1:.2f} um, not the frozen {width:.2f} x {height:.2f} um")

    # utilization at the floorplan, a partition at its outline
    target = float(settings["TOP_CORE_UTILIZATION"])
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan.components.values())
    utilization = 100.0 * cell_area / core_area
    print(f"utilization at the floorplan: {utilization:.2f}% ({cell_area:.0f} um2 in {core_area:.0f} um2)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.2f}% is not within {target} +/- {UTILIZATION_TOLERANCE}")
    plain_flops = [n for n, c in floorplan.components.items() if re.match(r"sg13g2_dfrbpq?_\d", c[0])]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops at the floorplan are not scan flops, such as {plain_flops[0]}")

    # partitions: 2 x 2, north row N, south row FS, plain channels
    boxes = {}
    for name, orient in ORIENTS.items():
        component = placed.components.get(name)
        if not component or component[0] != PARTITION or component[1] is None:
            failures.append(f"{name} is not a placed {PARTITION}")
            continue
        if component[3] != orient:
            failures.append(f"{name} is placed {component[3]}, not {orient}")
        boxes[name] = outline(sizes, component)
    if len(boxes) == 4:
        north_west, north_east, south_west, south_east = (boxes[f"u_beamformer_{i}"] for i in range(4))
        gaps = {
            "north row": north_east[0] - north_west[2],
            "south row": south_east[0] - south_west[2],
            "west column": north_west[1] - south_west[3],
            "east column": north_east[1] - south_east[3],
        }
        for where, gap in gaps.items():
            print(f"channel in the {where}: {gap:.2f} um")
            if not 0 < gap <= MAX_CHANNEL:
                failures.append(f"channel in the {where} is {gap:.2f} um, not above 0 and at most {MAX_CHANNEL}")
        array = (north_west[0], south_west[1], north_east[2], north_east[3])
        if array[0] <= core[0]:
            failures.append("the array leaves no west column")
    else:
        array = None

    # region in the north-east corner, fenced, with its clamps outside at its boundary
    region_name = settings["TOP_REGION"]
    box, members = region_of(args.def_file, region_name)
    if not box:
        failures.append(f"no region {region_name}")
    else:
        region = tuple(int(value) / placed.units for value in box.groups())
        print(f"region {region_name}: {region[0]:.2f} {region[1]:.2f} to {region[2]:.2f} {region[3]:.2f} um, "
              f"{len(members)} members")
        if abs(region[2] - core[2]) > 1.0 or abs(region[3] - core[3]) > 1.0:
            failures.append(f"region {region_name} is not in the north-east corner of the core")
        if array and region[0] < array[2]:
            failures.append(f"region {region_name} reaches west of the array's east edge")
        named = {n for n in placed.components if n.startswith(region_name + ".")}
        if named - members:
            failures.append(f"{len(named - members)} instances named {region_name}.* are not in the region")
        for name, component in placed.components.items():
            if component[1] is None:
                failures.append(f"{name} is not placed")
                continue
            cell = outline(sizes, component)
            inside = cell[0] >= region[0] - 0.01 and cell[1] >= region[1] - 0.01 and \
                cell[2] <= region[2] + 0.01 and cell[3] <= region[3] + 0.01
            if name in members and not inside:
                failures.append(f"{name} of the region lies outside it")
            elif name not in members and overlaps(cell, region):
                failures.append(f"{name} is not in the region but lies in it")
        prefixes = [p for module in settings["TOP_BOUNDARY_CELLS"].split() for p in module_instances(rtl, module)]
        boundary = [n for n in placed.components if any(n.startswith(p + ".") for p in prefixes)]
        if not boundary:
            failures.append("no clamp or clock gate found")
        for name in boundary:
            cell = outline(sizes, placed.components[name])
            distance = max(region[0] - cell[2], cell[0] - region[2], region[1] - cell[3], cell[1] - region[3])
            if name in members or distance < 0:
                failures.append(f"always-on cell {name} lies in the region")
            elif distance > BOUNDARY_DISTANCE:
                failures.append(f"always-on cell {name} is {distance:.2f} um from the region")
        print(f"clamps and clock gates at the region's boundary: {len(boundary)}")

    # signal pins: west and east edges at mid-height
    sides = {"west": settings["TOP_WEST_PINS"].split(), "east": settings["TOP_EAST_PINS"].split()}
    spans = {}
    for pin, info in placed.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        if info["x"] is None:
            failures.append(f"pin {pin} is not placed")
            continue
        side = next((s for s, patterns in sides.items()
                     if any(re.fullmatch(p.replace("*", ".*"), pin.split("[")[0]) or
                            re.fullmatch(p.replace("*", ".*"), pin) for p in patterns)), None)
        edge_x = {"west": die_x1, "east": die_x2}.get(side)
        if side is None:
            failures.append(f"pin {pin} belongs to no edge")
        elif abs(info["x"] - edge_x) > 1.0:
            failures.append(f"pin {pin} is at x = {info['x']:.2f} um, not on the {side} edge")
        else:
            low, high = spans.get(side, (info["y"], info["y"]))
            spans[side] = (min(low, info["y"]), max(high, info["y"]))
        if info["layer"] not in LAYERS[:LAYERS.index(TOP_LAYER) + 1]:
            failures.append(f"pin {pin} is on {info['layer']}")
    middle = (die_y1 + die_y2) / 2
    for side, (low, high) in spans.items():
        print(f"{side} pins from y = {low:.2f} to {high:.2f} um")
        if abs((low + high) / 2 - middle) > MID_HEIGHT_TOLERANCE * (die_y2 - die_y1):
            failures.append(f"{side} pins are centred at y = {(low + high) / 2:.2f} um, not at mid-height")

    # supply taps on TopMetal2, on the north and south edges
    wanted = {net: int(count) for net, count in (tap.split(":") for tap in settings["TOP_TAPS"].split())}
    found = {}
    for net, layer, x1, y1, x2, y2 in supply_taps(args.def_file, placed.units):
        edge = "north" if y2 >= die_y2 - 0.01 else "south" if y1 <= die_y1 + 0.01 else "inner"
        if layer != SUPPLY_LAYER:
            failures.append(f"tap of {net} at x = {x1:.2f} um is on {layer}, not {SUPPLY_LAYER}")
        if edge == "inner":
            failures.append(f"tap of {net} at x = {x1:.2f} um is not on the north or south edge")
        if net == "VDD_ACQ" and box and not (region[0] <= x1 and x2 <= region[2]):
            failures.append(f"tap of VDD_ACQ at x = {x1:.2f} um is not over the region")
        found.setdefault((net, edge), []).append((x1 + x2) / 2)
    for net, count in wanted.items():
        edges = ("north",) if net == "VDD_ACQ" else ("north", "south")
        for edge in edges:
            positions = sorted(found.get((net, edge), []))
            print(f"taps of {net} on the {edge} edge at x = {', '.join(f'{x:.2f}' for x in positions)} um")
            if len(positions) != count:
                failures.append(f"{len(positions)} taps of {net} on the {edge} edge, not {count}")
        if net == "VDD_ACQ" and found.get((net, "south")):
            failures.append("VDD_ACQ has taps on the south edge")

    # routing layers
    top = settings.get("TOP_MAX_ROUTING_LAYER")
    if top != TOP_LAYER:
        failures.append(f"TOP_MAX_ROUTING_LAYER is {top}, not {TOP_LAYER}")

    failures += check_chains(placed, settings, rtl, members)
    return failures


def check_chains(placed, settings, rtl, members):
    failures = []
    count = int(settings["TOP_SCAN_CHAINS"])
    region_chains = {int(c) for c in settings["TOP_REGION_CHAINS"].split()}
    loads, net_of = {}, {}
    for net, pins in placed.nets.items():
        for owner, pin in pins:
            loads.setdefault(net, []).append((owner, pin))
            net_of[(owner, pin)] = net
    # spare flops (specification, Spare cells) stay off the chains
    flops = {n for n, c in placed.components.items() if c[0].startswith("sg13g2_sdfrbp") and not n.startswith("spare_")}
    spare_flops = {n for n, c in placed.components.items() if c[0].startswith("sg13g2_sdfrbp") and n.startswith("spare_")}
    buffers = {}
    for name, component in placed.components.items():
        if re.match(r"sg13g2_(buf|dlygate)", component[0]):
            buffers[name] = "X"
        elif re.match(r"sg13g2_inv_\d", component[0]):
            buffers[name] = "Y"
    clamps = {n for n, c in placed.components.items() if c[0] == "sg13g2_and2_1"}
    first_stages, second_stage = set(), {}
    for entry in settings["TOP_SYNCHRONIZERS"].split():
        module, first, second = entry.split(":")
        for instance in module_instances(rtl, module):
            firsts = [n for n in flops if n.startswith(f"{instance}.{first}$")]
            seconds = [n for n in flops if n.startswith(f"{instance}.{second}$")]
            if len(firsts) != 1 or len(seconds) != 1:
                failures.append(f"synchronizer {instance} has {len(firsts)} and {len(seconds)} stage flops")
                continue
            first_stages.add(firsts[0])
            second_stage[firsts[0]] = seconds[0]

    seen, lengths = set(), []
    for chain in range(count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order, partitions, complete = [], [], False
        visited = set()
        port = ("PIN", f"scan_out[{chain}]")
        while net is not None and net not in visited:
            reached, pending = set(), [net]
            while pending:
                current = pending.pop()
                if current in reached:
                    continue
                reached.add(current)
                for owner, pin in loads.get(current, []):
                    if pin == "A" and owner in buffers and net_of.get((owner, buffers[owner])):
                        pending.append(net_of[(owner, buffers[owner])])
                    elif pin == "A" and owner in clamps and net_of.get((owner, "X")):
                        pending.append(net_of[(owner, "X")])
            visited |= reached
            pins = [entry for each in reached for entry in loads.get(each, [])]
            if port in pins:
                complete = True
                break
            following = [(owner, pin) for owner, pin in pins
                         if (pin == "SCD" and owner in (flops | spare_flops)) or
                         (owner in placed.components and placed.components[owner][0] == PARTITION
                          and pin.startswith("scan_in"))]
            if len(following) != 1:
                failures.append(f"chain {chain} has {len(following)} successors at net {net}")
                break
            owner, pin = following[0]
            if owner in (flops | spare_flops):
                if owner in seen:
                    failures.append(f"chain {chain} meets {owner} a second time")
                    break
                seen.add(owner)
                order.append(owner)
                net = net_of.get((owner, "Q"))
            else:
                partitions.append(f"{owner}/{pin}")
                net = net_of.get((owner, pin.replace("scan_in", "scan_out")))
        if not complete:
            failures.append(f"chain {chain} from scan_in[{chain}] does not reach scan_out[{chain}]")
        wanted = [f"u_beamformer_{chain}/scan_in[{k}]" for k in range(4)] if chain < 4 else []
        if partitions != wanted:
            failures.append(f"chain {chain} passes {partitions or 'no partition'}, not {wanted or 'none'}")
        inside = [f for f in order if f in members]
        if chain in region_chains and len(inside) != len(order):
            failures.append(f"chain {chain} holds {len(order) - len(inside)} flops outside the region")
        if chain not in region_chains and inside:
            failures.append(f"chain {chain} holds {len(inside)} flops of the region")
        if order and order[-1] in first_stages:
            failures.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        for position, flop in enumerate(order):
            if flop in first_stages and (position + 1 >= len(order) or order[position + 1] != second_stage[flop]):
                failures.append(f"synchronizer stage {flop} in chain {chain} is not followed by its second stage")
        lengths.append(len(order))
    print(f"scan chains (top flops): {lengths} of {len(flops)} scan flops")
    if len(seen & flops) != len(flops):
        failures.append(f"{len(flops - seen)} scan flops are in no chain")
    if seen & spare_flops:
        failures.append(f"spare flops on a chain: {sorted(seen & spare_flops)[:5]}")
    always_on = [lengths[c] for c in range(count) if c not in region_chains]
    region = [lengths[c] for c in range(count) if c in region_chains]
    for label, group in (("always-on", always_on), ("region", region)):
        if group and max(group) - min(group) > 2:
            failures.append(f"{label} chains are not balanced: {group}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="the DEF at the floorplan; beside the placed DEF by default")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rtl", default="rtl/bsp_top.sv")
    args = parser.parse_args()
    try:
        failures = check(args)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        failures = [f"cannot check: {error!r}"]
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("top floorplan check passed")


if __name__ == "__main__":
    main()
