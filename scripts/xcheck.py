#!/usr/bin/env python3
"""Four-state reset simulation of a level's netlist: no control output may stay unknown after reset, and every
register in the specification's table of reset values must hold its value there when the reset is released. The
table is checked against the reset branches of the RTL first."""
import argparse
import re
import sys
import time
from collections import namedtuple
from pathlib import Path

from scan_shift import KIT_FILES, LEVELS, ROOT, Fail, bench_result, fail, run_sim

RESET_CYCLES = 8
IDLE_CYCLES = 400

Register = namedtuple("Register", "path width value elements")

SPECIFICATION = ROOT / "doc/specification.rst"
TABLE_HEADING = "Reset values"
TABLE_COLUMNS = ["Register", "Level", "Bits", "Reset"]

PARTITIONS = [f"u_beamformer_{index}" for index in range(4)]

# synthesized flop names: the RTL bit, then the cell type, its polarities and its reset value
FLOP_NAME = re.compile(r"(.+)\$_([A-Z]+)_([NP]{1,2})([01]?)[NP]?_")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\((.*?)\);", re.S | re.M)


# reset values in the specification

def table_rows(text, path):
    """The rows of the list-table in the section of the reset values, each a list of its cells."""
    heading = re.search(r"^" + re.escape(TABLE_HEADING) + r"\n([~^=\-])\1{3,}\n", text, re.M)
    if not heading:
        fail(f"no section {TABLE_HEADING} in {path}")
    following = re.compile(r"^\S[^\n]*\n([~^=\-])\1{3,}$", re.M).search(text, heading.end())
    section = text[heading.end():following.start() if following else len(text)]
    table = re.search(r"^\.\. list-table::[^\n]*\n((?:[ \t]*\n|[ \t]+[^\n]*\n)*)", section, re.M)
    if not table:
        fail(f"no list-table under {TABLE_HEADING}")
    rows = []
    for number, line in enumerate(table.group(1).splitlines()):
        if not line.strip() or re.fullmatch(r"\s+:header-rows:\s*1\s*", line):
            continue
        match = re.fullmatch(r"   (\* |  )- (.*)", line)
        if not match:
            fail(f"reset table: line {number + 1} of the table cannot be read: {line.strip()}")
        if match.group(1) == "* ":
            rows.append([])
        elif not rows:
            fail("reset table: a cell before the first row")
        rows[-1].append(match.group(2).strip())
    return rows


def read_table(path=SPECIFICATION):
    """The watched registers of each level, from the specification's table of reset values."""
    if not path.is_file():
        fail(f"missing {path}")
    rows = table_rows(path.read_text(), path)
    if not rows or rows[0] != TABLE_COLUMNS:
        fail(f"reset table: header {rows[0] if rows else 'missing'}, expected {TABLE_COLUMNS}")
    levels = {"top": [], "partition": []}
    seen = set()
    for row in rows[1:]:
        if len(row) != len(TABLE_COLUMNS):
            fail(f"reset table: {len(row)} cells in the row {row}")
        name, level, bits, reset = row
        name_match = re.fullmatch(r"``(u_\w+\.\w+)``", name)
        bits_match = re.fullmatch(r"(?:(\d+) x )?(\d+)", bits)
        reset_match = re.fullmatch(r"0x([0-9A-F]+)|(\d+)", reset)
        if not (name_match and level in levels and bits_match and reset_match):
            fail(f"reset table: the row {row} cannot be read")
        path_name = name_match.group(1)
        if (level, path_name) in seen:
            fail(f"reset table: {path_name} twice")
        seen.add((level, path_name))
        elements, width = int(bits_match.group(1) or 1), int(bits_match.group(2))
        value = int(reset_match.group(1), 16) if reset_match.group(1) else int(reset_match.group(2))
        if width == 0 or elements == 0 or value >> width:
            fail(f"reset table: {path_name} does not hold {reset} in {bits} bits")
        levels[level].append(Register(path_name, width, value, elements))
    for level, registers in levels.items():
        if not registers:
            fail(f"reset table: no register of the {level}")
    return levels["top"], levels["partition"]


# reset values in the RTL

def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text), flags=re.S)


def block(text, start):
    """The text from start to the end that closes the begin just before it."""
    depth = 1
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return text[start:match.start()]
    fail("unbalanced begin and end")


def constant(expression, width, names):
    """Value and size of a reset expression: sized and unsized literals, replications and named constants."""
    expression = expression.strip()
    if expression in ("'0", "'1"):
        return (0 if expression == "'0" else (1 << width) - 1), width
    match = re.fullmatch(r"\{\s*(\d+)\s*\{(.+)\}\s*\}", expression)
    if match:
        value, size = constant(match.group(2), width, names)
        count = int(match.group(1))
        return sum(value << (size * index) for index in range(count)), size * count
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", expression)
    if match:
        return int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2)]), int(match.group(1))
    if re.fullmatch(r"\d+", expression):
        return int(expression), width
    if expression in names:
        return constant(names[expression], width, names)
    fail(f"reset value {expression} cannot be read")


