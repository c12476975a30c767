#!/usr/bin/env python3
"""Counts the top's repair cells in a DEF by what they repair, by the step that made them and by area of the floorplan."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import section, unescape

KINDS = {
    "max_length": "wire length",
    "load_slew": "slew",
    "max_cap": "capacitance",
    "fanout": "fanout",
    "rebuffer": "setup",
    "hold": "hold",
    "input": "input port",
    "output": "output port",
    "test_mode_port": "held port",
    "clamp_port": "clamp to port",
    "scan_enable": "scan enable",
    "reset_tree": "reset tree",
    "feed_repeater": "feed repeater",
    "wire": "long wire",
}
# trees and repeaters built at placement under counters of their own
BUILT_AT_PLACEMENT = {"scan_enable": "scan enable tree", "reset_tree": "reset tree", "feed_repeater": "feed repeaters"}
DESIGN_KINDS = {"max_length", "load_slew", "max_cap", "fanout"}
PORT_KINDS = {"input", "output", "test_mode_port"}
REPAIR_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
REPAIR_NAME = re.compile(r"^([a-z][a-z_]*?)_?(\d+)$")
PARTITION = re.compile(r"^u_beamformer_\d+$")
AREAS = ["west column", "south strip", "north strip", "channel x", "channel y", "east strip", "region", "in a macro"]
WIDE_NET = 64


class Fail(Exception):
    pass


def read_def(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^DESIGN\s+\S+\s*;", text, re.M):
        raise Fail(f"{path}: no DESIGN statement, not a DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    declared_nets = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    if not units or not die or not declared or not declared_nets:
        raise Fail(f"{path}: no units, die area, COMPONENTS or NETS section")
    if not re.search(r"^END DESIGN", text, re.M):
        raise Fail(f"{path}: no END DESIGN, the file is cut short")
    units = int(units.group(1))

    components = {}
    body = section(text, "COMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", body, re.S | re.M):
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if not place:
            raise Fail(f"{path}: component {match.group(1)} is not placed")
        components[unescape(match.group(1))] = (match.group(2), int(place.group(2)) / units,
                                               int(place.group(3)) / units, place.group(4))
    if int(declared.group(1)) != len(components):
        raise Fail(f"{path}: {len(components)} components read of the {declared.group(1)} declared")
    if not components:
        raise Fail(f"{path}: no components")

    regions = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)(.*?);",
                             section(text, "REGIONS"), re.S | re.M):
        if "FENCE" in match.group(6):
            regions[match.group(1)] = tuple(int(value) / units for value in match.groups()[1:5])

    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[unescape(match.group(1))] = [(unescape(owner), pin) for owner, pin in pins]
    if int(declared_nets.group(1)) != len(nets):
        raise Fail(f"{path}: {len(nets)} nets read of the {declared_nets.group(1)} declared")
    return {"die": tuple(int(value) / units for value in die.groups()), "components": components,
            "regions": regions, "nets": nets}


def read_floorplan(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}")
    patterns = {
        "core": r"floorplan: .*core ([\d.]+) x ([\d.]+) um, die ([\d.]+) x ([\d.]+) um",
        "partition": r"floorplan: partition ([\d.]+) x ([\d.]+) um, channels ([\d.]+) um \(x\) and ([\d.]+) um \(y\), "
                     r"array ([\d.]+) x ([\d.]+) um",
        "strips": r"floorplan: west column ([\d.]+) um, east strip ([\d.]+) um, north strip ([\d.]+) um, "
                  r"south strip ([\d.]+) um",
    }
    figures = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text)
        if not match:
            raise Fail(f"{path}: no '{name}' line of the floorplan")
        figures[name] = [float(value) for value in match.groups()]
    return figures


class Floorplan:
    def __init__(self, figures, design):
        core_width, core_height, die_width, die_height = figures["core"]
        self.partition_width, self.partition_height, channel_x, channel_y, array_width, array_height = \
            figures["partition"]
        west, _, _, south = figures["strips"]
        self.core_x1 = design["die"][0] + (die_width - core_width) / 2
        self.core_y1 = design["die"][1] + (die_height - core_height) / 2
        self.array = (self.core_x1 + west, self.core_y1 + south,
                      self.core_x1 + west + array_width, self.core_y1 + south + array_height)
        self.channel_x = (self.array[0] + self.partition_width, self.array[0] + self.partition_width + channel_x)
        self.channel_y = (self.array[1] + self.partition_height, self.array[1] + self.partition_height + channel_y)
        self.fences = list(design["regions"].values())
        self.partitions = {}
        for name, (master, x, y, orient) in design["components"].items():
            if PARTITION.match(name):
                self.partitions[name] = (x, y, x + self.partition_width, y + self.partition_height)
        if not self.partitions:
            raise Fail("no partition u_beamformer_N in the DEF")

    def area(self, x, y):
        if any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in self.fences):
            return "region"
        x1, y1, x2, y2 = self.array
        if x < x1:
            return "west column"
        if x >= x2:
            return "east strip"
        if y < y1:
            return "south strip"
        if y >= y2:
            return "north strip"
        if self.channel_x[0] <= x < self.channel_x[1]:
            return "channel x"
        if self.channel_y[0] <= y < self.channel_y[1]:
            return "channel y"
        return "in a macro"

    def nearest_partition(self, x, y):
        def distance(box):
            return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
        return min(self.partitions, key=lambda name: distance(self.partitions[name]))


def repair_cells(components):
    cells = {}
    for name, (master, x, y, orient) in components.items():
        match = REPAIR_NAME.match(name)
        if match and REPAIR_MASTER.match(master) and not name.startswith("clkbuf"):
            cells[name] = (match.group(1), int(match.group(2)))
    return cells


# The router numbers the cells of every repair from one counter that goes on across stages, so a cell's
# number tells which step made it. Port buffering opens the tree stage. Within the placement stage the
# timing-driven placer's buffers come before the first cell of repair_design, and setup repair begins with
# the first of its buffers after that. Setup repair also makes cells under repair_design's names.
def steps(cells, tree_stage_names=None):
    ordered = sorted(cells, key=lambda name: cells[name][1])
    ports = [cells[name][1] for name in ordered if cells[name][0] in PORT_KINDS]
    tree_start = min(ports) if ports else float("inf")
    design_seen = {"placement": False, "tree": False}
    setup_seen = {"placement": False, "tree": False}
    made = {}
    for name in ordered:
        kind, index = cells[name]
        stage = "tree" if index >= tree_start else "placement"
        if kind in BUILT_AT_PLACEMENT:
            made[name] = f"placement: {BUILT_AT_PLACEMENT[kind]}"
            continue
        if kind in PORT_KINDS:
            step = "port buffering"
        elif kind not in KINDS or kind == "clamp_port":
            step = "by hand or unknown"
        elif kind == "hold" and stage == "tree":
            step = "hold repair"
        elif kind == "rebuffer" and stage == "placement" and not design_seen[stage]:
            step = "timing-driven global placement"
        elif kind == "rebuffer" or setup_seen[stage] or kind == "hold":
            step = "setup repair"
            setup_seen[stage] = True
        else:
            step = "repair_design"
            design_seen[stage] = True
        if stage == "tree" and tree_stage_names is not None and name not in tree_stage_names:
            made[name] = f"global routes: {step}"
        else:
            made[name] = f"{stage}: {step}"
    return made


def pin_family(pin):
    pin = re.sub(r"\[\d+\]", "", pin)
    return pin.split("_")[0] + "_*" if "_" in pin else pin


def trees(cells, nets, components):
    """Groups of repair cells joined by nets, each with the pins beyond them."""
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    nets_of = defaultdict(set)
    for net, pins in nets.items():
        members = [owner for owner, pin in pins if owner in cells]
        for owner in members:
            nets_of[owner].add(net)
        for owner in members[1:]:
            parent[root(owner)] = root(members[0])
    groups = defaultdict(list)
    for name in cells:
        groups[root(name)].append(name)

    result = []
    for members in groups.values():
        ports, partition_pins, macros, ties, sinks, modules = set(), set(), set(), set(), Counter(), Counter()
        xs = [components[name][1] for name in members]
        ys = [components[name][2] for name in members]
        for net in {net for name in members for net in nets_of[name]}:
            for owner, pin in nets[net]:
                if owner in cells:
                    continue
                if owner == "PIN":
                    ports.add(pin)
                    continue
                master = components.get(owner, ("",))[0]
                if PARTITION.match(owner):
                    partition_pins.add(f"{owner} {pin_family(pin)}")
                elif not master.startswith("sg13g2_"):
                    macros.add(owner)
                elif master.startswith("sg13g2_tie"):
                    ties.add(owner)
                elif not master.startswith("sg13g2_antenna"):
                    sinks[pin] += 1
                    modules[owner.split(".")[0] if owner.startswith("u_") else "glue logic"] += 1
                    xs.append(components[owner][1])
                    ys.append(components[owner][2])
        result.append({"members": members, "ports": ports, "partition_pins": partition_pins, "macros": macros,
                       "ties": ties, "sinks": sinks, "modules": modules, "span": max(xs) - min(xs) + max(ys) - min(ys)})
    return result


def port_families(ports):
    families = Counter(re.sub(r"\[\d+\]$", "[*]", port) for port in ports)
    return ", ".join(sorted(families))


def describe(tree):
    if tree["ties"]:
        pin, count = tree["sinks"].most_common(1)[0] if tree["sinks"] else ("", 0)
        return "tied pins", f"{len(tree['ties'])} tie cells to {count} {pin} pins"
    if sum(tree["sinks"].values()) >= WIDE_NET:
        pin, count = tree["sinks"].most_common(1)[0]
        source = port_families(tree["ports"]) or "a cell"
        return "wide net", f"{source} to {count} {pin} pins"
    if tree["partition_pins"]:
        return "partition pins", "; ".join(sorted(tree["partition_pins"]))
    if tree["macros"]:
        return "memory pins", ", ".join(sorted(tree["macros"]))
    if tree["ports"]:
        return "ports", port_families(tree["ports"])
    return "top logic", ", ".join(module for module, _ in tree["modules"].most_common(3))


def table(title, rows, columns, counts, total=True):
    width = max([len(title)] + [len(row) for row in rows])
    widths = [max(len(column), 5) for column in columns]
    lines = [title.ljust(width) + "  " + "  ".join(column.rjust(w) for column, w in zip(columns, widths))]
    if total:
        lines[0] += "  total".rjust(7)
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        line = row.ljust(width) + "  " + "  ".join(str(value).rjust(w) for value, w in zip(values, widths))
        if total:
            line += str(sum(values)).rjust(7)
        lines.append(line)
    if total:
        sums = [sum(counts.get((row, column), 0) for row in rows) for column in columns]
        lines.append("total".ljust(width) + "  " + "  ".join(str(value).rjust(w) for value, w in zip(sums, widths))
                     + str(sum(sums)).rjust(7))
    return "\n".join(lines)


def census(args):
    design = read_def(args.def_file)
    components = design["components"]
    folder = Path(args.def_file).parent
    floorplan_log = args.floorplan or next((each / "logs" / "2_floorplan.log" for each in (folder, folder.parent)
                                            if (each / "logs" / "2_floorplan.log").is_file()),
                                           folder / "logs" / "2_floorplan.log")
    floorplan = Floorplan(read_floorplan(floorplan_log), design)
    tree_stage_names = set(read_def(args.cts_def)["components"]) if args.cts_def else None

    cells = repair_cells(components)
    placed = [name for name, component in components.items()
              if not PARTITION.match(name) and component[0].startswith("sg13g2_")
              and not re.match(r"sg13g2_(fill|decap|antenna)", component[0])]
    unknown = sorted({kind for kind, _ in cells.values() if kind not in KINDS})
    made = steps(cells, tree_stage_names)
    area_of = {name: floorplan.area(*components[name][1:3]) for name in cells}
    kinds = [kind for kind in KINDS if any(cells[name][0] == kind for name in cells)] + unknown

    print(f"{args.def_file}: {len(cells)} repair cells of {len(placed)} placed standard cells "
          f"({100.0 * len(cells) / max(len(placed), 1):.1f} %), {sum(area == 'region' for area in area_of.values())} "
          f"of them in the region")
    print()

    counts = Counter()
    for name, (kind, _) in cells.items():
        counts[(made[name], kind)] += 1
    stages = ["placement", "tree", "global routes"]
    step_order = ["timing-driven global placement", "by hand or unknown", "scan enable tree", "reset tree", "feed repeaters",
                  "port buffering", "repair_design",
                  "setup repair", "hold repair"]
    step_rows = sorted({made[name] for name in cells},
                       key=lambda row: (stages.index(row.split(": ")[0]), step_order.index(row.split(": ")[1])))
    columns = [KINDS.get(kind, kind) for kind in kinds]
    print("kinds by name prefix: " + ", ".join(f"{kind} {KINDS.get(kind, 'unknown')}" for kind in kinds))
    print()
    relabel = Counter({(row, KINDS.get(kind, kind)): count for (row, kind), count in counts.items()})
    print(table("by kind and step", step_rows, columns, relabel))
    print()

    counts = Counter()
    for name, (kind, _) in cells.items():
        counts[(area_of[name], KINDS.get(kind, kind))] += 1
    print(table("by area", [area for area in AREAS if area != "in a macro" or "in a macro" in area_of.values()],
                columns, counts))
    print()

    counts = Counter()
    for name in cells:
        if area_of[name] != "region":
            counts[(area_of[name], floorplan.nearest_partition(*components[name][1:3]))] += 1
    partitions = sorted(floorplan.partitions)
    rows = [area for area in AREAS if any((area, partition) in counts for partition in partitions)]
    print(table("outside the region, by nearest partition", rows, partitions, counts))
    print()

    groups = trees(cells, design["nets"], components)
    counts = Counter()
    described = []
    for tree in groups:
        kind, text = describe(tree)
        for name in tree["members"]:
            counts[(kind, area_of[name])] += 1
        described.append((len(tree["members"]), kind, text, tree))
    kinds_of_net = ["tied pins", "wide net", "partition pins", "memory pins", "ports", "top logic"]
    print(table("by what the nets join", [kind for kind in kinds_of_net if any((kind, area) in counts for area in AREAS)],
                [area for area in AREAS if any((kind, area) in counts for kind in kinds_of_net)], counts))
    print()

    counts = Counter()
    spans = [(200.0, "under 200 um"), (1000.0, "200 to 1000 um"), (float("inf"), "over 1000 um")]
    for size, kind, text, tree in described:
        label = next(label for limit, label in spans if tree["span"] < limit)
        counts[(label, kind)] += size
    print(table("by span of the group (half perimeter)", [label for _, label in spans],
                [kind for kind in kinds_of_net if any((label, kind) in counts for _, label in spans)], counts))
    print()

    partition_counts = Counter()
    for size, kind, text, tree in described:
        if kind == "partition pins":
            for pins in tree["partition_pins"]:
                partition_counts[pins] += size
    if partition_counts:
        print("cells on nets to partition pins (a net to several pins counts for each)")
        for pins, count in sorted(partition_counts.items(), key=lambda item: (-item[1], item[0]))[:args.top]:
            print(f"  {count:6d}  {pins}")
        print()

    print(f"largest groups of repair cells joined by nets (of {len(groups)})")
    for size, kind, text, tree in sorted(described, key=lambda item: -item[0])[:args.top]:
        places = Counter(area_of[name] for name in tree["members"])
        where = ", ".join(f"{area} {count}" for area, count in places.most_common())
        steps_of = Counter(made[name] for name in tree["members"])
        print(f"  {size:6d}  {kind}: {text}; span {tree['span']:.0f} um; {where}; "
              f"{', '.join(f'{step} {n}' for step, n in steps_of.most_common())}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's DEF, usually final/bsp_top.def")
    parser.add_argument("--floorplan", help="the floorplan log with the strips' figures; "
                                            "logs/2_floorplan.log of the same build by default")
    parser.add_argument("--cts-def", help="the DEF after the clock tree stage, which parts its repairs from those "
                                          "on global routes")
    parser.add_argument("--top", type=int, default=12, help="rows of the lists of nets")
    args = parser.parse_args()
    try:
        census(args)
    except (Fail, KeyError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
