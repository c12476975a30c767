`timescale 1ns/1ps

module xcheck_tb;
`include "xcheck.svh"

  localparam real PERIOD_NS = 7.407;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic rst_n;
  logic acq_pwr_on = 1'b1;

`ifdef LEVEL_TOP
  wire trk_valid, rpt_valid, rpt_last, acq_clamp;
  wire [95:0] trk_data;
  wire [31:0] rpt_data;
  wire [7:0] scan_out;

  // the receiver is not ready for the first half of the idle window, because a ready one would clear an
  // unknown rpt_valid at the first edge of the reset, and rpt_valid must be low throughout the reset
  logic rpt_ready = 1'b0;
  initial begin
    @(posedge rst_n);
    repeat (IDLE_CYCLES / 2) @(negedge clk);
    rpt_ready = 1'b1;
  end

  bsp_top dut (
    .clk(clk), .rst_n(rst_n),
    .smp_valid(1'b0), .smp_cfg(1'b0), .smp_first(1'b0), .smp_last(1'b0), .smp_data(16'h0000),
    .trk_valid(trk_valid), .trk_data(trk_data),
    .rpt_valid(rpt_valid), .rpt_last(rpt_last), .rpt_data(rpt_data), .rpt_ready(rpt_ready),
    .acq_pwr_on(acq_pwr_on), .acq_clamp(acq_clamp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  wire [3:0] control = {trk_valid, rpt_valid, rpt_last, acq_clamp};
  localparam string CONTROL_NAMES [4] = '{"trk_valid", "rpt_valid", "rpt_last", "acq_clamp"};
  wire [127:0] data = {trk_data, rpt_data};
`else
  wire wgt_ready, beam_valid, pwr_valid;
  wire [127:0] beam_data;
  wire [1:0] beam_slot;
  wire [3:0] pwr_beam;
  wire [31:0] pwr_data;
  wire [3:0] scan_out;

  bsp_beamformer dut (
    .clk(clk), .rst_n(rst_n), .part_id(2'd0),
    .smp_valid(1'b0), .smp_first(1'b0), .smp_last(1'b0), .smp_data(16'h0000),
    .cfg_valid(1'b0), .cfg_addr(8'h00), .cfg_data(16'h0000),
    .steer_valid(1'b0), .steer_az(16'h0000), .steer_el(16'h0000), .wgt_swap(1'b0),
    .wgt_ready(wgt_ready), .beam_valid(beam_valid), .beam_slot(beam_slot), .beam_data(beam_data),
    .pwr_valid(pwr_valid), .pwr_beam(pwr_beam), .pwr_data(pwr_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'h0), .scan_out(scan_out)
  );

  wire [2:0] control = {wgt_ready, beam_valid, pwr_valid};
  localparam string CONTROL_NAMES [3] = '{"wgt_ready", "beam_valid", "pwr_valid"};
  wire [165:0] data = {beam_slot, beam_data, pwr_beam, pwr_data};
`endif

  initial begin
    automatic int errors = 0;
    automatic int first_unknown [$bits(control)];
    automatic int data_unknown = 0;

    void'($value$plusargs("acq_pwr_on=%b", acq_pwr_on));
    foreach (first_unknown[i]) first_unknown[i] = -1;

    // reset from an unknown start, asserted away from the clock edge
    rst_n = 1'bx;
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < $bits(control); i++) begin
        if ($isunknown(control[i]) && first_unknown[i] < 0) first_unknown[i] = cycle;
      end
      if (cycle == IDLE_CYCLES - 1) data_unknown = $countbits(data, 1'bx, 1'bz);
    end

    for (int i = 0; i < $bits(control); i++) begin
      automatic string name = CONTROL_NAMES[$bits(control) - 1 - i];
      if (first_unknown[i] >= 0) begin
        $display("XCHECK %s unknown %0d cycles after the reset's release", name, first_unknown[i]);
        errors++;
      end else begin
        $display("XCHECK %s known for %0d cycles", name, IDLE_CYCLES);
      end
    end
    $display("XCHECK control outputs at the end: %b, data outputs: %0d of %0d bits unknown",
             control, data_unknown, $bits(data));

    if (errors == 0) $display("XCHECK PASS acq_pwr_on=%b", acq_pwr_on);
    else begin
      $display("XCHECK FAIL %0d control outputs unknown", errors);
      $error("unknown control output");
    end
    $finish;
  end
endmodule
