module detector_run_pair
  import bsp_pkg::*;
#(
  parameter bit UNGATED = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reset_n_q,
  input  logic                 beam_load,
  input  logic [SLOT_BITS-1:0] beam_load_slot,
  input  logic [BEAM_BITS-1:0] beam_next
);

  // design and mutant
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                 power_valid;
    logic [3:0]           power_beam;
    logic [31:0]          power_sum;
    logic                 beam_valid;
    logic [SLOT_BITS-1:0] beam_slot;
    logic [BEAM_BITS-1:0] beam_data;
    logic                 pwr_valid;
    logic [3:0]           pwr_beam;
    logic [31:0]          pwr_data;

    if (copy == 0) begin : g_design
      bf_detector u_detector (
        .clk, .reset_n_q, .beam_valid, .beam_slot, .beam_data, .power_valid, .power_beam, .power_sum
      );
    end else begin : g_mutant
      bf_detector_mutant u_detector (
        .clk, .reset_n_q, .beam_valid, .beam_slot, .beam_data, .power_valid, .power_beam, .power_sum
      );
    end

    bf_output_regs u_output_regs (
      .clk, .rst_n, .beam_load, .beam_load_slot, .beam_next, .power_valid, .power_beam, .power_sum,
      .beam_valid, .beam_slot, .beam_data, .pwr_valid, .pwr_beam, .pwr_data
    );
  end

  // powers compared where the design's pwr_valid is high
  if (!UNGATED) begin : g_gated
    always_comb begin
      assert ({g_copy[0].beam_valid, g_copy[0].beam_slot, g_copy[0].beam_data} ==
              {g_copy[1].beam_valid, g_copy[1].beam_slot, g_copy[1].beam_data});
      if (g_copy[0].pwr_valid) begin
        assert ({g_copy[0].pwr_beam, g_copy[0].pwr_data} == {g_copy[1].pwr_beam, g_copy[1].pwr_data});
      end
    end
  end else begin : g_ungated
    // beam number alone, to keep the multipliers out of the unrolling
    always_comb begin
      assert (g_copy[0].pwr_beam == g_copy[1].pwr_beam);
    end
  end

endmodule
