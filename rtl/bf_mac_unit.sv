module bf_mac_unit
  import bsp_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] operand,
  input  logic [15:0] weight,
  input  logic        accumulate,
  input  logic        clear,
  output logic [31:0] beam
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

  // one accumulator per slot; the ring turns once per slot, so the slot
  // in hand is always at the end of the ring
  always_ff @(posedge clk) begin
    if (accumulate) begin
      acc_i[0] <= (clear ? '0 : acc_i[SLOTS-1]) + ACC_BITS'(product_i);
      acc_q[0] <= (clear ? '0 : acc_q[SLOTS-1]) + ACC_BITS'(product_q);
      for (int s = 1; s < SLOTS; s++) begin
        acc_i[s] <= acc_i[s-1];
        acc_q[s] <= acc_q[s-1];
      end
    end
  end

  // beam of the slot just accumulated
  assign rounded_i = acc_i[0] + ACC_BITS'(16);
  assign rounded_q = acc_q[0] + ACC_BITS'(16);
  assign beam = {rounded_i[20:5], rounded_q[20:5]};

endmodule
