module bf_page_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_n_q,

  // swap request at the pins, taken with the sample word
  input  logic smp_valid,
  input  logic smp_first,
  input  logic wgt_swap,

  input  logic steer_valid_q,
  input  logic build_busy,
  input  logic build_done,

  output logic read_page_next,
  output logic write_page,
  output logic build_start,
  output logic wgt_ready
);

  logic swap_take;
  logic swap_q;
  logic active_page;
  logic update_held;

  // the swap must reach the slot 0 address of its own word
  assign swap_take = rst_n & smp_valid & smp_first & wgt_swap & wgt_ready;
  assign read_page_next = reset_n_q & (active_page ^ swap_take);
  assign write_page = ~active_page;

  always_ff @(posedge clk) begin
    active_page <= read_page_next;
    swap_q <= swap_take;
  end

  // a held update starts at the edge at which the swap takes effect
  assign build_start = reset_n_q & ((swap_q & (steer_valid_q | update_held)) | (steer_valid_q & ~swap_q & ~build_busy & ~wgt_ready));

  always_ff @(posedge clk) begin
    update_held <= reset_n_q & ~build_start & (update_held | steer_valid_q);
  end

  // reset from the pin, like the other outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_ready <= 1'b0;
    end else if (build_done) begin
      wgt_ready <= 1'b1;
    end else if (swap_q) begin
      wgt_ready <= 1'b0;
    end
  end

endmodule