def rtl_resets(module):
    """The expression that each register of an RTL module takes in its reset branches, and whether it is indexed."""
    path = ROOT / "rtl" / f"{module}.sv"
    if not path.is_file():
        fail(f"missing RTL {path}")
    text = strip_comments(path.read_text())
    resets = {}
    for match in re.finditer(r"\bif\s*\(\s*!\s*(?:rst_n|reset_n\w*)\s*\)\s*begin\b", text):
        for name, index, expression in re.findall(r"(\w+)\s*(\[[^\]]*\])?\s*<=\s*([^;]+);", block(text, match.end())):
            resets[name] = (expression, bool(index))
    return resets


def check_against_rtl(level_module, registers):
    """Fails unless every register's reset value is the one that its RTL's reset branch gives. Returns, for each
    register, whether the RTL resets it element by element."""
    top = strip_comments((ROOT / "rtl" / f"{level_module}.sv").read_text())
    modules = dict((instance, module) for module, instance in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\(", top, re.M))
    package = strip_comments((ROOT / "rtl/bsp_pkg.sv").read_text())
    problems, indexing = [], {}
    for register in registers:
        unit, name = register.path.split(".", 1)
        if unit not in modules:
            problems.append(f"{register.path}: no instance {unit} in {level_module}")
            continue
        resets = rtl_resets(modules[unit])
        if name not in resets:
            problems.append(f"{register.path}: no reset in the RTL of {modules[unit]}")
            continue
        text = strip_comments((ROOT / "rtl" / f"{modules[unit]}.sv").read_text()) + package
        names = dict(re.findall(r"localparam\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;,]+);", text))
        expression, indexed = resets[name]

        # an array reset as a whole is compared with the table's value in every element
        width = register.width if indexed else register.width * register.elements
        value, size = constant(expression, width, names)
        expected = register.value if indexed else replicate(register)
        if indexed and register.elements == 1:
            problems.append(f"{register.path}: reset element by element in the RTL, one {register.width}-bit value "
                            "in the table")
        elif size != width or value != expected:
            problems.append(f"{register.path}: reset to {expression} in the RTL, {width}'h{expected:x} in the table")
        indexing[register.path] = indexed
    if problems:
        fail("the table of reset values disagrees with the RTL:\n" + "\n".join(problems))
    return indexing


def replicate(register):
    return sum(register.value << (register.width * element) for element in range(register.elements))


# flops in the netlist

def netlist_flops(path):
    """Every flop of a netlist by the RTL bit that it holds, with its instance name and synthesized type, and the
    names of the netlist's single-bit nets."""
    text = Path(path).read_text(errors="replace")
    flops = {}
    for cell, name, body in CELL.findall(text):
        match = FLOP_NAME.fullmatch(name)
        if match and ".D(" in body:
            flops.setdefault(match.group(1), []).append((name, match.group(2), match.group(4)))
    nets = set(re.findall(r"^\s*wire\s+\\?(\S+)\s*;", text, re.M))
    return flops, nets


def bit_names(register, indexed):
    if indexed:
        return [f"{register.path}[{element}][{bit}]" for element in range(register.elements)
                for bit in range(register.width)]
    if register.width * register.elements == 1:
        return [register.path]
    return [f"{register.path}[{bit}]" for bit in range(register.width * register.elements)]


def watch(registers, indexing, netlist, scope, label_scope=""):
    """For each register, its label, its reset value and the bits read inverted (most significant first), and the
    bench expression that reads it. A bit with no flop, or with a flop that has no reset, fails.

    A bit is read on the net of its RTL name, which carries the value that the logic sees whatever its flop stores.
    Synthesis names no net after a bit that it keeps inverted. Such a bit is read on its flop's Q, and only where
    the flop has an asynchronous reset to 1, which the cells can give only by clearing a complement. A bit whose
    net a repair buffer renamed is read on its flop's Q as it is, where the flop clears to 0 or resets in step."""
    flops, nets = netlist
    watched, problems = [], []
    for register in registers:
        expected, inverted, pins = [], [], []
        value = replicate(register)
        for position, bit in enumerate(bit_names(register, indexing[register.path])):
            found = flops.get(bit, [])
            if len(found) != 1:
                problems.append(f"{label_scope}{register.path}: {len(found)} flops for {bit}")
                continue
            name, kind, reset = found[0]
            if reset == "":
                problems.append(f"{label_scope}{register.path}: flop {name} has no reset")
                continue
            expected.append(str(value >> position & 1))
            if bit in nets:
                inverted.append(False)
                pins.append(f"{scope}.\\{bit} ")
            elif kind in ("DFF", "DFFE") and reset == "1":
                inverted.append(True)
                pins.append(f"{scope}.\\{name} .Q")
            elif kind in ("DFF", "DFFE", "SDFF", "SDFFE", "SDFFCE"):
                # a repair buffer took the bit's name off the flop's own net; the flop holds the bit as it is
                inverted.append(False)
                pins.append(f"{scope}.\\{name} .Q")
            else:
                problems.append(f"{label_scope}{register.path}: no net {bit}, and {name} is of type {kind}")
        watched.append((label_scope + register.path, "".join(reversed(expected)), list(reversed(inverted)),
                        "{" + ", ".join(reversed(pins)) + "}"))
    if problems:
        fail("watched registers that the netlist does not show:\n" + "\n".join(problems))
    return watched


def register_result(text, watched):
    """Failures of the watched registers in one simulation log."""
    seen = {}
    for label, bits in re.findall(r"^XREG (\S+) (\S+)$", text, re.M):
        seen.setdefault(label, []).append(bits.lower())
    failures = []
    for label, expected, inverted, _ in watched:
        found = seen.get(label, [])
        if len(found) != 1:
            failures.append(f"{label} reported {len(found)} times")
            continue
        held = "".join({"0": "1", "1": "0"}.get(bit, bit) if flip else bit for bit, flip in zip(found[0], inverted))
        if held != expected:
            unknown = sum(bit not in "01" for bit in held)
            failures.append(f"{label} not at its reset value after reset: {held}, reset value {expected}"
                            + (f", {unknown} of {len(expected)} bits unknown" if unknown else ""))
    bits = sum(len(expected) for _, expected, _, _ in watched)
    through = sum(sum(flips) for _, _, flips, _ in watched)
    print(f"XREG {len(watched) - len(failures)} of {len(watched)} registers ({bits} bits, {through} of them read on an "
          "inverted flop) at their reset values")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="the partition's netlist, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=str(ROOT / "tests/netlist/xcheck_tb.sv"))
    parser.add_argument("--spec", default=str(SPECIFICATION), help="the specification with the table of reset values")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.netlist, args.bench] + ([args.partition] if args.level == "top" else [])
    for path in inputs:
        if not path or not Path(path).is_file():
            fail(f"missing input {path}")

    # watched registers from the specification, checked against the RTL, the top's own and each partition's
    top_registers, partition_registers = read_table(Path(args.spec))
    partition_indexing = check_against_rtl("bsp_beamformer", partition_registers)
    if args.level == "top":
        watched = watch(top_registers, check_against_rtl("bsp_top", top_registers), netlist_flops(args.netlist),
                        "xcheck_tb.dut")
        partition = netlist_flops(args.partition)
        for instance in PARTITIONS:
            watched += watch(partition_registers, partition_indexing, partition, f"xcheck_tb.dut.{instance}",
                             f"{instance}.")
    else:
        watched = watch(partition_registers, partition_indexing, netlist_flops(args.netlist), "xcheck_tb.dut")

    # the registers are sampled 1 ns after rst_n rises, while the synchronized reset still holds
    lines = [f"localparam int RESET_CYCLES = {RESET_CYCLES};", f"localparam int IDLE_CYCLES = {IDLE_CYCLES};",
             "initial begin", "  @(posedge xcheck_tb.rst_n);", "  #1;"]
    lines += [f'  $display("XREG {label} %b", {pins});' for label, _, _, pins in watched]
    lines.append("end")
    if args.level == "top":
        lines.insert(0, "`define LEVEL_TOP")
    (work / "xcheck.svh").write_text("\n".join(lines) + "\n")

    files = KIT_FILES + ([Path(args.partition)] if args.level == "top" else []) + [Path(args.netlist), Path(args.bench)]

    # the top leaves reset both with the region's supply requested and without it
    settings = ["1", "0"] if args.level == "top" else ["1"]
    failures = []
    for setting in settings:
        text, status = run_sim(files, "xcheck_tb", work, plusargs=[f"+acq_pwr_on={setting}"],
                               timeout=args.timeout, log_name=f"sim_acq_pwr_on_{setting}.log")
        try:
            bench_result(text, status, "XCHECK")
        except Fail as error:
            failures.append(str(error))
        prefix = f"acq_pwr_on={setting}: " if len(settings) > 1 else ""
        failures += [prefix + failure for failure in register_result(text, watched)]
    if failures:
        fail("\n".join(failures))
    print(f"reset check {LEVELS[args.level]}: pass in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
