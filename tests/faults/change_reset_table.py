#!/usr/bin/env python3
"""Deliberate test bug: one register's entry in the specification's table of reset values is given another reset
value, which its RTL and the netlists do not hold."""
import re
import sys
from pathlib import Path

from damage import read, stop

if len(sys.argv) != 4:
    stop("usage: change_reset_table.py SPECIFICATION REGISTER VALUE")
spec, register, value = sys.argv[1:4]
text = read(spec)
row = re.compile(r"^(   \* - ``" + re.escape(register) + r"``\n(?:     - .*\n){2}     - )(.*)$", re.M)
matches = list(row.finditer(text))
if len(matches) != 1:
    stop(f"{len(matches)} rows for {register}")
match = matches[0]
if match.group(2) == value:
    stop(f"{register} is already {value}")
print(f"{register}: reset value {match.group(2)} becomes {value}")
Path(spec).write_text(text[:match.start(2)] + value + text[match.end(2):])
