#!/usr/bin/env python3
"""Power-off simulation of the top's netlist: the acquisition region goes unknown while VDD_ACQ is off."""
import argparse
import re
import sys
import time
from pathlib import Path

from scan_shift import (KIT_FILES, ROOT, Fail, bench_result, count_chains, fail, is_scan_flop, level_netlists,
                        run_sim)

REGION = "u_acq"
VECTORS_BEFORE = 8
VECTORS_OFF = 8
VECTORS_AFTER = 24
SEED = 12


# stimulus from the reference model

def build_stimulus(work, units):
    sys.path.insert(0, str(ROOT / "tests" / "cases"))
    import gen_cases as cases
    import numpy as np

    # the model follows the netlist, which may be older than the package
    if cases.U != units:
        print(f"note: the package has MAC_UNITS = {cases.U}, the netlist was built with {units}")
    cases.U = units
    cases.SL = 16 // units
    cases.DMIN = 2 if units == 4 else 1
    cases.LATENCY = 9 + cases.SL

    rng = np.random.default_rng(SEED)
    target = cases.workload_target()

    def vectors(run, count):
        for _ in range(count):
            run.vector(cases.plane_wave(target[0], target[1], 60, 2.0, rng), spacing=cases.SL)

    run = cases.Run("power_off", acq_pwr_on=1)
    run.start()
    run.idle(30)
    cases.configure_scan(run, steps=1, dwell=cases.DMIN, scan_az=0x0800, scan_el=0x2000)
    run.write(cases.CTRL, 1)
    run.flush()
    vectors(run, VECTORS_BEFORE)
    peaks = run.peak_reports()
    if not peaks:
        fail("the model reported no peak before the power-off")
    strongest = max(words[2] for words in peaks)

    # off as the board does it, with the handover threshold set while the region is off
    run.set(acq_pwr_on=0)
    off_edge = run.now
    threshold = strongest // 2
    run.write(cases.THRESH_LO, threshold & 0xFFFF)
    run.write(cases.THRESH_HI, threshold >> 16)
    for index in range(VECTORS_OFF):
        if index % 2 == 0:
            run.read(cases.ACQ_STATUS)
            run.write(cases.STATUS_REQ, 0)
        vectors(run, 1)
    run.flush()
    run.idle(40)

    run.set(acq_pwr_on=1)
    on_edge = run.now
    statuses_before = len(run.status_states())
    vectors(run, VECTORS_AFTER)
    run.read(cases.STATE)
    run.flush()
    run.idle(200)
    if 2 not in run.status_states()[statuses_before:]:
        fail("the model made no handover after the power-up")

    rises = [edge for edge, level in run.clamp if level == 1 and edge >= off_edge]
    falls = [edge for edge, level in run.clamp if level == 0 and edge >= on_edge]
    if not rises or not falls:
        fail("the model's clamp did not follow the power request")
    tracked_off = len([edge for edge, _ in run.trk if rises[0] <= edge < on_edge])

    rows = []
    for inputs in run.edges:
        flags = (inputs["smp_valid"] | inputs["smp_cfg"] << 1 | inputs["smp_first"] << 2
                 | inputs["smp_last"] << 3 | inputs["rpt_ready"] << 4 | inputs["acq_pwr_on"] << 5
                 | inputs["rst_n"] << 6)
        rows.append(f"{flags:02x}{inputs['smp_data']:04x}")
    stimulus = work / "power_off.stim.hex"
    stimulus.write_text("\n".join(rows) + "\n")
    print(f"stimulus: {run.now} edges, off at {off_edge}, on at {on_edge}, threshold {threshold:#x}, "
          f"{tracked_off} tracked samples while clamped, {len(run.trk)} in all")
    return {"EDGES": run.now, "TRACKED_OFF": tracked_off, "TRACKED": len(run.trk),
            "TRACK_EDGES": [edge for edge, _ in run.trk],
            "STIMULUS": stimulus, "THRESHOLD": threshold}


# the region and the always-on registers in the netlist

def partitions_beam_bits(path):
    match = re.search(r"^\s*output\s+\[(\d+):0\]\s+beam_data\s*;", Path(path).read_text(errors="replace"), re.M)
    if not match:
        fail(f"{path}: no beam_data port")
    return int(match.group(1)) + 1


def region_members(def_path):
    text = Path(def_path).read_text(errors="replace")
    members = set()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*\+\s*REGION\s+(\S+)", text, re.M):
        if match.group(3) == REGION:
            members.add(match.group(1).replace("\\", ""))
    return members


