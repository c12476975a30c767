#!/usr/bin/env python3
"""Deliberate test bug: the capacitance unit in a SPEF header becomes ten times larger, as when parasitics are
written in one unit and read in another."""
import re
import sys
from pathlib import Path

from damage import read, stop

spef = sys.argv[1]
text = read(spef)
unit = re.search(r"^\*C_UNIT\s+1\s+(\w+)\s*$", text, re.M)
if not unit:
    stop(f"{spef} has no *C_UNIT 1 line")
print(f"{spef}: {unit.group(0)} becomes *C_UNIT 10 {unit.group(1)}")
Path(spef).write_text(text[:unit.start()] + f"*C_UNIT 10 {unit.group(1)}" + text[unit.end():])
