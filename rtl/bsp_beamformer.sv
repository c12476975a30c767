module bsp_beamformer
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
  input  logic                 wgt_swap,
  output logic                 wgt_ready,

  output logic                 beam_valid,
  output logic [SLOT_BITS-1:0] beam_slot,
  output logic [BEAM_BITS-1:0] beam_data,

  output logic                 pwr_valid,
  output logic [3:0]           pwr_beam,
  output logic [31:0]          pwr_data,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  logic                 reset_n_q;
  logic [1:0]           part_id_q;
  logic                 cfg_valid_q;
  logic [7:0]           cfg_addr_q;
  logic [15:0]          cfg_data_q;
  logic                 steer_valid_q;
  logic [15:0]          steer_az_q;
  logic [15:0]          steer_el_q;

  logic                 read_page_next;
  logic                 write_page;
  logic                 build_start;
  logic                 build_busy;
  logic                 build_done;

  logic                 read_en;
  logic [7:0]           read_addr;
  logic [31:0]          read_data [2];
  logic                 write_en;
  logic [7:0]           write_addr;
  logic [31:0]          write_data [2];

  logic [15:0]          operand;
  logic [SLOT_BITS-1:0] weight_slot;
  logic                 mac_valid;
  logic                 mac_first;
  logic [SLOT_BITS-1:0] mac_slot;
  logic                 beam_load;
  logic [SLOT_BITS-1:0] beam_load_slot;
  logic [BEAM_BITS-1:0] beam_next;

  logic                 power_valid;
  logic [3:0]           power_beam;
  logic [31:0]          power_sum;

  // chains are stitched after synthesis
  assign scan_out = '0;

  bf_input_stage u_input_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_id        (part_id),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_data       (smp_data),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .steer_valid    (steer_valid),
    .steer_az       (steer_az),
    .steer_el       (steer_el),
    .read_page_next (read_page_next),
    .reset_n_q      (reset_n_q),
    .part_id_q      (part_id_q),
    .cfg_valid_q    (cfg_valid_q),
    .cfg_addr_q     (cfg_addr_q),
    .cfg_data_q     (cfg_data_q),
    .steer_valid_q  (steer_valid_q),
    .steer_az_q     (steer_az_q),
    .steer_el_q     (steer_el_q),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .operand        (operand),
    .weight_slot    (weight_slot),
    .mac_valid      (mac_valid),
    .mac_first      (mac_first),
    .mac_slot       (mac_slot),
    .beam_load      (beam_load),
    .beam_load_slot (beam_load_slot)
  );

  bf_page_ctrl u_page_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n_q      (reset_n_q),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .wgt_swap       (wgt_swap),
    .steer_valid_q  (steer_valid_q),
    .build_busy     (build_busy),
    .build_done     (build_done),
    .read_page_next (read_page_next),
    .write_page     (write_page),
    .build_start    (build_start),
    .wgt_ready      (wgt_ready)
  );

  bf_weight_gen u_weight_gen (
    .clk          (clk),
    .reset_n_q    (reset_n_q),
    .part_id_q    (part_id_q),
    .cfg_valid_q  (cfg_valid_q),
    .cfg_addr_q   (cfg_addr_q),
    .cfg_data_q   (cfg_data_q),
    .steer_az_q   (steer_az_q),
    .steer_el_q   (steer_el_q),
    .build_start  (build_start),
    .write_page   (write_page),
    .build_busy   (build_busy),
    .build_done   (build_done),
    .write_en     (write_en),
    .write_addr   (write_addr),
    .write_data_0 (write_data[0]),
    .write_data_1 (write_data[1])
  );

  // weight memories: memory 0 serves the first half of the units
  bsp_sram_2p_256x32 u_weight_mem_0 (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[0]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[0])
  );

  bsp_sram_2p_256x32 u_weight_mem_1 (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[1]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data[1])
  );

  // port a writes the shadow page only; the page bit is known once the registered reset has been low,
  // so the check waits for the reset pin as well, which is low from the start of any reset
  always_ff @(posedge clk) begin
    if (rst_n && reset_n_q && write_en && read_en) begin
      assert (write_addr[7] != read_addr[7]);
    end
  end

  for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : g_unit
    logic [15:0] weight;

    if (MAC_UNITS == 4) begin : g_four
      assign weight = read_data[unit / 2][16 * (unit % 2) +: 16];
    end else begin : g_two
      assign weight = weight_slot[0] ? read_data[unit][31:16] : read_data[unit][15:0];
    end

    bf_mac_unit u_mac_unit (
      .clk        (clk),
      .operand    (operand),
      .weight     (weight),
      .accumulate (mac_valid),
      .clear      (mac_first),
      .slot       (mac_slot),
      .beam_slot  (beam_load_slot),
      .beam       (beam_next[32 * unit +: 32])
    );
  end

  bf_detector u_detector (
    .clk         (clk),
    .reset_n_q   (reset_n_q),
    .beam_valid  (beam_valid),
    .beam_slot   (beam_slot),
    .beam_data   (beam_data),
    .power_valid (power_valid),
    .power_beam  (power_beam),
    .power_sum   (power_sum)
  );

  bf_output_regs u_output_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .beam_load      (beam_load),
    .beam_load_slot (beam_load_slot),
    .beam_next      (beam_next),
    .power_valid    (power_valid),
    .power_beam     (power_beam),
    .power_sum      (power_sum),
    .beam_valid     (beam_valid),
    .beam_slot      (beam_slot),
    .beam_data      (beam_data),
    .pwr_valid      (pwr_valid),
    .pwr_beam       (pwr_beam),
    .pwr_data       (pwr_data)
  );

endmodule
