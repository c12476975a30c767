#!/usr/bin/env python3
"""Power-off simulation of the top's netlist: the acquisition region goes unknown while VDD_ACQ is off."""
import argparse
import re
import sys
import time
from pathlib import Path

from scan_shift import (KIT_FILES, ROOT, THROUGH, Fail, bench_result, count_chains, fail, from_chain, level_netlists,
                        run_sim)

REGION = "u_acq"
REGION_GATE = "u_acq_clock_gate.u_cell"
SUPPLY = "VDD_ACQ"
ALWAYS_ON_SUPPLY = "VDD"
STEPS = 2
VECTORS_BEFORE = 8
VECTORS_OFF = 8
SCAN_VECTORS = 12
HANDOVER_VECTORS = 16
SEED = 12
POINTS = {"integration": "integrating", "search": "searching", "report": "reporting"}
REPORT_WORDS_BEFORE = 4
OUTPUT_BITS = 140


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
    peak = cases.bsp_model.PEAK
    power_spacing = 32 // units
    bins = STEPS * cases.bsp_model.PARTITIONS * cases.bsp_model.BEAMS

    rng = np.random.default_rng(SEED)
    target = cases.workload_target()

    def vector(run, gap=0):
        run.vector(cases.plane_wave(target[0], target[1], 60, 2.0, rng), spacing=cases.SL, gap=gap)

    def region_work(run, engage):
        """What the region is doing just before the edge at which its clamps engage."""
        model = run.probe(engage - run.now).model
        doing = {}
        if model.frame_open:
            doing["integrating"] = f"integrating, {len(model.frame_bins)} of {bins} bins of the frame"
        searches = [cycle for cycle, events in model.events.items()
                    for kind, payload in events if kind == "search" and payload[0] == model.region_epoch]
        if searches:
            doing["searching"] = f"searching, {min(searches) - engage} edges before the search ends"
        if model.writer is not None and model.writer[0] == peak:
            doing["reporting"] = f"reporting, {model.writer[2]} of 9 peak report words written"
        elif model.waiting[peak] is not None:
            doing["reporting"] = "reporting, the peak report waits for the FIFO"
        return doing

    def scan_to(run, middle):
        """Vectors until the last one opens the middle step, or ends, a frame that the region integrates."""
        for _ in range(SCAN_VECTORS):
            vector(run)
            last = run.model.vectors[-1]
            tag = last.tag
            if tag is None or tag.kind != "scan" or not run.model.frame_open:
                continue
            if middle and tag.step == tag.steps // 2 and last.index == 1:
                return last
            if not middle and tag.step == tag.steps - 1 and last.index == tag.dwell:
                return last
        fail(f"the model's scan reached no {'middle' if middle else 'end'} of a frame")

    def restart_scan(run):
        run.write(cases.THRESH_LO, 0xFFFF)
        run.write(cases.THRESH_HI, 0xFFFF)
        run.write(cases.CTRL, 1)
        run.flush()

    def power_cycle(run, engage, delay):
        # the board sees acq_clamp high at the next edge, and VDD_ACQ is down across that edge only
        fall = engage + 1 - delay
        if fall < run.now:
            fail(f"the power-off for edge {engage} would have to start at {fall}, before edge {run.now}")
        run.idle(fall - run.now)
        run.set(acq_pwr_on=0)
        run.idle(delay + 2)
        run.set(acq_pwr_on=1)
        return fall

    def until_handover(run, since):
        for _ in range(HANDOVER_VECTORS):
            vector(run)
            if any(source == 2 and words[0] >> 26 & 3 == 2 for edge, _, source, words in run.messages if edge > since):
                return
        fail(f"the model made no handover after the power-up at edge {since}")

    run = cases.Run("power_off", acq_pwr_on=1)
    run.start()
    run.idle(30)
    cases.configure_scan(run, steps=STEPS, dwell=cases.DMIN, scan_az=0x0800, scan_el=0x2000)
    run.write(cases.CTRL, 1)
    run.flush()
    for _ in range(VECTORS_BEFORE):
        vector(run)
    peaks = run.peak_reports()
    if not peaks:
        fail("the model reported no peak before the power-off")
    threshold = max(words[2] for words in peaks) // 2

    probe = run.probe(20, plan=lambda ahead: ahead.set(acq_pwr_on=0))
    rises = [edge for edge, level in probe.clamp if level == 1 and edge >= run.now]
    if not rises:
        fail("the model's clamp did not follow the power request")
    delay = rises[0] - run.now
    periods = []

    # off as the board does it, with the handover threshold set while the region is off
    engage = run.now + delay - 1
    doing = region_work(run, engage)
    run.set(acq_pwr_on=0)
    fall = run.now
    run.write(cases.THRESH_LO, threshold & 0xFFFF)
    run.write(cases.THRESH_HI, threshold >> 16)
    for index in range(VECTORS_OFF):
        if index % 2 == 0:
            run.read(cases.ACQ_STATUS)
            run.write(cases.STATUS_REQ, 0)
        vector(run)
    run.flush()
    run.idle(40)
    run.set(acq_pwr_on=1)
    periods.append(dict(point="board", fall=fall, engage=engage, on=run.now, work=doing))
    until_handover(run, run.now)

    # off at a chosen point of the region's work, back on at the first edge the sequence allows
    for point, kind in POINTS.items():
        restart_scan(run)
        if point == "integration":
            last = scan_to(run, middle=True)
            engage = last.t0 + cases.LATENCY - 2
        else:
            last = scan_to(run, middle=False)
            if point == "search":
                start = last.t0 + 14 + 15 * power_spacing
                end = last.t0 + 32 + 15 * power_spacing + 32 * STEPS
                engage = (start + end) // 2
            else:
                ahead = run.probe(32 * STEPS + 15 * power_spacing + 80)
                commits = [cycle for cycle, source, _ in ahead.model.commits if source == peak and cycle > last.t0]
                if not commits:
                    fail(f"the model wrote no peak report for the frame ending at edge {last.t0}")
                engage = commits[0] - 8 + REPORT_WORDS_BEFORE

            # a tracked sample falls on the edge at which VDD_ACQ is down
            gap = engage - cases.LATENCY + 2 - 31 * cases.SL - run.now
            if gap < 0:
                fail(f"no vector can end in time for a tracked sample at edge {engage + 2}")
            vector(run, gap)
        doing = region_work(run, engage)
        if kind not in doing:
            fail(f"the region is not {kind} at edge {engage}: {'; '.join(doing.values()) or 'idle'}")
        fall = power_cycle(run, engage, delay)
        periods.append(dict(point=point, fall=fall, engage=engage, on=run.now, work=doing))
        run.write(cases.THRESH_LO, threshold & 0xFFFF)
        run.write(cases.THRESH_HI, threshold >> 16)
        until_handover(run, run.now)

    run.read(cases.STATE)
    run.flush()
    run.idle(200)

    # each power cycle from the model's clamp, with the tracked samples and the handover that followed it
    for period in periods:
        rise = [edge for edge, level in run.clamp if level == 1 and edge > period["fall"]]
        release = [edge for edge, level in run.clamp if level == 0 and edge > period["on"]]
        if not rise or not release or rise[0] != period["engage"] + 1 or rise[0] >= period["on"]:
            fail(f"the model's clamp did not follow the power-off at edge {period['fall']}")
        period.update(rise=rise[0], release=release[0])
        period["tracked"] = len([edge for edge, _ in run.trk if rise[0] <= edge <= release[0]])
        period["tracked_off"] = len([edge for edge, _ in run.trk if rise[0] < edge < period["on"]])
        status = [(edge, words) for edge, _, source, words in run.messages
                  if source == 2 and edge > release[0] and words[0] >> 26 & 3 == 2]
        reports = [(edge, words) for edge, _, source, words in run.messages if source == 1 and edge > release[0]]
        if not status or not reports or reports[0][1][0] & 0xFFFF != 1:
            fail(f"the model shows no handover from a frame searched after the power-up at edge {period['on']}")
    if periods[0]["tracked_off"] == 0:
        fail("the model gave no tracked sample while the region was off")
    bad = [(edge, edge - run.t0_of(edge)) for edge, _ in run.trk if edge - run.t0_of(edge) != cases.LATENCY]
    if bad:
        fail(f"the model's tracked samples are not {cases.LATENCY} edges after t0: {bad[:5]}")

    rows = []
    for inputs in run.edges:
        flags = (inputs["smp_valid"] | inputs["smp_cfg"] << 1 | inputs["smp_first"] << 2
                 | inputs["smp_last"] << 3 | inputs["rpt_ready"] << 4 | inputs["acq_pwr_on"] << 5
                 | inputs["rst_n"] << 6)
        rows.append(f"{flags:02x}{inputs['smp_data']:04x}")
    stimulus = work / "power_off.stim.hex"
    stimulus.write_text("\n".join(rows) + "\n")
    print(f"stimulus: {run.now} edges, {len(periods)} power cycles, threshold {threshold:#x}, "
          f"{len(run.trk)} tracked samples, {len(run.model.transfers)} report words")
    return {"EDGES": run.now, "TRACKED_OFF": periods[0]["tracked_off"], "TRACKED": len(run.trk),
            "TRACK_EDGES": [edge for edge, _ in run.trk], "STIMULUS": stimulus,
            "tracked": [(edge, run.t0_of(edge), data) for edge, data in run.trk], "latency": cases.LATENCY,
            "transfers": [(word, last) for _, word, last in run.model.transfers], "clamp": run.clamp,
            "periods": periods}


