#!/usr/bin/env python3
"""Deliberate test bug: one bit of a clamp at the acquisition region's boundary has its enable tied high, so that
it passes the region's unknown value while VDD_ACQ is off."""
import sys
from pathlib import Path

from damage import read, tie

netlist, clamp, bit = sys.argv[1:4]
text, _ = tie(read(netlist), f"{clamp}.g_bit[{bit}].u_and", "B", "1'b1")
Path(netlist).write_text(text)
