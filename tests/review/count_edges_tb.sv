`timescale 1ns/1ps

module count_edges_tb;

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

  // stimulus rows as the testbench's cases hold them: {count[15:0], flags[7:0], data[15:0]},
  // flags {-, rst_n, acq_pwr_on, rpt_ready, last, first, cfg, valid}
  logic [39:0] stim [STIM_MAX];
  int n_stim;
  int edge_now = 0;
  int log_file;
  string stim_path;
  string log_path;

  // counts as held just before each edge, logged when they change
  logic [7:0] held [6];
  logic [7:0] seen [6];
  logic clamp_seen;

  function automatic void note_counts(int at);
    held[0] = dut.u_receiver.early_count;
    held[1] = dut.u_receiver.malformed_count;
    held[2] = dut.u_report.read_drops;
    held[3] = dut.u_report.status_drops;
    held[4] = dut.u_acq.u_report.st_peak_drops;
    held[5] = dut.u_acq.u_report.st_frames;
    for (int i = 0; i < 6; i++) begin
      if (held[i] !== seen[i]) $fdisplay(log_file, "V %0d %0d %0d", at, i, held[i]);
      seen[i] = held[i];
    end
    if (dut.clamp_release !== clamp_seen) $fdisplay(log_file, "K %0d %0d", at, dut.clamp_release);
    clamp_seen = dut.clamp_release;
  endfunction

  // events, resets, reads and report words at each edge of the top's clock, sampled before it
  always @(posedge clk) begin
    automatic int at = edge_now - 1;
    note_counts(at);
    if (dut.rst_sync_n !== 1'b1) $fdisplay(log_file, "R %0d", at);
    if (dut.u_receiver.count_early) $fdisplay(log_file, "E %0d 0", at);
    if (dut.u_receiver.count_malformed) $fdisplay(log_file, "E %0d 1", at);
    if (dut.u_report.drop_read || (dut.u_report.read_request && dut.u_report.read_wait && !dut.u_report.read_done))
      $fdisplay(log_file, "E %0d 2", at);
    if (dut.u_report.drop_status) $fdisplay(log_file, "E %0d 3", at);
    if (dut.u_report.read_request) begin
      $fdisplay(log_file, "H %0d %02h", at, dut.u_report.read_addr);
      if (!dut.u_report.read_wait || dut.u_report.read_done)
        $fdisplay(log_file, "T %0d %02h %04h", at, dut.u_report.read_addr, dut.u_report.read_data);
    end
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) $fdisplay(log_file, "W %0d %08h %0d", at, rpt_data, rpt_last);
  end

  // the region's own edges
  always @(posedge dut.acq_clk) begin
    automatic int at = edge_now - 1;
    if (dut.acq_rst_n !== 1'b1) $fdisplay(log_file, "Z %0d", at);
    else begin
      // a report is lost when the FIFO drops it, or when a newer one takes its place before its grant
      if ((dut.u_acq.u_report.pk_req && dut.u_acq.u_report.pk_drop && !dut.u_acq.u_report.pk_grant)
          || (dut.u_acq.u_report.load && dut.u_acq.u_report.pk_req && !dut.u_acq.u_report.pk_drop))
        $fdisplay(log_file, "E %0d 4", at);
      if (dut.u_acq.u_report.done) $fdisplay(log_file, "E %0d 5", at);
      if (dut.u_acq.u_report.load) $fdisplay(log_file, "P %0d", at);
      if (dut.u_acq.u_report.pk_req && dut.u_acq.u_report.pk_grant) $fdisplay(log_file, "G %0d", at);
      if (dut.u_acq.u_report.pk_valid && dut.u_acq.u_report.pk_last) $fdisplay(log_file, "L %0d", at);
    end
  end

  initial begin
    if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("rows=%d", n_stim) || n_stim <= 0 || n_stim > STIM_MAX) begin
      $display("COUNTS FAIL no +stim, +log or +rows");
      $finish;
    end
    $readmemh(stim_path, stim);
    log_file = $fopen(log_path, "w");
    for (int i = 0; i < 6; i++) seen[i] = 'x;
    clamp_seen = 1'bx;

    // edge 0 takes the inputs driven at time 0
    for (int i = 0; i < n_stim; i++) begin
      for (int j = 0; j < int'(stim[i][39:24]); j++) begin
        if (edge_now > 0) @(negedge clk);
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
    $display("COUNTS DONE %0d edges", edge_now);
    $finish;
  end

endmodule
