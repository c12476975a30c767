#!/usr/bin/env python3
"""Sign-off's power sources from the taps that the top's grid drew.

Reads the taps from the grid's log and the die from the floorplan's log, prints the [power] sources
for the top's sign-off configuration, and with --check fails unless the configuration holds them.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path


def taps(log, die_height, tap_length):
    found = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"^pdn: tap (\S+) on the (north|south) edge at x = ([-0-9.]+) um$", line)
        if match:
            net, edge, x = match.groups()
            y = die_height - tap_length / 2 if edge == "north" else tap_length / 2
            found.setdefault(net, []).append(("TopMetal2", round(float(x), 2), round(y, 2)))
    if not found:
        sys.exit(f"power sources: no taps in {log}")
    return found


def die_height(log):
    for line in Path(log).read_text().splitlines():
        match = re.search(r"die ([0-9.]+) x ([0-9.]+) um", line)
        if line.startswith("floorplan: cells") and match:
            return float(match.group(2))
    sys.exit(f"power sources: no die in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdn-log", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--tap-length", type=float, required=True)
    parser.add_argument("--config", default="signoff/bsp_top.toml")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    drawn = taps(args.pdn_log, die_height(args.floorplan_log), args.tap_length)
    for net in sorted(drawn):
        points = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in drawn[net])
        print(f"sources.{net} = [{points}]")

    if args.check:
        config = tomllib.loads(Path(args.config).read_text())
        held = config.get("power", {}).get("sources")
        if not held:
            sys.exit(f"power sources: no [power] sources in {args.config}")
        failed = False
        for net in sorted(set(drawn) | set(held)):
            want = sorted(drawn.get(net, []))
            have = sorted((layer, round(float(x), 2), round(float(y), 2)) for layer, x, y in held.get(net, []))
            if want != have:
                print(f"power sources: {net} in {args.config} is {have}, the grid drew {want}")
                failed = True
        if failed:
            sys.exit("power sources: the configuration's sources are not the drawn taps")
        print(f"power sources: {args.config} holds the {sum(len(v) for v in drawn.values())} drawn taps")


if __name__ == "__main__":
    main()
