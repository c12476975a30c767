#!/usr/bin/env python3
"""Least register group for which one integrated clock gate saves power, from the typical Liberty."""
import argparse
import math
import os
import re
import sys
import tempfile
from bisect import bisect_right
from pathlib import Path

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
LIBERTY = "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
GATE = "sg13g2_slgcp_1"
FLOP = "sg13g2_sdfrbp_1"
HOLD_CELLS = ("sg13g2_a22oi_1", "sg13g2_mux2_1")
CLOCK_MHZ = 135.0
HELD_SHARE = 0.5
SHARES = (0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9)

# clock at the leaf: slew at the sinks and routed wire per sink in the released partition
CLOCK_SLEW_NS = 0.08
WIRE_PER_SINK_UM = 12.0


class Fail(Exception):
    pass


# liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name, where):
        found = [group for group in self.groups if group.kind == kind and group.name() == name]
        if not found:
            raise Fail(f"no {kind} {name} in {where}")
        return found[0]

    def number(self, attribute, where):
        if attribute not in self.attributes:
            raise Fail(f"no {attribute} in {where}")
        try:
            return float(self.attributes[attribute])
        except ValueError:
            raise Fail(f"{where}: {attribute} is not a number: {self.attributes[attribute]}") from None


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}():;,]|[^\s{}():;,"\\]+|\s+', re.S)


def tokens(text, path):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Fail(f"{path}:{line}: cannot read {text[position:match.start()][:40]!r}")
        position = match.end()
        value = match.group(0)
        start_line = line
        line += value.count("\n")
        if value.startswith("/*") or value.isspace() or value.startswith("\\"):
            continue
        yield value.strip('"') if value.startswith('"') else value, start_line, value.startswith('"')
    if position != len(text):
        raise Fail(f"{path}:{line}: cannot read {text[position:][:40]!r}")


def read_liberty(path):
    if not Path(path).is_file():
        raise Fail(f"missing Liberty {path}")
    stream = list(tokens(Path(path).read_text(errors="replace"), path))
    if not stream:
        raise Fail(f"{path}: empty")
    stream.append(("end of file", stream[-1][1], True))
    index = 0

    def expect(symbol):
        nonlocal index
        if stream[index][0] != symbol or stream[index][2]:
            raise Fail(f"{path}:{stream[index][1]}: expected {symbol!r}, found {stream[index][0]!r}")
        index += 1

    def ended():
        if index >= len(stream) - 1:
            raise Fail(f"{path}:{stream[-1][1]}: the file ends inside a statement")

    def statements(group):
        nonlocal index
        while index < len(stream) - 1 and stream[index][0] != "}":
            word, line, _ = stream[index]
            index += 1
            ended()
            if stream[index][0] == ":":
                index += 1
                ended()
                group.attributes[word] = stream[index][0]
                index += 1
                if stream[index][0] == ";":
                    index += 1
            elif stream[index][0] == "(":
                index += 1
                args = []
                while stream[index][0] != ")":
                    ended()
                    if stream[index][0] != ",":
                        args.append(stream[index][0])
                    index += 1
                index += 1
                if stream[index][0] == "{":
                    index += 1
                    child = Group(word, args)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.complex.setdefault(word, []).append(args)
                    if stream[index][0] == ";":
                        index += 1
            else:
                raise Fail(f"{path}:{line}: {word} is followed by {stream[index][0]!r}")

    root = Group("file", [])
    statements(root)
    if index != len(stream) - 1:
        raise Fail(f"{path}:{stream[index][1]}: unmatched {stream[index][0]!r}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# units

def library_units(library):
    """Scales to fF, fJ (cap unit times V squared), pW and ns."""
    cap = library.complex.get("capacitive_load_unit")
    if not cap:
        raise Fail("no capacitive_load_unit")
    value, unit = cap[0]
    cap_scale = float(value) * {"pf": 1e3, "ff": 1.0}.get(unit.lower(), math.nan)
    leak = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(pW|nW|uW|mW)", library.attributes.get("leakage_power_unit", ""))
    time = library.attributes.get("time_unit", "")
    volts = library.attributes.get("nom_voltage")
    if math.isnan(cap_scale) or not leak or time != "1ns" or volts is None:
        raise Fail("library units are not pF or fF, pW to mW, 1ns, or nom_voltage is missing")
    leak_scale = float(leak.group(1)) * {"pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9}[leak.group(2)]
    return {"cap": cap_scale, "energy": cap_scale, "leakage": leak_scale, "volts": float(volts)}


# tables

def templates(library):
    shapes = {}
    for kind in ("power_lut_template", "lu_table_template"):
        for template in library.children(kind):
            shapes[template.name()] = [template.attributes.get(f"variable_{i}") for i in (1, 2, 3)
                                       if f"variable_{i}" in template.attributes]
    return shapes


def numbers(args, where):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip()]
    except ValueError:
        raise Fail(f"{where}: a table value is not a number") from None


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    place = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return place, place + 1, (point - axis[place]) / (axis[place + 1] - axis[place])


def lookup(table, shapes, slew, load, where):
    """Energy of one table at an input slew (ns) and an output load (library cap units)."""
    if table.name() == "scalar":
        values = numbers(table.complex.get("values", [[]])[0], where)
        if len(values) != 1:
            raise Fail(f"{where}: scalar table with {len(values)} values")
        return values[0]
    variables = shapes.get(table.name())
    if variables is None:
        raise Fail(f"{where}: no template {table.name()}")
    point = {"input_transition_time": slew, "total_output_net_capacitance": load}
    if any(variable not in point for variable in variables):
        raise Fail(f"{where}: template {table.name()} has variables {variables}")
    axes = []
    for number, variable in enumerate(variables, 1):
        if f"index_{number}" not in table.complex:
            raise Fail(f"{where}: no index_{number}")
        axes.append(numbers(table.complex[f"index_{number}"][0], where))
    rows = [numbers([row], where) for row in table.complex.get("values", [[]])[0]]
    if len(axes) == 1:
        rows = [value for row in rows for value in row]
        if len(rows) != len(axes[0]):
            raise Fail(f"{where}: {len(rows)} values against {len(axes[0])} indices")
        low, high, weight = interpolate(axes[0], point[variables[0]])
        return rows[low] + weight * (rows[high] - rows[low])
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise Fail(f"{where}: table is not {len(axes[0])} x {len(axes[1])}")
    low_1, high_1, weight_1 = interpolate(axes[0], point[variables[0]])
    low_2, high_2, weight_2 = interpolate(axes[1], point[variables[1]])

    def along(row):
        return rows[row][low_2] + weight_2 * (rows[row][high_2] - rows[row][low_2])

    return along(low_1) + weight_1 * (along(high_1) - along(low_1))


def cycle_energy(entry, shapes, slew, load, where):
    """Rise plus fall energy of one internal_power group, one clock cycle."""
    total = 0.0
    for edge in ("rise_power", "fall_power"):
        tables = entry.children(edge)
        if len(tables) != 1:
            raise Fail(f"{where}: {len(tables)} {edge} tables")
        total += lookup(tables[0], shapes, slew, load, f"{where} {edge}")
    return total


# conditions

def holds(expression, state, where):
    """Value of a Liberty boolean expression in a state; pins outside the state make it None."""
    text = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&|+^']|\S", expression)
    position = 0

    def primary():
        nonlocal position
        if position >= len(text):
            raise Fail(f"{where}: expression {expression!r} ends early")
        token = text[position]
        position += 1
        if token == "!":
            value = primary()
            return None if value is None else not value
        if token == "(":
            value = either()
            if position >= len(text) or text[position] != ")":
                raise Fail(f"{where}: unbalanced {expression!r}")
            position += 1
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            value = state.get(token)
        else:
            raise Fail(f"{where}: cannot read {expression!r}")
        while position < len(text) and text[position] == "'":
            position += 1
            value = None if value is None else not value
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(text) and text[position] in "*&":
            position += 1
            other = primary()
            value = False if value is False or other is False else (None if None in (value, other) else True)
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(text) and text[position] in "+|^":
            operator = text[position]
            position += 1
            other = both()
            if operator == "^":
                value = None if None in (value, other) else value != other
            else:
                value = True if True in (value, other) else (None if None in (value, other) else False)
        return value

    value = either()
    if position != len(text):
        raise Fail(f"{where}: cannot read {expression!r}")
    return value


# cells

def cell(library, name):
    return library.child("cell", name, "the Liberty")


def pin(cell_group, name):
    return cell_group.child("pin", name, f"cell {cell_group.name()}")


def clock_pin_energy(flop, shapes, slew):
    """A held flop's clock pin: functional mode, out of reset, D equal to Q, averaged over Q."""
    clock = pin(flop, "CLK")
    entries = clock.children("internal_power")
    if not entries:
        raise Fail(f"no internal power on {flop.name()}/CLK")
    where = f"{flop.name()}/CLK"
    energies = []
    for value in (False, True):
        state = {"RESET_B": True, "SCE": False, "SCD": False, "D": value, "Q": value, "Q_N": not value}
        matching = [entry for entry in entries if "when" in entry.attributes
                    and holds(entry.attributes["when"], state, where)]
        if not matching:
            matching = [entry for entry in entries if "when" not in entry.attributes]
        if not matching:
            raise Fail(f"{where}: no internal power for a held flop")
        energies.append(cycle_energy(matching[0], shapes, slew, 0.0, where))
    return sum(energies) / len(energies)


def clock_wire_ff_per_um(platform):
    path = Path(platform) / "setRC.tcl"
    if not path.is_file():
        raise Fail(f"missing {path}")
    found = re.search(r"set_wire_rc\s+-clock\b.*?-capacitance\s+(\S+)", path.read_text())
    if not found:
        raise Fail(f"{path}: no set_wire_rc -clock capacitance")
    return float(found.group(1)) * 1e3


def figures(library, args):
    units = library_units(library)
    shapes = templates(library)
    volts = units["volts"]
    period_ns = 1e3 / args.clock_mhz
    gate = cell(library, args.gate)
    flop = cell(library, args.flop)
    wire_ff = args.wire_um * clock_wire_ff_per_um(args.platform)

    gate_clock = pin(gate, "CLK")
    gate_output = pin(gate, "GCLK")
    clock_entries = gate_clock.children("internal_power")
    if len(clock_entries) != 1:
        raise Fail(f"{args.gate}/CLK has {len(clock_entries)} internal power groups")
    output_entries = [entry for entry in gate_output.children("internal_power")
                      if entry.attributes.get("related_pin") == "CLK"]
    if len(output_entries) != 1:
        raise Fail(f"{args.gate}/GCLK has {len(output_entries)} internal power groups related to CLK")

    result = {
        "volts": volts,
        "period_ns": period_ns,
        "wire_ff": wire_ff,
        "gate_area": gate.number("area", args.gate),
        "gate_clock_fj": cycle_energy(clock_entries[0], shapes, args.slew, 0.0, f"{args.gate}/CLK")
        * units["energy"],
        "gate_clock_ff": gate_clock.number("capacitance", f"{args.gate}/CLK") * units["cap"],
        "gate_leak_pw": gate.number("cell_leakage_power", args.gate) * units["leakage"],
        "gate_max_ff": gate_output.number("max_capacitance", f"{args.gate}/GCLK") * units["cap"],
        "flop_clock_fj": clock_pin_energy(flop, shapes, args.slew) * units["energy"],
        "flop_clock_ff": pin(flop, "CLK").number("capacitance", f"{args.flop}/CLK") * units["cap"],
        "hold": {},
    }

    def gate_output_fj(load_ff):
        return cycle_energy(output_entries[0], shapes, args.slew, load_ff / units["cap"],
                            f"{args.gate}/GCLK") * units["energy"]

    result["gate_output_fj"] = gate_output_fj
    for name in args.hold:
        hold = cell(library, name)
        result["hold"][name] = (hold.number("area", name), hold.number("cell_leakage_power", name) * units["leakage"])
    return result


# energy per clock

def gate_cost(values, count, held):
    """Energy that one gate adds per clock (fJ) for a group of count flops held a share held of clocks."""
    load = count * (values["flop_clock_ff"] + values["wire_ff"])
    return (values["gate_clock_fj"] + (values["gate_clock_ff"] + values["wire_ff"]) * values["volts"] ** 2
            + (1 - held) * values["gate_output_fj"](load) + values["gate_leak_pw"] * values["period_ns"] * 1e-3)


def flop_saving(values, held, hold_leak_pw):
    """Energy that one flop and its removed hold cell save per clock (fJ)."""
    clock = values["flop_clock_fj"] + (values["flop_clock_ff"] + values["wire_ff"]) * values["volts"] ** 2
    return held * clock + hold_leak_pw * values["period_ns"] * 1e-3


def least_group(values, held, hold_leak_pw):
    largest = int(values["gate_max_ff"] // (values["flop_clock_ff"] + values["wire_ff"]))
    for count in range(1, largest + 1):
        if count * flop_saving(values, held, hold_leak_pw) > gate_cost(values, count, held):
            return count, largest
    return None, largest


def report(values, args):
    volts = values["volts"]
    leak_per_clock = values["gate_leak_pw"] * values["period_ns"] * 1e-3
    print(f"Clock gate {args.gate} against {args.flop} registers, typical corner, {volts:g} V, "
          f"{args.clock_mhz:g} MHz ({values['period_ns']:.3f} ns)")
    print(f"clock slew {args.slew:g} ns at every clock pin, {args.wire_um:g} um of clock wire per sink "
          f"({values['wire_ff']:.2f} fF)")
    print()
    print(f"{'figure':<52}{'value':>10}  unit")
    rows = [
        (f"{args.gate} CLK internal energy, rise + fall", values["gate_clock_fj"], "fJ"),
        (f"{args.gate} CLK pin capacitance", values["gate_clock_ff"], "fF"),
        (f"{args.gate} leakage", values["gate_leak_pw"], "pW"),
        (f"{args.gate} leakage per clock", leak_per_clock, "fJ"),
        (f"{args.gate} GCLK internal energy, 4 sinks", values["gate_output_fj"](
            4 * (values["flop_clock_ff"] + values["wire_ff"])), "fJ"),
        (f"{args.gate} GCLK internal energy, 32 sinks", values["gate_output_fj"](
            32 * (values["flop_clock_ff"] + values["wire_ff"])), "fJ"),
        (f"{args.gate} GCLK largest load", values["gate_max_ff"], "fF"),
        (f"{args.gate} area", values["gate_area"], "um2"),
        (f"{args.flop} CLK internal energy, held, rise + fall", values["flop_clock_fj"], "fJ"),
        (f"{args.flop} CLK pin capacitance", values["flop_clock_ff"], "fF"),
        ("clock pin and wire switched per sink, C V^2",
         (values["flop_clock_ff"] + values["wire_ff"]) * volts ** 2, "fJ"),
    ]
    for name, (area, leakage) in values["hold"].items():
        rows.append((f"{name} area", area, "um2"))
        rows.append((f"{name} leakage per clock", leakage * values["period_ns"] * 1e-3, "fJ"))
    for name, value, unit in rows:
        print(f"{name:<52}{value:>10.3f}  {unit}")

    fixed = values["gate_clock_fj"] + (values["gate_clock_ff"] + values["wire_ff"]) * volts ** 2 + leak_per_clock
    clock = values["flop_clock_fj"] + (values["flop_clock_ff"] + values["wire_ff"]) * volts ** 2
    print()
    print("Per clock, with h the share of clocks in which the group is held:")
    print(f"  gate costs   {fixed:.2f} fJ + (1 - h) x GCLK internal energy at N sinks")
    print(f"  flop saves   h x {clock:.2f} fJ + the hold cell's leakage per clock")
    print("  the gate pays when N x saving > cost; N is at most the gate's largest load over one sink")
    print()

    header = "".join(f"{name + ' even':>22}{'least':>7}" for name in values["hold"])
    print(f"{'held share h':<14}{header}")
    results = {}
    for held in sorted(set(args.shares) | {args.held}):
        cells = []
        for name, (_, leakage) in values["hold"].items():
            count, largest = least_group(values, held, leakage)
            results[(held, name)] = count
            if count is None:
                cells.append(f"{'':>22}{f'none to {largest}':>7}")
                continue
            even = gate_cost(values, count, held) / flop_saving(values, held, leakage)
            cells.append(f"{even:>22.2f}{count:>7}")
        print(f"{held:<14.2f}{''.join(cells)}")

    print()
    for name, (area, _) in values["hold"].items():
        print(f"area: the gate's {values['gate_area']:.2f} um2 is repaid by the {name} cells of "
              f"{math.ceil(values['gate_area'] / area)} registers")
    counts = [results[(args.held, name)] for name in values["hold"]]
    if None in counts:
        raise Fail(f"no group up to the gate's largest load pays at h = {args.held:g}")
    print(f"least group at h = {args.held:g}: {max(counts)} registers "
          f"({', '.join(f'{count} with {name}' for count, name in zip(counts, values['hold']))})")


def run(args):
    library = read_liberty(args.liberty)
    values = figures(library, args)
    report(values, args)


# self-test on broken copies of the Liberty

def selftest(args):
    text = Path(args.liberty).read_text(errors="replace")
    gate = text.index(f"cell ({args.gate})")
    output = text.index("pin (GCLK)", gate)
    power = text.index("internal_power ()", output)
    flop = text.index(f"cell ({args.flop})")
    clock = text.index("pin (CLK)", flop)
    clock_end = text.index("pin (", clock + 9)
    cases = {
        f"{args.gate} renamed": text.replace(f"cell ({args.gate})", "cell (sg13g2_slgcp_x)", 1),
        f"{args.gate}/GCLK internal power removed": text[:power] + "internal_pwr ()" + text[power + 17:],
        f"{args.flop}/CLK renamed": text[:clock] + "pin (CLKX)" + text[clock + 9:],
        f"{args.flop}/CLK rise tables removed":
            text[:clock] + text[clock:clock_end].replace("rise_power", "rise_pwr") + text[clock_end:],
        "file cut short": text[:len(text) // 2],
    }
    run(args)
    print()
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, broken in cases.items():
            path = Path(folder) / "broken.lib"
            path.write_text(broken)
            try:
                run(argparse.Namespace(**{**vars(args), "liberty": str(path)}))
            except Fail as error:
                print(f"selftest: {name}: fails as it should: {error}")
                continue
            print(f"selftest: {name}: passed, which it must not")
            failed += 1
    if failed:
        raise Fail(f"{failed} broken Liberty files were taken")
    print("selftest: pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=PLATFORM_DIR)
    parser.add_argument("--liberty")
    parser.add_argument("--gate", default=GATE)
    parser.add_argument("--flop", default=FLOP)
    parser.add_argument("--hold", nargs="+", default=list(HOLD_CELLS))
    parser.add_argument("--clock-mhz", type=float, default=CLOCK_MHZ)
    parser.add_argument("--slew", type=float, default=CLOCK_SLEW_NS)
    parser.add_argument("--wire-um", type=float, default=WIRE_PER_SINK_UM)
    parser.add_argument("--held", type=float, default=HELD_SHARE)
    parser.add_argument("--shares", type=float, nargs="+", default=list(SHARES))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    args.liberty = args.liberty or str(Path(args.platform) / LIBERTY)
    if not 0 < args.held <= 1 or any(not 0 < share <= 1 for share in args.shares):
        raise Fail("held shares must lie in (0, 1]")
    if args.selftest:
        selftest(args)
    else:
        run(args)


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
