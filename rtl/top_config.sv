module top_config import bsp_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,

  input  logic        origin_load,
  input  logic [2:0]  origin_x_new,
  input  logic [2:0]  origin_y_new,

  input  logic [6:0]  state_word,
  input  logic [15:0] steer_az,
  input  logic [15:0] steer_el,
  input  logic [15:0] err_az,
  input  logic [15:0] err_el,
  input  logic [15:0] rx_errors,
  input  logic [15:0] rpt_drops,
  input  logic [15:0] acq_status,

  output logic        ctrl_write,
  output logic [1:0]  ctrl,
  output logic        status_write,
  output logic [2:0]  scan_steps,
  output logic [7:0]  dwell,
  output logic [4:0]  pwr_shift,
  output logic [31:0] threshold,
  output logic [15:0] kp,
  output logic [15:0] ki,
  output logic [15:0] scan_az,
  output logic [15:0] scan_el,
  output logic [15:0] scan_daz,
  output logic [15:0] scan_del,
  output logic [15:0] track_az,
  output logic [15:0] track_el,
  output logic [2:0]  origin_x,
  output logic [2:0]  origin_y
);

  logic [31:0][7:0] taper;
  logic [15:0]      spacing_az;
  logic [15:0]      spacing_el;

  // partition registers, kept for read-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taper <= {32{8'hff}};
      spacing_az <= 16'h2000;
      spacing_el <= 16'h4000;
    end else if (cfg_write) begin
      if (cfg_addr[7:5] == 3'b000) begin
        taper[cfg_addr[4:0]] <= cfg_data[7:0];
      end
      if (cfg_addr == 8'h20) begin
        spacing_az <= cfg_data;
      end
      if (cfg_addr == 8'h21) begin
        spacing_el <= cfg_data;
      end
    end
  end

  // top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 2'd0;
      scan_steps <= 3'd0;
      dwell <= 8'd2;
      pwr_shift <= 5'd0;
      threshold <= 32'hffff_0000;
      kp <= 16'd0;
      ki <= 16'd0;
      scan_az <= 16'd0;
      scan_el <= 16'd0;
      scan_daz <= 16'h0800;
      scan_del <= 16'h2000;
      track_az <= 16'd0;
      track_el <= 16'd0;
    end else if (cfg_write) begin
      case (cfg_addr)
        8'h40: begin
          if (cfg_data[1:0] != 2'd3) begin
            ctrl <= cfg_data[1:0];
          end
        end
        8'h41: scan_steps <= cfg_data[2:0];
        8'h42: dwell <= cfg_data[7:0];
        8'h43: pwr_shift <= cfg_data[4:0];
        8'h44: threshold[15:0] <= cfg_data;
        8'h45: threshold[31:16] <= cfg_data;
        8'h46: kp <= cfg_data;
        8'h47: ki <= cfg_data;
        8'h48: scan_az <= cfg_data;
        8'h49: scan_el <= cfg_data;
        8'h4a: scan_daz <= cfg_data;
        8'h4b: scan_del <= cfg_data;
        8'h4c: track_az <= cfg_data;
        8'h4d: track_el <= cfg_data;
        default: ;
      endcase
    end
  end

  // a handover takes precedence over a write in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_x <= 3'd3;
      origin_y <= 3'd3;
    end else if (origin_load) begin
      origin_x <= origin_x_new;
      origin_y <= origin_y_new;
    end else if (cfg_write && cfg_addr == 8'h4e) begin
      origin_x <= (cfg_data[2:0] == 3'd7) ? 3'd6 : cfg_data[2:0];
      origin_y <= (cfg_data[6:4] == 3'd7) ? 3'd6 : cfg_data[6:4];
    end
  end

  // command and status strobes, one cycle after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_write <= 1'b0;
      status_write <= 1'b0;
    end else begin
      ctrl_write <= cfg_write && cfg_addr == 8'h40 && cfg_data[1:0] != 2'd3;
      status_write <= cfg_write && cfg_addr == 8'h4f;
    end
  end

  // read-back
  always_comb begin
    read_data = 16'd0;
    if (read_addr[7:5] == 3'b000) begin
      read_data = {8'd0, taper[read_addr[4:0]]};
    end else begin
      case (read_addr)
        8'h20: read_data = spacing_az;
        8'h21: read_data = spacing_el;
        8'h40: read_data = {14'd0, ctrl};
        8'h41: read_data = {13'd0, scan_steps};
        8'h42: read_data = {8'd0, dwell};
        8'h43: read_data = {11'd0, pwr_shift};
        8'h44: read_data = threshold[15:0];
        8'h45: read_data = threshold[31:16];
        8'h46: read_data = kp;
        8'h47: read_data = ki;
        8'h48: read_data = scan_az;
        8'h49: read_data = scan_el;
        8'h4a: read_data = scan_daz;
        8'h4b: read_data = scan_del;
        8'h4c: read_data = track_az;
        8'h4d: read_data = track_el;
        8'h4e: read_data = {9'd0, origin_y, 1'b0, origin_x};
        8'h60: read_data = {9'd0, state_word};
        8'h61: read_data = steer_az;
        8'h62: read_data = steer_el;
        8'h63: read_data = err_az;
        8'h64: read_data = err_el;
        8'h65: read_data = rx_errors;
        8'h66: read_data = rpt_drops;
        8'h67: read_data = acq_status;
        default: read_data = 16'd0;
      endcase
    end
  end

endmodule
