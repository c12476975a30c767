#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist: every chain must return its pattern after exactly its length."""
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = Path(PDK_ROOT) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = Path(PDK_ROOT) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
KIT_FILES = [
    CELL_MODELS / "sg13g2_udp.v",
    CELL_MODELS / "sg13g2_stdcell.v",
    SRAM_MODELS / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"bf": "bsp_beamformer", "top": "bsp_top"}

# cells passed through when a chain is traced, with the input pin and whether they invert
THROUGH = {"buf": ("A", False), "dlygate": ("A", False), "inv": ("A", True)}


class Fail(Exception):
    pass


def fail(message):
    raise Fail(message)


# structural netlists

def read_ports(text):
    """Directions of a module's ports, bit by bit, from the declarations of a module text."""
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             text, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if not name:
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def cell_directions(paths):
    """Pin directions of every module in the given model files."""
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            directions[module.group(1)] = read_ports(module.group(2))
    return directions


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0).strip()


def net_name(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One module of a flat cell netlist: its ports, instances and the net of every pin bit."""

    def __init__(self, path, module, directions):
        text = Path(path).read_text(errors="replace")
        found = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not found:
            fail(f"{path}: no module {module}")
        body = found.group(1)
        self.name = module
        self.ports = read_ports(body)
        self.buses = {}
        for match in re.finditer(r"^\s*(?:input|output|inout|wire)\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", body, re.M):
            for name in match.group(3).split(","):
                self.buses[net_name(name.strip())] = (int(match.group(1)), int(match.group(2)))
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self._parse(list(tokens(body[body.index(";") + 1:])), directions)
        self.drivers = {}
        self.loads = {}
        for (instance, pin), nets in self.pins.items():
            cell = self.cells[instance]
            direction = directions.get(cell, {})
            for bit, net in nets:
                full = pin if bit is None else f"{pin}[{bit}]"
                side = direction.get(full)
                if side is None:
                    fail(f"{path}: pin {full} of {cell} has no direction")
                if side == "output":
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (instance, full)
                else:
                    self.loads.setdefault(net, []).append((instance, full))

    def _expand(self, items):
        """Bit nets, most significant first, of one connection expression."""
        nets = []
        position = 0
        while position < len(items):
            item = items[position]
            if item in "{},":
                position += 1
                continue
            if "'" in item:
                width, value = item.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                digits = value[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    fail(f"unknown constant {item}")
                number = int(digits, base)
                nets += [f"1'b{number >> bit & 1}" for bit in reversed(range(int(width)))]
                position += 1
                continue
            name = net_name(item)
            if position + 1 < len(items) and items[position + 1] == "[":
                close = items.index("]", position)
                select = "".join(items[position + 2:close])
                if ":" in select:
                    high, low = (int(value) for value in select.split(":"))
                    step = -1 if high >= low else 1
                    nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    nets.append(f"{name}[{int(select)}]")
                position = close + 1
            elif name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                position += 1
            else:
                nets.append(name)
                position += 1
        return nets

    def _parse(self, items, directions):
        position = 0
        while position < len(items):
            word = items[position]
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                position = items.index(";", position) + 1
                continue
            if word == "assign":
                end = items.index(";", position)
                equal = items.index("=", position)
                targets = self._expand(items[position + 1:equal])
                sources = self._expand(items[equal + 1:end])
                if len(targets) != len(sources):
                    fail(f"assign of unequal widths: {' '.join(items[position:end])}")
                for target, source in zip(targets, sources):
                    self.aliases[target] = source
                position = end + 1
                continue
            cell = word
            instance = net_name(items[position + 1])
            if items[position + 2] != "(":
                fail(f"unparsed statement at {cell} {instance}")
            if cell not in directions:
                fail(f"cell {cell} of {instance} has no model")
            self.cells[instance] = cell
            position += 3
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    fail(f"unparsed connection of {instance}")
                pin = items[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    if items[position] == "(":
                        depth += 1
                    elif items[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                nets = self._expand(items[start:position])
                position += 1
                ports = directions[cell]
                if f"{pin}[0]" in ports:
                    width = len([name for name in ports if name.startswith(pin + "[")])
                    if nets and len(nets) != width:
                        fail(f"{instance}.{pin} connects {len(nets)} bits of {width}")
                    self.pins[(instance, pin)] = [(width - 1 - index, net) for index, net in enumerate(nets)]
                elif nets:
                    self.pins[(instance, pin)] = [(None, nets[0])]
            position += 2

    def driver(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net, self.drivers.get(net)

    def net_of(self, instance, pin):
        bit = None
        base = pin
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match:
            base, bit = match.group(1), int(match.group(2))
        for pin_bit, net in self.pins.get((instance, base), []):
            if pin_bit == bit:
                return net
        return None


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def from_chain(netlist, net, partitions):
    """Whether the net is driven, through buffers alone, by a scan flop or a partition's scan output."""
    for _ in range(100):
        net, source = netlist.driver(net)
        if source is None:
            return False
        instance, pin = source
        cell = netlist.cells[instance]
        if is_scan_flop(cell):
            return pin == "Q"
        if partitions and cell in partitions:
            return pin.startswith("scan_out[")
        through = next((value for key, value in THROUGH.items() if cell.startswith(f"sg13g2_{key}")), None)
        if not through:
            return False
        net = netlist.net_of(instance, through[0])
    return False


def chain_trace(netlist, output, expected_input, partitions=None):
    """Scan flops of the chain ending at port output, last first, and whether it inverts the data."""
    flops = []
    invert = False
    net, source = netlist.driver(output)
    while True:
        if source is None:
            if net == expected_input:
                return flops, invert
            fail(f"{netlist.name}: chain of {output} ends at net {net}, not {expected_input}")
        instance, pin = source
        cell = netlist.cells[instance]
        through = next((value for key, value in THROUGH.items() if cell.startswith(f"sg13g2_{key}")), None)
        if is_scan_flop(cell):
            flops.append(instance)
            next_net = netlist.net_of(instance, "SCD")
        elif through:
            next_net = netlist.net_of(instance, through[0])
            invert ^= through[1]
        elif cell.startswith("sg13g2_and2"):
            # a clamp on the way out of the region: follow the input that carries scan data
            inputs = [netlist.net_of(instance, pin) for pin in ("A", "B")]
            data = [net for net in inputs if net and from_chain(netlist, net, partitions)]
            if len(data) != 1:
                fail(f"{netlist.name}: chain of {output} meets {cell} {instance} with no single scan input")
            next_net = data[0]
        elif partitions and cell in partitions:
            match = re.match(r"scan_out\[(\d+)\]$", pin)
            if not match:
                fail(f"{netlist.name}: chain of {output} leaves {instance} at {pin}")
            inner_flops, inner_invert = partitions[cell][int(match.group(1))]
            flops += [f"{instance}/{flop}" for flop in inner_flops]
            invert ^= inner_invert
            next_net = netlist.net_of(instance, f"scan_in[{match.group(1)}]")
        else:
            fail(f"{netlist.name}: chain of {output} passes {cell} {instance} at {pin}")
        if next_net is None:
            fail(f"{netlist.name}: {instance} has no net on its scan input")
        net, source = netlist.driver(next_net)
        if len(flops) > 10 ** 6:
            fail(f"{netlist.name}: chain of {output} loops")


def count_chains(netlist, partitions=None):
    chains = []
    count = len([name for name in netlist.ports if name.startswith("scan_out[")])
    if count == 0 or count != len([name for name in netlist.ports if name.startswith("scan_in[")]):
        fail(f"{netlist.name}: scan ports missing or unpaired")
    for chain in range(count):
        flops, invert = chain_trace(netlist, f"scan_out[{chain}]", f"scan_in[{chain}]", partitions)
        chains.append((list(reversed(flops)), invert))
    seen = {}
    for index, (flops, _) in enumerate(chains):
        for flop in flops:
            if flop in seen:
                fail(f"{netlist.name}: {flop} is in chains {seen[flop]} and {index}")
            seen[flop] = index
    # spare flops (specification, Spare cells) stay off the chains
    spares = [name for name, cell in netlist.cells.items() if is_scan_flop(cell) and name.startswith("spare_")]
    chained_spares = [name for name in spares if name in seen]
    if chained_spares:
        fail(f"{netlist.name}: spare flops on a chain, first {chained_spares[:5]}")
    own = [name for name, cell in netlist.cells.items() if is_scan_flop(cell) and not name.startswith("spare_")]
    inner = sum(1 for flop in seen if "/" in flop)
    unchained = [name for name in own if name not in seen]
    return chains, len(own), unchained, inner, len(spares)


def level_netlists(level, netlist_path, partition_path):
    directions = cell_directions(KIT_FILES)
    if level == "bf":
        netlist = Netlist(netlist_path, "bsp_beamformer", directions)
        return netlist, None, directions
    partition = Netlist(partition_path, "bsp_beamformer", directions)
    directions["bsp_beamformer"] = partition.ports
    partition_chains = {chain: (flops, invert) for chain, (flops, invert)
                        in enumerate(count_chains(partition)[0])}
    netlist = Netlist(netlist_path, "bsp_top", directions)
    return netlist, {"bsp_beamformer": partition_chains}, directions


# simulation

def run_sim(files, top, work, plusargs=(), timeout=3600, log_name="sim.log"):
    """Runs the simulator on the given files, and returns its log text and exit code."""
    if not os.environ.get("SIM_NETLIST"):
        fail("SIM_NETLIST, the simulator's command line, is not set")
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = os.environ["SIM_NETLIST"].split() + [top, "-f", str(file_list), "+incdir+" + str(work)]
    command += list(plusargs)
    log = work / log_name
    start = time.time()
    try:
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"simulator not found: {command[0]}")
    text = log.read_text(errors="replace")
    print(f"simulation: exit {status} after {time.time() - start:.0f} s, log {log}")
    return text, status


