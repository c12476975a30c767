#!/usr/bin/env python3
"""Deliberate test bug: one partition's clock pin is tied low in the top's netlist, so that none of its registers
is clocked."""
import sys
from pathlib import Path

from damage import read, tie

netlist, partition = sys.argv[1:3]
text, _ = tie(read(netlist), partition, "clk", "1'b0")
Path(netlist).write_text(text)
