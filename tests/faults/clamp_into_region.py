#!/usr/bin/env python3
"""Deliberate test bug: one clamp of the top's placed DEF is moved from the region's boundary to its middle, where
it would lose VDD_ACQ with the logic that it clamps."""
import re
import sys
from pathlib import Path

from damage import component, read, stop

def_file, name, region = sys.argv[1:4]
text = read(def_file)
fence = re.search(r"^\s*-\s+" + re.escape(region) + r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                  text, re.M)
if not fence:
    stop(f"{def_file} has no region {region}")
left, bottom, right, top = (int(value) for value in fence.groups())
match = component(text, name)
x, y = (left + right) // 2, (bottom + top) // 2
print(f"{name}: ({match.group(3)} {match.group(4)}) becomes ({x} {y}), inside {region}")
Path(def_file).write_text(text[:match.start(3)] + str(x) + text[match.end(3):match.start(4)] + str(y)
                          + text[match.end(4):])
