module bf_input_stage
  import bsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           part_id,

  input  logic                 smp_valid,
  input  logic                 smp_first,
  input  logic                 smp_last,
  input  logic [15:0]          smp_data,

  input  logic                 cfg_valid,
  input  logic [7:0]           cfg_addr,
  input  logic [15:0]          cfg_data,

  input  logic                 steer_valid,
  input  logic [15:0]          steer_az,
  input  logic [15:0]          steer_el,

  // page of the next word, from the page controller
  input  logic                 read_page_next,

  output logic                 reset_n_q,
  output logic [1:0]           part_id_q,
  output logic                 cfg_valid_q,
  output logic [7:0]           cfg_addr_q,
  output logic [15:0]          cfg_data_q,
  output logic                 steer_valid_q,
  output logic [15:0]          steer_az_q,
  output logic [15:0]          steer_el_q,

  // weight read, port b
  output logic                 read_en,
  output logic [7:0]           read_addr,

  // mac operands and control
  output logic [15:0]          operand,
  output logic [SLOT_BITS-1:0] weight_slot,
  output logic                 mac_valid,
  output logic                 mac_first,
  output logic [SLOT_BITS-1:0] mac_slot,
  output logic                 beam_load,
  output logic [SLOT_BITS-1:0] beam_load_slot
);

  logic                 sample_first_q;
  logic                 sample_last_q;
  logic [15:0]          sample_data_q;

  logic                 sample_take;
  logic                 address_valid;
  logic [SLOT_BITS-1:0] address_slot;
  logic [4:0]           address_channel;
  logic                 address_page;
  logic                 read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 weight_valid;
  logic                 operand_first;
  logic                 operand_last;
  logic                 mac_last;

  // input register
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    part_id_q <= part_id;
    cfg_valid_q <= rst_n & cfg_valid;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    steer_valid_q <= rst_n & steer_valid;
    if (smp_valid) begin
      sample_first_q <= smp_first;
      sample_last_q <= smp_last;
      sample_data_q <= smp_data;
    end
    // the newest update stays here while it is held
    if (steer_valid) begin
      steer_az_q <= steer_az;
      steer_el_q <= steer_el;
    end
  end

  // slot sequencer: the address of slot 0 is loaded with the sample word
  assign sample_take = rst_n & smp_valid;

  always_ff @(posedge clk) begin
    if (sample_take) begin
      address_valid <= 1'b1;
      address_slot <= '0;
      address_channel <= smp_first ? 5'd0 : address_channel + 5'd1;
      address_page <= read_page_next;
    end else begin
      address_valid <= reset_n_q & address_valid & (address_slot != SLOT_BITS'(SLOTS - 1));
      address_slot <= address_slot + SLOT_BITS'(1);
    end
  end

  // one word holds one slot at U = 4 and two slots at U = 2
  assign read_en = address_valid & ((SLOTS == 4) | ~address_slot[0]);
  assign read_addr = {address_page, address_channel, address_slot[SLOT_BITS-1 -: 2]};

  // slot pipeline
  always_ff @(posedge clk) begin
    read_valid <= reset_n_q & address_valid;
    read_slot <= address_slot;
    weight_valid <= reset_n_q & read_valid;
    weight_slot <= read_slot;
    mac_valid <= reset_n_q & weight_valid;
    mac_slot <= weight_slot;
    mac_first <= operand_first;
    mac_last <= operand_last;
    beam_load <= reset_n_q & mac_valid & mac_last;
    beam_load_slot <= mac_slot;
  end

  // operand register, loaded as the weight of slot 0 is captured
  always_ff @(posedge clk) begin
    if (read_valid && read_slot == '0) begin
      operand <= sample_data_q;
      operand_first <= sample_first_q;
      operand_last <= sample_last_q;
    end
  end

endmodule
