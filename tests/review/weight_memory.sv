// Stand-in for the weight memory macro with fixed contents, so that every beam is known in advance.
// Port A must stay idle: the bench sends no steering, so no rebuild writes the shadow page.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // memory 1 of the partition holds other words than memory 0
  string path;
  int index;
  logic [31:0] read_q;

  initial begin
    path = $sformatf("%m");
    index = 0;
    for (int i = 0; i + 13 < path.len(); i++) begin
      if (path.substr(i, i + 13) == "u_weight_mem_1") index = 1;
    end
  end

  assign A_DOUT = '0;
  assign B_DOUT = read_q;

  always @(posedge B_CLK) begin
    if (B_MEN === 1'b1 && B_REN === 1'b1) begin
      read_q <= $isunknown(B_ADDR) ? 'x : slot_order_words::word(index, B_ADDR);
    end else if (B_MEN !== 1'b0 || B_REN !== 1'b0) begin
      read_q <= 'x;
    end
  end

  always @(posedge A_CLK) begin
    if (A_MEN !== 1'b0 && A_WEN !== 1'b0 && slot_order_words::checking) begin
      $display("SLOTS FAIL weight memory %0d written at address %h", index, A_ADDR);
      $error("write");
    end
  end

endmodule
