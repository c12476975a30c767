module acq_region (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pw_valid,
  input  logic [3:0]   pw_beam,
  input  logic [127:0] pw_data,
  input  logic         pw_integrate,
  input  logic [2:0]   pw_step,
  input  logic         pw_first,
  input  logic         pw_frame_last,
  input  logic [2:0]   pw_steps_m1,
  input  logic [4:0]   pwr_shift,
  input  logic [31:0]  threshold,

  output logic         pk_req,
  input  logic         pk_grant,
  input  logic         pk_drop,
  output logic         pk_valid,
  output logic [31:0]  pk_data,
  output logic         pk_last,

  output logic         ho_valid,
  output logic [2:0]   ho_step,
  output logic [5:0]   ho_beam,

  output logic [7:0]   st_peak_drops,
  output logic [7:0]   st_frames,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic             bank;
  logic             frame_done;
  logic [7:0]       frame_mask;
  logic [2:0]       frame_steps_m1;
  logic             integrate_enable;
  logic             integrate_write;
  logic             integrate_read;
  logic [7:0]       integrate_addr;
  logic [63:0]      integrate_wdata;
  logic [63:0]      integrate_rdata;
  logic             search_read;
  logic [7:0]       search_addr;
  logic [63:0]      search_rdata;
  logic [1:0][63:0] bank_rdata;
  logic             search_done;
  logic             search_bank;
  logic             search_bank_read;
  logic             result_wanted;
  logic [2:0]       search_steps_m1;
  logic [3:0][31:0] peak_power;
  logic [3:0][2:0]  peak_step;
  logic [3:0][5:0]  peak_beam;
  logic             unused_scan;

  acq_integrator u_integrator (
    .clk            (clk),
    .rst_n          (rst_n),
    .pw_valid       (pw_valid),
    .pw_beam        (pw_beam),
    .pw_data        (pw_data),
    .pw_integrate   (pw_integrate),
    .pw_step        (pw_step),
    .pw_first       (pw_first),
    .pw_frame_last  (pw_frame_last),
    .pw_steps_m1    (pw_steps_m1),
    .pwr_shift      (pwr_shift),
    .mem_enable     (integrate_enable),
    .mem_write      (integrate_write),
    .mem_read       (integrate_read),
    .mem_addr       (integrate_addr),
    .mem_wdata      (integrate_wdata),
    .mem_rdata      (integrate_rdata),
    .bank           (bank),
    .frame_done     (frame_done),
    .frame_mask     (frame_mask),
    .frame_steps_m1 (frame_steps_m1)
  );

  // one bank integrates while the other is searched
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic integrating;

    assign integrating = bank == 1'(b);

    bsp_sram_1p_256x64 u_sram (
      .clk    (clk),
      .enable (integrating ? integrate_enable : search_read),
      .write  (integrating && integrate_write),
      .read   (integrating ? integrate_read : search_read),
      .addr   (integrating ? integrate_addr : search_addr),
      .wdata  (integrate_wdata),
      .rdata  (bank_rdata[b])
    );
  end

  // A search may read its frame's last word at the edge of the next frame's swap, so its data is taken from
  // the bank that the read went to, two edges back.
  always_ff @(posedge clk) begin
    search_bank <= !bank;
    search_bank_read <= search_bank;
  end

  assign integrate_rdata = bank_rdata[bank];
  assign search_rdata = bank_rdata[search_bank_read];

  acq_peak_search u_search (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (frame_done),
    .start_mask     (frame_mask),
    .start_steps_m1 (frame_steps_m1),
    .result_wanted  (result_wanted),
    .mem_read       (search_read),
    .mem_addr       (search_addr),
    .mem_rdata      (search_rdata),
    .done           (search_done),
    .steps_m1       (search_steps_m1),
    .peak_power     (peak_power),
    .peak_step      (peak_step),
    .peak_beam      (peak_beam)
  );

  acq_peak_report u_report (
    .clk           (clk),
    .rst_n         (rst_n),
    .done          (search_done),
    .steps_m1      (search_steps_m1),
    .peak_power    (peak_power),
    .peak_step     (peak_step),
    .peak_beam     (peak_beam),
    .threshold     (threshold),
    .pk_req        (pk_req),
    .pk_grant      (pk_grant),
    .pk_drop       (pk_drop),
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .pk_last       (pk_last),
    .result_wanted (result_wanted),
    .ho_valid      (ho_valid),
    .ho_step       (ho_step),
    .ho_beam       (ho_beam),
    .st_peak_drops (st_peak_drops),
    .st_frames     (st_frames)
  );

  // chains 6 and 7 are stitched by the flow
  assign scan_out = 2'b00;
  assign unused_scan = ^{scan_en, test_mode, scan_in};

endmodule
