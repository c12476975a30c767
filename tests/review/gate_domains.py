#!/usr/bin/env python3
"""Clock gates of a level's netlist: test pin, registers, supply domain, and what the region's cells drive."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from power_off import region_members  # noqa: E402
from scan_shift import KIT_FILES, Fail, Netlist, cell_directions, fail  # noqa: E402

GATE = "sg13g2_slgcp_1"
BUFFERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


def module_instances(module):
    text = (ROOT / "rtl/bsp_top.sv").read_text()
    return re.findall(rf"^\s*{module}\b.*\s(\w+)\s*\($", text, re.M)


def source(netlist, net):
    """The port or pin that drives a net through buffers, and whether the path inverts."""
    inverted = False
    for _ in range(100):
        net, driver = netlist.driver(net)
        if driver is None:
            return net, None, inverted
        instance, pin = driver
        cell = netlist.cells[instance]
        if not cell.startswith(BUFFERS):
            return net, driver, inverted
        inverted ^= cell.startswith("sg13g2_inv")
        net = netlist.net_of(instance, "A")
    fail(f"{netlist.name}: buffers loop at {net}")


def clock_loads(netlist, net):
    """Pins that a clock net reaches through the buffers of its tree."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            if netlist.cells[instance].startswith(BUFFERS):
                pending.append(netlist.net_of(instance, "X") or netlist.net_of(instance, "Y"))
            else:
                found.append((instance, pin))
    return found


def clock_gates(netlist):
    """The netlist's clock gates; spare ones, tied and clocking nothing, are the spare check's."""
    return sorted(name for name, cell in netlist.cells.items() if cell == GATE and not name.startswith("spare_"))


def check(netlist, region=None, within=()):
    """Problems found; region is the set of the region's cells, within the instances that may cross it."""
    problems = []
    boundary = {name for name in netlist.cells if name.split(".")[0] in within}
    gates = clock_gates(netlist)
    if not gates:
        problems.append("no clock gate in the netlist")
    for gate in gates:
        net, driver, inverted = source(netlist, netlist.net_of(gate, "SCE"))
        if driver is not None or net != "scan_en" or inverted:
            problems.append(f"{gate}: test pin driven from {driver or net}{' inverted' if inverted else ''}, not scan_en")

        loads = clock_loads(netlist, netlist.net_of(gate, "GCLK"))
        if not loads:
            problems.append(f"{gate}: clocks nothing")
        for instance, pin in loads:
            cell = netlist.cells[instance]
            register = cell.startswith(("sg13g2_sdfrbp", "sg13g2_dfrbp")) and pin == "CLK"
            region_clock = gate in boundary and ((cell == GATE and pin == "CLK")
                                                 or (cell.startswith("RM_IHPSG13") and pin.endswith("CLK")))
            if not register and not region_clock:
                problems.append(f"{gate}: clocks {cell} {instance} at {pin}")

        if region is not None and gate not in boundary:
            sides = {instance in region for instance, _ in loads}
            if len(sides) > 1:
                problems.append(f"{gate}: clocks registers on both supplies")
            elif sides and (gate in region) != sides.pop():
                problems.append(f"{gate}: on {'VDD_ACQ' if gate in region else 'VDD'}, its registers on the other supply")

    if region is not None:
        # an always-on cell that reads the region has to be a clamp, whatever it feeds
        for net, loads in netlist.loads.items():
            _, driver = netlist.driver(net)
            if driver is None or driver[0] not in region:
                continue
            for instance, pin in loads:
                if instance not in region and instance not in boundary:
                    problems.append(f"{netlist.cells[instance]} {instance} on VDD reads {net} of the region at {pin}")
        for port, direction in netlist.ports.items():
            _, driver = netlist.driver(port)
            if direction == "output" and driver is not None and driver[0] in region:
                problems.append(f"port {port} driven from the region by {driver[0]}")
    return problems


# deliberately wrong netlists, each of which the check must report

def wrong_test_pin(netlist, region):
    gate = sorted(name for name in clock_gates(netlist) if name not in (region or ()))[0]
    netlist.pins[(gate, "SCE")] = [(None, "1'b0")]
    return f"{gate}'s test pin tied low"


def wrong_supply(netlist, region):
    gate = sorted(name for name in clock_gates(netlist) if name in region)[0]
    region.discard(gate)
    return f"{gate} taken out of the region"


def wrong_enable(netlist, region):
    gate = sorted(name for name in clock_gates(netlist) if name not in region
                  and not name.startswith("u_acq_clock_gate"))[0]
    flop = sorted(name for name in region if netlist.cells.get(name, "").startswith("sg13g2_sdfrbp")
                  and not name.startswith("spare_"))[0]
    net = netlist.net_of(flop, "Q")
    netlist.pins[(gate, "GATE")] = [(None, net)]
    netlist.loads.setdefault(net, []).append((gate, "GATE"))
    return f"{gate}'s enable taken from {flop} inside the region"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True, choices=["bsp_beamformer", "bsp_top"])
    parser.add_argument("--partition", help="the partition's netlist, for the top")
    parser.add_argument("--def", dest="def_file", help="the top's placed or final DEF, for the supply domains")
    parser.add_argument("--wrong", action="store_true", help="check deliberately wrong copies, which must all fail")
    args = parser.parse_args()

    directions = cell_directions(KIT_FILES)
    if args.module == "bsp_top":
        if not args.partition or not args.def_file:
            fail("the top needs --partition and --def")
        directions["bsp_beamformer"] = Netlist(args.partition, "bsp_beamformer", directions).ports

    def load():
        netlist = Netlist(args.netlist, args.module, directions)
        if args.module == "bsp_beamformer":
            return netlist, None
        return netlist, {name for name in region_members(args.def_file) if name in netlist.cells}

    within = module_instances("bsp_clamp") + module_instances("bsp_clock_gate")
    netlist, region = load()
    problems = check(netlist, region, within)
    gates = clock_gates(netlist)
    spares = sum(1 for cell in netlist.cells.values() if cell == GATE) - len(gates)
    inside = sum(1 for name in gates if name in (region or ()))
    for problem in problems[:20]:
        print(f"GATES {problem}")
    print(f"GATES {args.module}: {len(gates)} clock gates, {inside} of them in the region, {spares} spare gates "
          f"left out, {len(problems)} problems")
    if problems:
        fail("clock gates")

    if args.wrong:
        mutations = [wrong_test_pin] + ([wrong_supply, wrong_enable] if region is not None else [])
        for mutate in mutations:
            netlist, region = load()
            what = mutate(netlist, region)
            found = check(netlist, region, within)
            print(f"GATES wrong copy, {what}: {len(found)} problems, first: {found[0] if found else 'none'}")
            if not found:
                fail(f"the check passed a netlist with {what}")
    print("GATES PASS")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"GATES FAIL {error}", file=sys.stderr)
        sys.exit(1)
