#!/usr/bin/env python3
"""Hold a level's abstract LEF to its final DEF and GDS: die, pins and obstructions."""
import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db

from check_floorplan import section, unescape

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


def read_map(path):
    """{LEF layer: {role: {(layer, datatype)}}} from the kit's LEF/DEF layer map, where role is drawn, pin,
    fill, label or die."""
    layers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = words
        purposes = set(purposes.split(","))
        if name == "NAME":
            name, role = purposes.pop().split("/")[0], "label"
        elif name == "DIEAREA":
            role = "die"
        elif purposes & {"NET", "SPNET", "VIA"}:
            role = "drawn"
        elif "PIN" in purposes:
            role = "pin"
        elif "FILL" in purposes:
            role = "fill"
        else:
            continue
        layers.setdefault(name, {}).setdefault(role, set()).add((int(layer), int(datatype)))
    return layers


def tech_layers(path):
    """Routing and cut layers of the technology LEF, from the bottom up."""
    found = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", Path(path).read_text(), re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            found.append((name, kind.group(1)))
    return found


def dbu(value, units):
    return round(float(value) * units)


def read_lef(path, macro):
    text = Path(path).read_text()
    units = int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", text).group(1))
    body = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} holds no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    lef = {
        "units": units,
        "size": (dbu(size.group(1), units), dbu(size.group(2), units)),
        "origin": (dbu(origin.group(1), units), dbu(origin.group(2), units)) if origin else (0, 0),
        "pins": {},
        "obs": {},
    }
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        shapes = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            shapes |= geometry(port, units)
        lef["pins"][name] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    for layer, *box in geometry(obs.group(1), units) if obs else []:
        lef["obs"].setdefault(layer, []).append(tuple(box))
    return lef


