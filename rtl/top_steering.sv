module top_steering import bsp_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_write,
  input  logic [1:0]  ctrl,
  input  logic [2:0]  scan_steps,
  input  logic [7:0]  dwell,
  input  logic [15:0] scan_az,
  input  logic [15:0] scan_el,
  input  logic [15:0] scan_daz,
  input  logic [15:0] scan_del,
  input  logic [15:0] track_az,
  input  logic [15:0] track_el,

  input  logic        vector_start,
  input  logic        vector_end,

  input  logic [3:0]  wgt_ready,
  output logic        steer_valid,
  output logic [15:0] steer_az_next,
  output logic [15:0] steer_el_next,
  output logic        wgt_swap,

  input  logic        ho_valid,
  input  logic [2:0]  ho_step,
  input  logic [5:0]  ho_beam,
  output logic        origin_load,
  output logic [2:0]  origin_x_new,
  output logic [2:0]  origin_y_new,

  input  logic        update_valid,
  input  logic [15:0] delta_az,
  input  logic [15:0] delta_el,
  output logic        loop_arm,
  output logic        loop_restart,

  output logic        tag_integrate,
  output logic        tag_first,
  output logic        tag_frame_last,
  output logic [2:0]  tag_step,
  output logic [2:0]  tag_steps_m1,

  output logic [1:0]  state,
  output logic [2:0]  scan_step,
  output logic [15:0] steer_az,
  output logic [15:0] steer_el,
  output logic        status_request
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SCAN = 2'd1;
  localparam logic [1:0] TRACK = 2'd2;

  localparam logic [7:0] DWELL_FLOOR = 8'(DWELL_MIN);

  typedef struct packed {
    logic       live;
    logic [1:0] kind;
    logic [3:0] issue;
    logic [2:0] step;
    logic [2:0] steps_m1;
    logic [7:0] dwell;
  } page_tag_t;

  page_tag_t   active;
  page_tag_t   building;
  page_tag_t   held;
  page_tag_t   active_kept;
  page_tag_t   building_kept;
  page_tag_t   held_kept;
  logic        held_valid;
  logic        busy;
  logic [7:0]  vector_count;

  logic [3:0]  ready_seen;
  logic        swapped;
  logic        swap_sent;
  logic        ho_seen;
  logic [2:0]  ho_step_seen;
  logic [5:0]  ho_beam_seen;

  logic        ready_all;
  logic        dwell_done;
  logic        ho_take;
  logic        step_take;
  logic        loop_take;
  logic [1:0]  state_next;
  logic [2:0]  step_index;
  logic [2:0]  active_next_step;
  logic [15:0] scan_az_step;
  logic [15:0] scan_el_step;
  logic        step_issue;
  page_tag_t   issue_tag;
  logic        first_use;
  logic [15:0] loop_az;
  logic [15:0] loop_el;
  logic [3:0]  issue_count;
  logic [3:0]  last_scan_issue;

  // wgt_ready of every partition, one register each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      ho_seen <= 1'b0;
      ho_step_seen <= '0;
      ho_beam_seen <= '0;
    end else begin
      ready_seen <= wgt_ready;
      ho_seen <= ho_valid;
      ho_step_seen <= ho_step;
      ho_beam_seen <= ho_beam;
    end
  end

  // swap control
  assign ready_all = &ready_seen;
  assign dwell_done = vector_count >= active.dwell;
  assign wgt_swap = vector_start & ready_all & ~swapped
                  & ~(state == SCAN && active.kind == SCAN && !dwell_done);

  // steering sources, commands first
  assign ho_take = ho_seen & (state == SCAN) & ~ctrl_write;
  // only the page of the last issued step advances the scan, so a restarted scan ignores older pages
  assign step_take = swap_sent & (active.kind == SCAN) & (active.issue == last_scan_issue) & (state == SCAN)
                   & ~ctrl_write & ~ho_take;
  assign loop_take = update_valid & (state == TRACK) & ~ctrl_write;

  // scan step slopes; the step after the active page's is kept beside it, so that its compare and
  // increment stay off the way to the row registers
  always_comb begin
    if (ho_take) begin
      step_index = ho_step_seen;
    end else if (ctrl_write) begin
      step_index = 3'd0;
    end else begin
      step_index = active_next_step;
    end
  end

  always_comb begin
    scan_az_step = scan_az;
    if (step_index[0]) begin
      scan_az_step = scan_az_step + scan_daz;
    end
    if (step_index[1]) begin
      scan_az_step = scan_az_step + {scan_daz[14:0], 1'b0};
    end
    scan_el_step = step_index[2] ? scan_el + scan_del : scan_el;
  end

  // Loop updates are subtracted one edge ahead, so that only a register and the issue select lie on the
  // way to the distribution registers. While the loop runs the state stays track and only a command,
  // which restarts the loop, issues steering, and the deltas are written at least four edges before the
  // update, so neither the slopes nor the deltas change at the edge before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_az <= '0;
      loop_el <= '0;
    end else begin
      loop_az <= steer_az - delta_az;
      loop_el <= steer_el - delta_el;
    end
  end

  // issue selection
  always_comb begin
    state_next = state;
    steer_valid = 1'b0;
    step_issue = 1'b0;
    steer_az_next = scan_az_step;
    steer_el_next = scan_el_step;
    issue_tag.live = 1'b1;
    issue_tag.kind = TRACK;
    issue_tag.issue = issue_count;
    issue_tag.step = step_index;
    issue_tag.steps_m1 = scan_steps;
    issue_tag.dwell = (dwell < DWELL_FLOOR) ? DWELL_FLOOR : dwell;
    if (ctrl_write) begin
      state_next = ctrl;
      if (ctrl == SCAN) begin
        steer_valid = 1'b1;
        step_issue = 1'b1;
        issue_tag.kind = SCAN;
      end else if (ctrl == TRACK) begin
        steer_valid = 1'b1;
        steer_az_next = track_az;
        steer_el_next = track_el;
      end
    end else if (ho_take) begin
      state_next = TRACK;
      steer_valid = 1'b1;
    end else if (step_take) begin
      steer_valid = 1'b1;
      step_issue = 1'b1;
      issue_tag.kind = SCAN;
      if (active.step != active.steps_m1) begin
        issue_tag.steps_m1 = active.steps_m1;
        issue_tag.dwell = active.dwell;
      end
    end else if (loop_take) begin
      steer_valid = 1'b1;
      steer_az_next = loop_az;
      steer_el_next = loop_el;
    end
  end

  assign status_request = ctrl_write | (state_next != state);
  assign loop_restart = ctrl_write | ho_take;
  assign origin_load = ho_take;
  assign origin_x_new = (ho_beam_seen[2:0] == 3'd7) ? 3'd6 : ho_beam_seen[2:0];
  assign origin_y_new = (ho_beam_seen[5:3] == 3'd7) ? 3'd6 : ho_beam_seen[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_step <= '0;
      steer_az <= '0;
      steer_el <= '0;
      swap_sent <= 1'b0;
      swapped <= 1'b0;
      issue_count <= '0;
      last_scan_issue <= '0;
    end else begin
      state <= state_next;
      swap_sent <= wgt_swap;
      if (steer_valid) begin
        steer_az <= steer_az_next;
        steer_el <= steer_el_next;
      end
      if (steer_valid) begin
        issue_count <= issue_count + 4'd1;
      end
      if (step_issue) begin
        scan_step <= step_index;
        last_scan_issue <= issue_count;
      end
      if (wgt_swap) begin
        swapped <= 1'b1;
      end else if (!ready_all) begin
        swapped <= 1'b0;
      end
    end
  end

  // A command or a handover retires every page issued before it, so that an error measured on such a page
  // neither advances the loop filter nor is applied, and one track page stays in flight.
  always_comb begin
    active_kept = active;
    building_kept = building;
    held_kept = held;
    if (loop_restart) begin
      active_kept.live = 1'b0;
      building_kept.live = 1'b0;
      held_kept.live = 1'b0;
    end
  end

  // page tags, following the partitions' hold rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      active_next_step <= '0;
      building <= '0;
      held <= '0;
      held_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      active <= active_kept;
      building <= building_kept;
      held <= held_kept;
      if (wgt_swap) begin
        active <= building_kept;
        active_next_step <= (building.step == building.steps_m1) ? 3'd0 : building.step + 3'd1;
        if (steer_valid) begin
          building <= issue_tag;
          held_valid <= 1'b0;
          busy <= 1'b1;
        end else if (held_valid) begin
          building <= held_kept;
          held_valid <= 1'b0;
        end else begin
          busy <= 1'b0;
        end
      end else if (steer_valid) begin
        if (busy) begin
          held <= issue_tag;
          held_valid <= 1'b1;
        end else begin
          building <= issue_tag;
          busy <= 1'b1;
        end
      end
    end
  end

  // complete vectors of the page in use
  assign first_use = vector_count == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_count <= '0;
    end else if (wgt_swap) begin
      vector_count <= '0;
    end else if (vector_end && vector_count != 8'hff) begin
      vector_count <= vector_count + 8'd1;
    end
  end

  // tags of the last complete vector, for its powers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_integrate <= 1'b0;
      tag_first <= 1'b0;
      tag_frame_last <= 1'b0;
      tag_step <= '0;
      tag_steps_m1 <= '0;
    end else if (vector_end) begin
      tag_integrate <= (active.kind == SCAN) & ~dwell_done;
      tag_first <= first_use;
      tag_frame_last <= (active.kind == SCAN) & (active.step == active.steps_m1)
                      & (vector_count + 8'd1 == active.dwell);
      tag_step <= active.step;
      tag_steps_m1 <= active.steps_m1;
    end
  end

  assign loop_arm = vector_end & first_use & (state == TRACK) & (active.kind == TRACK) & active.live & ~loop_restart;

endmodule
