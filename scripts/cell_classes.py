#!/usr/bin/env python3
"""Placed cells of the final layouts by class, against the specification's estimates."""
import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

import gate_breakeven
import level_figures

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
LIBERTY = "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CLASSES = ("registers", "logic", "repair", "clock")
REGION = "u_acq"
PLACED_ESTIMATE = 83000
SWITCHED_ESTIMATE = 4500


class Fail(Exception):
    pass


FAILURES = (Fail, level_figures.Fail, gate_breakeven.Fail)


# cell kinds from the Liberty

def cell_kinds(path):
    library = gate_breakeven.read_liberty(path)
    kinds = {}
    for cell in library.children("cell"):
        pins = cell.children("pin")
        inputs = [pin.name() for pin in pins if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        function = re.sub(r"[\s()]", "", outputs[0].attributes.get("function", "")) if len(outputs) == 1 else ""
        if "clock_gating_integrated_cell" in cell.attributes:
            kind = "gate"
        elif cell.children("ff") or cell.children("latch") or cell.children("ff_bank"):
            kind = "register"
        elif len(inputs) == 1 and function == inputs[0]:
            kind = "buffer"
        elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            kind = "inverter"
        else:
            kind = "logic"
        kinds[cell.name()] = (kind, [pin.name() for pin in pins])
    if not kinds:
        raise Fail(f"{path}: no cells")
    return kinds


# the layout

def read_def(path):
    if not Path(path).is_file():
        raise Fail(f"missing DEF {path}")
    text = Path(path).read_text(errors="replace")
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise Fail(f"{path}: no COMPONENTS or NETS section")
    regions = {}
    if section := re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M):
        for name, rest in re.findall(r"^\s*-\s+(\S+)([^;]*);", section.group(1), re.M):
            kind = re.search(r"\+ TYPE (\w+)", rest)
            regions[name] = kind.group(1) if kind else "GUIDE"
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components.group(2), re.M)
    if len(entries) != int(components.group(1)):
        raise Fail(f"{path}: {len(entries)} of {components.group(1)} components read")

    # pins on clock nets, from the connections ahead of the net's first option
    clock_pins = set()
    statements = re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(2), re.S | re.M)
    if len(statements) != int(nets.group(1)):
        raise Fail(f"{path}: {len(statements)} of {nets.group(1)} nets read")
    for _, body in statements:
        if "+ USE CLOCK" not in body:
            continue
        connections = body.split("+", 1)[0]
        clock_pins.update(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
    return entries, clock_pins, regions


def classify(def_path, macros, kinds, switched_region):
    entries, clock_pins, regions = read_def(def_path)
    if switched_region in regions and regions[switched_region] != "FENCE":
        raise Fail(f"{def_path}: region {switched_region} is a {regions[switched_region]}, not a fence")
    counts = {name: 0 for name in CLASSES + ("left out", "ties", "guided", "spares")}
    switched = {name: 0 for name in CLASSES + ("spares",)}
    blocks = {}
    for name, master, rest in entries:
        if master not in macros:
            raise Fail(f"{def_path}: no LEF for {master} of {name}")
        kind, subclass = macros[master][1:]
        if kind == "BLOCK":
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if subclass in level_figures.PHYSICAL_CLASSES or re.search(r"_(fill|decap)_|antenna", master):
            counts["left out"] += 1
            continue
        if master not in kinds:
            raise Fail(f"{def_path}: no Liberty cell {master} of {name}")
        if name.startswith("spare_"):
            counts["spares"] += 1
            region = re.search(r"\+ REGION (\S+)", rest)
            switched["spares"] += bool(region and region.group(1) == switched_region)
            continue
        cell_kind, pins = kinds[master]
        on_clock = any((name, pin) in clock_pins for pin in pins)
        if cell_kind == "gate" or (cell_kind in ("buffer", "inverter") and on_clock):
            group = "clock"
        elif name.startswith(("clkbuf_", "clkload")):
            raise Fail(f"{def_path}: {name} ({master}) is on no clock net")
        elif cell_kind == "register":
            group = "registers"
        elif cell_kind in ("buffer", "inverter") and "+ SOURCE TIMING" in rest:
            group = "repair"
        else:
            group = "logic"
            counts["ties"] += bool(re.search(r"_tie(hi|lo)", master))
        counts[group] += 1
        if region := re.search(r"\+ REGION (\S+)", rest):
            if region.group(1) not in regions:
                raise Fail(f"{def_path}: {name} lies in {region.group(1)}, which the DEF does not define")
            if region.group(1) == switched_region:
                switched[group] += 1
            else:
                counts["guided"] += 1
    counts["placed"] = sum(counts[name] for name in CLASSES)
    switched["placed"] = sum(switched[name] for name in CLASSES)
    return counts, switched, blocks, regions


def report(args):
    macros = level_figures.read_lef_macros(args.lef)
    kinds = cell_kinds(args.liberty)
    levels = []
    for name, def_path in args.final:
        counts, switched, blocks, regions = classify(def_path, macros, kinds, args.region)

        # the totals must be those of the level figures, which count the switched region's fence alone
        theirs, _ = level_figures.placed_cells(def_path, macros)
        if (theirs["placed"], theirs["switched"], theirs["spares"], theirs["switched spares"]) != \
                (counts["placed"], switched["placed"], counts["spares"], switched["spares"]):
            raise Fail(f"{name}: {counts['placed']} placed and {switched['placed']} switched here, "
                       f"{theirs['placed']} and {theirs['switched']} by the level figures")
        levels.append((name, counts, switched, blocks, theirs, regions))
    if not any(args.region in level[5] for level in levels):
        raise Fail(f"no layout defines the region {args.region}")

    top_blocks = levels[-1][3]
    print("Placed cells of the final layouts by class (fill, tap, antenna and decap cells left out)")
    print("repair: buffers and inverters that the layout added outside the clock tree; "
          "clock: buffers, inverters and gates on clock nets")
    print(f"{'level':<16}{'copies':>7}{'registers':>10}{'logic':>8}{'repair':>8}{'clock':>7}{'placed':>8}"
          f"{'switched':>10}{'spares':>8}{'macros':>8}{'left out':>10}")
    total = {name: 0 for name in CLASSES + ("placed", "spares")}
    fenced = {name: 0 for name in CLASSES + ("placed", "spares")}
    for name, counts, switched, blocks, _, _ in levels:
        copies = top_blocks.get(name, 1) if name != levels[-1][0] else 1
        for key in total:
            total[key] += copies * counts[key]
            fenced[key] += copies * switched[key]
        print(f"{name:<16}{copies:>7}{counts['registers']:>10}{counts['logic']:>8}{counts['repair']:>8}"
              f"{counts['clock']:>7}{counts['placed']:>8}{switched['placed']:>10}{counts['spares']:>8}"
              f"{sum(blocks.values()):>8}{counts['left out']:>10}")
    print(f"{'all levels':<16}{'':>7}{total['registers']:>10}{total['logic']:>8}{total['repair']:>8}"
          f"{total['clock']:>7}{total['placed']:>8}{fenced['placed']:>10}{total['spares']:>8}")
    print(f"{'switched, ' + args.region:<16}{'':>7}{fenced['registers']:>10}{fenced['logic']:>8}{fenced['repair']:>8}"
          f"{fenced['clock']:>7}{fenced['placed']:>8}{'':>10}{fenced['spares']:>8}")
    print()
    for name, counts, switched, _, theirs, regions in levels:
        print(f"{name}: logic holds {counts['ties']} tie cells; the level figures count "
              f"{theirs['logic']} logic, {theirs['buffers']} buffers and {theirs['clock']} clock cells, "
              f"{theirs['placed']} placed, {theirs['switched']} switched")
        if counts["guided"]:
            guides = ", ".join(name for name in regions if name != args.region)
            print(f"  {counts['guided']} more cells lie in the placement guides on VDD ({guides})")

    print()
    before = total["registers"] + total["logic"]
    before_region = fenced["registers"] + fenced["logic"]
    print(f"{'against the specification':<32}{'estimate':>10}{'placed':>9}{'over':>8}"
          f"{'registers and logic':>21}{'over':>8}")
    for label, estimate, placed, own in (("placed cells, all levels", PLACED_ESTIMATE, total["placed"], before),
                                         ("with spares", PLACED_ESTIMATE, total["placed"] + total["spares"], before),
                                         ("switched cells, region", SWITCHED_ESTIMATE, fenced["placed"],
                                          before_region),
                                         ("with spares", SWITCHED_ESTIMATE, fenced["placed"] + fenced["spares"],
                                          before_region)):
        print(f"{label:<32}{estimate:>10,}{placed:>9,}{100 * (placed - estimate) / estimate:>+7.1f}%"
              f"{own:>21,}{100 * (own - estimate) / estimate:>+7.1f}%")


# self-test on broken copies of a layout

def selftest(args):
    report(args)
    print()

    def component_count(text):
        count = re.search(r"^COMPONENTS\s+(\d+)", text, re.M)
        return text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]

    def unknown_cell(text):
        buffer = re.search(r"^\s*-\s+clkbuf_\S+\s+(\S+)", text, re.M)
        return text[:buffer.start(1)] + "sg13g2_buf_99" + text[buffer.end(1):]

    top = len(args.final) - 1
    cases = {
        "component count one more": (0, component_count),
        "clock nets without USE CLOCK": (0, lambda text: text.replace("+ USE CLOCK", "")),
        "a clock buffer of an unknown cell": (0, unknown_cell),
        "DEF cut after the components": (0, lambda text: text[:text.index("END COMPONENTS") + 15]),
        f"the fence {args.region} made a guide": (top, lambda text: text.replace(" + TYPE FENCE", "")),
    }
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, (index, damage) in cases.items():
            name, def_path = args.final[index]
            path = Path(folder) / Path(def_path).name
            path.write_text(damage(Path(def_path).read_text(errors="replace")))
            final = list(args.final)
            final[index] = (name, str(path))
            try:
                report(argparse.Namespace(**{**vars(args), "final": final}))
            except FAILURES as error:
                print(f"selftest: {label}: fails as it should: {error}")
                continue
            print(f"selftest: {label}: passed, which it must not")
            failed += 1
    if failed:
        raise Fail(f"{failed} broken layouts were taken")
    print("selftest: pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", nargs=2, action="append", metavar=("NAME", "DEF"), required=True,
                        help="a final layout; the first is the partition, the last the top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", default=str(Path(PLATFORM_DIR) / LIBERTY))
    parser.add_argument("--region", default=REGION, help="the fence of the switched supply")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    level_figures.LEF_FILES.extend(args.lef)
    if args.selftest:
        selftest(args)
    else:
        report(args)


if __name__ == "__main__":
    try:
        main()
    except FAILURES as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
