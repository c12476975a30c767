module top_acq_power import bsp_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_on,
  input  logic test_mode,

  output logic clock_enable,
  output logic region_rst_n,
  output logic acq_on,
  output logic clamp_release,
  output logic acq_clamp
);

  logic [3:0] count;

  // off, region reset for 16 edges, on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      region_rst_n <= 1'b0;
      acq_on <= 1'b0;
      count <= '0;
    end else if (!clock_enable) begin
      clock_enable <= pwr_on;
    end else if (!region_rst_n) begin
      count <= count + 4'd1;
      region_rst_n <= &count;
    end else if (!acq_on) begin
      acq_on <= 1'b1;
    end else if (!pwr_on) begin
      clock_enable <= 1'b0;
      region_rst_n <= 1'b0;
      acq_on <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_clamp <= 1'b1;
    end else begin
      acq_clamp <= ~acq_on;
    end
  end

  // Scan test runs with VDD_ACQ on, so test mode releases the clamps and chains 6 and 7 reach their pins.
  // The asynchronous request then reaches nothing but its synchronizer.
  assign clamp_release = test_mode | acq_on;

endmodule
