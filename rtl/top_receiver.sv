module top_receiver import bsp_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             smp_valid,
  input  logic             smp_cfg,
  input  logic             smp_first,
  input  logic             smp_last,
  input  logic [15:0]      smp_data,

  input  logic             steer_valid,
  input  logic [15:0]      steer_az,
  input  logic [15:0]      steer_el,
  input  logic             wgt_swap,

  output logic             vector_start,
  output logic             vector_end,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [15:0]      cfg_data,
  output logic             cfg_read,
  output logic [7:0]       cfg_read_addr,
  output logic [15:0]      rx_errors,

  // row distribution, index 0 north and 1 south
  output logic [1:0]       row_smp_valid,
  output logic [1:0]       row_smp_first,
  output logic [1:0]       row_smp_last,
  output logic [1:0][15:0] row_data,
  output logic [1:0]       row_cfg_valid,
  output logic [1:0][7:0]  row_cfg_addr,
  output logic [1:0]       row_steer_valid,
  output logic [1:0][15:0] row_steer_az,
  output logic [1:0][15:0] row_steer_el,
  output logic [1:0]       row_wgt_swap
);

  localparam int GAP_BITS = SLOT_BITS + 1;
  localparam logic [GAP_BITS-1:0] GAP_FULL = GAP_BITS'(SLOTS);

  logic             in_valid;
  logic             in_cfg;
  logic             in_first;
  logic             in_last;
  logic [15:0]      in_data;

  logic [GAP_BITS-1:0] gap;
  logic             in_vector;
  logic [4:0]       channel;
  logic             header_wait;
  logic [7:0]       header_addr;
  logic [7:0]       early_count;
  logic [7:0]       malformed_count;

  logic             in_sample;
  logic             in_config;
  logic             accept;
  logic             abandon;
  logic             count_early;
  logic             count_malformed;

  // input register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_cfg <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= smp_valid;
      in_cfg <= smp_cfg;
      in_first <= smp_first;
      in_last <= smp_last;
      in_data <= smp_data;
    end
  end

  assign in_sample = in_valid & ~in_cfg;
  assign in_config = in_valid & in_cfg;

  // sample word rules, in order
  always_comb begin
    accept = 1'b0;
    abandon = 1'b0;
    count_early = 1'b0;
    count_malformed = 1'b0;
    if (in_sample) begin
      if (gap < GAP_FULL) begin
        abandon = 1'b1;
        count_early = 1'b1;
      end else if (in_first && in_last) begin
        abandon = 1'b1;
        count_malformed = 1'b1;
      end else if (in_first) begin
        accept = 1'b1;
        count_malformed = in_vector;
      end else if (!in_vector) begin
        count_malformed = 1'b1;
      end else if (in_last != (channel == 5'd31)) begin
        abandon = 1'b1;
        count_malformed = 1'b1;
      end else begin
        accept = 1'b1;
      end
    end
  end

  assign vector_start = accept & in_first;
  assign vector_end = accept & in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= GAP_FULL;
      in_vector <= 1'b0;
      channel <= '0;
    end else begin
      if (accept) begin
        gap <= GAP_BITS'(1);
      end else if (gap != GAP_FULL) begin
        gap <= gap + GAP_BITS'(1);
      end

      if (vector_start) begin
        in_vector <= 1'b1;
        channel <= 5'd1;
      end else if (accept) begin
        in_vector <= ~in_last;
        channel <= channel + 5'd1;
      end else if (abandon) begin
        in_vector <= 1'b0;
      end
    end
  end

  // error counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count <= '0;
      malformed_count <= '0;
    end else begin
      if (count_early && early_count != 8'hff) begin
        early_count <= early_count + 8'd1;
      end
      if (count_malformed && malformed_count != 8'hff) begin
        malformed_count <= malformed_count + 8'd1;
      end
    end
  end

  assign rx_errors = {early_count, malformed_count};

  // configuration packets
  assign cfg_write = in_config & header_wait;
  assign cfg_addr = header_addr;
  assign cfg_data = in_data;
  assign cfg_read = in_config & ~header_wait & in_data[15];
  assign cfg_read_addr = in_data[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_wait <= 1'b0;
      header_addr <= '0;
    end else if (in_config) begin
      if (header_wait) begin
        header_wait <= 1'b0;
      end else if (!in_data[15]) begin
        header_wait <= 1'b1;
        header_addr <= in_data[7:0];
      end
    end
  end

  // row distribution registers; one data register feeds smp_data and cfg_data
  for (genvar r = 0; r < 2; r++) begin : g_row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_smp_valid[r] <= 1'b0;
        row_smp_first[r] <= 1'b0;
        row_smp_last[r] <= 1'b0;
        row_data[r] <= '0;
        row_cfg_valid[r] <= 1'b0;
        row_cfg_addr[r] <= '0;
        row_steer_valid[r] <= 1'b0;
        row_steer_az[r] <= '0;
        row_steer_el[r] <= '0;
        row_wgt_swap[r] <= 1'b0;
      end else begin
        row_smp_valid[r] <= accept;
        row_smp_first[r] <= in_first;
        row_smp_last[r] <= in_last;
        row_data[r] <= in_data;
        row_cfg_valid[r] <= cfg_write;
        row_cfg_addr[r] <= header_addr;
        row_steer_valid[r] <= steer_valid;
        row_steer_az[r] <= steer_az;
        row_steer_el[r] <= steer_el;
        row_wgt_swap[r] <= wgt_swap;
      end
    end
  end

endmodule
