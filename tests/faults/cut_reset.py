#!/usr/bin/env python3
"""Deliberate test bug: the reset of one register, or of every bit of a bus, is cut, so that it keeps the unknown
value that it starts with until its other terms load it. With a reset port, the synchronous term from that port is
cut from the gate in front of the register; without one, the register's asynchronous reset pin is tied inactive."""
import re
import sys
from pathlib import Path

from damage import read, stop, tie

OUTPUTS = {"X", "Y", "Q", "L_HI", "L_LO"}

if len(sys.argv) not in (3, 4):
    stop("usage: cut_reset.py NETLIST REGISTER [RESET_PORT]")
netlist, register = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) == 4 else None
text = read(netlist)
cells, drivers = {}, {}
for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\((.*?)\);", text, re.S | re.M):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = name

# repair names tie cells after the register that they serve, so only a cell with a data pin counts; a register
# without a bit index stands for all its bits
bit = re.compile(re.escape(register) + r"(\[\d+\])*\$_\w+")
flops = [name for name in cells if bit.fullmatch(name) and "D" in cells[name][1]]
if not flops:
    stop(f"no registers named {register}")


def from_port(net):
    """Whether the net is the port through buffers and inverters, and whether it is inverted. The port may also be
    a register's output, such as a partition's registered reset."""
    inverted = False
    while net != port and net in drivers:
        cell, pins = cells[drivers[net]]
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            return None
        inverted ^= cell.startswith("sg13g2_inv")
        net = pins["A"]
    return inverted if net == port else None


for flop in flops:
    if port is None:
        reset = cells[flop][1].get("RESET_B")
        source = drivers.get(reset)
        if reset is None or reset == "1'b1" or (source and cells[source][0].startswith("sg13g2_tiehi")):
            stop(f"{flop} has no asynchronous reset")
        print(f"{flop}: the asynchronous reset {reset} is cut at RESET_B")
        text, _ = tie(text, flop, "RESET_B", "1'b1")
        continue

    gate = drivers.get(cells[flop][1]["D"])
    if gate is None:
        stop(f"nothing drives the D pin of {flop}")
    terms = [(pin, from_port(net)) for pin, net in cells[gate][1].items() if pin not in OUTPUTS]
    terms = [(pin, inverted) for pin, inverted in terms if inverted is not None]
    if len(terms) != 1:
        stop(f"{gate} in front of {flop} has {len(terms)} inputs from {port}")
    pin, inverted = terms[0]
    print(f"{flop}: the reset term enters {cells[gate][0]} {gate} at {pin}")
    text, _ = tie(text, gate, pin, "1'b0" if inverted else "1'b1")
Path(netlist).write_text(text)
