#!/usr/bin/env python3
"""Altered copies of the partition's RTL or netlist for the slot-order bench, one folder each."""
import argparse
import re
import sys
from pathlib import Path

from gate_domains import GATE, clock_loads
from scan_shift import KIT_FILES, Fail, Netlist, cell_directions, fail

ROOT = Path(__file__).resolve().parents[2]

# folder: (file, text, replacement); "four_units" is legal and must pass, every other one must fail
RTL_COPIES = {
    "four_units": ("rtl/bsp_pkg.sv", "MAC_UNITS = 2;", "MAC_UNITS = 4;"),
    "beam_from_written_slot": ("rtl/bf_mac_unit.sv", "acc_i[beam_slot]", "acc_i[slot]"),
    "beam_slot_early": ("rtl/bf_input_stage.sv", "beam_load_slot <= mac_slot;", "beam_load_slot <= weight_slot;"),
    "no_first_clear": ("rtl/bf_mac_unit.sv", "(clear ? '0 : acc_q[slot])", "acc_q[slot]"),
    "every_slot_written": ("rtl/bf_mac_unit.sv", "if (accumulate && slot == SLOT_BITS'(s)) begin",
                           "if (accumulate) begin"),
}

# the top's counts, each of which the count bench must catch
COUNT_COPIES = {
    "early_wraps": ("rtl/top_receiver.sv", "count_early && early_count != 8'hff", "count_early"),
    "malformed_wraps": ("rtl/top_receiver.sv", "count_malformed && malformed_count != 8'hff", "count_malformed"),
    "read_drops_wrap": ("rtl/top_report.sv", ") && read_drops != 8'hff", ")"),
    "status_drops_wrap": ("rtl/top_report.sv", "drop_status && status_drops != 8'hff", "drop_status"),
    "peak_drops_wrap": ("rtl/acq_peak_report.sv", " && st_peak_drops != 8'hff", ""),
    "frame_at_request": ("rtl/acq_peak_report.sv", "assign frames_next = done ?", "assign frames_next = load ?"),
    # release 1.3's count, which loses a report replaced before its grant uncounted
    "replaced_uncounted": ("rtl/acq_peak_report.sv", "assign replaced = pk_req && !pk_grant && (pk_drop || load);",
                           "assign replaced = pk_req && !pk_grant && pk_drop;"),
}

# wgt_ready raised one or two edges early, or the loop update issued an edge late, which the swap bench
# must catch
GRADE_COPIES = {
    "ready_at_129": ("rtl/bf_weight_gen.sv", "LAST_COUNT = 8'd130;", "LAST_COUNT = 8'd128;"),
    "ready_at_130": ("rtl/bf_weight_gen.sv", "LAST_COUNT = 8'd130;", "LAST_COUNT = 8'd129;"),
    "loop_issue_late": ("rtl/top_track_loop.sv", "ISSUE = 6'd50;", "ISSUE = 6'd51;"),
}


def rtl_copies(out, copies=RTL_COPIES):
    for folder, (path, text, replacement) in copies.items():
        source = (ROOT / path).read_text()
        if source.count(text) != 1:
            fail(f"{path}: '{text}' found {source.count(text)} times, so the copy {folder} cannot be made")
        (out / folder).mkdir(parents=True, exist_ok=True)
        (out / folder / Path(path).name).write_text(source.replace(text, replacement))
        print(f"copy {folder}: {path} with '{replacement}'")


def swapped_enables(netlist_path, out):
    """The netlist with the enable of a gate of unit 0's slot 0 taken from a gate of its slot 1."""
    netlist = Netlist(netlist_path, "bsp_beamformer", cell_directions(KIT_FILES))
    enables = {}
    for gate in sorted(name for name, cell in netlist.cells.items() if cell == GATE):
        registers = {instance for instance, _ in clock_loads(netlist, netlist.net_of(gate, "GCLK"))}
        for slot in (0, 1):
            if any(name.startswith(f"g_unit[0].u_mac_unit.acc_i[{slot}][") for name in registers):
                enables.setdefault(slot, (gate, netlist.net_of(gate, "GATE")))
    if len(enables) != 2 or enables[0][1] == enables[1][1]:
        fail(f"{netlist_path}: no two gates of unit 0's slots 0 and 1 with their own enables")
    gate, _ = enables[0]
    text = Path(netlist_path).read_text()
    pattern = re.compile(r"(sg13g2_slgcp_1\s+\\?" + re.escape(gate) + r"\s*\([^;]*?\.GATE\()([^)]*)(\))", re.S)
    if len(pattern.findall(text)) != 1:
        fail(f"{netlist_path}: the enable pin of {gate} is not found once")
    (out / "swapped_enables").mkdir(parents=True, exist_ok=True)
    (out / "swapped_enables" / "bsp_beamformer.v").write_text(
        pattern.sub(lambda match: match.group(1) + enables[1][1] + match.group(3), text))
    print(f"copy swapped_enables: {gate} (slot 0) takes the enable {enables[1][1]} of {enables[1][0]} (slot 1)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="a partition netlist, for a copy with two gates' enables swapped")
    parser.add_argument("--counts", action="store_true", help="copies of the top's RTL for the count bench")
    parser.add_argument("--grade", action="store_true", help="copies of the weight generator for the swap bench")
    args = parser.parse_args()
    out = Path(args.out)
    if args.counts:
        rtl_copies(out, COUNT_COPIES)
    elif args.grade:
        rtl_copies(out, GRADE_COPIES)
    elif args.netlist:
        swapped_enables(args.netlist, out)
    else:
        rtl_copies(out)


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
