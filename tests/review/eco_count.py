#!/usr/bin/env python3
"""The region's dropped-peak count in a top netlist: its gate's enable and next state, for every value of
their inputs, against the interface rule."""
import argparse
import itertools
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import liberty  # noqa: E402
from scan_shift import KIT_FILES, Fail, Netlist, cell_directions, fail  # noqa: E402

COUNT = "u_acq.u_report.st_peak_drops"
GATE = "sg13g2_slgcp_1"
REPEATERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
# the cones' inputs by the registers that drive them
ROLES = {"u_acq.u_report.pk_req": "req", "u_report.pk_drop": "drop", "u_report.pk_grant": "grant",
         "u_acq_power.region_rst_n": "rst_n"}


def functions(path):
    """{cell: {output pin: Python expression over its input pins}} of the combinational cells."""
    _, library = liberty.read(path)
    found = {}
    for cell in library.groups:
        if cell.kind != "cell" or any(group.kind in ("ff", "latch", "statetable") for group in cell.groups):
            continue
        outputs = {}
        for pin in liberty.pins(cell):
            text = pin.attributes.get("function")
            if text and pin.attributes.get("direction") == "output":
                expression = re.sub(r"(\w+)", r"v['\1']", text.strip('"'))
                expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                expression = expression.replace("^", " != ")
                outputs[pin.args[0]] = expression
        found[cell.args[0]] = outputs
    return found


def register_name(instance):
    """A register's name in the RTL, from its instance name."""
    return re.sub(r"\$_\w+$", "", instance)


def cone(netlist, net, cells):
    """The cells behind a net up to registers, ports and ties, and those inputs by role or name."""
    gates, inputs = [], {}
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        base, driver = netlist.driver(net)
        if driver is None:
            if base in ("1'b0", "1'b1"):
                continue
            inputs[net] = base
            continue
        instance, pin = driver
        cell = netlist.cells[instance]
        if cell not in cells or pin not in cells[cell]:
            inputs[net] = register_name(instance)
            continue
        gates.append((net, instance, cell, pin))
        for input_pin in re.findall(r"v\['(\w+)'\]", cells[cell][pin]):
            pending.append(netlist.net_of(instance, input_pin))
    return gates, inputs


def evaluate(netlist, net, values, cells, memo):
    if net in memo:
        return memo[net]
    base, driver = netlist.driver(net)
    if base in ("1'b0", "1'b1"):
        return base == "1'b1"
    if driver is None or net in values:
        return values[net]
    instance, pin = driver
    cell = netlist.cells[instance]
    if cell not in cells or pin not in cells[cell]:
        return values[net]
    v = {name: evaluate(netlist, netlist.net_of(instance, name), values, cells, memo)
         for name in re.findall(r"v\['(\w+)'\]", cells[cell][pin])}
    memo[net] = bool(eval(cells[cell][pin]))
    return memo[net]


def check(netlist, cells):
    bits = {}
    for instance in netlist.cells:
        match = re.fullmatch(re.escape(COUNT) + r"\[(\d)\]\$\w+", instance)
        if match:
            bits[int(match.group(1))] = instance
    if sorted(bits) != list(range(8)):
        fail(f"registers of {COUNT}: bits {sorted(bits)}")

    # the one gate in front of all eight, through the tree's buffers and inverter pairs
    gates = set()
    for bit, instance in bits.items():
        net, inverted = netlist.net_of(instance, "CLK"), False
        for _ in range(50):
            net, driver = netlist.driver(net)
            cell = netlist.cells[driver[0]] if driver else None
            if cell == GATE or cell is None or not cell.startswith(REPEATERS):
                break
            inverted ^= cell.startswith("sg13g2_inv")
            net = netlist.net_of(driver[0], "A")
        if cell != GATE or inverted:
            fail(f"bit {bit} is clocked from {driver} {'inverted ' if inverted else ''}, not a clock gate")
        gates.add(driver[0])
    if len(gates) != 1:
        fail(f"the count sits behind gates {sorted(gates)}")
    gate = gates.pop()

    # inputs of both cones
    ends = {"enable": netlist.net_of(gate, "GATE")}
    ends.update({f"d{bit}": netlist.net_of(instance, "D") for bit, instance in bits.items()})
    leaves = {}
    size = 0
    for net in ends.values():
        found, inputs = cone(netlist, net, cells)
        size += len(found)
        leaves.update(inputs)
    roles = {}
    for net, source in leaves.items():
        if source in ROLES:
            roles[net] = ROLES[source]
        elif source.startswith(COUNT + "["):
            roles[net] = "c" + source[len(COUNT) + 1:-1]
        else:
            fail(f"the count's logic reads {source} at {net}, which the rule does not name")
    missing = {"req", "drop", "grant", "rst_n"} - set(roles.values())
    if missing:
        fail(f"the count's logic does not read {sorted(missing)}")

    problems = []
    named = sorted(roles.items(), key=lambda item: item[1])
    controls = [net for net, role in named if not role.startswith("c")]
    counts = {net: int(role[1:]) for net, role in named if role.startswith("c")}
    for count in range(256):
        for levels in itertools.product((False, True), repeat=len(controls)):
            values = {net: bool(count >> bit & 1) for net, bit in counts.items()}
            values.update(zip(controls, levels))
            role = {roles[net]: level for net, level in zip(controls, levels)}
            memo = {}
            enable = evaluate(netlist, ends["enable"], values, cells, memo)
            data = sum(evaluate(netlist, ends[f"d{bit}"], values, cells, memo) << bit for bit in range(8))
            following = data if enable else count
            event = role["req"] and role["drop"] and not role["grant"]
            want = 0 if not role["rst_n"] else count + 1 if event and count != 255 else count
            if following != want:
                problems.append(f"count {count}, {', '.join(f'{name} {int(level)}' for name, level in role.items())}: "
                                f"next {following}, the rule gives {want}")
    print(f"ECO {COUNT}: gate {gate}, {size} cells in the cones of its enable and next state, "
          f"inputs {', '.join(role for _, role in named)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", required=True, help="the partition's netlist, for its ports")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--must-fail", action="store_true", help="a netlist whose count does not saturate")
    parser.add_argument("--report", help="the change's setup and hold paths to the gate's enable")
    args = parser.parse_args()
    directions = cell_directions(KIT_FILES)
    directions["bsp_beamformer"] = Netlist(args.partition, "bsp_beamformer", directions).ports
    netlist = Netlist(args.netlist, "bsp_top", directions)
    problems = check(netlist, functions(args.liberty))
    for line in problems[:8]:
        print(f"ECO {line}")
    if args.must_fail:
        if not problems:
            fail(f"{args.netlist}: the count passes, though this netlist must not")
        print(f"ECO caught {args.netlist}: {len(problems)} assignments differ")
    elif problems:
        fail(f"{args.netlist}: {len(problems)} assignments differ from the rule")
    if args.report:
        text = Path(args.report).read_text()
        paths = re.findall(r"^Path Type: (max|min).*?^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.S | re.M)
        if [kind for kind, _, _ in paths] != ["max", "min"]:
            fail(f"{args.report}: no setup and hold path to the gate's enable")
        for kind, slack, verdict in paths:
            print(f"ECO enable {'setup' if kind == 'max' else 'hold'} slack {slack} ns")
            if verdict != "MET":
                fail(f"{args.report}: the enable's {kind} path is violated")
    if not args.must_fail:
        print(f"ECO PASS {args.netlist}")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"ECO FAIL {error}", file=sys.stderr)
        sys.exit(1)
