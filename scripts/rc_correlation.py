#!/usr/bin/env python3
"""Flow parasitics against sign-off's on one routed layout: the longest nets' R and C by main routing
layer, and the setup slack of the worst endpoints timed with each file (tables of scripts/rc_correlation.tcl)."""

import argparse
import collections
import re
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
CUTS = ("TopVia1", "TopVia2", "Via1", "Via2", "Via3", "Via4", "Cont")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def parse_spef(path, scale=1.0):
    """Net name to (total capacitance in fF, summed resistance in ohms, resistors)."""
    text = read_text(path)
    units = {}
    for kind in ("C_UNIT", "R_UNIT"):
        found = re.search(rf"^\*{kind}\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
        if not found or found[2].upper() not in UNITS:
            raise InputError(f"{path}: no *{kind}")
        units[kind] = float(found[1]) * UNITS[found[2].upper()]
    units["C_UNIT"] *= scale
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)\s*$", text[:text.find("*D_NET")], re.M))
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        head, _, rest = block.partition("\n")
        fields = head.split()
        if len(fields) < 2:
            raise InputError(f"{path}: bad *D_NET line: {head}")
        name = fields[0]
        name = plain(names.get(name[1:], name) if name.startswith("*") else name)
        resistance, count = 0.0, 0
        section = rest.split("*RES", 1)
        if len(section) == 2:
            for line in section[1].split("*END")[0].splitlines():
                parts = line.split()
                if len(parts) == 4:
                    resistance += float(parts[3])
                    count += 1
        nets[name] = (float(fields[1]) * units["C_UNIT"], resistance * units["R_UNIT"], count)
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets


def parse_def(path):
    """Net name to (microns by routing layer, cuts by via layer)."""
    text = read_text(path)
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start = re.search(r"^NETS\s+\d+", text, re.M)
    if not found or not start:
        raise InputError(f"{path}: no UNITS or NETS section")
    scale = float(found[1])
    via_cuts = {}
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", vias[1], re.S):
            layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)", body) or re.search(r"LAYER\s+(\S*Via\S*|Cont)", body)
            if layers:
                via_cuts[name] = layers[1]
    body = text[start.end():text.index("END NETS", start.end())]
    nets = {}
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|[^\s()]+")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = statement.split(None, 2)
        name = plain(words[1])
        lengths, cuts = collections.Counter(), collections.Counter()
        layer, last = None, None
        for match in token.finditer(statement):
            word = match[0]
            if match[1] is not None:
                x = last[0] if match[1] == "*" else int(match[1])
                y = last[1] if match[2] == "*" else int(match[2])
                if last is not None and layer:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
            elif word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, last = "", None
            elif layer == "":
                layer = word
            elif last is not None and re.match(r"[A-Za-z]", word) and word not in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                cut = via_cuts.get(word) or next((cut for cut in CUTS if word.startswith(cut)), None)
                if cut:
                    cuts[cut] += 1
        nets[name] = (lengths, cuts)
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def parse_slacks(path):
    """Endpoint to (startpoint, slack in ns), and the header's counts."""
    slacks, header = {}, {}
    for line in read_text(path).splitlines():
        if line.startswith("#"):
            key, _, value = line[1:].strip().partition(" ")
            header[key] = value
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"{path}: bad line: {line}")
        slacks[fields[0]] = (fields[1], float(fields[2]))
    if not slacks or "wires" not in header:
        raise InputError(f"{path}: no slacks")
    return slacks, header


def ratio(a, b):
    return f"{a / b:6.3f}" if b else "     -"


