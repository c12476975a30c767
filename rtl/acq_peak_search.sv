module acq_peak_search (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [7:0]       start_mask,
  input  logic [2:0]       start_steps_m1,
  input  logic             result_wanted,

  output logic             mem_read,
  output logic [7:0]       mem_addr,
  input  logic [63:0]      mem_rdata,

  output logic             done,
  output logic [2:0]       steps_m1,
  output logic [3:0][31:0] peak_power,
  output logic [3:0][2:0]  peak_step,
  output logic [3:0][5:0]  peak_beam
);

  logic             busy;
  logic             waiting;
  logic [7:0]       waiting_mask;
  logic [2:0]       waiting_steps_m1;
  logic             launch;
  logic [8:0]       count;
  logic [8:0]       done_count;
  logic [7:0]       mask;
  logic [2:0]       valid;
  logic [7:0]       candidate_addr;
  logic [63:0]      candidate_data;
  logic [3:0][40:0] entry;
  logic [3:0][40:0] entry_next;
  logic [40:0]      low;
  logic [40:0]      high;
  logic [3:0]       low_above;
  logic [3:0]       high_above;
  logic             high_over_low;
  logic [2:0]       low_rank;
  logic [2:0]       high_rank;

  // word counter, 32 words a step
  // the count runs on past the last word because the steering control
  // expects the result exactly 32 * S + 16 edges after the last group
  assign done_count = {steps_m1 + 4'd1, 5'd0} + 9'd10;
  assign done = busy && count == done_count;
  assign mem_read = busy && !count[8] && count[7:5] <= steps_m1 && mask[count[7:5]];
  assign mem_addr = count[7:0];

  // A frame that completes while the search before it runs, or while that search's result waits for the
  // report, waits here and starts once the result has been taken. Frames complete at least 256 edges apart,
  // so at most one waits.
  assign launch = (start || waiting) && (!busy || done) && !result_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waiting_mask <= '0;
      waiting_steps_m1 <= '0;
    end else if (start && !(launch && !waiting)) begin
      waiting <= 1'b1;
      waiting_mask <= start_mask;
      waiting_steps_m1 <= start_steps_m1;
    end else if (launch) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      mask <= '0;
      steps_m1 <= '0;
    end else if (launch) begin
      busy <= 1'b1;
      count <= '0;
      mask <= waiting ? waiting_mask : start_mask;
      steps_m1 <= waiting ? waiting_steps_m1 : start_steps_m1;
    end else if (busy) begin
      busy <= !done;
      count <= count + 9'd1;
    end
  end

  // read data arrives two edges after the address, and the bank's word is registered once more ahead of the
  // compare, because the bank select would otherwise lead the ranking
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], mem_read};
    end
  end

  // The count steps by one on every edge of a search, so a candidate's address is the count three edges
  // back; a candidate of the edges after a start is never valid.
  assign candidate_addr = count[7:0] - 8'd3;

  always_ff @(posedge clk) begin
    candidate_data <= mem_rdata;
  end

  // candidates of one word, bits 31:0 ahead of 63:32
  assign low = {candidate_data[31:0], candidate_addr[7:5],
                candidate_addr[4], candidate_addr[3:2], 1'b0, candidate_addr[1:0]};
  assign high = {candidate_data[63:32], candidate_addr[7:5],
                 candidate_addr[4], candidate_addr[3:2], 1'b1, candidate_addr[1:0]};

  // both candidates go in at once, each ranked against the list and the other
  for (genvar j = 0; j < 4; j++) begin : g_compare
    assign low_above[j] = valid[2] && low[40:9] > entry[j][40:9];
    assign high_above[j] = valid[2] && high[40:9] > entry[j][40:9];
  end

  assign high_over_low = valid[2] && high[40:9] > low[40:9];

  always_comb begin
    low_rank = {2'd0, high_over_low};
    high_rank = {2'd0, !high_over_low};
    for (int j = 0; j < 4; j++) begin
      low_rank = low_rank + {2'd0, !low_above[j]};
      high_rank = high_rank + {2'd0, !high_above[j]};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        keep;
    logic        move_one;
    logic        move_two;
    logic [40:0] from_one;
    logic [40:0] from_two;

    assign keep = !low_above[i] && !high_above[i];

    if (i >= 1) begin : g_one
      assign move_one = low_above[i-1] ^ high_above[i-1];
      assign from_one = entry[i-1];
    end else begin : g_no_one
      assign move_one = 1'b0;
      assign from_one = '0;
    end

    if (i >= 2) begin : g_two
      assign move_two = low_above[i-2] && high_above[i-2];
      assign from_two = entry[i-2];
    end else begin : g_no_two
      assign move_two = 1'b0;
      assign from_two = '0;
    end

    assign entry_next[i] = ({41{keep}} & entry[i]) |
                           ({41{move_one}} & from_one) |
                           ({41{move_two}} & from_two) |
                           ({41{low_rank == 3'(i)}} & low) |
                           ({41{high_rank == 3'(i)}} & high);

    assign peak_power[i] = entry[i][40:9];
    assign peak_step[i] = entry[i][8:6];
    assign peak_beam[i] = entry[i][5:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      entry <= '0;
    end else begin
      entry <= entry_next;
    end
  end

endmodule
