`timescale 1ns/1ps

module slot_order_tb;
  import bsp_pkg::*;

  localparam real PERIOD_NS = 7.407;
  localparam int CHANNELS = 32;
  localparam int OUTPUT_DELAY = 5;
  localparam int PRINT_LIMIT = 20;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  logic [15:0] smp_data = '0;

  wire wgt_ready, beam_valid, pwr_valid;
  wire [SLOT_BITS-1:0] beam_slot;
  wire [BEAM_BITS-1:0] beam_data;
  wire [3:0] pwr_beam;
  wire [31:0] pwr_data;
  wire [3:0] scan_out;

  bsp_beamformer dut (
    .clk(clk), .rst_n(rst_n), .part_id(2'd1),
    .smp_valid(smp_valid), .smp_first(smp_first), .smp_last(smp_last), .smp_data(smp_data),
    .cfg_valid(1'b0), .cfg_addr(8'h00), .cfg_data(16'h0000),
    .steer_valid(1'b0), .steer_az(16'h0000), .steer_el(16'h0000), .wgt_swap(1'b0),
    .wgt_ready(wgt_ready), .beam_valid(beam_valid), .beam_slot(beam_slot), .beam_data(beam_data),
    .pwr_valid(pwr_valid), .pwr_beam(pwr_beam), .pwr_data(pwr_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'h0), .scan_out(scan_out)
  );

  // the edge that the inputs now driven will meet
  int edge_next = 0;
  int errors = 0;
  int beams_checked = 0;
  int vectors_sent = 0;
  int vectors_checked = 0;
  int resets = 0;
  int last_take = -1000;
  int quiet_until = 0;

  // expected output register contents, by edge
  logic [SLOT_BITS-1:0] expect_slot [int];
  logic [BEAM_BITS-1:0] expect_beam [int];

  // the vector that the partition is taking
  bit open = 1'b0;
  logic [15:0] samples [CHANNELS];
  int taken = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= PRINT_LIMIT) $display("SLOTS FAIL %s", what);
  endfunction

  // weight of unit u in slot s for a channel, as the partition reads it from page 0
  function automatic logic [15:0] weight(int unit, int slot, int channel);
    logic [31:0] word;
    if (MAC_UNITS == 4) begin
      word = slot_order_words::word(unit / 2, {1'b0, 5'(channel), 2'(slot)});
      return word[16 * (unit % 2) +: 16];
    end
    word = slot_order_words::word(unit, {1'b0, 5'(channel), 2'(slot >> 1)});
    return slot[0] ? word[31:16] : word[15:0];
  endfunction

  function automatic logic [31:0] beam(int unit, int slot);
    logic signed [21:0] sum_i = '0;
    logic signed [21:0] sum_q = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic signed [7:0] sample_i, sample_q, weight_i, weight_q;
      logic signed [15:0] product_i, product_q;
      logic [15:0] w;
      w = weight(unit, slot, channel);
      {sample_i, sample_q} = samples[channel];
      {weight_i, weight_q} = w;
      product_i = weight_i * sample_i - weight_q * sample_q;
      product_q = weight_i * sample_q + weight_q * sample_i;
      sum_i += 22'(product_i);
      sum_q += 22'(product_q);
    end
    sum_i += 22'sd16;
    sum_q += 22'sd16;
    return {sum_i[20:5], sum_q[20:5]};
  endfunction

  // one edge: drive the inputs that it meets, then look at what it made
  task automatic step(logic reset_n, logic valid, logic first, logic last, logic [15:0] data);
    @(negedge clk);
    rst_n = reset_n;
    smp_valid = valid;
    smp_first = first;
    smp_last = last;
    smp_data = data;

    if (!reset_n) begin
      // what is in flight is lost, and the outputs are free until the pipeline has drained
      open = 1'b0;
      last_take = -1000;
      foreach (expect_slot[at]) if (at >= edge_next) begin
        expect_slot.delete(at);
        expect_beam.delete(at);
      end
      quiet_until = edge_next + 2;
    end else if (valid) begin
      if (edge_next - last_take < SLOTS) fail($sformatf("bench: sample at edge %0d only %0d edges after the last",
                                                       edge_next, edge_next - last_take));
      last_take = edge_next;
      if (first) begin
        open = 1'b1;
        taken = 0;
      end
      if (open) begin
        samples[taken] = data;
        taken++;
        if (last) begin
          open = 1'b0;
          if (taken == CHANNELS) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
              logic [BEAM_BITS-1:0] beams;
              for (int unit = 0; unit < MAC_UNITS; unit++) beams[32 * unit +: 32] = beam(unit, slot);
              expect_slot[edge_next + OUTPUT_DELAY + slot] = SLOT_BITS'(slot);
              expect_beam[edge_next + OUTPUT_DELAY + slot] = beams;
            end
            vectors_checked++;
          end
        end
      end
    end

    @(posedge clk);
    #0.5;
    if (expect_slot.exists(edge_next)) begin
      if (beam_valid !== 1'b1 || beam_slot !== expect_slot[edge_next] || beam_data !== expect_beam[edge_next]) begin
        fail($sformatf("edge %0d: beam_valid %b slot %0d data %h, expected slot %0d data %h", edge_next, beam_valid,
                       beam_slot, beam_data, expect_slot[edge_next], expect_beam[edge_next]));
      end
      beams_checked++;
      expect_slot.delete(edge_next);
      expect_beam.delete(edge_next);
    end else if (edge_next > quiet_until && beam_valid !== 1'b0) begin
      fail($sformatf("edge %0d: beam_valid %b with no beam due (slot %0d data %h)", edge_next, beam_valid, beam_slot,
                     beam_data));
    end
    edge_next++;
  endtask

  task automatic idle(int edges);
    repeat (edges) step(1'b1, 1'b0, 1'b0, 1'b0, 16'h0000);
  endtask

  task automatic reset(int edges);
    resets++;
    repeat (edges) step(1'b0, 1'b0, 1'b0, 1'b0, 16'h0000);
    // the partition takes its first word one edge after its registered reset is released
    step(1'b1, 1'b0, 1'b0, 1'b0, 16'h0000);
  endtask

  // channels first to stop (stop = CHANNELS for a whole vector), each after the given gap
  task automatic vector(int stop = CHANNELS, int extra_gap = 0, bit full_scale = 1'b0);
    vectors_sent++;
    for (int channel = 0; channel < stop; channel++) begin
      logic [15:0] data;
      data = full_scale ? {8'($urandom_range(1) ? 8'h80 : 8'h7f), 8'($urandom_range(1) ? 8'h80 : 8'h7f)}
                        : 16'($urandom);
      step(1'b1, 1'b1, channel == 0, channel == CHANNELS - 1, data);
      idle(SLOTS - 1 + (extra_gap < 0 ? $urandom_range(3) : extra_gap));
    end
  endtask

  // a vector with a reset at the given offset from its first word, held for the given edges
  task automatic vector_reset(int offset, int hold);
    int edges = 0;
    vectors_sent++;
    for (int channel = 0; channel < CHANNELS && edges < offset; channel++) begin
      step(1'b1, 1'b1, channel == 0, channel == CHANNELS - 1, 16'($urandom));
      edges++;
      for (int gap = 0; gap < SLOTS - 1 && edges < offset; gap++) begin
        step(1'b1, 1'b0, 1'b0, 1'b0, 16'h0000);
        edges++;
      end
    end
    while (edges < offset) begin
      idle(1);
      edges++;
    end
    reset(hold);
  endtask

  initial begin
    #40ms;
    $display("SLOTS FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    void'($urandom(7));

    // reset from an unknown start
    smp_valid = 1'bx;
    smp_data = 'x;
    repeat (8) step(1'b0, 1'b0, 1'b0, 1'b0, 16'h0000);
    step(1'b1, 1'b0, 1'b0, 1'b0, 16'h0000);
    slot_order_words::checking = 1'b1;

    // highest legal rate, vector after vector, and full-scale samples
    repeat (4) vector();
    vector(.full_scale(1'b1));
    vector(.full_scale(1'b1));

    // gaps between samples, and idle edges between vectors
    repeat (3) begin
      vector(.extra_gap(-1));
      idle($urandom_range(20));
    end

    // a vector without its last channel, then a whole one that must clear it
    for (int stop = 1; stop < CHANNELS; stop += 5) begin
      vector(.stop(stop));
      vector();
    end

    // a reset at every offset from the first word to the last beam, held for one to three edges
    for (int offset = 0; offset <= CHANNELS * SLOTS + OUTPUT_DELAY + SLOTS + 2; offset += (offset < 16 ? 1 : 7)) begin
      vector_reset(offset, 1 + offset % 3);
      vector();
    end
    for (int offset = CHANNELS * SLOTS - SLOTS; offset <= CHANNELS * SLOTS + OUTPUT_DELAY + SLOTS + 2; offset++) begin
      vector_reset(offset, 1);
      vector();
    end

    // a reset straight after the last beam, then vectors at the highest rate again
    vector();
    reset(2);
    repeat (2) vector();
    idle(OUTPUT_DELAY + SLOTS + 2);

    if (expect_slot.size() != 0) fail($sformatf("%0d beams still expected at the end", expect_slot.size()));
    if (vectors_checked < 50) fail($sformatf("only %0d whole vectors checked", vectors_checked));
    $display("SLOTS %0d vectors sent, %0d whole vectors with %0d beam loads checked, %0d resets", vectors_sent,
             vectors_checked, beams_checked, resets);
    if (errors == 0) $display("SLOTS PASS");
    else begin
      $display("SLOTS FAIL %0d errors", errors);
      $error("slots");
    end
    $finish;
  end

endmodule
