module top_acq_feed import bsp_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             acq_on,

  input  logic             pwr_valid,
  input  logic [3:0]       pwr_beam,
  input  logic [3:0][31:0] pwr_data,

  input  logic             tag_integrate,
  input  logic             tag_first,
  input  logic             tag_frame_last,
  input  logic [2:0]       tag_step,
  input  logic [2:0]       tag_steps_m1,

  output logic             pw_valid,
  output logic [3:0]       pw_beam,
  output logic [127:0]     pw_data,
  output logic             pw_integrate,
  output logic [2:0]       pw_step,
  output logic             pw_first,
  output logic             pw_frame_last,
  output logic [2:0]       pw_steps_m1
);

  logic             rep_valid;
  logic [3:0]       rep_beam;
  logic [3:0][31:0] rep_data;

  // power repeater registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_beam <= '0;
      rep_data <= '0;
    end else begin
      rep_valid <= pwr_valid;
      rep_beam <= pwr_beam;
      rep_data <= pwr_data;
    end
  end

  // region input register; tags change with beam 0 of the next vector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      pw_beam <= '0;
      pw_data <= '0;
      pw_integrate <= 1'b0;
      pw_step <= '0;
      pw_first <= 1'b0;
      pw_frame_last <= 1'b0;
      pw_steps_m1 <= '0;
    end else begin
      pw_valid <= rep_valid & acq_on;
      pw_beam <= rep_beam;
      pw_data <= rep_data;
      if (rep_valid && rep_beam == 4'd0) begin
        pw_integrate <= tag_integrate;
        pw_step <= tag_step;
        pw_first <= tag_first;
        pw_frame_last <= tag_frame_last;
        pw_steps_m1 <= tag_steps_m1;
      end
    end
  end

endmodule
