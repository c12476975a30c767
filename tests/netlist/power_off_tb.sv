`timescale 1ns/1ps

module power_off_tb;

  localparam real PERIOD_NS = 7.407;
  localparam int CLAMP_RISE_LIMIT = 8;
  localparam int CLAMP_FALL_LIMIT = 40;
  localparam int PRINT_LIMIT = 20;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_cfg = 1'b0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  logic [15:0] smp_data = '0;
  logic rpt_ready = 1'b1;
  logic acq_pwr_on = 1'b1;
  wire trk_valid, rpt_valid, rpt_last, acq_clamp;
  wire [95:0] trk_data;
  wire [31:0] rpt_data;
  wire [7:0] scan_out;

  bsp_top dut (
    .clk(clk), .rst_n(rst_n),
    .smp_valid(smp_valid), .smp_cfg(smp_cfg), .smp_first(smp_first), .smp_last(smp_last), .smp_data(smp_data),
    .trk_valid(trk_valid), .trk_data(trk_data),
    .rpt_valid(rpt_valid), .rpt_last(rpt_last), .rpt_data(rpt_data), .rpt_ready(rpt_ready),
    .acq_pwr_on(acq_pwr_on), .acq_clamp(acq_clamp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

`include "power_off.svh"

  wire [139:0] outputs = {trk_valid, trk_data, rpt_valid, rpt_last, rpt_data, acq_clamp, scan_out};

  typedef enum {ON, OFF_REQUESTED, OFF, ON_REQUESTED, BACK} phase_t;
  phase_t phase = ON;

  logic [23:0] stim [EDGES];
  logic [ALWAYS_ON-1:0] register_known;
  logic [139:0] output_known;
  int errors = 0;
  int waited = 0;
  int tracked = 0;
  int tracked_off = 0;
  int handovers = 0;
  int state_read = -1;
  int acq_status_reads = 0;
  logic [31:0] message [$];

  function automatic void fail(string what);
    errors++;
    if (errors <= PRINT_LIMIT) $display("POWER %s", what);
  endfunction

  function automatic logic [ALWAYS_ON-1:0] known_registers();
    logic [ALWAYS_ON-1:0] known;
    for (int i = 0; i < ALWAYS_ON; i++) known[i] = !$isunknown(always_on[i]);
    return known;
  endfunction

  // known bits must stay known from the power-off on
  function automatic void check_known(int edge_index);
    // the region's chains show its own registers, which nothing retains, once the clamps release
    if (phase == ON_REQUESTED || phase == BACK) output_known[7:0] &= ~REGION_SCAN_OUT;
    if ($isunknown((always_on ^ always_on) & register_known)) begin
      for (int i = 0; i < ALWAYS_ON; i++) begin
        if (register_known[i] && $isunknown(always_on[i])) begin
          fail($sformatf("register %0d unknown at edge %0d, phase %s", i, edge_index, phase.name()));
          register_known[i] = 1'b0;
        end
      end
    end
    if ($isunknown((outputs ^ outputs) & output_known)) begin
      for (int i = 0; i < $bits(outputs); i++) begin
        if (output_known[i] && $isunknown(outputs[i])) begin
          fail($sformatf("output bit %0d of {trk_valid, trk_data, rpt_valid, rpt_last, rpt_data, acq_clamp, scan_out} unknown at edge %0d, phase %s",
                         i, edge_index, phase.name()));
          output_known[i] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void take_word();
    message.push_back(rpt_data);
    if (rpt_last !== 1'b1) return;
    if (message[0][31:28] == 4'd2 && message[0][27:26] == 2'd2 && phase == BACK) handovers++;
    if (message[0][31:28] == 4'd3 && message[0][7:0] == 8'h60 && message.size() == 2) state_read = int'(message[1][1:0]);
    if (message[0][31:28] == 4'd3 && message[0][7:0] == 8'h67 && message.size() == 2 && phase == OFF) begin
      acq_status_reads++;
      if (message[1] !== 32'h0) fail($sformatf("ACQ_STATUS reads %h while the clamps are engaged", message[1]));
    end
    message.delete();
  endfunction

  // one edge: observe what the last edge made, then drive the next
  task automatic observe(int edge_index);
    if (trk_valid === 1'b1) begin
      if (tracked >= TRACKED || TRACK_EDGES[tracked] != edge_index)
        fail($sformatf("tracked sample %0d at edge %0d, expected at %0d", tracked, edge_index,
                       tracked < TRACKED ? TRACK_EDGES[tracked] : -1));
      tracked++;
      if (phase == OFF) tracked_off++;
    end

    case (phase)
      OFF_REQUESTED: begin
        waited++;
        if (acq_clamp === 1'b1) begin
          power_off_region();
          register_known = known_registers();
          for (int i = 0; i < $bits(outputs); i++) output_known[i] = !$isunknown(outputs[i]);
          $display("POWER off at edge %0d, clamp after %0d edges, %0d of %0d always-on registers known, %0d of %0d output bits",
                   edge_index, waited, $countones(register_known), ALWAYS_ON, $countones(output_known), $bits(outputs));
          phase = OFF;
        end else if (waited > CLAMP_RISE_LIMIT) begin
          fail($sformatf("acq_clamp still %b %0d edges after acq_pwr_on fell", acq_clamp, waited));
          phase = BACK;
        end
      end
      ON_REQUESTED: begin
        waited++;
        if (acq_clamp === 1'b0) begin
          $display("POWER on, clamp released after %0d edges", waited);
          phase = BACK;
        end else if (waited > CLAMP_FALL_LIMIT) begin
          fail($sformatf("acq_clamp still %b %0d edges after acq_pwr_on rose", acq_clamp, waited));
          phase = BACK;
        end
      end
      default: ;
    endcase
    if (phase != ON && phase != OFF_REQUESTED) check_known(edge_index);
  endtask

  task automatic drive(logic [23:0] row);
    smp_valid = row[16];
    smp_cfg = row[17];
    smp_first = row[18];
    smp_last = row[19];
    smp_data = row[15:0];
    rpt_ready = row[20];
    rst_n = row[22];
    if (row[21] === 1'b0 && acq_pwr_on === 1'b1 && phase == ON) begin
      phase = OFF_REQUESTED;
      waited = 0;
    end
    if (row[21] === 1'b1 && acq_pwr_on === 1'b0 && phase == OFF) begin
      power_on_region();
      phase = ON_REQUESTED;
      waited = 0;
    end
    acq_pwr_on = row[21];
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) take_word();
  endtask

  initial begin
    #50ms;
    $display("POWER FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    $readmemh(STIMULUS, stim);
    if ($isunknown(stim[EDGES - 1])) begin
      $display("POWER FAIL stimulus %s incomplete", STIMULUS);
      $error("stimulus");
      $finish;
    end
    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      if (edge_index > 0) begin
        @(negedge clk);
        observe(edge_index - 1);
      end
      drive(stim[edge_index]);
    end
    @(negedge clk);
    observe(EDGES - 1);

    if (phase != BACK) fail($sformatf("the power cycle did not complete, phase %s", phase.name()));
    if (tracked_off == 0 || tracked_off != TRACKED_OFF)
      fail($sformatf("%0d tracked samples while off, %0d expected", tracked_off, TRACKED_OFF));
    if (tracked != TRACKED) fail($sformatf("%0d tracked samples, %0d expected", tracked, TRACKED));
    if (handovers == 0) fail("no status message with state track after the power-up");
    if (acq_status_reads == 0) fail("no ACQ_STATUS read answered while the region was off");
    if (state_read != 2) fail($sformatf("STATE reads steering state %0d, not track", state_read));
    if (gate_shut_edges == 0) fail("the clamps never engaged on an off request");
    if (gate_wrong != 0)
      fail($sformatf("the region's clock rose at %0d of %0d edges with its clamps engaged on an off request",
                     gate_wrong, gate_shut_edges));
    $display("POWER %0d tracked samples, %0d while off; %0d ACQ_STATUS reads while off; %0d handover status messages; STATE %0d; %0d always-on registers unknown at the end",
             tracked, tracked_off, acq_status_reads, handovers, state_read, ALWAYS_ON - $countones(known_registers()));
    if (errors == 0) $display("POWER PASS");
    else begin
      $display("POWER FAIL %0d errors", errors);
      $error("power-off");
    end
    $finish;
  end
endmodule