def reference(path, name):
    """A hierarchical reference in Verilog, escaping names that need it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return f"{path}.{name}"
    return f"{path}.\\{name} "


def net_reference(netlist, net):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in netlist.buses:
        return reference("dut", match.group(1)) + f"[{match.group(2)}]"
    return reference("dut", net)


def write_bench_include(work, netlist, partitions, members, stimulus, region_chains):
    missing = [name for name in members if name not in netlist.cells]
    if missing:
        fail(f"{len(missing)} cells of the region's DEF are not in the netlist, first {sorted(missing)[:5]}")
    outputs = set()
    for net, (instance, _) in netlist.drivers.items():
        if instance in members:
            outputs.add(net)
    flops = sorted(name for name in members if is_scan_flop(netlist.cells[name]))
    memories = sorted(name for name in members if netlist.cells[name].startswith("RM_IHPSG13"))

    always_on = []
    for name, cell in sorted(netlist.cells.items()):
        if name in members:
            continue
        if is_scan_flop(cell):
            always_on.append((name, reference("dut", name) + ".Q"))
        elif cell in partitions:
            for flop in partitions[cell]:
                always_on.append((f"{name}/{flop}", reference(reference("dut", name), flop) + ".Q"))
    named = [name for name in netlist.cells if name.startswith(REGION + ".")]
    print(f"region {REGION}: {len(members)} cells ({len(named)} named {REGION}.*), {len(outputs)} output nets, "
          f"{len(flops)} flops, {len(memories)} memories; {len(always_on)} always-on registers")
    if not outputs or not flops or not always_on:
        fail("the region or the always-on logic is empty")

    lines = [
        f"localparam int EDGES = {stimulus['EDGES']};",
        f"localparam int TRACKED_OFF = {stimulus['TRACKED_OFF']};",
        f"localparam int TRACKED = {stimulus['TRACKED']};",
        f"localparam int ALWAYS_ON = {len(always_on)};",
        "localparam int TRACK_EDGES [TRACKED] = '{" + ", ".join(str(edge) for edge in stimulus["TRACK_EDGES"]) + "};",
        f"localparam string STIMULUS = \"{stimulus['STIMULUS']}\";",
        f"localparam logic [7:0] REGION_SCAN_OUT = 8'b{sum(1 << chain for chain in region_chains):08b};",
        "",
        f"wire [ALWAYS_ON-1:0] always_on = {{",
        ",\n".join(f"  {ref}" for _, ref in reversed(always_on)),
        "};",
        "",
        "task automatic power_off_region();",
    ]
    lines += [f"  force {net_reference(netlist, net)} = 1'bx;" for net in sorted(outputs)]
    lines += [f"  {reference('dut', flop)}.notifier = ~{reference('dut', flop)}.notifier;" for flop in flops]
    for memory in memories:
        core = reference("dut", memory) + ".i_SRAM_1P_behavioral_bm_bist"
        lines += [f"  for (int address = 0; address < 256; address++) {core}.memory[address] = 'x;",
                  f"  {core}.dr_r = 'x;"]
    lines += ["endtask", "", "task automatic power_on_region();"]
    lines += [f"  release {net_reference(netlist, net)};" for net in sorted(outputs)]
    lines += ["endtask"]
    (work / "power_off.svh").write_text("\n".join(lines) + "\n")
    return [name for name, _ in always_on]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or final DEF")
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=str(ROOT / "tests/netlist/power_off_tb.sv"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.def_file, args.partition, args.bench):
        if not Path(path).is_file():
            fail(f"missing input {path}")

    netlist, partitions, _ = level_netlists("top", args.netlist, args.partition)
    members = region_members(args.def_file)
    if not members:
        fail(f"{args.def_file} places no cell in the region {REGION}")
    partition_flops = {"bsp_beamformer": sorted({flop for flops, _ in partitions["bsp_beamformer"].values()
                                                 for flop in flops})}
    beam_bits = partitions_beam_bits(args.partition)
    stimulus = build_stimulus(work, beam_bits // 32)
    chains = count_chains(netlist, partitions)[0]
    region_chains = [index for index, (flops, _) in enumerate(chains) if flops and set(flops) <= members]
    print(f"chains wholly in the region: {region_chains}")
    names = write_bench_include(work, netlist, partition_flops, members, stimulus, region_chains)

    files = KIT_FILES + [Path(args.partition), Path(args.netlist), Path(args.bench)]
    text, status = run_sim(files, "power_off_tb", work, timeout=args.timeout)
    for index in re.findall(r"^POWER register (\d+) ", text, re.M)[:20]:
        print(f"  always-on register {index}: {names[int(index)]}")
    bench_result(text, status, "POWER")
    print(f"power-off simulation: pass in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
