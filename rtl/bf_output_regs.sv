module bf_output_regs
  import bsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beam_load,
  input  logic [SLOT_BITS-1:0] beam_load_slot,
  input  logic [BEAM_BITS-1:0] beam_next,

  input  logic                 power_valid,
  input  logic [3:0]           power_beam,
  input  logic [31:0]          power_sum,

  output logic                 beam_valid,
  output logic [SLOT_BITS-1:0] beam_slot,
  output logic [BEAM_BITS-1:0] beam_data,
  output logic                 pwr_valid,
  output logic [3:0]           pwr_beam,
  output logic [31:0]          pwr_data
);

  // reset from the pin, so that the valids are low in every cycle in
  // which the registered reset is low
  always_ff @(posedge clk) begin
    beam_valid <= rst_n & beam_load;
    pwr_valid <= rst_n & power_valid;
  end

  // data held between transfers to keep the strip buses quiet
  always_ff @(posedge clk) begin
    if (beam_load) begin
      beam_slot <= beam_load_slot;
      beam_data <= beam_next;
    end
    if (power_valid) begin
      pwr_beam <= power_beam;
      pwr_data <= power_sum;
    end
  end

endmodule
