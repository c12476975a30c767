// The input stage and its mutant side by side on the same inputs, every output compared at every edge. With
// SPACED set, sample words are assumed never to arrive on consecutive edges, which the interface manual's rule
// for the partition (words at least SL cycles apart) implies. read_page_next comes from the page controller
// and is left free, which covers every value that the partition can give it.
module input_stage_pair
  import bsp_pkg::*;
#(
  parameter bit SPACED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [15:0] smp_data,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        steer_valid,
  input  logic [15:0] steer_az,
  input  logic [15:0] steer_el,
  input  logic        read_page_next
);

  localparam int OUT_BITS = 89 + 3 * SLOT_BITS;

  logic [OUT_BITS-1:0] design_out;
  logic [OUT_BITS-1:0] mutant_out;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                 reset_n_q;
    logic [1:0]           part_id_q;
    logic                 cfg_valid_q;
    logic [7:0]           cfg_addr_q;
    logic [15:0]          cfg_data_q;
    logic                 steer_valid_q;
    logic [15:0]          steer_az_q;
    logic [15:0]          steer_el_q;
    logic                 read_en;
    logic [7:0]           read_addr;
    logic [15:0]          operand;
    logic [SLOT_BITS-1:0] weight_slot;
    logic                 mac_valid;
    logic                 mac_first;
    logic [SLOT_BITS-1:0] mac_slot;
    logic                 beam_load;
    logic [SLOT_BITS-1:0] beam_load_slot;
    logic [OUT_BITS-1:0]  outputs;

    assign outputs = {reset_n_q, part_id_q, cfg_valid_q, cfg_addr_q, cfg_data_q, steer_valid_q, steer_az_q,
                      steer_el_q, read_en, read_addr, operand, weight_slot, mac_valid, mac_first, mac_slot,
                      beam_load, beam_load_slot};
  end

  bf_input_stage u_design (
    .clk, .rst_n, .part_id, .smp_valid, .smp_first, .smp_last, .smp_data, .cfg_valid, .cfg_addr, .cfg_data,
    .steer_valid, .steer_az, .steer_el, .read_page_next,
    .reset_n_q(g_copy[0].reset_n_q), .part_id_q(g_copy[0].part_id_q), .cfg_valid_q(g_copy[0].cfg_valid_q),
    .cfg_addr_q(g_copy[0].cfg_addr_q), .cfg_data_q(g_copy[0].cfg_data_q), .steer_valid_q(g_copy[0].steer_valid_q),
    .steer_az_q(g_copy[0].steer_az_q), .steer_el_q(g_copy[0].steer_el_q), .read_en(g_copy[0].read_en),
    .read_addr(g_copy[0].read_addr), .operand(g_copy[0].operand), .weight_slot(g_copy[0].weight_slot),
    .mac_valid(g_copy[0].mac_valid), .mac_first(g_copy[0].mac_first), .mac_slot(g_copy[0].mac_slot),
    .beam_load(g_copy[0].beam_load), .beam_load_slot(g_copy[0].beam_load_slot)
  );

  bf_input_stage_mutant u_mutant (
    .clk, .rst_n, .part_id, .smp_valid, .smp_first, .smp_last, .smp_data, .cfg_valid, .cfg_addr, .cfg_data,
    .steer_valid, .steer_az, .steer_el, .read_page_next,
    .reset_n_q(g_copy[1].reset_n_q), .part_id_q(g_copy[1].part_id_q), .cfg_valid_q(g_copy[1].cfg_valid_q),
    .cfg_addr_q(g_copy[1].cfg_addr_q), .cfg_data_q(g_copy[1].cfg_data_q), .steer_valid_q(g_copy[1].steer_valid_q),
    .steer_az_q(g_copy[1].steer_az_q), .steer_el_q(g_copy[1].steer_el_q), .read_en(g_copy[1].read_en),
    .read_addr(g_copy[1].read_addr), .operand(g_copy[1].operand), .weight_slot(g_copy[1].weight_slot),
    .mac_valid(g_copy[1].mac_valid), .mac_first(g_copy[1].mac_first), .mac_slot(g_copy[1].mac_slot),
    .beam_load(g_copy[1].beam_load), .beam_load_slot(g_copy[1].beam_load_slot)
  );

  assign design_out = g_copy[0].outputs;
  assign mutant_out = g_copy[1].outputs;

  // sample words never on consecutive edges
  logic word_before = 1'b0;

  always_ff @(posedge clk) begin
    word_before <= smp_valid;
  end

  always_comb begin
    if (SPACED && word_before) assume (!smp_valid);
    assert (design_out == mutant_out);
  end

endmodule
