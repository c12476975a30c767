#!/usr/bin/env python3
"""Deliberate test bug: the enable of the region's clock gate stuck at 1 in a copy of the top's netlist, so that
the region is clocked while its clamps are engaged and its supply may be off. No port of the top shows it."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "faults"))
from damage import read, stop, tie  # noqa: E402

GATE = "u_acq_clock_gate.u_cell"

if len(sys.argv) != 2:
    stop("usage: clock_enable_stuck.py NETLIST")
netlist = sys.argv[1]
text, enable = tie(read(netlist), GATE, "GATE", "1'b1")
if enable in ("1'b1", "1'h1"):
    stop(f"the enable of {GATE} is already tied high")
Path(netlist).write_text(text)
