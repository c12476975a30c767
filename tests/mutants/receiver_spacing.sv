// The top's receiver with its reset synchronizer, every input free. The partitions take row_smp_valid at each
// edge of clk, and no row may give them sample words at two consecutive edges.
module receiver_spacing
  import bsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic        smp_cfg,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [15:0] smp_data,
  input  logic        steer_valid,
  input  logic [15:0] steer_az,
  input  logic [15:0] steer_el,
  input  logic        wgt_swap
);

  logic             rst_sync_n;
  logic             vector_start;
  logic             vector_end;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [15:0]      cfg_data;
  logic             cfg_read;
  logic [7:0]       cfg_read_addr;
  logic [15:0]      rx_errors;
  logic [1:0]       row_smp_valid;
  logic [1:0]       row_smp_first;
  logic [1:0]       row_smp_last;
  logic [1:0][15:0] row_data;
  logic [1:0]       row_cfg_valid;
  logic [1:0][7:0]  row_cfg_addr;
  logic [1:0]       row_steer_valid;
  logic [1:0][15:0] row_steer_az;
  logic [1:0][15:0] row_steer_el;
  logic [1:0]       row_wgt_swap;

  bsp_reset_sync u_reset_sync (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(rst_sync_n)
  );

  top_receiver u_receiver (
    .clk(clk), .rst_n(rst_sync_n),
    .smp_valid(smp_valid), .smp_cfg(smp_cfg), .smp_first(smp_first), .smp_last(smp_last), .smp_data(smp_data),
    .steer_valid(steer_valid), .steer_az(steer_az), .steer_el(steer_el), .wgt_swap(wgt_swap),
    .vector_start(vector_start), .vector_end(vector_end), .cfg_write(cfg_write), .cfg_addr(cfg_addr),
    .cfg_data(cfg_data), .cfg_read(cfg_read), .cfg_read_addr(cfg_read_addr), .rx_errors(rx_errors),
    .row_smp_valid(row_smp_valid), .row_smp_first(row_smp_first), .row_smp_last(row_smp_last),
    .row_data(row_data), .row_cfg_valid(row_cfg_valid), .row_cfg_addr(row_cfg_addr),
    .row_steer_valid(row_steer_valid), .row_steer_az(row_steer_az), .row_steer_el(row_steer_el),
    .row_wgt_swap(row_wgt_swap)
  );

  // what the partitions took at the last two edges
  logic [1:0] taken = '0;
  logic [1:0] taken_before = '0;

  always_ff @(posedge clk) begin
    taken <= row_smp_valid;
    taken_before <= taken;
  end

  always_comb begin
    assert ((taken & taken_before) == 2'b00);
  end

endmodule
