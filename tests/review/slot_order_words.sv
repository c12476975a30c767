package slot_order_words;

  // set once the first reset has been applied, since port A is unknown before it
  bit checking = 1'b0;

  // a fixed word for each memory and address, spread over the whole signed range of both halves
  function automatic logic [31:0] word(int memory, logic [7:0] address);
    logic [31:0] value;
    value = 32'h9e3779b9 * (32'(address) + 32'd1) ^ (memory == 0 ? 32'h5bd1e995 : 32'hc2b2ae35);
    value ^= value >> 15;
    value *= 32'h2c1b3c6d;
    value ^= value >> 12;
    return value;
  endfunction

endpackage