# the region and the always-on registers in the netlist

def partitions_beam_bits(path):
    match = re.search(r"^\s*output\s+\[(\d+):0\]\s+beam_data\s*;", Path(path).read_text(errors="replace"), re.M)
    if not match:
        fail(f"{path}: no beam_data port")
    return int(match.group(1)) + 1


def def_section(text, name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    return match.group(0) if match else ""


def region_members(def_path):
    """Cells of the region's fence, by attribute or by placement, with their masters."""
    text = Path(def_path).read_text(errors="replace")
    fence = re.search(rf"^\s*-\s+{REGION}\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)", def_section(text, "REGIONS"), re.M)
    if not fence:
        fail(f"{def_path}: no region {REGION}")
    numbers = [int(value) for value in re.findall(r"-?\d+", fence.group(1))]
    boxes = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]

    masters = {}
    attributed = set()
    placed = set()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", def_section(text, "COMPONENTS"), re.M):
        name = match.group(1).replace("\\", "")
        masters[name] = match.group(2)
        region = re.search(r"\+\s*REGION\s+(\S+)", match.group(3))
        if region and region.group(1) == REGION:
            attributed.add(name)
        origin = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if origin:
            x, y = int(origin.group(1)), int(origin.group(2))
            if any(left <= x < right and bottom <= y < top for left, bottom, right, top in boxes):
                placed.add(name)

    # explicit supply connections must agree with the fence
    supplies = {}
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)", def_section(text, "SPECIALNETS"), re.M):
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", match.group(2))
        supplies[match.group(1)] = {name.replace("\\", "") for name in pins if name not in ("PIN", "*")}
    members = attributed | placed
    outside = supplies.get(SUPPLY, set()) - members
    if outside:
        fail(f"{len(outside)} cells on {SUPPLY} lie outside the region, first {sorted(outside)[:5]}")
    crossed = supplies.get(ALWAYS_ON_SUPPLY, set()) & members
    if crossed:
        fail(f"{len(crossed)} cells of the region are on {ALWAYS_ON_SUPPLY}, first {sorted(crossed)[:5]}")
    print(f"{def_path}: {len(members)} cells in the region, {len(attributed)} by attribute, "
          f"{len(placed - attributed)} more by placement, {len(supplies.get(SUPPLY, ()))} tied to {SUPPLY} by name")
    return {name: masters[name] for name in members}


