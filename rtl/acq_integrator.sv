module acq_integrator (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pw_valid,
  input  logic [3:0]   pw_beam,
  input  logic [127:0] pw_data,
  input  logic         pw_integrate,
  input  logic [2:0]   pw_step,
  input  logic         pw_first,
  input  logic         pw_frame_last,
  input  logic [2:0]   pw_steps_m1,
  input  logic [4:0]   pwr_shift,

  output logic         mem_enable,
  output logic         mem_write,
  output logic         mem_read,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [63:0]  mem_rdata,

  output logic         bank,
  output logic         frame_done,
  output logic [7:0]   frame_mask,
  output logic [2:0]   frame_steps_m1
);

  logic         started;
  logic         take;
  logic [127:0] power;
  logic [3:0]   beam;
  logic [2:0]   step;
  logic         first;
  logic         last;
  logic [2:0]   steps_m1;
  logic [4:1]   phase;
  logic [7:0]   mask;
  logic [63:0]  addend;
  logic [63:0]  sum;

  // group capture
  assign take = pw_valid && pw_integrate &&
                (started || (pw_step == 3'd0 && pw_first && pw_beam == 4'd0));

  always_ff @(posedge clk) begin
    if (take) begin
      for (int lane = 0; lane < 4; lane++) begin
        power[32*lane +: 32] <= pw_data[32*lane +: 32] >> pwr_shift;
      end
      beam <= pw_beam;
      step <= pw_step;
      first <= pw_first;
      last <= pw_frame_last && pw_beam == 4'd15;
      steps_m1 <= pw_steps_m1;
    end
  end

  // read pair 0, read pair 1, write pair 0, write pair 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      phase <= '0;
    end else begin
      if (take) begin
        started <= 1'b1;
      end
      phase <= {phase[3:1], take};
    end
  end

  // bank port
  assign mem_read = (phase[1] || phase[2]) && !first;
  assign mem_write = phase[3] || phase[4];
  assign mem_enable = mem_read || mem_write;
  assign mem_addr = {step, phase[2] || phase[4], beam};
  assign mem_wdata = sum;

  // add and saturate on the way into the bank; the powers are shifted as they are taken, by the shift in
  // force when the group came
  assign addend = phase[4] ? power[127:64] : power[63:0];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [31:0] shifted;
    logic [32:0] total;

    assign shifted = addend[32*h +: 32];
    assign total = {1'b0, mem_rdata[32*h +: 32]} + {1'b0, shifted};

    always_comb begin
      if (first) begin
        sum[32*h +: 32] = shifted;
      end else if (total[32]) begin
        sum[32*h +: 32] = '1;
      end else begin
        sum[32*h +: 32] = total[31:0];
      end
    end
  end

  // bank swap and written steps
  assign frame_done = phase[4] && last;
  assign frame_mask = mask;
  assign frame_steps_m1 = steps_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
      mask <= '0;
    end else if (frame_done) begin
      bank <= !bank;
      mask <= '0;
    end else if (phase[1]) begin
      mask[step] <= 1'b1;
    end
  end

endmodule