def net_table(name, layout, flow, signoff, count):
    routed = [net for net, (lengths, _) in layout.items() if sum(lengths.values()) > 0]
    missing = [net for net in routed if net not in flow or net not in signoff]
    longest = sorted((net for net in routed if net not in missing), key=lambda net: -sum(layout[net][0].values()))[:count]
    groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0, 0.0, 0.0])
    for net in longest:
        lengths, cuts = layout[net]
        row = groups[lengths.most_common(1)[0][0]]
        row[0] += 1
        row[1] += sum(lengths.values())
        row[2] += sum(cuts.values())
        row[3] += flow[net][0]
        row[4] += signoff[net][0]
        row[5] += flow[net][1]
        row[6] += signoff[net][1]
    print(f"{name}: {len(longest)} longest nets by main layer ({len(routed)} routed, {len(missing)} missing from a file)")
    print(f"{'layer':10} {'nets':>4} {'um':>8} {'vias':>5} {'C flow fF':>10} {'C s/o fF':>10} {'C s/o/flow':>10}"
          f" {'R flow':>9} {'R s/o':>9} {'R s/o/flow':>10}")
    for layer, (nets, microns, vias, c_flow, c_signoff, r_flow, r_signoff) in sorted(groups.items()):
        print(f"{layer:10} {nets:4} {microns:8.0f} {vias:5} {c_flow:10.1f} {c_signoff:10.1f} {ratio(c_signoff, c_flow):>10}"
              f" {r_flow:9.0f} {r_signoff:9.0f} {ratio(r_signoff, r_flow):>10}")

    # the whole layout: capacitance ratio, and resistance ohms per cut beyond the flow's
    shared = [net for net in flow if net in signoff and net in layout]
    c_flow = sum(flow[net][0] for net in shared)
    c_signoff = sum(signoff[net][0] for net in shared)
    r_flow = sum(flow[net][1] for net in shared)
    r_signoff = sum(signoff[net][1] for net in shared)
    cuts = collections.Counter()
    for net in shared:
        cuts.update(layout[net][1])
    print(f"{name}: all {len(shared)} nets C {c_flow:.0f} / {c_signoff:.0f} fF (s/o/flow {ratio(c_signoff, c_flow).strip()}),"
          f" R {r_flow:.0f} / {r_signoff:.0f} ohm (s/o/flow {ratio(r_signoff, r_flow).strip()}),"
          f" cuts {' '.join(f'{cut}:{cuts[cut]}' for cut in sorted(cuts))}")
    if sum(cuts.values()):
        print(f"{name}: R beyond the flow's, per cut {(r_signoff - r_flow) / sum(cuts.values()):.2f} ohm")
    print()
    return len(missing)


def slack_table(name, tables, count):
    reference = tables[-1][1][0]
    ends = sorted(reference, key=lambda end: reference[end][1])[:count]
    labels = [label for label, _ in tables]
    print(f"{name}: worst {len(ends)} setup endpoints by the last column's slack (ns), differences in ps against it")
    print(f"{'endpoint':58}" + "".join(f" {label:>10}" for label, _ in tables) + "".join(f" {'d ' + label:>10}" for label, _ in tables[:-1]))
    worst = {label: 0.0 for label in labels[:-1]}
    for end in ends:
        values = []
        for label, (slacks, _) in tables:
            if end not in slacks:
                raise InputError(f"{label}: no slack at {end}")
            values.append(slacks[end][1])
        shown = end if len(end) <= 58 else "..." + end[-55:]
        deltas = [1000 * (value - values[-1]) for value in values[:-1]]
        for label, delta in zip(labels, deltas):
            worst[label] = max(worst[label], abs(delta))
        print(f"{shown:58}" + "".join(f" {value:10.3f}" for value in values) + "".join(f" {delta:10.0f}" for delta in deltas))
    for label, (slacks, header) in tables:
        minimum = min(value for _, value in slacks.values())
        print(f"{name}: {label} worst slack {minimum:.3f} ns, {header.get('unannotated', '?')} nets unannotated, wires {header['wires']}")
    for label in labels[:-1]:
        print(f"{name}: {label} against {labels[-1]} at most {worst[label]:.0f} ps apart")
    print()
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--flow-scale", type=float, default=1.0,
                        help="factor on the flow file's capacitance, where the timer read it scaled")
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--slacks", nargs="+", required=True, metavar="LABEL=TABLE",
                        help="slack tables of rc_correlation.tcl; the last is the reference")
    parser.add_argument("--nets", type=int, default=50)
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--limit-ps", type=float, help="fail if the first table lies further from the reference")
    args = parser.parse_args()
    try:
        tables = []
        for entry in args.slacks:
            label, _, path = entry.partition("=")
            if not path:
                raise InputError(f"--slacks {entry}: LABEL=TABLE")
            tables.append((label, parse_slacks(path)))
        if len(tables) < 2:
            raise InputError("--slacks needs two tables at least")
        layout = parse_def(args.layout)
        missing = net_table(args.name, layout, parse_spef(args.flow_spef, args.flow_scale), parse_spef(args.signoff_spef), args.nets)
        worst = slack_table(args.name, tables, args.paths)
    except InputError as error:
        print(f"rc_correlation: error: {error}", file=sys.stderr)
        return 2
    if args.limit_ps is not None and worst[tables[0][0]] > args.limit_ps:
        print(f"rc_correlation: {tables[0][0]} lies {worst[tables[0][0]]:.0f} ps from {tables[-1][0]}, over {args.limit_ps:.0f}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