def stateful_cells(paths):
    """Cell models that hold state in a timing-check notifier register."""
    cells = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            if re.search(r"^\s*reg\s+notifier\s*;", module.group(2), re.M):
                cells.add(module.group(1))
    return cells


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


def concatenation(name, references):
    return [f"wire [{len(references) - 1}:0] {name} = {{", ",\n".join(f"  {ref}" for ref in reversed(references)), "};"]


def region_scan_outputs(netlist, chains, region_chains):
    """Each region chain's way out: its last register's output net and the clamp that it passes."""
    outputs = []
    for chain in region_chains:
        flops, invert = chains[chain]
        port = f"scan_out[{chain}]"
        clamped = 0
        net, source = netlist.driver(port)
        while source and not netlist.cells[source[0]].startswith("sg13g2_and2"):
            cell = netlist.cells[source[0]]
            through = next((value for key, value in THROUGH.items() if cell.startswith(f"sg13g2_{key}")), None)
            if not through:
                fail(f"{port} meets {cell} {source[0]} before a clamp")
            clamped ^= through[1]
            net, source = netlist.driver(netlist.net_of(source[0], through[0]))
        if not source:
            fail(f"{port} leaves the region through no clamp")
        clamp = source[0]
        data = [netlist.net_of(clamp, pin) for pin in ("A", "B")]
        scan = [net for net in data if net and from_chain(netlist, net, None)]
        if len(scan) != 1:
            fail(f"the clamp {clamp} on {port} has no single scan input")
        enable = next(net for net in data if net != scan[0])
        last = netlist.net_of(flops[-1], "Q")
        if last is None:
            fail(f"{flops[-1]}, the last register of chain {chain}, drives no net")
        outputs.append({"chain": chain, "last": last, "register": flops[-1], "invert": invert, "clamp": clamp,
                        "clamped": clamped, "enable": enable})
    return outputs


def region_clock_gate(netlist, members):
    """The gated clock of the region's own gate, which must reach the region's registers through buffers alone."""
    if REGION_GATE not in netlist.cells:
        fail(f"the netlist has no clock gate {REGION_GATE}")
    if REGION_GATE in members:
        fail(f"{REGION_GATE} lies in the region, whose outputs are forced unknown while it is off")
    gated = netlist.net_of(REGION_GATE, "GCLK")
    if gated is None:
        fail(f"{REGION_GATE} drives no net from GCLK")
    reached = set()
    nets = [gated]
    while nets:
        net = nets.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if instance in members:
                reached.add(instance)
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", cell):
                nets.append(netlist.net_of(instance, "X" if "_buf_" in cell else "Y"))
    if not reached:
        fail(f"the gated clock {gated} of {REGION_GATE} reaches no cell of the region")
    print(f"region clock: {REGION_GATE} gives {gated}, which reaches {len(reached)} cells of the region")
    return gated


