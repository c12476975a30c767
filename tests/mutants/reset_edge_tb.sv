`timescale 1ns/1ps

// capture mode: test_mode high, scan_en low, so that rst_n reaches the resets without the synchronizer
module reset_edge_tb;
  import bsp_pkg::*;

  localparam real PERIOD_NS = 6.667;
  localparam int SL = SLOTS;
  localparam int LATENCY = 9 + SL;
  localparam int SETTLE = 40;

  // The partitions take their reset through the top's register and their own input register, so a pulse of
  // rst_n between edges t0 + cut - 1 and t0 + cut is seen by them at edge t0 + cut alone. Up to cut = SL + 4
  // the reset reaches them before the last slot's beam is loaded for their output register at t0 + SL + 5,
  // so the vector gives no tracked sample.
  localparam int LAST_CUT = SL + 4;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  logic [15:0] smp_data = '0;
  wire trk_valid, rpt_valid, rpt_last, acq_clamp;
  wire [95:0] trk_data;
  wire [31:0] rpt_data;
  wire [7:0] scan_out;

  bsp_top dut (
    .clk(clk), .rst_n(rst_n),
    .smp_valid(smp_valid), .smp_cfg(1'b0), .smp_first(smp_first), .smp_last(smp_last), .smp_data(smp_data),
    .trk_valid(trk_valid), .trk_data(trk_data),
    .rpt_valid(rpt_valid), .rpt_last(rpt_last), .rpt_data(rpt_data), .rpt_ready(1'b1),
    .acq_pwr_on(1'b1), .acq_clamp(acq_clamp),
    .scan_en(1'b0), .test_mode(1'b1), .scan_in(8'h00), .scan_out(scan_out)
  );

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // the edge after which trk_valid was seen high, or unknown
  int tracked [$];
  int unknown [$];
  always @(negedge clk) begin
    if (trk_valid === 1'b1) tracked.push_back(edge_count);
    else if (trk_valid !== 1'b0) unknown.push_back(edge_count);
  end

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("RESET EDGE %s", what);
  endfunction

  task automatic idle(int edges);
    repeat (edges) @(negedge clk);
  endtask

  task automatic reset_long();
    @(negedge clk);
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(SETTLE);
  endtask

  // 32 sample words SL cycles apart; t0 is the edge that takes channel 31
  task automatic send_vector(output int t0);
    for (int channel = 0; channel < 32; channel++) begin
      smp_valid = 1'b1;
      smp_first = channel == 0;
      smp_last = channel == 31;
      smp_data = 16'($urandom);
      @(negedge clk);
      if (channel == 31) t0 = edge_count;
      smp_valid = 1'b0;
      smp_first = 1'b0;
      smp_last = 1'b0;
      if (channel < 31) idle(SL - 1);
    end
  endtask

  function automatic int count_between(int first, int last);
    int count = 0;
    foreach (tracked[i]) count += tracked[i] >= first && tracked[i] <= last;
    foreach (unknown[i]) count += unknown[i] >= first && unknown[i] <= last;
    return count;
  endfunction

  // a whole vector gives its tracked sample after edge t0 + LATENCY, and nothing else
  task automatic whole_vector(string when);
    int t0;
    send_vector(t0);
    idle(LATENCY + 8);
    if (count_between(t0 + 1, t0 + LATENCY + 8) != 1 || tracked.size() == 0 || tracked[$] != t0 + LATENCY)
      fail($sformatf("%s: vector with t0 at edge %0d gave tracked samples at %p and unknown at %p, one at %0d expected",
                     when, t0, tracked, unknown, t0 + LATENCY));
  endtask

  initial begin
    #20ms;
    $display("RESET EDGE FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    reset_long();
    whole_vector("before the cuts");

    for (int cut = 1; cut <= LAST_CUT; cut++) begin
      int t0;
      reset_long();
      tracked.delete();
      unknown.delete();
      send_vector(t0);
      idle(cut - 1);
      if (edge_count != t0 + cut - 1) fail($sformatf("cut %0d placed after edge %0d, not %0d", cut, edge_count, t0 + cut - 1));
      #(PERIOD_NS / 8.0);
      rst_n = 1'b0;
      #(PERIOD_NS / 4.0);
      rst_n = 1'b1;
      idle(LATENCY + 8);
      if (tracked.size() != 0 || unknown.size() != 0)
        fail($sformatf("reset seen by the partitions at edge t0 + %0d alone: tracked samples after edges %p, unknown after %p (t0 = %0d)",
                       cut, tracked, unknown, t0));
    end

    reset_long();
    tracked.delete();
    unknown.delete();
    whole_vector("after the cuts");

    if (errors == 0) $display("RESET EDGE PASS cuts 1 to %0d", LAST_CUT);
    else begin
      $display("RESET EDGE FAIL %0d errors", errors);
      $error("reset edge");
    end
    $finish;
  end
endmodule