def bench_result(text, status, name):
    """The bench's own verdict; anything but a clean PASS line and exit 0 fails."""
    results = re.findall(rf"^{name} (PASS|FAIL)\b.*$", text, re.M)
    for line in re.findall(rf"^{name} .*$", text, re.M):
        print(line)
    if status != 0 or results != ["PASS"]:
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"{name} failed (exit {status}, verdict {results or 'none'})\n{tail}")


def write_chains(path, level, chains):
    length = [len(flops) for flops, _ in chains]
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(length)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(value) for value in length) + "};",
        "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(invert)) for _, invert in chains) + "};",
    ]
    if level == "top":
        lines.insert(0, "`define LEVEL_TOP")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="the partition's netlist, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=str(ROOT / "tests/netlist/scan_shift_tb.sv"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.bench] + ([args.partition] if args.level == "top" else []):
        if not path or not Path(path).is_file():
            fail(f"missing input {path}")

    netlist, partitions, _ = level_netlists(args.level, args.netlist, args.partition)
    chains, own, unchained, inner, spares = count_chains(netlist, partitions)
    lengths = [len(flops) for flops, _ in chains]
    print(f"{netlist.name}: chains {lengths}, {sum(lengths)} flops chained "
          f"({own} of the level's own, {inner} in partitions), inverting {[int(i) for _, i in chains]}; "
          f"{spares} spare flops in no chain")
    if unchained:
        fail(f"{len(unchained)} scan flops in no chain, first {unchained[:5]}")

    # a partition chain that no top chain enters shortens its top chain without breaking it
    chained = {flop for flops, _ in chains for flop in flops}
    skipped = [f"{instance} chain {index} ({len(flops)} flops)"
               for instance, cell in netlist.cells.items()
               for index, (flops, _) in (partitions or {}).get(cell, {}).items()
               if flops and f"{instance}/{flops[0]}" not in chained]
    if skipped:
        fail(f"partition chains in no top chain: {', '.join(skipped)}")
    write_chains(work / "scan_chains.svh", args.level, chains)

    files = KIT_FILES + ([Path(args.partition)] if args.level == "top" else []) + [Path(args.netlist), Path(args.bench)]
    text, status = run_sim(files, "scan_shift_tb", work, timeout=args.timeout)
    bench_result(text, status, "SCAN")
    print(f"scan shift {netlist.name}: pass in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
