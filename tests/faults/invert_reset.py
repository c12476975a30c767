#!/usr/bin/env python3
"""Deliberate test bug: one register bit is kept inverted behind a pair of inverters, one before its flop's D pin and
one after its Q pin. The logic sees the same function, but a flop that is cleared asynchronously now leaves reset at
the other value. The flop keeps its name, and the net that carries the bit's RTL name now comes from the inverter
after Q."""
import re
import sys
from pathlib import Path

from damage import connection, read, stop

if len(sys.argv) != 3:
    stop("usage: invert_reset.py NETLIST BIT")
netlist, bit = sys.argv[1:3]
text = read(netlist)
flops = re.findall(r"^\s*sg13g2_\w+\s+\\?(" + re.escape(bit) + r"\$_\w+)\s+\(", text, re.M)
if len(flops) != 1:
    stop(f"{len(flops)} flops for {bit}")
flop = flops[0]

# with a synchronous reset the value comes through D, so the pair of inverters would change nothing
if not re.fullmatch(re.escape(bit) + r"\$_DFFE?_[NP]{2}[01][NP]?_", flop):
    stop(f"{flop} has no asynchronous reset")
net = f"\\{bit} "
declaration = re.search(r"^\s*wire\s+" + re.escape(net) + r";\n", text, re.M)
if not declaration:
    stop(f"no net {bit}")

start, end = connection(text, flop, "Q")
if text[start:end].strip() != net.strip():
    stop(f"{flop} drives {text[start:end].strip()}, not {bit}")
text = text[:start] + "fault_stored" + text[end:]
start, end = connection(text, flop, "D")
data = text[start:end].strip()
text = text[:start] + "fault_next" + text[end:]

close = text.index(");", start) + 2
text = (text[:close] + f"\n sg13g2_inv_1 fault_next_inv (.A({data}),\n    .Y(fault_next));"
        f"\n sg13g2_inv_1 fault_stored_inv (.A(fault_stored),\n    .Y({net}));" + text[close:])
text = text[:declaration.end()] + " wire fault_stored;\n wire fault_next;\n" + text[declaration.end():]
print(f"{flop}: stored inverted between inverters on D ({data}) and Q ({bit})")
Path(netlist).write_text(text)
