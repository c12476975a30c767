module bf_mac_unit
  import bsp_pkg::*;
(
  input  logic                 clk,
  input  logic [15:0]          operand,
  input  logic [15:0]          weight,
  input  logic                 accumulate,
  input  logic                 clear,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [SLOT_BITS-1:0] beam_slot,
  output logic [31:0]          beam
);

  localparam int ACC_BITS = 22;

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [7:0]  weight_i;
  logic signed [7:0]  weight_q;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic signed [ACC_BITS-1:0] acc_i [SLOTS];
  logic signed [ACC_BITS-1:0] acc_q [SLOTS];
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;
  logic signed [ACC_BITS-1:0] rounded_i;
  logic signed [ACC_BITS-1:0] rounded_q;

  assign sample_i = operand[15:8];
  assign sample_q = operand[7:0];
  assign weight_i = weight[15:8];
  assign weight_q = weight[7:0];

  // complex product
  always_ff @(posedge clk) begin
    product_i <= weight_i * sample_i - weight_q * sample_q;
    product_q <= weight_i * sample_q + weight_q * sample_i;
  end

  // one accumulator per slot, written only in its own slot
  assign sum_i = (clear ? '0 : acc_i[slot]) + ACC_BITS'(product_i);
  assign sum_q = (clear ? '0 : acc_q[slot]) + ACC_BITS'(product_q);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (accumulate && slot == SLOT_BITS'(s)) begin
        acc_i[s] <= sum_i;
        acc_q[s] <= sum_q;
      end
    end
  end

  // beam of the slot that the output register loads
  assign rounded_i = acc_i[beam_slot] + ACC_BITS'(16);
  assign rounded_q = acc_q[beam_slot] + ACC_BITS'(16);
  assign beam = {rounded_i[20:5], rounded_q[20:5]};

endmodule
