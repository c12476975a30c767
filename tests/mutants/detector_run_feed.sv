module detector_run_feed
  import bsp_pkg::*;
#(
  parameter bit ASSUMED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             acq_on,
  input  logic             pwr_valid,
  input  logic [3:0]       pwr_beam,
  input  logic [2:0][31:0] pwr_data_low,
  input  logic [31:0]      design_data_3,
  input  logic [31:0]      mutant_data_3,
  input  logic             tag_integrate,
  input  logic             tag_first,
  input  logic             tag_frame_last,
  input  logic [2:0]       tag_step,
  input  logic [2:0]       tag_steps_m1,
  input  logic             acq_clk,
  input  logic             acq_rst_n,
  input  logic [4:0]       pwr_shift,
  input  logic [63:0]      mem_rdata
);

  // design and mutant, partition 3's word apart
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic             pw_valid;
    logic [3:0]       pw_beam;
    logic [127:0]     pw_data;
    logic             pw_integrate;
    logic [2:0]       pw_step;
    logic             pw_first;
    logic             pw_frame_last;
    logic [2:0]       pw_steps_m1;
    logic             mem_enable;
    logic             mem_write;
    logic             mem_read;
    logic [7:0]       mem_addr;
    logic [63:0]      mem_wdata;
    logic             bank;
    logic             frame_done;
    logic [7:0]       frame_mask;
    logic [2:0]       frame_steps_m1;
    logic [45:0]      feed_out;
    logic [87:0]      integrator_out;

    top_acq_feed u_feed (
      .clk           (clk),
      .rst_n         (rst_n),
      .acq_on        (acq_on),
      .pwr_valid     (pwr_valid),
      .pwr_beam      (pwr_beam),
      .pwr_data      ({(copy == 0) ? design_data_3 : mutant_data_3, pwr_data_low}),
      .tag_integrate (tag_integrate),
      .tag_first     (tag_first),
      .tag_frame_last (tag_frame_last),
      .tag_step      (tag_step),
      .tag_steps_m1  (tag_steps_m1),
      .pw_valid      (pw_valid),
      .pw_beam       (pw_beam),
      .pw_data       (pw_data),
      .pw_integrate  (pw_integrate),
      .pw_step       (pw_step),
      .pw_first      (pw_first),
      .pw_frame_last (pw_frame_last),
      .pw_steps_m1   (pw_steps_m1)
    );

    // one read word for both, because the banks are written from the integrator's port alone
    acq_integrator u_integrator (
      .clk            (acq_clk),
      .rst_n          (acq_rst_n),
      .pw_valid       (pw_valid),
      .pw_beam        (pw_beam),
      .pw_data        (pw_data),
      .pw_integrate   (pw_integrate),
      .pw_step        (pw_step),
      .pw_first       (pw_first),
      .pw_frame_last  (pw_frame_last),
      .pw_steps_m1    (pw_steps_m1),
      .pwr_shift      (pwr_shift),
      .mem_enable     (mem_enable),
      .mem_write      (mem_write),
      .mem_read       (mem_read),
      .mem_addr       (mem_addr),
      .mem_wdata      (mem_wdata),
      .mem_rdata      (mem_rdata),
      .bank           (bank),
      .frame_done     (frame_done),
      .frame_mask     (frame_mask),
      .frame_steps_m1 (frame_steps_m1)
    );

    assign feed_out = {pw_valid, pw_beam, pw_integrate, pw_step, pw_first, pw_frame_last, pw_steps_m1,
                       pw_valid ? pw_data[127:96] : 32'd0};
    assign integrator_out = {mem_enable, mem_write, mem_read, mem_addr, mem_wdata, bank, frame_done, frame_mask,
                             frame_steps_m1};
  end

  // words apart only without partition 0's pwr_valid
  always_comb begin
    if (ASSUMED && pwr_valid) begin
      assume (design_data_3 == mutant_data_3);
    end
    assert (g_copy[0].feed_out == g_copy[1].feed_out);
    assert (g_copy[0].pw_data[95:0] == g_copy[1].pw_data[95:0]);
    assert (g_copy[0].integrator_out == g_copy[1].integrator_out);
  end

endmodule