WATCH = """
bit region_off = 1'b0;
bit off_requested = 1'b0;
bit state_due = 1'b0;
logic power_seen = 1'b1;
logic clamp_seen = 1'bz;
int watch_edge = 0;
int nets_unknown = 0;
int scan_clamped = 0;
int scan_released = 0;
int scan_wrong = 0;
logic [REGION_SCANS-1:0] scan_unknown = '0;
logic [REGION_SCANS-1:0] scan_before = 'x;
bit [REGION_SCANS-1:0] scan_failing = '0;
logic [REGION_SCANS-1:0] last_before = 'x;
wire [OUTPUT_BITS-1:0] top_outputs = {trk_valid, trk_data, rpt_valid, rpt_last, rpt_data, acq_clamp, scan_out};
bit gate_shut = 1'b0;
logic clamp_enable_before = 1'bx;
int gate_rises = 0;
int gate_rises_seen = 0;
int gate_shut_edges = 0;
int gate_wrong = 0;

// every rise of the gated clock, and every change to unknown, counts
always @(posedge region_gclk) gate_rises++;

function automatic int unknown_state();
  int count = 0;
  for (int i = 0; i < REGION_STATE; i++) count += $isunknown(region_state[i]);
  return count;
endfunction

task automatic power_off_region();
  int registers = 0;
  int outputs_known = 0;
  if (region_off) return;
  region_off = 1'b1;
  nets_unknown = REGION_NETS;
  for (int i = 0; i < ALWAYS_ON; i++) registers += !$isunknown(always_on[i]);
  for (int i = 0; i < OUTPUT_BITS; i++) outputs_known += !$isunknown(top_outputs[i]);
  $display("SEEN off %0d %0d %0d", watch_edge, registers, outputs_known);
  force_region();
  scramble_region();
endtask

task automatic power_on_region();
  if (!region_off) return;
  region_off = 1'b0;
  $display("SEEN on %0d %0d", watch_edge, nets_unknown);
  release_region();
  scramble_region();
  state_due = 1'b1;
endtask

// 1 ps after the falling edge, so that the bench has driven the next inputs and, in the first power cycle,
// switched the region itself
always @(negedge clk) begin
  #0.001;
  if (region_off) begin
    int count;
    count = 0;
    for (int i = 0; i < REGION_NETS; i++) count += $isunknown(region_nets[i]);
    if (count < nets_unknown) nets_unknown = count;
  end
  if (state_due) begin
    $display("SEEN state %0d %0d", watch_edge, unknown_state());
    state_due = 1'b0;
  end
  if (acq_clamp !== clamp_seen) begin
    $display("SEEN clamp %0d %b %0d", watch_edge, acq_clamp, unknown_state());
    clamp_seen = acq_clamp;
  end
  // The region's chains leave it through clamps, so each scan output is at its clamped level while the clamps are
  // engaged, and follows the chain's last register, which nothing retains over a power-off, once they release.
  // acq_clamp is registered from the clamps' enable, so at each edge it tells whether they were engaged at the
  // edge before, and the outputs of that edge are checked against it rather than against the clamp's own pin.
  for (int i = 0; i < REGION_SCANS; i++) begin
    logic wanted;
    wanted = acq_clamp === 1'b1 ? REGION_SCAN_CLAMPED[i] : last_before[i] ^ REGION_SCAN_INVERT[i];
    if (watch_edge > 0) begin
      if (acq_clamp === 1'b1) scan_clamped++;
      else scan_released++;
      if ($isunknown(acq_clamp) || scan_before[i] !== wanted) begin
        scan_wrong++;
        if (!scan_failing[i])
          $display("SEEN scanwrong %0d %0d %b %b %b", watch_edge - 1, i, acq_clamp, scan_before[i], wanted);
        scan_failing[i] = 1'b1;
      end else begin
        scan_failing[i] = 1'b0;
      end
    end
    if ($isunknown(region_scan_out[i]) !== scan_unknown[i]) begin
      scan_unknown[i] = $isunknown(region_scan_out[i]);
      $display("SEEN scanx %0d %0d %b", watch_edge, i, scan_unknown[i]);
    end
  end
  scan_before = region_scan_out;
  last_before = region_scan_last;

  // From the edge at which the clamps engage on an off request, until the board asks for VDD_ACQ again, the
  // region may see no edge of its clock, since its supply may be off.
  if (gate_shut) begin
    gate_shut_edges++;
    if (gate_rises != gate_rises_seen) begin
      if (gate_wrong == 0) $display("SEEN gatewrong %0d %0d", watch_edge, gate_rises - gate_rises_seen);
      gate_wrong++;
    end
  end
  gate_rises_seen = gate_rises;
  if (acq_pwr_on !== 1'b0) gate_shut = 1'b0;
  else if (clamp_enable_before === 1'b1 && region_clamp_enable === 1'b0) gate_shut = 1'b1;
  clamp_enable_before = region_clamp_enable;
  if (trk_valid !== 1'b0) $display("SEEN trk %0d %b %h", watch_edge, trk_valid, trk_data);
  if (rpt_valid !== 1'b0 && rpt_ready === 1'b1)
    $display("SEEN rpt %0d %b %b %h", watch_edge, rpt_valid, rpt_last, rpt_data);

  // the bench follows the first power cycle alone
  if (acq_pwr_on === 1'b0 && power_seen === 1'b1) off_requested = 1'b1;
  if (off_requested && acq_clamp === 1'b1) begin
    off_requested = 1'b0;
    power_off_region();
  end
  if (region_off && acq_pwr_on === 1'b1) power_on_region();
  power_seen = acq_pwr_on;
  watch_edge++;
end

final begin
  $display("SEEN scanedges %0d %0d %0d %0d", watch_edge, scan_clamped, scan_released, scan_wrong);
  $display("SEEN gate %0d %0d", gate_shut_edges, gate_wrong);
end
"""


