module detector_run_top_start
  import bsp_pkg::*;
#(
  parameter bit RESET_HELD = 1'b1
) (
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

  // edge count, held at 7
  logic [2:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) edges <= edges + 3'd1;
  end

  // reset for the first four edges, partitions in step from the seventh
  always_comb begin
    if (RESET_HELD && edges < 3'd4) assume (!rst_n);
    if (edges == 3'd7) assert (u_top.pwr_valid[0] == u_top.pwr_valid[3]);
  end

endmodule
