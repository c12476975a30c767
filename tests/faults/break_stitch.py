#!/usr/bin/env python3
"""Deliberate test bug: the stitch into one scan flop is cut and its scan input tied low, as if the stitching had
dropped it. The flop is the first in the netlist whose scan input comes straight from another scan flop."""
import re
import sys
from pathlib import Path

from damage import connection, read, stop, tie

netlist = sys.argv[1]
text = read(netlist)
flops = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s+\(\.Q\(([^()]*)\)", text, re.M)
outputs = {net.strip() for _, net in flops}
for name, _ in flops:
    start, end = connection(text, name, "SCD")
    if text[start:end].strip() in outputs:
        text, _ = tie(text, name, "SCD", "1'b0")
        Path(netlist).write_text(text)
        break
else:
    stop(f"no scan flop of {netlist} takes its scan input straight from another")
