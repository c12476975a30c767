module detector_run_top
  import bsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_cfg,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [15:0] smp_data,
  input  logic        rpt_ready,
  input  logic        acq_pwr_on,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in
);

  logic        trk_valid;
  logic [95:0] trk_data;
  logic        rpt_valid;
  logic        rpt_last;
  logic [31:0] rpt_data;
  logic        acq_clamp;
  logic [7:0]  scan_out;

  bsp_top u_top (
    .clk, .rst_n, .smp_valid, .smp_cfg, .smp_first, .smp_last, .smp_data, .trk_valid, .trk_data, .rpt_valid,
    .rpt_last, .rpt_data, .rpt_ready, .acq_pwr_on, .acq_clamp, .scan_en, .test_mode, .scan_in, .scan_out
  );

  // the feed takes pwr_valid of partition 0 alone, with the words of all four
  always_comb begin
    assert (u_top.pwr_valid[0] == u_top.pwr_valid[3]);
  end

endmodule
