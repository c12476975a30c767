module bf_weight_gen
  import bsp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n_q,
  input  logic [1:0]  part_id_q,

  input  logic        cfg_valid_q,
  input  logic [7:0]  cfg_addr_q,
  input  logic [15:0] cfg_data_q,

  input  logic [15:0] steer_az_q,
  input  logic [15:0] steer_el_q,

  input  logic        build_start,
  input  logic        write_page,
  output logic        build_busy,
  output logic        build_done,

  // port a of both memories
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data_0,
  output logic [31:0] write_data_1
);

  localparam int LANES = 4;
  localparam logic [7:0] LAST_COUNT = 8'd130;

  logic [7:0]  taper [32];
  logic [7:0]  taper_next [32];
  logic [7:0]  taper_ring [32];
  logic [15:0] spacing_az;
  logic [15:0] spacing_el;
  logic [15:0] spacing_az_next;
  logic [15:0] spacing_el_next;

  logic [17:0] column_base;
  logic [17:0] row_base;
  logic [17:0] column_slope [4];
  logic [17:0] row_slope [4];

  logic [7:0]  build_count;
  logic [1:0]  group;
  logic [4:0]  channel;
  logic signed [3:0] x_factor;
  logic signed [2:0] y_factor;

  logic        stage_valid;
  logic [6:0]  stage_addr;
  logic [7:0]  stage_taper;
  logic [7:0]  stage_index [LANES];
  logic        table_valid;
  logic [6:0]  table_addr;
  logic [7:0]  table_taper;
  logic [15:0] lane_weight [LANES];

  // configuration registers; a write taken with the starting word is used
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      taper_next[c] = (cfg_valid_q && cfg_addr_q == 8'(c)) ? cfg_data_q[7:0] : taper[c];
    end
    spacing_az_next = (cfg_valid_q && cfg_addr_q == 8'h20) ? cfg_data_q : spacing_az;
    spacing_el_next = (cfg_valid_q && cfg_addr_q == 8'h21) ? cfg_data_q : spacing_el;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      for (int c = 0; c < 32; c++) begin
        taper[c] <= 8'd255;
      end
      spacing_az <= 16'h2000;
      spacing_el <= 16'h4000;
    end else begin
      taper <= taper_next;
      spacing_az <= spacing_az_next;
      spacing_el <= spacing_el_next;
    end
  end

  // taper latched at the start; it turns by one channel per cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      taper_ring[c] <= build_start ? taper_next[c] : taper_ring[(c + 1) % 32];
    end
  end

  // slopes of the four columns and four rows of the quadrant, mod 2**18
  // slopes and spacings are signed
  assign column_base = {steer_az_q[15], steer_az_q, 1'b0} + (part_id_q[0] ? 18'(int'($signed(spacing_az_next))) : 18'(-7 * int'($signed(spacing_az_next))));
  assign row_base = {steer_el_q[15], steer_el_q, 1'b0} + (part_id_q[1] ? 18'(int'($signed(spacing_el_next))) : 18'(-7 * int'($signed(spacing_el_next))));

  always_ff @(posedge clk) begin
    if (build_start) begin
      for (int i = 0; i < 4; i++) begin
        column_slope[i] <= column_base + 18'(2 * i * int'($signed(spacing_az_next)));
        row_slope[i] <= row_base + 18'(2 * i * int'($signed(spacing_el_next)));
      end
    end
  end

  // rebuild counter: 128 write cycles and a three-stage pipeline
  assign build_done = build_busy & (build_count == LAST_COUNT);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      build_busy <= 1'b0;
    end else if (build_start) begin
      build_busy <= 1'b1;
    end else if (build_done) begin
      build_busy <= 1'b0;
    end
    build_count <= build_start ? 8'd0 : build_count + 8'd1;
  end

  assign group = build_count[6:5];
  assign channel = build_count[4:0];
  assign x_factor = 4'sd7 - 4'(2 * channel[2:0]);
  assign y_factor = 3'sd3 - 3'(2 * channel[4:3]);

  // stage 1: phase and table index of each lane
  always_ff @(posedge clk) begin
    stage_valid <= reset_n_q & build_busy & ~build_count[7];
    stage_addr <= {channel, group};
    stage_taper <= taper_ring[0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  column;
    logic [1:0]  row;
    logic signed [17:0] x_term;
    logic signed [17:0] y_term;
    logic [17:0] phase;
    logic signed [7:0] cos_value;
    logic signed [7:0] sin_value;
    logic signed [16:0] product_i;
    logic signed [16:0] product_q;
    logic signed [16:0] rounded_i;
    logic signed [16:0] rounded_q;

    // lane 2m + h is half h of memory m
    if (MAC_UNITS == 4) begin : g_four
      assign column = group;
      assign row = 2'(lane);
    end else begin : g_two
      assign column = {group[0], 1'(lane % 2)};
      assign row = {1'(lane / 2), group[1]};
    end

    // minus the phase, with the half step of the index rounding
    assign x_term = $signed(column_slope[column]) * x_factor;
    assign y_term = $signed(row_slope[row]) * y_factor;
    assign phase = x_term + y_term + 18'd512;

    always_ff @(posedge clk) begin
      stage_index[lane] <= phase[17:10];
    end

    // stage 2: table
    logic signed [7:0] table_cos;
    logic signed [7:0] table_sin;

    bf_trig_table u_trig_table (
      .index     (stage_index[lane]),
      .cos_value (table_cos),
      .sin_value (table_sin)
    );

    always_ff @(posedge clk) begin
      cos_value <= table_cos;
      sin_value <= table_sin;
    end

    // stage 3: taper

    assign product_i = $signed({1'b0, table_taper}) * cos_value;
    assign product_q = $signed({1'b0, table_taper}) * sin_value;
    assign rounded_i = product_i + 17'sd128;
    assign rounded_q = product_q + 17'sd128;
    assign lane_weight[lane] = {rounded_i[15:8], rounded_q[15:8]};
  end

  always_ff @(posedge clk) begin
    table_valid <= reset_n_q & stage_valid;
    table_addr <= stage_addr;
    table_taper <= stage_taper;
  end

  // write register, port a
  always_ff @(posedge clk) begin
    write_en <= reset_n_q & table_valid;
    write_addr <= {write_page, table_addr};
    write_data_0 <= {lane_weight[1], lane_weight[0]};
    write_data_1 <= {lane_weight[3], lane_weight[2]};
  end

endmodule
