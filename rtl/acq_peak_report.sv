module acq_peak_report (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             done,
  input  logic [2:0]       steps_m1,
  input  logic [3:0][31:0] peak_power,
  input  logic [3:0][2:0]  peak_step,
  input  logic [3:0][5:0]  peak_beam,
  input  logic [31:0]      threshold,

  output logic             pk_req,
  input  logic             pk_grant,
  input  logic             pk_drop,
  output logic             pk_valid,
  output logic [31:0]      pk_data,
  output logic             pk_last,

  output logic             result_wanted,

  output logic             ho_valid,
  output logic [2:0]       ho_step,
  output logic [5:0]       ho_beam,

  output logic [7:0]       st_peak_drops,
  output logic [7:0]       st_frames
);

  logic [15:0]      frames;
  logic [15:0]      frames_next;
  logic             granted;
  logic             blocked;
  logic             due;
  logic             load;
  logic             replaced;
  logic             advance;
  logic [3:0]       word;
  logic [31:0]      message;
  logic [3:0][31:0] held_power;
  logic [3:0][2:0]  held_step;
  logic [3:0][5:0]  held_beam;
  logic [2:0]       held_steps_m1;
  logic [15:0]      held_frames;

  assign frames_next = done ? frames + 16'd1 : frames;

  // handover and frame count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
      ho_valid <= 1'b0;
      ho_step <= '0;
      ho_beam <= '0;
    end else begin
      frames <= frames_next;
      ho_valid <= done && peak_power[0] > threshold;
      if (done) begin
        ho_step <= peak_step[0];
        ho_beam <= peak_beam[0];
      end
    end
  end

  assign st_frames = frames[7:0];

  // waiting report, replaced by a newer one until granted
  // a search that ends while a message goes out is loaded after its last word
  assign granted = pk_req && pk_grant;
  assign advance = pk_valid && !pk_last;
  assign blocked = granted || advance;
  assign load = (done || due) && !blocked;
  assign result_wanted = (done || due) && blocked;

  // a waiting report is lost when the arbiter drops it or a newer one replaces it
  assign replaced = pk_req && !pk_grant && (pk_drop || load);

  always_ff @(posedge clk) begin
    if (load) begin
      held_power <= peak_power;
      held_step <= peak_step;
      held_beam <= peak_beam;
      held_steps_m1 <= steps_m1;
      held_frames <= frames_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_req <= 1'b0;
      due <= 1'b0;
      st_peak_drops <= '0;
    end else begin
      due <= (done || due) && blocked;
      if (load) begin
        pk_req <= 1'b1;
      end else if (pk_req && (pk_grant || pk_drop)) begin
        pk_req <= 1'b0;
      end
      if (replaced && st_peak_drops != 8'hff) begin
        st_peak_drops <= st_peak_drops + 8'd1;
      end
    end
  end

  // message words
  always_comb begin
    case (word)
      4'd0: message = {4'h1, 9'd0, held_steps_m1, held_frames};
      4'd1: message = {21'd0, held_step[0], 2'd0, held_beam[0]};
      4'd2: message = held_power[0];
      4'd3: message = {21'd0, held_step[1], 2'd0, held_beam[1]};
      4'd4: message = held_power[1];
      4'd5: message = {21'd0, held_step[2], 2'd0, held_beam[2]};
      4'd6: message = held_power[2];
      4'd7: message = {21'd0, held_step[3], 2'd0, held_beam[3]};
      default: message = held_power[3];
    endcase
  end

  // nine words on consecutive cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_last <= 1'b0;
      pk_data <= '0;
      word <= '0;
    end else if (blocked) begin
      pk_valid <= 1'b1;
      pk_last <= word == 4'd8;
      pk_data <= message;
      word <= word + 4'd1;
    end else begin
      pk_valid <= 1'b0;
      pk_last <= 1'b0;
      word <= '0;
    end
  end

endmodule
