module bsp_top import bsp_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_cfg,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [15:0] smp_data,

  output logic        trk_valid,
  output logic [95:0] trk_data,

  output logic        rpt_valid,
  output logic        rpt_last,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        acq_pwr_on,
  output logic        acq_clamp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                      rst_sync_n;
  logic                      part_rst_n;
  logic                      pwr_on_sync;

  // receiver and distribution
  logic                      vector_start;
  logic                      vector_end;
  logic                      cfg_write;
  logic [7:0]                cfg_addr;
  logic [15:0]               cfg_data;
  logic                      cfg_read;
  logic [7:0]                cfg_read_addr;
  logic [15:0]               rx_errors;
  logic [1:0]                row_smp_valid;
  logic [1:0]                row_smp_first;
  logic [1:0]                row_smp_last;
  logic [1:0][15:0]          row_data;
  logic [1:0]                row_cfg_valid;
  logic [1:0][7:0]           row_cfg_addr;
  logic [1:0]                row_steer_valid;
  logic [1:0][15:0]          row_steer_az;
  logic [1:0][15:0]          row_steer_el;
  logic [1:0]                row_wgt_swap;

  // registers
  logic [15:0]               read_data;
  logic                      ctrl_write;
  logic [1:0]                ctrl;
  logic                      status_write;
  logic [2:0]                scan_steps;
  logic [7:0]                dwell;
  logic [4:0]                pwr_shift;
  logic [31:0]               threshold;
  logic [15:0]               kp;
  logic [15:0]               ki;
  logic [15:0]               scan_az;
  logic [15:0]               scan_el;
  logic [15:0]               scan_daz;
  logic [15:0]               scan_del;
  logic [15:0]               track_az;
  logic [15:0]               track_el;
  logic [2:0]                origin_x;
  logic [2:0]                origin_y;

  // steering
  logic                      steer_valid;
  logic [15:0]               steer_az_next;
  logic [15:0]               steer_el_next;
  logic                      wgt_swap;
  logic                      origin_load;
  logic [2:0]                origin_x_new;
  logic [2:0]                origin_y_new;
  logic                      loop_arm;
  logic                      loop_restart;
  logic                      tag_integrate;
  logic                      tag_first;
  logic                      tag_frame_last;
  logic [2:0]                tag_step;
  logic [2:0]                tag_steps_m1;
  logic [1:0]                state;
  logic [2:0]                scan_step;
  logic [15:0]               steer_az;
  logic [15:0]               steer_el;
  logic                      state_request;
  logic                      update_valid;
  logic [15:0]               delta_az;
  logic [15:0]               delta_el;
  logic [15:0]               err_az;
  logic [15:0]               err_el;
  logic [15:0]               rpt_drops;

  // partitions
  logic [3:0]                wgt_ready;
  logic [3:0]                beam_valid;
  logic [3:0][SLOT_BITS-1:0] beam_slot;
  logic [3:0][BEAM_BITS-1:0] beam_data;
  logic [3:0]                pwr_valid;
  logic [3:0][3:0]           pwr_beam;
  logic [3:0][31:0]          pwr_data;
  logic [3:0][2:0]           chain_link;
  logic [3:0][3:0]           chain_out;

  // acquisition region and its clamps
  logic                      acq_clk;
  logic                      acq_clock_enable;
  logic                      acq_rst_n;
  logic                      acq_on;
  logic                      clamp_release;
  logic                      pw_valid;
  logic [3:0]                pw_beam;
  logic [127:0]              pw_data;
  logic                      pw_integrate;
  logic [2:0]                pw_step;
  logic                      pw_first;
  logic                      pw_frame_last;
  logic [2:0]                pw_steps_m1;
  logic                      pk_grant;
  logic                      pk_drop;
  logic                      region_pk_req;
  logic                      region_pk_valid;
  logic [31:0]               region_pk_data;
  logic                      region_pk_last;
  logic                      region_ho_valid;
  logic [2:0]                region_ho_step;
  logic [5:0]                region_ho_beam;
  logic [7:0]                region_peak_drops;
  logic [7:0]                region_frames;
  logic [1:0]                region_scan_out;
  logic                      pk_req;
  logic                      pk_valid;
  logic [31:0]               pk_data;
  logic                      pk_last;
  logic                      ho_valid;
  logic [2:0]                ho_step;
  logic [5:0]                ho_beam;
  logic [7:0]                peak_drops;
  logic [7:0]                frames;

  // resets
  bsp_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_sync_n)
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      part_rst_n <= 1'b0;
    end else begin
      part_rst_n <= 1'b1;
    end
  end

  // sample port
  top_receiver u_receiver (
    .clk(clk),
    .rst_n(rst_sync_n),
    .smp_valid(smp_valid),
    .smp_cfg(smp_cfg),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .steer_valid(steer_valid),
    .steer_az(steer_az_next),
    .steer_el(steer_el_next),
    .wgt_swap(wgt_swap),
    .vector_start(vector_start),
    .vector_end(vector_end),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_read(cfg_read),
    .cfg_read_addr(cfg_read_addr),
    .rx_errors(rx_errors),
    .row_smp_valid(row_smp_valid),
    .row_smp_first(row_smp_first),
    .row_smp_last(row_smp_last),
    .row_data(row_data),
    .row_cfg_valid(row_cfg_valid),
    .row_cfg_addr(row_cfg_addr),
    .row_steer_valid(row_steer_valid),
    .row_steer_az(row_steer_az),
    .row_steer_el(row_steer_el),
    .row_wgt_swap(row_wgt_swap)
  );

  top_config u_config (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .read_addr(cfg_read_addr),
    .read_data(read_data),
    .origin_load(origin_load),
    .origin_x_new(origin_x_new),
    .origin_y_new(origin_y_new),
    .state_word({scan_step, 1'b0, acq_on, state}),
    .steer_az(steer_az),
    .steer_el(steer_el),
    .err_az(err_az),
    .err_el(err_el),
    .rx_errors(rx_errors),
    .rpt_drops(rpt_drops),
    .acq_status({peak_drops, frames}),
    .ctrl_write(ctrl_write),
    .ctrl(ctrl),
    .status_write(status_write),
    .scan_steps(scan_steps),
    .dwell(dwell),
    .pwr_shift(pwr_shift),
    .threshold(threshold),
    .kp(kp),
    .ki(ki),
    .scan_az(scan_az),
    .scan_el(scan_el),
    .scan_daz(scan_daz),
    .scan_del(scan_del),
    .track_az(track_az),
    .track_el(track_el),
    .origin_x(origin_x),
    .origin_y(origin_y)
  );

  // steering and tracking
  top_steering u_steering (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ctrl_write(ctrl_write),
    .ctrl(ctrl),
    .scan_steps(scan_steps),
    .dwell(dwell),
    .scan_az(scan_az),
    .scan_el(scan_el),
    .scan_daz(scan_daz),
    .scan_del(scan_del),
    .track_az(track_az),
    .track_el(track_el),
    .vector_start(vector_start),
    .vector_end(vector_end),
    .wgt_ready(wgt_ready),
    .steer_valid(steer_valid),
    .steer_az_next(steer_az_next),
    .steer_el_next(steer_el_next),
    .wgt_swap(wgt_swap),
    .ho_valid(ho_valid),
    .ho_step(ho_step),
    .ho_beam(ho_beam),
    .origin_load(origin_load),
    .origin_x_new(origin_x_new),
    .origin_y_new(origin_y_new),
    .update_valid(update_valid),
    .delta_az(delta_az),
    .delta_el(delta_el),
    .loop_arm(loop_arm),
    .loop_restart(loop_restart),
    .tag_integrate(tag_integrate),
    .tag_first(tag_first),
    .tag_frame_last(tag_frame_last),
    .tag_step(tag_step),
    .tag_steps_m1(tag_steps_m1),
    .state(state),
    .scan_step(scan_step),
    .steer_az(steer_az),
    .steer_el(steer_el),
    .status_request(state_request)
  );

  top_tracking u_tracking (
    .clk(clk),
    .rst_n(rst_sync_n),
    .vector_end(vector_end),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .beam_valid(beam_valid[0]),
    .beam_slot(beam_slot[0]),
    .beam_data(beam_data),
    .trk_valid(trk_valid),
    .trk_data(trk_data)
  );

  top_track_loop u_track_loop (
    .clk(clk),
    .rst_n(rst_sync_n),
    .arm(loop_arm),
    .restart(loop_restart),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .kp(kp),
    .ki(ki),
    .update_valid(update_valid),
    .delta_az(delta_az),
    .delta_el(delta_el),
    .err_az(err_az),
    .err_el(err_el)
  );

  // report port
  top_report u_report (
    .clk(clk),
    .rst_n(rst_sync_n),
    .status_request(state_request | status_write),
    .state(state),
    .acq_on(acq_on),
    .scan_step(scan_step),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .steer_az(steer_az),
    .steer_el(steer_el),
    .err_az(err_az),
    .err_el(err_el),
    .read_request(cfg_read),
    .read_addr(cfg_read_addr),
    .read_data(read_data),
    .pk_req(pk_req),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_last(pk_last),
    .pk_grant(pk_grant),
    .pk_drop(pk_drop),
    .rpt_valid(rpt_valid),
    .rpt_last(rpt_last),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .rpt_drops(rpt_drops)
  );

  // partitions, chain i through the four chains of partition i
  bsp_beamformer u_beamformer_0 (
    .clk(clk),
    .rst_n(part_rst_n),
    .part_id(2'd0),
    .smp_valid(row_smp_valid[0]),
    .smp_first(row_smp_first[0]),
    .smp_last(row_smp_last[0]),
    .smp_data(row_data[0]),
    .cfg_valid(row_cfg_valid[0]),
    .cfg_addr(row_cfg_addr[0]),
    .cfg_data(row_data[0]),
    .steer_valid(row_steer_valid[0]),
    .steer_az(row_steer_az[0]),
    .steer_el(row_steer_el[0]),
    .wgt_swap(row_wgt_swap[0]),
    .wgt_ready(wgt_ready[0]),
    .beam_valid(beam_valid[0]),
    .beam_slot(beam_slot[0]),
    .beam_data(beam_data[0]),
    .pwr_valid(pwr_valid[0]),
    .pwr_beam(pwr_beam[0]),
    .pwr_data(pwr_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({chain_link[0], scan_in[0]}),
    .scan_out(chain_out[0])
  );

  bsp_beamformer u_beamformer_1 (
    .clk(clk),
    .rst_n(part_rst_n),
    .part_id(2'd1),
    .smp_valid(row_smp_valid[0]),
    .smp_first(row_smp_first[0]),
    .smp_last(row_smp_last[0]),
    .smp_data(row_data[0]),
    .cfg_valid(row_cfg_valid[0]),
    .cfg_addr(row_cfg_addr[0]),
    .cfg_data(row_data[0]),
    .steer_valid(row_steer_valid[0]),
    .steer_az(row_steer_az[0]),
    .steer_el(row_steer_el[0]),
    .wgt_swap(row_wgt_swap[0]),
    .wgt_ready(wgt_ready[1]),
    .beam_valid(beam_valid[1]),
    .beam_slot(beam_slot[1]),
    .beam_data(beam_data[1]),
    .pwr_valid(pwr_valid[1]),
    .pwr_beam(pwr_beam[1]),
    .pwr_data(pwr_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({chain_link[1], scan_in[1]}),
    .scan_out(chain_out[1])
  );

  bsp_beamformer u_beamformer_2 (
    .clk(clk),
    .rst_n(part_rst_n),
    .part_id(2'd2),
    .smp_valid(row_smp_valid[1]),
    .smp_first(row_smp_first[1]),
    .smp_last(row_smp_last[1]),
    .smp_data(row_data[1]),
    .cfg_valid(row_cfg_valid[1]),
    .cfg_addr(row_cfg_addr[1]),
    .cfg_data(row_data[1]),
    .steer_valid(row_steer_valid[1]),
    .steer_az(row_steer_az[1]),
    .steer_el(row_steer_el[1]),
    .wgt_swap(row_wgt_swap[1]),
    .wgt_ready(wgt_ready[2]),
    .beam_valid(beam_valid[2]),
    .beam_slot(beam_slot[2]),
    .beam_data(beam_data[2]),
    .pwr_valid(pwr_valid[2]),
    .pwr_beam(pwr_beam[2]),
    .pwr_data(pwr_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({chain_link[2], scan_in[2]}),
    .scan_out(chain_out[2])
  );

  bsp_beamformer u_beamformer_3 (
    .clk(clk),
    .rst_n(part_rst_n),
    .part_id(2'd3),
    .smp_valid(row_smp_valid[1]),
    .smp_first(row_smp_first[1]),
    .smp_last(row_smp_last[1]),
    .smp_data(row_data[1]),
    .cfg_valid(row_cfg_valid[1]),
    .cfg_addr(row_cfg_addr[1]),
    .cfg_data(row_data[1]),
    .steer_valid(row_steer_valid[1]),
    .steer_az(row_steer_az[1]),
    .steer_el(row_steer_el[1]),
    .wgt_swap(row_wgt_swap[1]),
    .wgt_ready(wgt_ready[3]),
    .beam_valid(beam_valid[3]),
    .beam_slot(beam_slot[3]),
    .beam_data(beam_data[3]),
    .pwr_valid(pwr_valid[3]),
    .pwr_beam(pwr_beam[3]),
    .pwr_data(pwr_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({chain_link[3], scan_in[3]}),
    .scan_out(chain_out[3])
  );

  for (genvar i = 0; i < 4; i++) begin : g_chain
    assign chain_link[i] = chain_out[i][2:0];
    assign scan_out[i] = chain_out[i][3];
  end

  // chains 4 and 5 are stitched through top flops by the flow
  assign scan_out[5:4] = 2'b00;

  // acquisition power
  bsp_sync u_pwr_on_sync (
    .clk(clk),
    .rst_n(rst_sync_n),
    .d(acq_pwr_on),
    .q(pwr_on_sync)
  );

  top_acq_power u_acq_power (
    .clk(clk),
    .rst_n(rst_sync_n),
    .pwr_on(pwr_on_sync),
    .test_mode(test_mode),
    .clock_enable(acq_clock_enable),
    .region_rst_n(acq_rst_n),
    .acq_on(acq_on),
    .clamp_release(clamp_release),
    .acq_clamp(acq_clamp)
  );

  bsp_clock_gate u_acq_clock_gate (
    .clk(clk),
    .enable(acq_clock_enable),
    .test_enable(scan_en),
    .gclk(acq_clk)
  );

  top_acq_feed u_acq_feed (
    .clk(clk),
    .rst_n(rst_sync_n),
    .acq_on(acq_on),
    .pwr_valid(pwr_valid[0]),
    .pwr_beam(pwr_beam[0]),
    .pwr_data(pwr_data),
    .tag_integrate(tag_integrate),
    .tag_first(tag_first),
    .tag_frame_last(tag_frame_last),
    .tag_step(tag_step),
    .tag_steps_m1(tag_steps_m1),
    .pw_valid(pw_valid),
    .pw_beam(pw_beam),
    .pw_data(pw_data),
    .pw_integrate(pw_integrate),
    .pw_step(pw_step),
    .pw_first(pw_first),
    .pw_frame_last(pw_frame_last),
    .pw_steps_m1(pw_steps_m1)
  );

  acq_region u_acq (
    .clk(acq_clk),
    .rst_n(acq_rst_n),
    .pw_valid(pw_valid),
    .pw_beam(pw_beam),
    .pw_data(pw_data),
    .pw_integrate(pw_integrate),
    .pw_step(pw_step),
    .pw_first(pw_first),
    .pw_frame_last(pw_frame_last),
    .pw_steps_m1(pw_steps_m1),
    .pwr_shift(pwr_shift),
    .threshold(threshold),
    .pk_req(region_pk_req),
    .pk_grant(pk_grant),
    .pk_drop(pk_drop),
    .pk_valid(region_pk_valid),
    .pk_data(region_pk_data),
    .pk_last(region_pk_last),
    .ho_valid(region_ho_valid),
    .ho_step(region_ho_step),
    .ho_beam(region_ho_beam),
    .st_peak_drops(region_peak_drops),
    .st_frames(region_frames),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(region_scan_out)
  );

  bsp_clamp #(.WIDTH(1)) u_clamp_pk_req (
    .a(region_pk_req),
    .enable(clamp_release),
    .y(pk_req)
  );

  bsp_clamp #(.WIDTH(1)) u_clamp_pk_valid (
    .a(region_pk_valid),
    .enable(clamp_release),
    .y(pk_valid)
  );

  bsp_clamp #(.WIDTH(32)) u_clamp_pk_data (
    .a(region_pk_data),
    .enable(clamp_release),
    .y(pk_data)
  );

  bsp_clamp #(.WIDTH(1)) u_clamp_pk_last (
    .a(region_pk_last),
    .enable(clamp_release),
    .y(pk_last)
  );

  bsp_clamp #(.WIDTH(1)) u_clamp_ho_valid (
    .a(region_ho_valid),
    .enable(clamp_release),
    .y(ho_valid)
  );

  bsp_clamp #(.WIDTH(3)) u_clamp_ho_step (
    .a(region_ho_step),
    .enable(clamp_release),
    .y(ho_step)
  );

  bsp_clamp #(.WIDTH(6)) u_clamp_ho_beam (
    .a(region_ho_beam),
    .enable(clamp_release),
    .y(ho_beam)
  );

  bsp_clamp #(.WIDTH(8)) u_clamp_peak_drops (
    .a(region_peak_drops),
    .enable(clamp_release),
    .y(peak_drops)
  );

  bsp_clamp #(.WIDTH(8)) u_clamp_frames (
    .a(region_frames),
    .enable(clamp_release),
    .y(frames)
  );

  bsp_clamp #(.WIDTH(2)) u_clamp_scan_out (
    .a(region_scan_out),
    .enable(clamp_release),
    .y(scan_out[7:6])
  );

endmodule