def geometry(text, units):
    """{(layer, x1, y1, x2, y2)} of the RECT statements, each under the LAYER before it."""
    shapes = set()
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = [dbu(word, units) for word in words[1:] if not word.isalpha()][-4:]
            shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise ValueError(f"{words[0]} in a LEF is not read here; only RECT")
    return shapes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    pins = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(.*?);", section(text, "PINS"), re.S | re.M):
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        shapes = set()
        for port in re.split(r"\+\s+PORT\b", body)[1:] or [body]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTS:
                raise ValueError(f"pin {unescape(name)} is placed {orient}, which is not read here")
            for layer, *box in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                                          r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [ORIENTS[orient](int(box[0]), int(box[1])), ORIENTS[orient](int(box[2]), int(box[3]))]
                shapes.add((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                            x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        pins[unescape(name)] = {"direction": direction.group(1) if direction else "INPUT",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    wired = set()
    for name in ("SPECIALNETS", "NETS"):
        wired |= set(re.findall(r"(?:\+\s+(?:ROUTED|FIXED|COVER)|\bNEW)\s+(\w+)\s", section(text, name)))
    return {"units": units, "die": (min(xs), min(ys), max(xs), max(ys)), "rectangular": len(points) == 2 or (
        len(points) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2), "pins": pins, "wired": wired}


def um(value, units):
    return f"{value / units:g}"


def box_text(shape, units):
    return f"{shape[0]} ({', '.join(um(value, units) for value in shape[1:])})"


class Layout:
    """The level's final DEF and GDS and the kit's layers, read once for any number of LEF files."""

    def __init__(self, args):
        self.macro = args.macro
        self.layers = read_map(args.map)
        self.order = tech_layers(args.tech_lef)
        self.placed = read_def(args.def_file)
        self.gds = db.Layout()
        self.gds.read(args.gds)
        self.top = self.gds.cell(args.macro)
        if self.top is None:
            raise ValueError(f"{args.gds} has no cell {args.macro}")


def check(found, path, quiet=False):
    def report(line):
        if not quiet:
            print(f"handoff-lef: {found.macro} {line}")

    failures = []
    layers, order, placed, layout, top = found.layers, found.order, found.placed, found.gds, found.top
    lef = read_lef(path, found.macro)
    units = lef["units"]
    if placed["units"] != units:
        raise ValueError(f"the DEF's units ({placed['units']}) are not the LEF's ({units})")
    if round(units * layout.dbu, 9) != 1:
        raise ValueError(f"the GDS's unit ({layout.dbu} um) is not the LEF's")

    # die
    die = (lef["origin"][0], lef["origin"][1], lef["origin"][0] + lef["size"][0], lef["origin"][1] + lef["size"][1])
    shown = f"{um(lef['size'][0], units)} x {um(lef['size'][1], units)} um"
    if lef["origin"] != (0, 0):
        failures.append(f"the LEF's origin is {lef['origin']}, not (0, 0)")
    if placed["die"] != die or not placed["rectangular"]:
        failures.append(f"die: LEF {shown}, DEF {placed['die']} in its units{'' if placed['rectangular'] else ', not a rectangle'}")
    boundary = sorted(layers.get("DIEAREA", {}).get("die", set()))
    outline = None
    for pair in boundary:
        index = layout.find_layer(*pair)
        if index is not None and not top.shapes(index).is_empty():
            outline = top.bbox_per_layer(index)
    if outline is None:
        failures.append(f"the GDS has no die boundary on {boundary}")
    elif (outline.left, outline.bottom, outline.right, outline.top) != die:
        failures.append(f"die: LEF {shown}, GDS boundary {outline}")
    if not top.bbox().empty() and not top.bbox().inside(db.Box(*die)):
        failures.append(f"the GDS reaches outside the die: {top.bbox()}")
    report(f"die {shown}: {'pass' if not failures else 'FAIL'}")

    # pins: name, direction, use, layer and place
    count = len(failures)
    names = set(lef["pins"]) | set(placed["pins"])
    for name in sorted(names):
        mine, theirs = lef["pins"].get(name), placed["pins"].get(name)
        if mine is None or theirs is None:
            failures.append(f"pin {name} is in the {'DEF' if mine is None else 'LEF'} alone")
            continue
        for shape in sorted(mine["shapes"]):
            if not db.Box(*shape[1:]).inside(db.Box(*die)):
                failures.append(f"pin {name}: LEF shape {box_text(shape, units)} lies outside the die")
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                failures.append(f"pin {name}: {key} {mine[key]} in the LEF, {theirs[key]} in the DEF")
        for shape in sorted(mine["shapes"] - theirs["shapes"]):
            failures.append(f"pin {name}: LEF shape {box_text(shape, units)} is not in the DEF")
        for shape in sorted(theirs["shapes"] - mine["shapes"]):
            failures.append(f"pin {name}: DEF shape {box_text(shape, units)} is not in the LEF")

    # the GDS's pin shapes and labels at the top
    drawn = {}
    for name in sorted(layers):
        boxes = set()
        texts = []
        for pair in layers[name].get("pin", ()):
            index = layout.find_layer(*pair)
            for shape in top.shapes(index).each() if index is not None else ():
                box = shape.bbox()
                boxes.add((name, box.left, box.bottom, box.right, box.top))
        for pair in layers[name].get("label", ()):
            index = layout.find_layer(*pair)
            texts += [(shape.text_string, shape.text_pos) for shape in top.shapes(index).each()
                      if shape.is_text()] if index is not None else []
        drawn[name] = (boxes, texts)
    expected = {shape for pin in lef["pins"].values() for shape in pin["shapes"]}
    shapes = {shape for boxes, _ in drawn.values() for shape in boxes}
    for name, pin in sorted(lef["pins"].items()):
        for shape in sorted(pin["shapes"] - shapes):
            failures.append(f"pin {name}: LEF shape {box_text(shape, units)} has no pin shape in the GDS")
        # The stream writes one label a port, which may hold several shapes.
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            texts = drawn.get(layer, (set(), []))[1]
            if not any(text == name and shape[0] == layer and shape[1] <= point.x <= shape[3] and
                       shape[2] <= point.y <= shape[4] for text, point in texts for shape in pin["shapes"]):
                failures.append(f"pin {name}: no label {name} in the GDS on its {layer} shapes")
    for shape in sorted(shapes - expected):
        failures.append(f"the GDS has a pin shape {box_text(shape, units)} that no LEF pin has")
    report(f"pins {len(lef['pins'])} against {len(placed['pins'])} in the DEF and {len(shapes)} pin shapes at the "
           f"GDS's top: {'pass' if len(failures) == count else 'FAIL'}")

    # obstructions: every shape of the layout on a layer lies under the layer's obstructions or pins
    kinds = dict(order)
    for layer in sorted(set(lef["obs"]) - set(kinds)):
        failures.append(f"the LEF obstructs {layer}, which the technology does not route or cut")
    for position, (layer, kind) in enumerate(order):
        count = len(failures)
        covers = db.Region([db.Box(*box) for box in lef["obs"].get(layer, [])])
        covers += db.Region([db.Box(*shape[1:]) for pin in lef["pins"].values() for shape in pin["shapes"]
                             if shape[0] == layer])
        note = ""
        if kind == "CUT" and layer not in lef["obs"]:
            # A cut layer that the LEF leaves out must lie under both metals that it joins.
            below = [name for name, other in order[:position] if other == "ROUTING"][-1:]
            above = [name for name, other in order[position + 1:] if other == "ROUTING"][:1]
            covers = db.Region([db.Box(0, 0, *lef["size"])]) if below and above else db.Region()
            for metal in below + above:
                covers &= db.Region([db.Box(*box) for box in lef["obs"].get(metal, [])])
            note = f" (under {' and '.join(below + above)})"
        present = False
        outside = db.Region()
        for number, datatype in sorted(layers.get(layer, {}).get("drawn", set()) | layers.get(layer, {}).get("fill", set())):
            index = layout.find_layer(number, datatype)
            bounds = top.bbox_per_layer(index) if index is not None else db.Box()
            if bounds.empty():
                continue
            present = True
            if not (db.Region(bounds) - covers).is_empty():
                outside += db.Region(top.begin_shapes_rec(index)) - covers
        if not present:
            if layer in lef["obs"]:
                failures.append(f"the LEF obstructs {layer}, where the GDS has no shape")
            continue
        if kind == "ROUTING" and layer not in lef["obs"]:
            failures.append(f"the GDS has shapes on {layer}, which the LEF does not obstruct")
        elif not outside.is_empty():
            outside.merge()
            failures.append(f"{outside.count()} shapes of the GDS on {layer} lie outside the LEF's obstructions{note}, "
                            f"within {outside.bbox()}")
        report(f"{layer} obstructed{note}: {'pass' if len(failures) == count else 'FAIL'}")
    for layer in sorted(placed["wired"] - set(lef["obs"])):
        failures.append(f"the DEF routes on {layer}, which the LEF does not obstruct")
    return failures


def moved(path, macro, shift):
    """A copy of the LEF with the first port shape of its first signal pin moved by shift microns in y."""
    text = Path(path).read_text()
    body = re.search(r"^\s*MACRO\s+%s\s*$" % re.escape(macro), text, re.M).end()
    pin = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.S | re.M)
    for match in pin.finditer(text, body):
        if re.search(r"^\s*USE\s+(POWER|GROUND)", match.group(2), re.M):
            continue
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        start = match.start(2) + rect.start()
        end = match.start(2) + rect.end()
        return match.group(1), text[:start] + f"RECT  {x1:g} {y1 + shift:g} {x2:g} {y2 + shift:g} ;" + text[end:]
    raise ValueError(f"{path} has no signal pin to move")


def listed(failures, macro, limit=20):
    for failure in failures[:limit]:
        print(f"handoff-lef: {macro} {failure}")
    if len(failures) > limit:
        print(f"handoff-lef: {macro} and {len(failures) - limit} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--selftest", action="store_true", help="also check a copy with one pin moved, which must fail")
    args = parser.parse_args()

    try:
        found = Layout(args)
        failures = check(found, args.lef, quiet=args.selftest)
        if args.selftest:
            name, text = moved(args.lef, args.macro, 2.0)
            with tempfile.TemporaryDirectory() as folder:
                copy = Path(folder) / Path(args.lef).name
                copy.write_text(text)
                caught = check(found, copy, quiet=True)
    except (OSError, ValueError, AttributeError, RuntimeError, TypeError) as error:
        print(f"handoff-lef: {args.macro}: cannot check: {error}")
        return 1

    if not args.selftest:
        listed(failures, args.macro)
        print(f"handoff-lef: {args.macro} {'FAIL' if failures else 'pass'}")
        return 1 if failures else 0
    print(f"handoff-lef selftest: {args.macro} as handed off: {'FAIL' if failures else 'pass'}")
    listed(failures, args.macro, 5)
    print(f"handoff-lef selftest: pin {name} moved 2 um: {'fails as it must' if caught else 'NOT CAUGHT'}")
    for failure in caught[:3]:
        print(f"    {failure}")
    return 1 if failures or not caught else 0


if __name__ == "__main__":
    sys.exit(main())
