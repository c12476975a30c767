`timescale 1ns/1ps
module grade_pairs_tb;
  localparam int CYCLES = 200000;

  logic clk = 0;
  int   cycle = 0;
  int   errors = 0;
  int   checked [string];

  always #5 clk = ~clk;

  function automatic void compare(string what, logic [255:0] grade, logic [255:0] release_value);
    checked[what]++;
    if (grade !== release_value) begin
      errors++;
      if (errors <= 10) $display("PAIRS FAIL cycle %0d: %s %h, release 1.2 %h", cycle, what, grade, release_value);
    end
  endfunction

  // peak search, fed by a bank with reads two edges deep

  logic             search_rst_n = 0;
  logic             search_start = 0;
  logic [7:0]       search_mask;
  logic [2:0]       search_steps;
  logic [63:0]      bank [256];
  logic [63:0]      bank_read, bank_word;
  logic             read_grade, read_release, done_grade, done_release;
  logic [7:0]       addr_grade, addr_release;
  logic [2:0]       steps_grade, steps_release;
  logic [3:0][31:0] power_grade, power_release;
  logic [3:0][2:0]  step_grade, step_release;
  logic [3:0][5:0]  beam_grade, beam_release;

  always_ff @(posedge clk) begin
    bank_read <= bank[addr_grade];
    bank_word <= bank_read;
  end

  acq_peak_search u_search (
    .clk(clk), .rst_n(search_rst_n), .start(search_start), .start_mask(search_mask),
    .start_steps_m1(search_steps), .mem_read(read_grade), .mem_addr(addr_grade), .mem_rdata(bank_word),
    .done(done_grade), .steps_m1(steps_grade), .peak_power(power_grade), .peak_step(step_grade),
    .peak_beam(beam_grade));

  acq_peak_search_release u_search_release (
    .clk(clk), .rst_n(search_rst_n), .start(search_start), .start_mask(search_mask),
    .start_steps_m1(search_steps), .mem_read(read_release), .mem_addr(addr_release), .mem_rdata(bank_word),
    .done(done_release), .steps_m1(steps_release), .peak_power(power_release), .peak_step(step_release),
    .peak_beam(beam_release));

  // loop filter

  logic        loop_rst_n = 0;
  logic        loop_arm = 0, loop_restart = 0, loop_trk_valid = 0;
  logic [95:0] loop_trk_data;
  logic [15:0] loop_kp, loop_ki;
  logic        update_grade, update_release;
  logic [15:0] daz_grade, daz_release, del_grade, del_release;
  logic [15:0] eaz_grade, eaz_release, eel_grade, eel_release;

  top_track_loop u_loop (
    .clk(clk), .rst_n(loop_rst_n), .arm(loop_arm), .restart(loop_restart), .trk_valid(loop_trk_valid),
    .trk_data(loop_trk_data), .kp(loop_kp), .ki(loop_ki), .update_valid(update_grade), .delta_az(daz_grade),
    .delta_el(del_grade), .err_az(eaz_grade), .err_el(eel_grade));

  top_track_loop_release u_loop_release (
    .clk(clk), .rst_n(loop_rst_n), .arm(loop_arm), .restart(loop_restart), .trk_valid(loop_trk_valid),
    .trk_data(loop_trk_data), .kp(loop_kp), .ki(loop_ki), .update_valid(update_release),
    .delta_az(daz_release), .delta_el(del_release), .err_az(eaz_release), .err_el(eel_release));

  // integrator

  logic         int_rst_n = 0;
  logic         pw_valid = 0, pw_integrate = 0, pw_first = 0, pw_frame_last = 0;
  logic [3:0]   pw_beam;
  logic [127:0] pw_data;
  logic [2:0]   pw_step, pw_steps_m1;
  logic [4:0]   pwr_shift;
  logic [63:0]  int_rdata;
  logic         en_grade, en_release, wr_grade, wr_release, rd_grade, rd_release;
  logic [7:0]   iaddr_grade, iaddr_release, mask_grade, mask_release;
  logic [63:0]  wdata_grade, wdata_release;
  logic         bank_grade, bank_release, fdone_grade, fdone_release;
  logic [2:0]   fsteps_grade, fsteps_release;

  acq_integrator u_integrator (
    .clk(clk), .rst_n(int_rst_n), .pw_valid(pw_valid), .pw_beam(pw_beam), .pw_data(pw_data),
    .pw_integrate(pw_integrate), .pw_step(pw_step), .pw_first(pw_first), .pw_frame_last(pw_frame_last),
    .pw_steps_m1(pw_steps_m1), .pwr_shift(pwr_shift), .mem_enable(en_grade), .mem_write(wr_grade),
    .mem_read(rd_grade), .mem_addr(iaddr_grade), .mem_wdata(wdata_grade), .mem_rdata(int_rdata),
    .bank(bank_grade), .frame_done(fdone_grade), .frame_mask(mask_grade), .frame_steps_m1(fsteps_grade));

  acq_integrator_release u_integrator_release (
    .clk(clk), .rst_n(int_rst_n), .pw_valid(pw_valid), .pw_beam(pw_beam), .pw_data(pw_data),
    .pw_integrate(pw_integrate), .pw_step(pw_step), .pw_first(pw_first), .pw_frame_last(pw_frame_last),
    .pw_steps_m1(pw_steps_m1), .pwr_shift(pwr_shift), .mem_enable(en_release), .mem_write(wr_release),
    .mem_read(rd_release), .mem_addr(iaddr_release), .mem_wdata(wdata_release), .mem_rdata(int_rdata),
    .bank(bank_release), .frame_done(fdone_release), .frame_mask(mask_release),
    .frame_steps_m1(fsteps_release));

  // configuration registers and steering

  logic        top_rst_n = 0;
  logic        cfg_write = 0;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        vector_start = 0, vector_end = 0, ho_valid = 0, update_valid = 0;
  logic [3:0]  wgt_ready = 0;
  logic [2:0]  ho_step;
  logic [5:0]  ho_beam;
  logic [15:0] delta_az, delta_el;

  typedef struct packed {
    logic        ctrl_write;
    logic [1:0]  ctrl;
    logic [2:0]  scan_steps;
    logic [7:0]  dwell;
    logic [15:0] scan_az, scan_el, scan_daz, scan_del, track_az, track_el;
  } config_out_t;

  typedef struct packed {
    logic        steer_valid;
    logic [15:0] steer_az_next, steer_el_next;
    logic        wgt_swap, origin_load;
    logic [2:0]  origin_x_new, origin_y_new;
    logic        loop_arm, loop_restart, tag_integrate, tag_first, tag_frame_last;
    logic [2:0]  tag_step, tag_steps_m1;
    logic [1:0]  state;
    logic [2:0]  scan_step;
    logic [15:0] steer_az, steer_el;
    logic        status_request;
  } steering_out_t;

  config_out_t       config_grade, config_release;
  steering_out_t     steering_grade, steering_release;

  top_config u_config (
    .clk(clk), .rst_n(top_rst_n), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .read_addr(8'h00), .read_data(), .origin_load(steering_grade.origin_load),
    .origin_x_new(steering_grade.origin_x_new), .origin_y_new(steering_grade.origin_y_new),
    .state_word(7'd0), .steer_az(16'd0), .steer_el(16'd0), .err_az(16'd0), .err_el(16'd0),
    .rx_errors(16'd0), .rpt_drops(16'd0), .acq_status(16'd0),
    .ctrl_write(config_grade.ctrl_write), .ctrl(config_grade.ctrl), .status_write(),
    .scan_steps(config_grade.scan_steps), .dwell(config_grade.dwell), .pwr_shift(), .threshold(), .kp(), .ki(),
    .scan_az(config_grade.scan_az), .scan_el(config_grade.scan_el), .scan_daz(config_grade.scan_daz),
    .scan_del(config_grade.scan_del),
    .track_az(config_grade.track_az), .track_el(config_grade.track_el), .origin_x(), .origin_y());

  top_config_release u_config_release (
    .clk(clk), .rst_n(top_rst_n), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .read_addr(8'h00), .read_data(), .origin_load(steering_release.origin_load),
    .origin_x_new(steering_release.origin_x_new), .origin_y_new(steering_release.origin_y_new),
    .state_word(7'd0), .steer_az(16'd0), .steer_el(16'd0), .err_az(16'd0), .err_el(16'd0),
    .rx_errors(16'd0), .rpt_drops(16'd0), .acq_status(16'd0),
    .ctrl_write(config_release.ctrl_write), .ctrl(config_release.ctrl), .status_write(),
    .scan_steps(config_release.scan_steps), .dwell(config_release.dwell), .pwr_shift(), .threshold(), .kp(),
    .ki(), .scan_az(config_release.scan_az), .scan_el(config_release.scan_el),
    .scan_daz(config_release.scan_daz), .scan_del(config_release.scan_del),
    .track_az(config_release.track_az), .track_el(config_release.track_el), .origin_x(), .origin_y());

  top_steering u_steering (
    .clk(clk), .rst_n(top_rst_n), .ctrl_write(config_grade.ctrl_write), .ctrl(config_grade.ctrl),
    .scan_steps(config_grade.scan_steps), .dwell(config_grade.dwell), .scan_az(config_grade.scan_az),
    .scan_el(config_grade.scan_el), .scan_daz(config_grade.scan_daz), .scan_del(config_grade.scan_del),
    .track_az(config_grade.track_az), .track_el(config_grade.track_el), .vector_start(vector_start),
    .vector_end(vector_end), .wgt_ready(wgt_ready), .steer_valid(steering_grade.steer_valid),
    .steer_az_next(steering_grade.steer_az_next), .steer_el_next(steering_grade.steer_el_next),
    .wgt_swap(steering_grade.wgt_swap), .ho_valid(ho_valid), .ho_step(ho_step), .ho_beam(ho_beam),
    .origin_load(steering_grade.origin_load), .origin_x_new(steering_grade.origin_x_new),
    .origin_y_new(steering_grade.origin_y_new), .update_valid(update_valid), .delta_az(delta_az),
    .delta_el(delta_el), .loop_arm(steering_grade.loop_arm), .loop_restart(steering_grade.loop_restart),
    .tag_integrate(steering_grade.tag_integrate), .tag_first(steering_grade.tag_first),
    .tag_frame_last(steering_grade.tag_frame_last), .tag_step(steering_grade.tag_step),
    .tag_steps_m1(steering_grade.tag_steps_m1), .state(steering_grade.state),
    .scan_step(steering_grade.scan_step), .steer_az(steering_grade.steer_az),
    .steer_el(steering_grade.steer_el), .status_request(steering_grade.status_request));

  top_steering_release u_steering_release (
    .clk(clk), .rst_n(top_rst_n), .ctrl_write(config_release.ctrl_write), .ctrl(config_release.ctrl),
    .scan_steps(config_release.scan_steps), .dwell(config_release.dwell), .scan_az(config_release.scan_az),
    .scan_el(config_release.scan_el), .scan_daz(config_release.scan_daz), .scan_del(config_release.scan_del),
    .track_az(config_release.track_az), .track_el(config_release.track_el), .vector_start(vector_start),
    .vector_end(vector_end), .wgt_ready(wgt_ready), .steer_valid(steering_release.steer_valid),
    .steer_az_next(steering_release.steer_az_next), .steer_el_next(steering_release.steer_el_next),
    .wgt_swap(steering_release.wgt_swap), .ho_valid(ho_valid), .ho_step(ho_step), .ho_beam(ho_beam),
    .origin_load(steering_release.origin_load), .origin_x_new(steering_release.origin_x_new),
    .origin_y_new(steering_release.origin_y_new), .update_valid(update_valid), .delta_az(delta_az),
    .delta_el(delta_el), .loop_arm(steering_release.loop_arm), .loop_restart(steering_release.loop_restart),
    .tag_integrate(steering_release.tag_integrate), .tag_first(steering_release.tag_first),
    .tag_frame_last(steering_release.tag_frame_last), .tag_step(steering_release.tag_step),
    .tag_steps_m1(steering_release.tag_steps_m1), .state(steering_release.state),
    .scan_step(steering_release.scan_step), .steer_az(steering_release.steer_az),
    .steer_el(steering_release.steer_el), .status_request(steering_release.status_request));

  // weight generator, whose writes and done come one edge after release 1.2's

  logic        wgt_reset_n = 0;
  logic [1:0]  part_id;
  logic        wcfg_valid = 0;
  logic [7:0]  wcfg_addr;
  logic [15:0] wcfg_data;
  logic [15:0] steer_az_q, steer_el_q;
  logic        build_start = 0, write_page = 0;
  logic        busy_grade, busy_release, bdone_grade, bdone_release;
  logic        wen_grade, wen_release;
  logic [7:0]  waddr_grade, waddr_release;
  logic [31:0] wd0_grade, wd0_release, wd1_grade, wd1_release;
  logic [72:0] write_release_q;
  logic        bdone_release_q;
  logic [1:0]  reset_seen;

  bf_weight_gen u_weights (
    .clk(clk), .reset_n_q(wgt_reset_n), .part_id_q(part_id), .cfg_valid_q(wcfg_valid), .cfg_addr_q(wcfg_addr),
    .cfg_data_q(wcfg_data), .steer_az_q(steer_az_q), .steer_el_q(steer_el_q), .build_start(build_start),
    .write_page(write_page), .build_busy(busy_grade), .build_done(bdone_grade), .write_en(wen_grade),
    .write_addr(waddr_grade), .write_data_0(wd0_grade), .write_data_1(wd1_grade));

  bf_weight_gen_release u_weights_release (
    .clk(clk), .reset_n_q(wgt_reset_n), .part_id_q(part_id), .cfg_valid_q(wcfg_valid), .cfg_addr_q(wcfg_addr),
    .cfg_data_q(wcfg_data), .steer_az_q(steer_az_q), .steer_el_q(steer_el_q), .build_start(build_start),
    .write_page(write_page), .build_busy(busy_release), .build_done(bdone_release), .write_en(wen_release),
    .write_addr(waddr_release), .write_data_0(wd0_release), .write_data_1(wd1_release));

  always_ff @(posedge clk) begin
    write_release_q <= {wen_release, waddr_release, wd0_release, wd1_release};
    bdone_release_q <= bdone_release;
    reset_seen <= {reset_seen[0], !wgt_reset_n};
  end

  // checks, just before each edge
  int events [string];
  logic loop_busy = 0;

  always @(negedge clk) begin
    if (cycle > 4) begin
      if (update_grade) events["loop updates"]++;
      if (steering_grade.steer_valid && u_steering.step_issue && u_steering.step_index != 0) events["scan steps past step 0"]++;
      if (steering_grade.steer_valid && u_steering.step_issue && u_steering.step_index != 0 && u_config.cfg_write
          && u_config.cfg_addr inside {8'h48, 8'h49, 8'h4a, 8'h4b})
        events["scan steps with a slope written at their edge"]++;
      if (wr_grade && pwr_shift != u_integrator_release.shift) events["writes with the shift changed since the group"]++;
      if (!wgt_reset_n && busy_grade) events["rebuilds reset"]++;
      if (!search_rst_n && u_search.busy) events["searches reset"]++;
      // the loop's reset is asynchronous, so its phase is taken from the edge before
      if (!loop_rst_n && loop_busy) events["loop sequences reset"]++;
      loop_busy = u_loop.phase != 0;
      compare("search mem_read", read_grade, read_release);
      compare("search mem_addr", addr_grade, addr_release);
      compare("search done", done_grade, done_release);
      if (done_grade) begin
        compare("search peak power", power_grade, power_release);
        compare("search peak step", step_grade, step_release);
        compare("search peak beam", beam_grade, beam_release);
        compare("search steps", steps_grade, steps_release);
      end
      compare("loop update", update_grade, update_release);
      compare("loop deltas", {daz_grade, del_grade}, {daz_release, del_release});
      compare("loop errors", {eaz_grade, eel_grade}, {eaz_release, eel_release});
      compare("integrator port", {en_grade, wr_grade, rd_grade, iaddr_grade},
              {en_release, wr_release, rd_release, iaddr_release});
      if (wr_grade) compare("integrator write data", wdata_grade, wdata_release);
      compare("integrator frame", {bank_grade, fdone_grade, mask_grade, fsteps_grade},
              {bank_release, fdone_release, mask_release, fsteps_release});
      compare("config outputs", config_grade, config_release);
      compare("steering outputs", steering_grade, steering_release);
      // a reset drops the write that release 1.2 made at its edge, which the grade still holds in its table stage
      if (wgt_reset_n && !reset_seen[0]) begin
        compare("weight write enable", wen_grade, write_release_q[72]);
        if (wen_grade) compare("weight write", {waddr_grade, wd0_grade, wd1_grade}, write_release_q[71:0]);
        compare("weight build done", bdone_grade, bdone_release_q);
      end
    end
  end

  // stimulus
  int seed;

  task automatic random_config();
    int pick = $urandom_range(0, 15);
    cfg_write = $urandom_range(0, 3) == 0;
    case (pick)
      0, 1, 2: begin
        cfg_addr = 8'h40;
        cfg_data = 16'($urandom_range(0, 3));
      end
      3: begin
        cfg_addr = 8'h41;
        cfg_data = 16'($urandom_range(0, 7));
      end
      4: begin
        cfg_addr = 8'h42;
        cfg_data = 16'($urandom_range(0, 4));
      end
      5, 6, 7, 8, 9, 10, 11, 12: begin
        cfg_addr = 8'h48 + 8'($urandom_range(0, 3));
        cfg_data = 16'($urandom);
      end
      13: cfg_addr = 8'h4c + 8'($urandom_range(0, 1));
      default: cfg_addr = 8'h4e;
    endcase
    if (pick >= 13) cfg_data = 16'($urandom);
  endtask

  initial begin
    int search_wait = 0;
    int build_wait = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int a = 0; a < 256; a++) bank[a] = {$urandom, $urandom};
    part_id = 2'($urandom_range(0, 3));
    loop_kp = 16'($urandom);
    loop_ki = 16'($urandom);
    search_mask = 8'hff;
    search_steps = 3'd7;
    steer_az_q = 16'($urandom);
    steer_el_q = 16'($urandom);
    repeat (3) @(posedge clk);

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;

      // resets, some of them in the middle of a search, a loop sequence, a group or a rebuild
      search_rst_n = !($urandom_range(0, 2999) == 0 || cycle < 3);
      loop_rst_n = !($urandom_range(0, 2999) == 0 || cycle < 3);
      int_rst_n = !($urandom_range(0, 2999) == 0 || cycle < 3);
      top_rst_n = !($urandom_range(0, 4999) == 0 || cycle < 3);
      wgt_reset_n = !($urandom_range(0, 1999) == 0 || cycle < 3);

      // search: a start after a random wait, sometimes before the last one is done
      if (search_wait > 0) search_wait--;
      search_start = search_rst_n && (search_wait == 0 || $urandom_range(0, 1999) == 0);
      if (search_start) begin
        search_mask = 8'($urandom);
        search_steps = 3'($urandom);
        search_wait = 32 * 8 + 20 + $urandom_range(0, 30);
        if ($urandom_range(0, 3) == 0) for (int a = 0; a < 256; a++) bank[a] = {$urandom, $urandom};
        if ($urandom_range(0, 3) == 0) for (int a = 0; a < 256; a++) bank[a] = {32'($urandom_range(0, 3)), 32'($urandom_range(0, 3))};
      end

      // loop filter
      loop_arm = $urandom_range(0, 15) == 0;
      loop_restart = $urandom_range(0, 199) == 0;
      loop_trk_valid = $urandom_range(0, 7) == 0;
      loop_trk_data = {$urandom, $urandom, $urandom};
      // Release 1.4 takes both gains at phase 41, where release 1.2 read them at phases 42 to 45, so the
      // two agree only on gains written away from those phases (specification, Loop filter gains).
      if ($urandom_range(0, 999) == 0 && (u_loop.phase < 6'd38 || u_loop.phase > 6'd47)) begin
        loop_kp = 16'($urandom);
        loop_ki = 16'($urandom);
      end

      // integrator: groups with the shift changed at any edge
      pw_valid = $urandom_range(0, 3) == 0;
      pw_integrate = $urandom_range(0, 7) != 0;
      pw_beam = 4'($urandom);
      pw_step = 3'($urandom_range(0, 7));
      pw_first = $urandom_range(0, 3) == 0;
      pw_frame_last = $urandom_range(0, 3) == 0;
      pw_steps_m1 = 3'($urandom);
      pw_data = {$urandom, $urandom, $urandom, $urandom};
      if ($urandom_range(0, 3) == 0) pw_data[32 * $urandom_range(0, 3) +: 32] = '1;
      pwr_shift = $urandom_range(0, 1) ? 5'($urandom) : 5'($urandom_range(0, 3));
      int_rdata = {$urandom, $urandom};

      // configuration and steering
      random_config();
      vector_start = $urandom_range(0, 15) == 0;
      vector_end = $urandom_range(0, 15) == 0;
      wgt_ready = $urandom_range(0, 1) ? 4'hf : 4'($urandom);
      ho_valid = $urandom_range(0, 63) == 0;
      ho_step = 3'($urandom);
      ho_beam = 6'($urandom);
      update_valid = $urandom_range(0, 31) == 0;
      delta_az = 16'($urandom);
      delta_el = 16'($urandom);

      // weight generator: a rebuild when idle, configuration words at any edge
      wcfg_valid = $urandom_range(0, 7) == 0;
      wcfg_addr = $urandom_range(0, 1) ? 8'($urandom_range(0, 31)) : 8'h20 + 8'($urandom_range(0, 1));
      wcfg_data = 16'($urandom);
      if (build_wait > 0) build_wait--;
      build_start = wgt_reset_n && !busy_grade && build_wait == 0 && $urandom_range(0, 3) == 0;
      if (build_start) begin
        steer_az_q = 16'($urandom);
        steer_el_q = 16'($urandom);
        write_page = !write_page;
        build_wait = 140 + $urandom_range(0, 8);
      end
    end

    foreach (checked[what]) $display("PAIRS checked %s: %0d", what, checked[what]);
    foreach (events[what]) $display("PAIRS seen %s: %0d", what, events[what]);
    if (errors == 0 && checked["search peak power"] > 100 && checked["weight write"] > 1000
        && checked["integrator write data"] > 1000 && events["loop updates"] > 100
        && events["scan steps with a slope written at their edge"] > 10
        && events["writes with the shift changed since the group"] > 1000 && events["rebuilds reset"] > 10
        && events["searches reset"] > 10 && events["loop sequences reset"] > 10) begin
      $display("PAIRS PASS");
    end else begin
      $display("PAIRS FAIL %0d mismatches", errors);
    end
    $finish;
  end
endmodule
