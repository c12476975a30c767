`timescale 1ns/1ps

module replaced_count_tb;

  localparam int STIM_MAX = 262144;

  logic clk = 1'b0;
  always #3.7035 clk = ~clk;

  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_cfg = 1'b0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  logic [15:0] smp_data = '0;
  logic rpt_ready = 1'b0;
  logic acq_pwr_on = 1'b0;
  wire trk_valid;
  wire [95:0] trk_data;
  wire rpt_valid;
  wire rpt_last;
  wire [31:0] rpt_data;
  wire acq_clamp;
  wire [7:0] scan_out;

  bsp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_cfg   (smp_cfg),
    .smp_first (smp_first),
    .smp_last  (smp_last),
    .smp_data  (smp_data),
    .trk_valid (trk_valid),
    .trk_data  (trk_data),
    .rpt_valid (rpt_valid),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .acq_pwr_on(acq_pwr_on),
    .acq_clamp (acq_clamp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // stimulus rows {count[15:0], flags[7:0], data[15:0]}, flags {-, rst_n, acq_pwr_on, rpt_ready, last, first, cfg, valid}
  logic [39:0] stim [STIM_MAX];
  int n_stim;
  int edge_now = 0;
  int log_file;
  string stim_path;
  string log_path;
  logic [7:0] drops_seen = 'x;
  logic [7:0] frames_seen = 'x;
  logic release_seen = 1'bx;
  logic supply_off = 1'b0;

  // VDD_ACQ removed while acq_clamp is high, as the board may: every output and count of the region unknown
  task automatic supply_down();
    force dut.region_pk_req = 1'bx;
    force dut.region_pk_valid = 1'bx;
    force dut.region_pk_data = 'x;
    force dut.region_pk_last = 1'bx;
    force dut.region_ho_valid = 1'bx;
    force dut.region_ho_step = 'x;
    force dut.region_ho_beam = 'x;
    force dut.region_peak_drops = 'x;
    force dut.region_frames = 'x;
    force dut.region_scan_out = 'x;
    force dut.u_acq.u_report.st_peak_drops = 'x;
    force dut.u_acq.u_report.frames = 'x;
    force dut.u_acq.u_report.pk_req = 1'bx;
  endtask

  // the region's own registers keep the unknown value until its reset writes them
  task automatic supply_up();
    release dut.u_acq.u_report.st_peak_drops;
    release dut.u_acq.u_report.frames;
    release dut.u_acq.u_report.pk_req;
    release dut.region_pk_req;
    release dut.region_pk_valid;
    release dut.region_pk_data;
    release dut.region_pk_last;
    release dut.region_ho_valid;
    release dut.region_ho_step;
    release dut.region_ho_beam;
    release dut.region_peak_drops;
    release dut.region_frames;
    release dut.region_scan_out;
  endtask

  // top edges, sampled before each edge
  always @(posedge clk) begin
    automatic int at = edge_now - 1;
    if (dut.u_acq.u_report.st_peak_drops !== drops_seen || dut.u_acq.u_report.st_frames !== frames_seen)
      $fdisplay(log_file, "V %0d %0d %0d", at, dut.u_acq.u_report.st_peak_drops, dut.u_acq.u_report.st_frames);
    drops_seen = dut.u_acq.u_report.st_peak_drops;
    frames_seen = dut.u_acq.u_report.st_frames;
    if (dut.clamp_release !== release_seen) $fdisplay(log_file, "K %0d %b", at, dut.clamp_release);
    release_seen = dut.clamp_release;
    if (dut.rst_sync_n !== 1'b1) $fdisplay(log_file, "R %0d", at);
    if (dut.u_report.grant_peak === 1'b1) $fdisplay(log_file, "G %0d", at);
    if (dut.u_report.drop_peak === 1'b1) $fdisplay(log_file, "D %0d", at);
    if (dut.u_report.read_request && (!dut.u_report.read_wait || dut.u_report.read_done))
      $fdisplay(log_file, "T %0d %02h %04h", at, dut.u_report.read_addr, dut.u_report.read_data);
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) $fdisplay(log_file, "W %0d %08h %0d", at, rpt_data, rpt_last);
  end

  // the region's edges
  always @(posedge dut.acq_clk) begin
    automatic int at = edge_now - 1;
    if (dut.acq_rst_n !== 1'b1) $fdisplay(log_file, "Z %0d", at);
    else if (dut.u_acq.u_report.done === 1'b1) $fdisplay(log_file, "S %0d", at);
  end

  initial begin
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("rows=%d", n_stim) || n_stim <= 0 || n_stim > STIM_MAX) begin
      $display("REPLACED FAIL no +stim, +log or +rows");
      $finish;
    end
    $readmemh(stim_path, stim);
    log_file = $fopen(log_path, "w");

    // edge 0 takes the inputs driven at time 0
    for (int i = 0; i < n_stim; i++) begin
      for (int j = 0; j < int'(stim[i][39:24]); j++) begin
        if (edge_now > 0) @(negedge clk);
        if (!supply_off && acq_clamp === 1'b1 && acq_pwr_on === 1'b0 && edge_now > 0) begin
          supply_down();
          supply_off = 1'b1;
          $fdisplay(log_file, "O %0d", edge_now);
        end
        if (supply_off && stim[i][21]) begin
          supply_up();
          supply_off = 1'b0;
          $fdisplay(log_file, "N %0d", edge_now);
        end
        smp_valid = stim[i][16] & (j == 0);
        smp_cfg = stim[i][17] & (j == 0);
        smp_first = stim[i][18] & (j == 0);
        smp_last = stim[i][19] & (j == 0);
        smp_data = stim[i][15:0];
        rpt_ready = stim[i][20];
        acq_pwr_on = stim[i][21];
        rst_n = stim[i][22];
        edge_now++;
      end
    end
    @(negedge clk);
    $fdisplay(log_file, "END %0d", edge_now);
    $fclose(log_file);
    $display("REPLACED DONE %0d edges", edge_now);
    $finish;
  end

endmodule