def write_bench_include(work, netlist, directions, partitions, members, stimulus, region_chains, scan_outputs,
                        gated):
    physical = {name for name, master in members.items()
                if name not in netlist.cells and master in directions and "output" not in directions[master].values()}
    missing = sorted(name for name in members if name not in netlist.cells and name not in physical)
    if missing:
        fail(f"{len(missing)} cells of the region's DEF are not in the netlist, first {missing[:5]}")
    cells = {name for name in members if name in netlist.cells}
    outputs = {net for net, (instance, _) in netlist.drivers.items() if instance in cells}
    stateful = stateful_cells(KIT_FILES)
    memories = sorted(name for name in cells if netlist.cells[name].startswith("RM_IHPSG13"))
    flops = sorted(name for name in cells if netlist.cells[name] in stateful and name not in memories)
    # A clock gate's latch is scrambled too, but its output is the stopped region clock through the latch,
    # which stays low at the power-up, so gates are not counted among the outputs that must be unknown.
    gates = {name for name in flops if "GCLK" in directions.get(netlist.cells[name], {})}
    state_nets = sorted(net for net, (instance, _) in netlist.drivers.items()
                        if instance in memories or (instance in flops and instance not in gates))

    always_on = []
    for name, cell in sorted(netlist.cells.items()):
        if name in cells:
            continue
        if cell in stateful and "Q" in directions[cell]:
            always_on.append((name, reference("dut", name) + ".Q"))
        elif cell in partitions:
            for flop in partitions[cell]:
                always_on.append((f"{name}/{flop}", reference(reference("dut", name), flop) + ".Q"))
    kinds = {}
    for name in cells:
        kind = re.sub(r"_\d+$", "", netlist.cells[name].replace("sg13g2_", ""))
        kinds[kind] = kinds.get(kind, 0) + 1
    common = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:6])
    print(f"region {REGION}: {len(cells)} cells ({common}, ...), {len(physical)} without outputs; "
          f"{len(outputs)} output nets forced, {len(flops) - len(gates)} registers, {len(gates)} clock gates and "
          f"{len(memories)} memories scrambled; "
          f"{len(always_on)} always-on registers")
    if not outputs or not flops or not always_on:
        fail("the region or the always-on logic is empty")

    lines = [
        f"localparam int EDGES = {stimulus['EDGES']};",
        f"localparam int TRACKED_OFF = {stimulus['TRACKED_OFF']};",
        f"localparam int TRACKED = {stimulus['TRACKED']};",
        f"localparam int ALWAYS_ON = {len(always_on)};",
        f"localparam int REGION_NETS = {len(outputs)};",
        f"localparam int REGION_STATE = {len(state_nets)};",
        f"localparam int OUTPUT_BITS = {OUTPUT_BITS};",
        "localparam int TRACK_EDGES [TRACKED] = '{" + ", ".join(str(edge) for edge in stimulus["TRACK_EDGES"]) + "};",
        f"localparam string STIMULUS = \"{stimulus['STIMULUS']}\";",
        f"localparam logic [7:0] REGION_SCAN_OUT = 8'b{sum(1 << chain for chain in region_chains):08b};",
        "",
    ]
    lines += [f"localparam int REGION_SCANS = {len(scan_outputs)};",
              "localparam bit [REGION_SCANS-1:0] REGION_SCAN_INVERT = "
              f"{len(scan_outputs)}'b{''.join(str(int(out['invert'])) for out in reversed(scan_outputs))};",
              "localparam bit [REGION_SCANS-1:0] REGION_SCAN_CLAMPED = "
              f"{len(scan_outputs)}'b{''.join(str(out['clamped']) for out in reversed(scan_outputs))};"]
    enable = scan_outputs[0]["enable"]
    source = netlist.driver(enable)[1]
    if source and source[0] in members:
        fail(f"the clamps' enable {enable} is driven from the region by {source[0]}")
    lines += [f"wire region_gclk = {net_reference(netlist, gated)};",
              f"wire region_clamp_enable = {net_reference(netlist, enable)};"]
    lines += concatenation("region_scan_out", [f"scan_out[{out['chain']}]" for out in scan_outputs])
    lines += concatenation("region_scan_last", [net_reference(netlist, out["last"]) for out in scan_outputs])
    lines += concatenation("always_on", [ref for _, ref in always_on])
    lines += concatenation("region_nets", [net_reference(netlist, net) for net in sorted(outputs)])
    lines += concatenation("region_state", [net_reference(netlist, net) for net in state_nets])
    lines += ["", "task automatic force_region();"]
    lines += [f"  force {net_reference(netlist, net)} = 1'bx;" for net in sorted(outputs)]
    lines += ["endtask", "", "task automatic release_region();"]
    lines += [f"  release {net_reference(netlist, net)};" for net in sorted(outputs)]
    lines += ["endtask", ""]

    # a notifier that is still unknown does not change when inverted, so it is set to a known value instead
    lines += ["task automatic scramble_region();"]
    for flop in flops:
        notifier = reference("dut", flop) + ".notifier"
        lines.append(f"  {notifier} = {notifier} !== 1'b1;")
    for memory in memories:
        core = reference("dut", memory) + ".i_SRAM_1P_behavioral_bm_bist"
        depth = int(re.match(r"RM_IHPSG13_\dP_(\d+)x", netlist.cells[memory]).group(1))
        lines += [f"  for (int address = 0; address < {depth}; address++) {core}.memory[address] = 'x;",
                  f"  {core}.dr_r = 'x;"]
    lines += ["endtask"]
    (work / "power_off.svh").write_text("\n".join(lines) + WATCH)
    return [name for name, _ in always_on], {"nets": len(outputs), "state": len(state_nets), "cells": len(cells),
                                             "always_on": len(always_on)}


