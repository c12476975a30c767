#!/usr/bin/env python3
"""Deliberate test bug: a broken scan stitch. Given a netlist alone, the stitch into one scan flop is cut and its
scan input tied low, as if the stitching had dropped it. The flop is the first in the netlist whose scan input comes
straight from another scan flop. Given a partition instance of the top as well, the top's part of that chain is
hooked to the exit of the partition's second-last chain instead of its last, as if the stitching had taken the wrong
exit, so that the last chain is skipped."""
import re
import sys
from pathlib import Path

from damage import connection, read, stop, tie

if len(sys.argv) not in (2, 3):
    stop("usage: break_stitch.py NETLIST [PARTITION_INSTANCE]")
netlist = sys.argv[1]
text = read(netlist)

if len(sys.argv) == 3:
    partition = sys.argv[2]
    start, end = connection(text, partition, "scan_out")
    exits = [net.strip() for net in text[start:end].strip().strip("{}").split(",")]
    if len(exits) < 2 or not all(exits):
        stop(f"{partition} has {len(exits)} scan outputs connected")
    last, previous = exits[0], exits[1]
    count = len(exits)

    # every pin on the last exit's net but the partition's own output moves to the exit before it
    load = re.compile(r"(\.\w+\(\s*)" + re.escape(last) + r"(\s*\))")
    replacement = previous + " " if previous.startswith("\\") else previous
    text, moved = load.subn(lambda match: match.group(1) + replacement + match.group(2), text)
    if moved == 0:
        stop(f"nothing loads {last}, the exit of {partition}.scan_out[{count - 1}]")
    print(f"{partition}.scan_out[{count - 1}]: {moved} loads of {last} moved to {previous}, "
          f"scan_out[{count - 2}]")
    Path(netlist).write_text(text)
    sys.exit()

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
