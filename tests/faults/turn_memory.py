#!/usr/bin/env python3
"""Deliberate test bug: a memory of the partition's placed DEF is flipped about its horizontal axis, which turns
its pins away from the core."""
import sys
from pathlib import Path

from damage import component, read, stop

FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}

def_file, name = sys.argv[1:3]
text = read(def_file)
match = component(text, name)
orient = match.group(5)
if orient not in FLIPPED:
    stop(f"{name} is placed {orient}")
print(f"{name}: {orient} becomes {FLIPPED[orient]}")
Path(def_file).write_text(text[:match.start(5)] + FLIPPED[orient] + text[match.end(5):])
