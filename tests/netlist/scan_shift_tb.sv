`timescale 1ns/1ps

module scan_shift_tb;
`include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN = LONGEST + 96;
  localparam int CYCLES = PATTERN + LONGEST + 8;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  wire trk_valid, rpt_valid, rpt_last, acq_clamp;
  wire [95:0] trk_data;
  wire [31:0] rpt_data;

  bsp_top dut (
    .clk(clk), .rst_n(1'b1),
    .smp_valid(1'b0), .smp_cfg(1'b0), .smp_first(1'b0), .smp_last(1'b0), .smp_data(16'h0000),
    .trk_valid(trk_valid), .trk_data(trk_data),
    .rpt_valid(rpt_valid), .rpt_last(rpt_last), .rpt_data(rpt_data), .rpt_ready(1'b1),
    .acq_pwr_on(1'b1), .acq_clamp(acq_clamp),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  wire wgt_ready, beam_valid, pwr_valid;
  wire [127:0] beam_data;
  wire [1:0] beam_slot;
  wire [3:0] pwr_beam;
  wire [31:0] pwr_data;

  bsp_beamformer dut (
    .clk(clk), .rst_n(1'b1), .part_id(2'd0),
    .smp_valid(1'b0), .smp_first(1'b0), .smp_last(1'b0), .smp_data(16'h0000),
    .cfg_valid(1'b0), .cfg_addr(8'h00), .cfg_data(16'h0000),
    .steer_valid(1'b0), .steer_az(16'h0000), .steer_el(16'h0000), .wgt_swap(1'b0),
    .wgt_ready(wgt_ready), .beam_valid(beam_valid), .beam_slot(beam_slot), .beam_data(beam_data),
    .pwr_valid(pwr_valid), .pwr_beam(pwr_beam), .pwr_data(pwr_data),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // one maximal-length sequence, each chain at its own phase of it
  logic pattern [CHAINS][PATTERN];
  logic seen [CHAINS][CYCLES];

  initial begin
    automatic logic [22:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 23'h5A5A5 + 23'(chain * 7919);
      for (int i = 0; i < PATTERN; i++) begin
        pattern[chain][i] = lfsr[0];
        lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
      end
    end
  end

  // a chain of length L delivers bit i of its input at the sample taken L cycles after it was applied
  function automatic bit returned(int chain, int delay);
    for (int i = 0; i < PATTERN; i++) begin
      if (seen[chain][i + delay] !== (pattern[chain][i] ^ INVERT[chain])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    automatic int errors = 0;
    automatic int measured;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      for (int cycle = LENGTH[chain]; cycle < LENGTH[chain] + PATTERN; cycle++)
        if ($isunknown(seen[chain][cycle])) unknown++;
      measured = -1;
      for (int delay = 0; delay <= LONGEST + 8 && measured < 0; delay++)
        if (returned(chain, delay)) measured = delay;
      if (measured < 0) begin
        $display("SCAN chain %0d: no flush, %0d unknown bits where the pattern was due", chain, unknown);
        errors++;
      end else if (measured != LENGTH[chain]) begin
        $display("SCAN chain %0d: %0d flops by the shift, %0d in the netlist", chain, measured, LENGTH[chain]);
        errors++;
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d bits returned", chain, measured, PATTERN);
      end
    end

    if (errors == 0) $display("SCAN PASS %0d chains", CHAINS);
    else begin
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
      $error("scan shift");
    end
    $finish;
  end
endmodule
