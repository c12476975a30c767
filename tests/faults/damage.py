"""Deliberate test bugs: edits of built netlists and DEFs that the fault scripts share."""
import re
import sys
from pathlib import Path


def stop(message):
    sys.exit(f"fault not planted: {message}")


def read(path):
    if not Path(path).is_file():
        stop(f"missing {path}")
    return Path(path).read_text()


def instance(text, name):
    """Start and end of one instance's connections in a Verilog netlist."""
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not match:
        stop(f"no instance {name}")
    return match.end(), text.index(");", match.end())


def connection(text, name, pin):
    """Start and end of the net on one pin of an instance."""
    start, end = instance(text, name)
    match = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        stop(f"{name} has no pin {pin}")
    return match.start(1), match.end(1)


def tie(text, name, pin, value):
    """The netlist with one pin of an instance tied to a constant, and the net it had."""
    start, end = connection(text, name, pin)
    print(f"{name}.{pin}: {text[start:end].strip()} replaced by {value}")
    return text[:start] + value + text[end:], text[start:end].strip()


def component(text, name):
    """The match of one component's line in a DEF, with its master, origin and orientation."""
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    placed = r"\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    match = re.search(r"^(\s*-\s+" + escaped + placed, text, re.M)
    if not match:
        stop(f"no placed component {name}")
    return match
