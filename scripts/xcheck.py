#!/usr/bin/env python3
"""Four-state reset simulation of a level's netlist: no control output may stay unknown after reset, and every
watched register must hold its reset value when the reset is released."""
import argparse
import re
import sys
import time
from collections import namedtuple
from pathlib import Path

from scan_shift import KIT_FILES, LEVELS, ROOT, Fail, bench_result, fail, run_sim

RESET_CYCLES = 8
IDLE_CYCLES = 400

Register = namedtuple("Register", "path width value elements", defaults=(1,))

# reset values from the interface manual (Configuration registers, and the partition's reset under Partition
# bsp_beamformer) and the specification (Resets); every entry is checked against the reset branch of its RTL
TOP_REGISTERS = [
    # register file
    Register("u_config.taper", 256, (1 << 256) - 1),
    Register("u_config.spacing_az", 16, 0x2000),
    Register("u_config.spacing_el", 16, 0x4000),
    Register("u_config.ctrl", 2, 0),
    Register("u_config.scan_steps", 3, 0),
    Register("u_config.dwell", 8, 2),
    Register("u_config.pwr_shift", 5, 0),
    Register("u_config.threshold", 32, 0xFFFF0000),
    Register("u_config.kp", 16, 0),
    Register("u_config.ki", 16, 0),
    Register("u_config.scan_az", 16, 0),
    Register("u_config.scan_el", 16, 0),
    Register("u_config.scan_daz", 16, 0x0800),
    Register("u_config.scan_del", 16, 0x2000),
    Register("u_config.track_az", 16, 0),
    Register("u_config.track_el", 16, 0),
    Register("u_config.origin_x", 3, 3),
    Register("u_config.origin_y", 3, 3),

    # read-only registers on VDD
    Register("u_steering.state", 2, 0),
    Register("u_steering.scan_step", 3, 0),
    Register("u_acq_power.acq_on", 1, 0),
    Register("u_steering.steer_az", 16, 0),
    Register("u_steering.steer_el", 16, 0),
    Register("u_track_loop.err_az", 16, 0),
    Register("u_track_loop.err_el", 16, 0),
    Register("u_receiver.early_count", 8, 0),
    Register("u_receiver.malformed_count", 8, 0),
    Register("u_report.read_drops", 8, 0),
    Register("u_report.status_drops", 8, 0),

    # power controller off, region clock stopped, clamps engaged
    Register("u_acq_power.clock_enable", 1, 0),
    Register("u_acq_power.acq_clamp", 1, 1),
]

PARTITION_REGISTERS = [
    Register("u_weight_gen.taper", 8, 255, 32),
    Register("u_weight_gen.spacing_az", 16, 0x2000),
    Register("u_weight_gen.spacing_el", 16, 0x4000),
    Register("u_weight_gen.build_busy", 1, 0),
]

PARTITIONS = [f"u_beamformer_{index}" for index in range(4)]

# synthesized flop names: the RTL bit, then the cell type, its polarities and its reset value
FLOP_NAME = re.compile(r"(.+)\$_([A-Z]+)_([NP]{1,2})([01]?)[NP]?_")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\((.*?)\);", re.S | re.M)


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
    """Fails unless every register's reset value is the one that its RTL's reset branch gives."""
    top = strip_comments((ROOT / "rtl" / f"{level_module}.sv").read_text())
    modules = dict((instance, module) for module, instance in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\(", top, re.M))
    package = strip_comments((ROOT / "rtl/bsp_pkg.sv").read_text())
    problems = []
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
        value, _ = constant(expression, register.width, names)
        if indexed != (register.elements > 1) or value != register.value:
            problems.append(f"{register.path}: reset to {expression} in the RTL, {register.width}'h{register.value:x} here")
    if problems:
        fail("watched registers disagree with the RTL:\n" + "\n".join(problems))


# flops in the netlist

def netlist_flops(path):
    """Every flop of a netlist by the RTL bit that it holds, with its instance name and synthesized type."""
    flops = {}
    for cell, name, body in CELL.findall(Path(path).read_text(errors="replace")):
        match = FLOP_NAME.fullmatch(name)
        if match and ".D(" in body:
            flops.setdefault(match.group(1), []).append((name, match.group(2), match.group(4)))
    return flops


def bit_names(register):
    if register.elements > 1:
        return [f"{register.path}[{element}][{bit}]" for element in range(register.elements)
                for bit in range(register.width)]
    if register.width == 1:
        return [register.path]
    return [f"{register.path}[{bit}]" for bit in range(register.width)]


def watch(registers, flops, scope, label_scope=""):
    """For each register, its label, its reset value and the bits kept inverted (most significant first), and the
    bench expression of its flops' Q pins. A bit with no flop, or with a flop that has no reset, fails."""
    watched, problems = [], []
    for register in registers:
        expected, inverted, pins = [], [], []
        value = sum(register.value << (register.width * element) for element in range(register.elements))
        for position, bit in enumerate(bit_names(register)):
            found = flops.get(bit, [])
            if len(found) != 1:
                problems.append(f"{label_scope}{register.path}: {len(found)} flops for {bit}")
                continue
            name, kind, reset = found[0]
            if reset == "":
                problems.append(f"{label_scope}{register.path}: flop {name} has no reset")
                continue
            expected.append(str(value >> position & 1))

            # the cells only clear, so synthesis keeps a bit with an asynchronous reset to 1 inverted
            inverted.append(kind in ("DFF", "DFFE") and reset == "1")
            pins.append(f"{scope}.\\{name} .Q")
        watched.append((label_scope + register.path, "".join(reversed(expected)), list(reversed(inverted)),
                        "{" + ", ".join(reversed(pins)) + "}"))
    if problems:
        fail("watched registers missing from the netlist:\n" + "\n".join(problems))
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
    flops = sum(len(expected) for _, expected, _, _ in watched)
    print(f"XREG {len(watched) - len(failures)} of {len(watched)} registers ({flops} flops) at their reset values")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="the partition's netlist, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=str(ROOT / "tests/netlist/xcheck_tb.sv"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.netlist, args.bench] + ([args.partition] if args.level == "top" else [])
    for path in inputs:
        if not path or not Path(path).is_file():
            fail(f"missing input {path}")

    # watched registers, the top's own and each partition's
    if args.level == "top":
        check_against_rtl("bsp_top", TOP_REGISTERS)
        check_against_rtl("bsp_beamformer", PARTITION_REGISTERS)
        watched = watch(TOP_REGISTERS, netlist_flops(args.netlist), "xcheck_tb.dut")
        partition_flops = netlist_flops(args.partition)
        for instance in PARTITIONS:
            watched += watch(PARTITION_REGISTERS, partition_flops, f"xcheck_tb.dut.{instance}", f"{instance}.")
    else:
        check_against_rtl("bsp_beamformer", PARTITION_REGISTERS)
        watched = watch(PARTITION_REGISTERS, netlist_flops(args.netlist), "xcheck_tb.dut")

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
