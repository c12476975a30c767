module top_tracking import bsp_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      vector_end,
  input  logic [2:0]                origin_x,
  input  logic [2:0]                origin_y,

  input  logic                      beam_valid,
  input  logic [SLOT_BITS-1:0]      beam_slot,
  input  logic [3:0][BEAM_BITS-1:0] beam_data,

  output logic                      trk_valid,
  output logic [95:0]               trk_data
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam int UNIT_BITS = $clog2(MAC_UNITS);

  // the unit of a beam depends on its row only
  function automatic logic [UNIT_BITS-1:0] unit_of(input logic [2:0] y);
    return UNIT_BITS'({y[1:0], 2'b00} >> SLOT_BITS);
  endfunction

  logic                      rep_valid;
  logic [SLOT_BITS-1:0]      rep_slot;
  logic [3:0][1:0][31:0]     rep_rows;
  logic [2:0]                vector_x;
  logic [2:0]                vector_y;
  logic [1:0][2:0]           row_y;
  logic [3:0][1:0][UNIT_BITS-1:0] part_unit;
  logic [3:0][31:0]          cluster;
  logic                      cluster_done;

  logic [17:0]               col0_i;
  logic [17:0]               col0_q;
  logic [17:0]               col1_i;
  logic [17:0]               col1_q;
  logic [17:0]               row0_i;
  logic [17:0]               row0_q;
  logic [17:0]               row1_i;
  logic [17:0]               row1_q;
  logic [17:0]               sum_i;
  logic [17:0]               sum_q;
  logic [17:0]               daz_i;
  logic [17:0]               daz_q;
  logic [17:0]               del_i;
  logic [17:0]               del_q;

  // origin of the vector in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_x <= 3'd3;
      vector_y <= 3'd3;
    end else if (vector_end) begin
      vector_x <= origin_x;
      vector_y <= origin_y;
    end
  end

  assign row_y[0] = vector_y;
  assign row_y[1] = vector_y + 3'd1;

  // Each partition's repeaters take their row select from a copy of their own, loaded at the same edge
  // as vector_y, so that no single register drives selects in both strips.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        part_unit[p][0] <= unit_of(3'd3);
        part_unit[p][1] <= unit_of(3'd4);
      end
    end else if (vector_end) begin
      for (int p = 0; p < 4; p++) begin
        part_unit[p][0] <= unit_of(origin_y);
        part_unit[p][1] <= unit_of(origin_y + 3'd1);
      end
    end
  end

  // beam repeaters keep the two cluster rows of each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_slot <= '0;
      rep_rows <= '0;
    end else begin
      rep_valid <= beam_valid;
      rep_slot <= beam_slot;
      for (int p = 0; p < 4; p++) begin
        for (int r = 0; r < 2; r++) begin
          rep_rows[p][r] <= beam_data[p][part_unit[p][r]*32 +: 32];
        end
      end
    end
  end

  // cluster capture, member j at (cx + j[0], cy + j[1])
  for (genvar j = 0; j < 4; j++) begin : g_member
    logic [2:0]           gx;
    logic [2:0]           gy;
    logic [1:0]           part;
    logic [3:0]           beam;
    logic [SLOT_BITS-1:0] slot;

    assign gx = vector_x + 3'(j % 2);
    assign gy = row_y[j / 2];
    assign part = {gy[2], gx[2]};
    assign beam = {gy[1:0], gx[1:0]};
    assign slot = beam[SLOT_BITS-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cluster[j] <= '0;
      end else if (rep_valid && rep_slot == slot) begin
        cluster[j] <= rep_rows[part][j / 2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_done <= 1'b0;
    end else begin
      cluster_done <= rep_valid && rep_slot == LAST_SLOT;
    end
  end

  // sum and differences, members b00 b01 b10 b11
  assign col0_i = 18'(signed'(cluster[0][31:16])) + 18'(signed'(cluster[2][31:16]));
  assign col0_q = 18'(signed'(cluster[0][15:0])) + 18'(signed'(cluster[2][15:0]));
  assign col1_i = 18'(signed'(cluster[1][31:16])) + 18'(signed'(cluster[3][31:16]));
  assign col1_q = 18'(signed'(cluster[1][15:0])) + 18'(signed'(cluster[3][15:0]));
  assign row0_i = 18'(signed'(cluster[0][31:16])) + 18'(signed'(cluster[1][31:16]));
  assign row0_q = 18'(signed'(cluster[0][15:0])) + 18'(signed'(cluster[1][15:0]));
  assign row1_i = 18'(signed'(cluster[2][31:16])) + 18'(signed'(cluster[3][31:16]));
  assign row1_q = 18'(signed'(cluster[2][15:0])) + 18'(signed'(cluster[3][15:0]));

  assign sum_i = col0_i + col1_i + 18'd2;
  assign sum_q = col0_q + col1_q + 18'd2;
  assign daz_i = col0_i - col1_i + 18'd2;
  assign daz_q = col0_q - col1_q + 18'd2;
  assign del_i = row0_i - row1_i + 18'd2;
  assign del_q = row0_q - row1_q + 18'd2;

  // tracked-sample output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      trk_data <= '0;
    end else begin
      trk_valid <= cluster_done;
      if (cluster_done) begin
        trk_data <= {sum_i[17:2], sum_q[17:2], daz_i[17:2], daz_q[17:2], del_i[17:2], del_q[17:2]};
      end
    end
  end

endmodule
