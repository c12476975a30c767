module top_track_loop import bsp_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arm,
  input  logic        restart,
  input  logic        trk_valid,
  input  logic [95:0] trk_data,
  input  logic [15:0] kp,
  input  logic [15:0] ki,

  output logic        update_valid,
  output logic [15:0] delta_az,
  output logic [15:0] delta_el,
  output logic [15:0] err_az,
  output logic [15:0] err_el
);

  // sequence steps, counted from the tracked sample
  localparam logic [5:0] AZ_DIVIDE = 6'd6;
  localparam logic [5:0] AZ_RESULT = 6'd22;
  localparam logic [5:0] EL_DIVIDE = 6'd25;
  localparam logic [5:0] EL_RESULT = 6'd41;
  localparam logic [5:0] ISSUE = 6'd50;

  logic               armed;
  logic               start;
  logic [5:0]         phase;
  logic [5:0]         phase_next;
  logic               armed_next;
  logic [8:0]         select;
  logic [8:0]         select_next;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product_full;
  logic signed [31:0] product;
  logic signed [32:0] accum;
  logic [31:0]        denom;
  logic [31:0]        remainder;
  logic [14:0]        quotient;
  logic               negative;
  logic               saturate;
  logic               zero;
  logic [15:0]        error_az;
  logic [15:0]        error_el;
  logic [15:0]        kp_held;
  logic [15:0]        ki_held;
  logic signed [31:0] integ_az;
  logic signed [31:0] integ_el;

  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] daz_i;
  logic signed [15:0] daz_q;
  logic signed [15:0] del_i;
  logic signed [15:0] del_q;
  logic [31:0]        magnitude;
  logic [32:0]        doubled;
  logic [32:0]        minuend;
  logic [33:0]        difference;
  logic               fits;
  logic [15:0]        ratio;
  logic [15:0]        error;
  logic signed [31:0] integ_sel;
  logic signed [32:0] integ_sum;
  logic signed [31:0] integ_next;

  assign sum_i = trk_data[95:80];
  assign sum_q = trk_data[79:64];
  assign daz_i = trk_data[63:48];
  assign daz_q = trk_data[47:32];
  assign del_i = trk_data[31:16];
  assign del_q = trk_data[15:0];

  // shared multiplier, one product per cycle; the operand selects are decoded from the next phase and
  // registered, so that the phase decode stays off the multiplier's path
  always_comb begin
    select_next = '0;
    case (phase_next)
      6'd2: select_next[0] = 1'b1;
      6'd3: select_next[1] = 1'b1;
      6'd4: select_next[2] = 1'b1;
      6'd22: select_next[3] = 1'b1;
      6'd23: select_next[4] = 1'b1;
      6'd42: select_next[5] = 1'b1;
      6'd43: select_next[6] = 1'b1;
      6'd44: select_next[7] = 1'b1;
      6'd45: select_next[8] = 1'b1;
      default: ;
    endcase
  end

  always_comb begin
    operand_a = 17'(sum_i);
    operand_b = 17'(sum_i);
    case (1'b1)
      select[0]: begin
        operand_a = 17'(sum_q);
        operand_b = 17'(sum_q);
      end
      select[1]: operand_a = 17'(daz_i);
      select[2]: begin
        operand_a = 17'(daz_q);
        operand_b = 17'(sum_q);
      end
      select[3]: operand_a = 17'(del_i);
      select[4]: begin
        operand_a = 17'(del_q);
        operand_b = 17'(sum_q);
      end
      select[5]: begin
        operand_a = signed'({1'b0, ki_held});
        operand_b = 17'(signed'(error_az));
      end
      select[7]: begin
        operand_a = signed'({1'b0, ki_held});
        operand_b = 17'(signed'(error_el));
      end
      select[6]: begin
        operand_a = signed'({1'b0, kp_held});
        operand_b = 17'(signed'(error_az));
      end
      select[8]: begin
        operand_a = signed'({1'b0, kp_held});
        operand_b = 17'(signed'(error_el));
      end
      default: ;
    endcase
  end

  assign product_full = operand_a * operand_b;

  // divider step
  assign magnitude = accum[32] ? 32'(-accum) : accum[31:0];
  assign doubled = {remainder, 1'b0};

  // the setup step compares the magnitude itself, for saturation
  assign minuend = (phase == AZ_DIVIDE || phase == EL_DIVIDE) ? {1'b0, magnitude} : doubled;
  assign difference = {1'b0, minuend} - {2'b00, denom};
  assign fits = ~difference[33];
  assign ratio = zero ? 16'd0 : (saturate ? 16'd32767 : {1'b0, quotient});
  assign error = negative ? -ratio : ratio;

  // integrator update and control sum share one adder
  assign integ_sel = (phase == 6'd43 || phase == 6'd44) ? integ_az : integ_el;
  assign integ_sum = 33'(integ_sel) + 33'(product);
  assign integ_next = (integ_sum[32] != integ_sum[31]) ? {integ_sum[32], {31{~integ_sum[32]}}} : integ_sum[31:0];

  assign start = armed & trk_valid & (phase == 6'd0);

  always_comb begin
    armed_next = armed;
    phase_next = phase;
    if (restart) begin
      armed_next = 1'b0;
      phase_next = '0;
    end else begin
      if (arm) begin
        armed_next = 1'b1;
      end else if (start) begin
        armed_next = 1'b0;
      end
      if (phase == ISSUE) begin
        phase_next = '0;
      end else if (phase != 6'd0 || start) begin
        phase_next = phase + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      phase <= '0;
      select <= '0;
    end else begin
      armed <= armed_next;
      phase <= phase_next;
      select <= select_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      accum <= '0;
      denom <= '0;
      remainder <= '0;
      quotient <= '0;
      negative <= 1'b0;
      saturate <= 1'b0;
      zero <= 1'b0;
      error_az <= '0;
      error_el <= '0;
    end else begin
      product <= product_full[31:0];
      case (phase)
        6'd2, 6'd23: accum <= 33'(product);
        6'd3, 6'd5, 6'd24: accum <= accum + 33'(product);
        6'd4: begin
          denom <= accum[31:0];
          accum <= 33'(product);
        end
        AZ_DIVIDE, EL_DIVIDE: begin
          remainder <= magnitude;
          quotient <= '0;
          negative <= accum[32];
          saturate <= fits;
          zero <= denom == 32'd0;
        end
        AZ_RESULT: error_az <= error;
        EL_RESULT: error_el <= error;
        default: ;
      endcase
      if ((phase > AZ_DIVIDE && phase < AZ_RESULT) || (phase > EL_DIVIDE && phase < EL_RESULT)) begin
        if (fits) begin
          remainder <= difference[31:0];
        end else begin
          remainder <= doubled[31:0];
        end
        quotient <= {quotient[13:0], fits};
      end
    end
  end

  // Both gains are taken at one edge, the one before the first gain product, so that a write during
  // the four products never gives one update an old and a new gain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_held <= '0;
      ki_held <= '0;
    end else if (phase == 6'd41) begin
      kp_held <= kp;
      ki_held <= ki;
    end
  end

  // loop filter, one axis per two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_az <= '0;
      integ_el <= '0;
      delta_az <= '0;
      delta_el <= '0;
      err_az <= '0;
      err_el <= '0;
    end else if (restart) begin
      integ_az <= '0;
      integ_el <= '0;
    end else begin
      case (phase)
        6'd43: integ_az <= integ_next;
        6'd44: delta_az <= integ_sum[30:15];
        6'd45: integ_el <= integ_next;
        6'd46: delta_el <= integ_sum[30:15];
        ISSUE: begin
          err_az <= error_az;
          err_el <= error_el;
        end
        default: ;
      endcase
    end
  end

  assign update_valid = phase == ISSUE;

endmodule