# the simulation's record against the model

def compare(text, stimulus, sizes, scan_outputs):
    figures = {}
    seen = {}
    for kind, values in re.findall(r"^SEEN (\w+) (.*)$", text, re.M):
        seen.setdefault(kind, []).append(values.split())
    misses = []

    clamp = [(int(edge), level) for edge, level, _ in seen.get("clamp", [])]
    expected = [(edge, str(level)) for edge, level in stimulus["clamp"]]
    if clamp != expected:
        first = next((index for index, pair in enumerate(zip(clamp, expected)) if pair[0] != pair[1]),
                     min(len(clamp), len(expected)))
        misses.append(f"acq_clamp changes {clamp[first:first + 3]} from change {first}, "
                      f"the model {expected[first:first + 3]}")

    offs = seen.get("off", [])
    ons = seen.get("on", [])
    states = seen.get("state", [])
    periods = stimulus["periods"]
    if not len(offs) == len(ons) == len(states) == len(periods):
        misses.append(f"{len(offs)} power-offs, {len(ons)} power-ups and {len(states)} state counts seen, "
                      f"{len(periods)} power cycles expected")
    for period, off, on, state in zip(periods, offs, ons, states):
        off = [int(value) for value in off]
        on = [int(value) for value in on]
        period.update(off_seen=off[0], on_seen=on[0], nets_unknown=on[1], state_unknown=int(state[1]))
        if off[0] != period["rise"] or on[0] != period["on"] - 1:
            misses.append(f"{period['point']}: region off at edge {off[0]} and on at {on[0]}, "
                          f"{period['rise']} and {period['on'] - 1} expected")
        if off[1] != sizes["always_on"] or off[2] != OUTPUT_BITS:
            misses.append(f"{period['point']}: {off[1]} of {sizes['always_on']} always-on registers and {off[2]} of "
                          f"{OUTPUT_BITS} output bits known at the power-off")
        if on[1] != sizes["nets"]:
            misses.append(f"{period['point']}: only {on[1]} of {sizes['nets']} region nets stayed unknown while off")
        if int(state[1]) != sizes["state"]:
            misses.append(f"{period['point']}: {state[1]} of {sizes['state']} region register and memory outputs "
                          f"unknown at the power-up")
    for period, change in zip(periods, [values for values in seen.get("clamp", []) if values[1] == "0"][1:]):
        period["state_at_release"] = int(change[2])

    unknown = [f"{kind} at edge {values[0]}" for kind in ("trk", "rpt") for values in seen.get(kind, [])
               if values[1] != "1"]
    if unknown:
        misses.append(f"{len(unknown)} valid strobes unknown, first {unknown[:3]}")

    tracked = [(int(edge), data) for edge, valid, data in seen.get("trk", [])]
    expected = stimulus["tracked"]
    if len(tracked) != len(expected):
        misses.append(f"{len(tracked)} tracked samples, {len(expected)} expected")
    latencies = set()
    wrong = []
    for (edge, data), (model_edge, t0, model_data) in zip(tracked, expected):
        latencies.add(edge - t0)
        if edge != model_edge or (model_data is not None and data != f"{model_data:024x}"):
            wrong.append(f"edge {edge} {data}, expected edge {model_edge} {model_data and f'{model_data:024x}'}")
    if wrong:
        misses.append(f"{len(wrong)} tracked samples differ from the model, first {wrong[:3]}")
    if latencies != {stimulus["latency"]}:
        misses.append(f"tracked latencies {sorted(latencies)}, {stimulus['latency']} expected")
    for period in periods:
        edges = [edge for edge, _ in tracked]
        period["tracked_seen"] = len([edge for edge in edges if period["rise"] <= edge <= period["release"]])
        if period["tracked_seen"] != period["tracked"] or period["tracked"] == 0:
            misses.append(f"{period['point']}: {period['tracked_seen']} tracked samples while clamped, "
                          f"{period['tracked']} expected")

    # the order between sources is free, so each source's messages are compared on their own
    sources = {}
    arrivals = []
    for side, words in (("seen", [(int(edge), data, last == "1") for edge, _, last, data in seen.get("rpt", [])]),
                        ("model", [(None, f"{word:08x}", last) for word, last in stimulus["transfers"]])):
        message = []
        for edge, data, last in words:
            message.append(data)
            if len(message) == 1 and side == "seen":
                arrivals.append((edge, data))
            if last:
                sources.setdefault(message[0][0], {"seen": [], "model": []})[side].append(message)
                message = []
        if message:
            misses.append(f"{side}: the report port ends inside a message of {len(message)} words {message[:3]}")
    for source, messages in sorted(sources.items()):
        if messages["seen"] != messages["model"]:
            first = next((index for index, pair in enumerate(zip(messages["seen"], messages["model"]))
                          if pair[0] != pair[1]), min(len(messages["seen"]), len(messages["model"])))
            misses.append(f"messages of type {source}: {len(messages['seen'])} seen, {len(messages['model'])} "
                          f"expected, first difference at {first}: {messages['seen'][first:first + 1]}, "
                          f"expected {messages['model'][first:first + 1]}")

    # a handover from a frame that the region searched after its reset
    for period in periods:
        after = [(edge, int(word, 16)) for edge, word in arrivals
                 if edge > period["release"] and not re.search(r"[^0-9a-f]", word)]
        handovers = [edge for edge, word in after if word >> 28 == 2 and word >> 26 & 3 == 2]
        reports = [(edge, word & 0xFFFF) for edge, word in after if word >> 28 == 1]
        period["handover_seen"] = handovers[0] if handovers else None
        period["frames_seen"] = reports[0][1] if reports else None
        if not handovers or not reports or reports[0][1] != 1 or reports[0][0] > handovers[0]:
            misses.append(f"{period['point']}: no handover from the first frame after the power-up at edge "
                          f"{period['on']} (status {handovers[:1]}, peak report {reports[:1]})")

    # the region's scan outputs: clamped, then their chains' last registers, and known again before the next
    # power-off and at the end
    edges = seen.get("scanedges", [])
    if len(edges) != 1:
        misses.append("the simulation gave no count of the region's scan outputs")
        edges = [["0", "0", "0", "0"]]
    scan = dict(zip(("edges", "clamped", "released", "wrong"), (int(value) for value in edges[0])))
    if scan["wrong"]:
        wrong = [f"scan_out[{scan_outputs[int(index)]['chain']}] {out} at edge {edge} with acq_clamp {clamp} "
                 f"at the next, {wanted} expected" for edge, index, clamp, out, wanted in seen.get("scanwrong", [])]
        misses.append(f"the region's scan outputs differ from their clamps at {scan['wrong']} edges, in "
                      f"{len(wrong)} runs of edges, which start with {wrong[:6]}")
    if not scan["clamped"] or not scan["released"]:
        misses.append(f"the region's scan outputs were seen {scan['clamped']} times clamped and "
                      f"{scan['released']} times released")
    changes = [(int(edge), int(index), value == "1") for edge, index, value in seen.get("scanx", [])]
    ends = [period["rise"] for period in periods[1:]] + [scan["edges"]]
    for period, end in zip(periods, ends):
        period["scan_known"] = []
        for index, out in enumerate(scan_outputs):
            states = [(edge, unknown) for edge, bit, unknown in changes if bit == index and edge < end]
            after = [edge for edge, unknown in states if edge >= period["release"] and not unknown]
            unknown = bool(states) and states[-1][1]
            period["scan_known"].append(None if unknown else after[0] if after else period["release"])
            if unknown:
                misses.append(f"{period['point']}: scan_out[{out['chain']}] still unknown at edge {end}, "
                              f"{end - period['release']} edges after the clamps released")
    figures["scan"] = scan

    gate = seen.get("gate", [])
    if len(gate) != 1:
        misses.append("the simulation gave no count of the region's clock edges while clamped")
        gate = [["0", "0"]]
    shut_edges, wrong = (int(value) for value in gate[0])
    if wrong:
        first = seen.get("gatewrong", [["?", "?"]])[0]
        misses.append(f"the region's gated clock {REGION_GATE} rose at {wrong} of {shut_edges} edges with the clamps "
                      f"engaged and VDD_ACQ off or going off, first at edge {first[0]}")
    if shut_edges == 0:
        misses.append("the clamps never engaged on an off request, so the region's clock was not watched")
    figures["gate"] = (shut_edges, wrong)

    checked = sum(1 for _, _, data in stimulus["tracked"] if data is not None)
    counts = {source: len(messages["model"]) for source, messages in sorted(sources.items())}
    figures.update(tracked=len(tracked), values=checked, messages=counts, latencies=sorted(latencies),
                   words=sum(len(message) for messages in sources.values() for message in messages["seen"]))
    return misses, figures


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

    netlist, partitions, directions = level_netlists("top", args.netlist, args.partition)
    members = region_members(args.def_file)
    if not members:
        fail(f"{args.def_file} places no cell in the region {REGION}")
    partition_flops = {"bsp_beamformer": sorted({flop for flops, _ in partitions["bsp_beamformer"].values()
                                                 for flop in flops})}
    beam_bits = partitions_beam_bits(args.partition)
    stimulus = build_stimulus(work, beam_bits // 32)
    chains = count_chains(netlist, partitions)[0]
    region_chains = [index for index, (flops, _) in enumerate(chains) if flops and set(flops) <= set(members)]
    if not region_chains:
        fail("no scan chain lies wholly in the region, so its scan outputs cannot be followed")
    scan_outputs = region_scan_outputs(netlist, chains, region_chains)
    for out in scan_outputs:
        print(f"chain {out['chain']} wholly in the region: scan_out[{out['chain']}] from {out['register']} "
              f"through the clamp {out['clamp']}")
    gated = region_clock_gate(netlist, members)
    names, sizes = write_bench_include(work, netlist, directions, partition_flops, members, stimulus, region_chains,
                                       scan_outputs, gated)

    files = KIT_FILES + [Path(args.partition), Path(args.netlist), Path(args.bench)]
    text, status = run_sim(files, "power_off_tb", work, timeout=args.timeout)
    for index in re.findall(r"^POWER register (\d+) ", text, re.M)[:20]:
        print(f"  always-on register {index}: {names[int(index)]}")
    misses, figures = compare(text, stimulus, sizes, scan_outputs)
    try:
        bench_result(text, status, "POWER")
    except Fail as error:
        misses.append(str(error))

    print(f"{'cycle':<12} {'off':>6} {'engage':>6} {'on':>6} {'release':>7} {'down':>4} {'clamped':>7} "
          f"{'tracked':>7} {'handover':>8}  region at the engage edge")
    for period in stimulus["periods"]:
        print(f"{period['point']:<12} {period['fall']:>6} {period['engage']:>6} {period['on']:>6} "
              f"{period['release']:>7} {period['on'] - period['rise'] - 1:>4} {period['release'] - period['rise']:>7} "
              f"{period.get('tracked_seen', '-'):>7} {period.get('handover_seen') or '-':>8}  "
              f"{'; '.join(period['work'].values()) or 'idle'}")
    print(f"{'cycle':<12} {'nets unknown while off':>22} {'state unknown at power-up':>25} {'at release':>10}")
    for period in stimulus["periods"]:
        print(f"{period['point']:<12} {period.get('nets_unknown', '-'):>22} {period.get('state_unknown', '-'):>25} "
              f"{period.get('state_at_release', '-'):>10}")
    ports = [f"scan_out[{out['chain']}]" for out in scan_outputs]
    print(f"{'cycle':<12} {'release':>7}  " + "  ".join(f"{port + ' known':>19}" for port in ports))
    for period in stimulus["periods"]:
        known = [edge - period["release"] if edge is not None else None for edge in period.get("scan_known", [])]
        print(f"{period['point']:<12} {period['release']:>7}  " + "  ".join(
            f"{'never' if after is None else f'{after} edges after':>19}" for after in known))
    scan = figures["scan"]
    print(f"{' and '.join(ports)} at each of {scan['edges']} edges, counted by output: {scan['clamped']} clamped, "
          f"{scan['released']} released and equal to the chain's last register, {scan['wrong']} differing")
    print(f"{REGION_GATE}: {figures['gate'][0]} edges with the clamps engaged on an off request, "
          f"{figures['gate'][1]} with a rise of the region's clock")
    first_off = stimulus["periods"][0]["rise"]
    print(f"{sizes['nets']} region nets, {sizes['state']} region register and memory outputs; "
          f"{sizes['always_on']} always-on registers and {OUTPUT_BITS} output bits checked at each of "
          f"{stimulus['EDGES'] - first_off} edges from edge {first_off}")
    print(f"{figures['tracked']} tracked samples ({figures['values']} values compared), latency "
          f"{figures['latencies']}; {figures['words']} report words compared, messages by type {figures['messages']}")
    if misses:
        fail("\n".join(misses))
    print(f"power-off simulation: pass in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
