module bf_detector
  import bsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n_q,

  // beams at the output register
  input  logic                 beam_valid,
  input  logic [SLOT_BITS-1:0] beam_slot,
  input  logic [BEAM_BITS-1:0] beam_data,

  output logic                 power_valid,
  output logic [3:0]           power_beam,
  output logic [31:0]          power_sum
);

  localparam int POWER_STEP = 32 / MAC_UNITS;
  localparam int STEP_BITS = $clog2(POWER_STEP);
  localparam int COUNT_BITS = STEP_BITS + 4;
  localparam logic [COUNT_BITS-1:0] LAST_SELECT = COUNT_BITS'(15 * POWER_STEP + 1);

  logic [31:0]           hold [16];
  logic                  run;
  logic [COUNT_BITS-1:0] count;
  logic                  select_valid;
  logic [3:0]            select_beam;
  logic signed [15:0]    select_i;
  logic signed [15:0]    select_q;
  logic                  square_valid;
  logic [3:0]            square_beam;
  logic [30:0]           square_i;
  logic [30:0]           square_q;

  // holding register, beam u * SLOTS + s
  always_ff @(posedge clk) begin
    for (int u = 0; u < MAC_UNITS; u++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (beam_valid && beam_slot == SLOT_BITS'(s)) begin
          hold[u * SLOTS + s] <= beam_data[32 * u +: 32];
        end
      end
    end
  end

  // one beam every POWER_STEP cycles, from the edge after slot 0 leaves
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      run <= 1'b0;
    end else if (beam_valid && beam_slot == '0) begin
      run <= 1'b1;
    end else if (count == LAST_SELECT) begin
      run <= 1'b0;
    end
    count <= (beam_valid && beam_slot == '0) ? '0 : count + COUNT_BITS'(1);
  end

  always_ff @(posedge clk) begin
    select_valid <= reset_n_q & run & (count[STEP_BITS-1:0] == STEP_BITS'(1));
    select_beam <= count[COUNT_BITS-1 -: 4];
    select_i <= hold[count[COUNT_BITS-1 -: 4]][31:16];
    select_q <= hold[count[COUNT_BITS-1 -: 4]][15:0];
  end

  always_ff @(posedge clk) begin
    square_valid <= reset_n_q & select_valid;
    square_beam <= select_beam;
    square_i <= 31'(select_i * select_i);
    square_q <= 31'(select_q * select_q);
  end

  assign power_sum = {1'b0, square_i} + {1'b0, square_q};
  assign power_valid = square_valid;
  assign power_beam = square_beam;

endmodule
