`timescale 1ns/1ps

module bsp_top_tb;
  import bsp_pkg::*;

  localparam int STIM_MAX = 32768;
  localparam int TRK_MAX = 1024;
  localparam int RPT_MAX = 4096;
  localparam int CLAMP_MAX = 256;
  localparam int UPDATE_MAX = 256;
  localparam int PAR_MAX = 32;
  localparam int LATENCY_LIMIT = 11 + 16 / MAC_UNITS;
  localparam int PRINT_LIMIT = 12;

  // clock
  real period_ns = 7.407;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_cfg = 1'b0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  logic [15:0] smp_data = '0;
  logic rpt_ready = 1'b0;
  logic acq_pwr_on = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire trk_valid;
  wire [95:0] trk_data;
  wire rpt_valid;
  wire rpt_last;
  wire [31:0] rpt_data;
  wire acq_clamp;
  wire [7:0] scan_out;

  bsp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_cfg   (smp_cfg),
    .smp_first (smp_first),
    .smp_last  (smp_last),
    .smp_data  (smp_data),
    .trk_valid (trk_valid),
    .trk_data  (trk_data),
    .rpt_valid (rpt_valid),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .acq_pwr_on(acq_pwr_on),
    .acq_clamp (acq_clamp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // case files
  // stim:  {count[15:0], flags[7:0], data[15:0]}, flags {-, rst_n, acq_pwr_on, rpt_ready, last, first, cfg, valid}
  // trk:   {flags[3:0], t0[31:0], edge[31:0], data[95:0]}, flags bit 0 data known
  // rpt:   {after[3:1][15:0], epoch[7:0], source[3:0], flags[3:0], data[31:0]}, flags {-, optional, known, last},
  //        after[k] on word 0: messages of source k that the priority order puts before this one
  // clamp: {edge[31:0], level[3:0]}
  // upd:   {error vector[15:0], first vector on the new page[15:0]}
  logic [39:0] stim [STIM_MAX];
  logic [163:0] trk_exp [TRK_MAX];
  logic [95:0] rpt_exp [RPT_MAX];
  logic [35:0] clamp_exp [CLAMP_MAX];
  logic [31:0] update_exp [UPDATE_MAX];
  logic [31:0] par [PAR_MAX];

  string test = "";
  string tests = "";
  int n_edges, check_from, n_stim, n_trk, n_rpt, n_clamp, n_update;

  // checking state
  int errors = 0;
  int case_errors = 0;
  int edge_now = 0;
  int epoch = 0;
  int trk_next = 0;
  int clamp_next = 0;
  logic clamp_level = 1'b1;
  int worst_latency = -1;
  logic [95:0] trk_got [TRK_MAX];
  bit trk_match [TRK_MAX];

  int rpt_queue [4][$];
  int rpt_number [RPT_MAX];
  int matched [4] = '{default: 0};
  int last_matched [4] = '{default: -1};
  logic [31:0] msg_words [16];
  int msg_length = 0;
  int msg_expected_length = 0;
  int delivered [4];
  int lost_to_reset = 0;
  int reads_before_drops = -1;
  logic [31:0] drops_word = '0;
  logic [31:0] acq_status_word = '0;
  logic [31:0] last_status_word = '0;
  bit drops_seen = 1'b0;
  bit acq_status_seen = 1'b0;
  int peaks_at_status = 0;
  int peaks_since_clear = 0;
  int peaks_at_last_status = 0;
  int handovers = 0;

  // status messages as delivered: edge of the last word, state, steering and errors
  int status_edge [$];
  logic [1:0] status_state [$];
  logic [31:0] status_steer [$];
  logic [31:0] status_error [$];

  // error and drop counts read back: early, malformed, read drops, status drops, peak drops
  localparam int COUNTS = 5;
  localparam string COUNT_NAME [COUNTS] = '{"RX_ERRORS early", "RX_ERRORS malformed", "RPT_DROPS read",
                                            "RPT_DROPS status", "ACQ_STATUS peak drops"};
  int count_last [COUNTS] = '{default: -1};
  bit count_full [COUNTS] = '{default: 1'b0};
  int frames_last = -1;
  bit frames_wrapped = 1'b0;

  logic held_valid = 1'b0;
  logic held_last = 1'b0;
  logic [31:0] held_data = '0;

  function automatic void fail(string what);
    errors++;
    case_errors++;
    if (case_errors <= PRINT_LIMIT) $display("MISMATCH edge %0d: %s", edge_now, what);
  endfunction

  function automatic string case_file(string kind);
    return $sformatf("tests/cases/%s.%s.hex", test, kind);
  endfunction

  // tracked stream
  function automatic void check_trk(int edge_index);
    logic [163:0] entry;
    int t0;
    int latency;
    if (trk_valid === 1'b1) begin
      if (trk_next >= n_trk) begin
        fail($sformatf("trk_valid with no tracked sample expected, got %h", trk_data));
        return;
      end
      entry = trk_exp[trk_next];
      if (entry[127:96] != 32'(edge_index)) begin
        fail($sformatf("tracked sample %0d expected at edge %0d, got it at %0d",
                       trk_next, entry[127:96], edge_index));
      end
      t0 = int'(entry[159:128]);
      latency = edge_index - t0;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_LIMIT) fail($sformatf("tracked latency %0d above %0d", latency, LATENCY_LIMIT));
      trk_got[trk_next] = trk_data;
      trk_match[trk_next] = 1'b1;
      if (entry[160] && trk_data !== entry[95:0]) begin
        trk_match[trk_next] = 1'b0;
        fail($sformatf("tracked sample %0d expected %h, got %h", trk_next, entry[95:0], trk_data));
      end
      trk_next++;
    end else if (trk_valid !== 1'b0) begin
      fail($sformatf("trk_valid is %b", trk_valid));
    end else if (trk_next < n_trk && trk_exp[trk_next][127:96] < 32'(edge_index)) begin
      fail($sformatf("tracked sample %0d expected at edge %0d, missing", trk_next, trk_exp[trk_next][127:96]));
      trk_next++;
    end
  endfunction

  // clamp flag
  function automatic void check_clamp(int edge_index);
    while (clamp_next < n_clamp && clamp_exp[clamp_next][35:4] <= 32'(edge_index)) begin
      clamp_level = clamp_exp[clamp_next][0];
      clamp_next++;
    end
    if (acq_clamp !== clamp_level) fail($sformatf("acq_clamp expected %b, got %b", clamp_level, acq_clamp));
  endfunction

  // report messages
  function automatic int message_length(logic [3:0] kind);
    case (kind)
      4'd1: return 9;
      4'd2: return 3;
      4'd3: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit message_equal(int start, int length);
    for (int i = 0; i < length; i++) begin
      logic [95:0] entry = rpt_exp[start + i];
      if (entry[33] && entry[31:0] !== msg_words[i]) return 1'b0;
      if (entry[32] !== (i == length - 1)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string message_text(int length);
    string text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf(" %h", msg_words[i])};
    return text;
  endfunction

  function automatic string expected_text(int start, int length);
    string text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf(" %h", rpt_exp[start + i][31:0])};
    return text;
  endfunction

  // a count never falls until a reset, or for the region's counts until the clamps engage
  function automatic void check_counts(logic [7:0] address, logic [15:0] value);
    int first = address == 8'h65 ? 0 : address == 8'h66 ? 2 : 4;
    int fields = address == 8'h67 ? 1 : 2;
    for (int i = 0; i < fields; i++) begin
      int count = int'(value[15 - 8 * i -: 8]);
      if (count < count_last[first + i])
        fail($sformatf("%s fell from %0d to %0d with no reset", COUNT_NAME[first + i], count_last[first + i], count));
      count_last[first + i] = count;
      if (count == 255) count_full[first + i] = 1'b1;
    end
    if (address == 8'h67) begin
      if (int'(value[7:0]) < frames_last) frames_wrapped = 1'b1;
      frames_last = int'(value[7:0]);
    end
  endfunction

  function automatic void forget_region_counts();
    count_last[4] = -1;
    frames_last = -1;
    peaks_since_clear = 0;
  endfunction

  // messages of another source that waited through this one's grant come after it on the port; the order
  // between sources is free otherwise
  function automatic void check_order(int source, int start);
    for (int other = 1; other < 4; other++) begin
      int need = int'(rpt_exp[start][48 + 16 * (3 - other) +: 16]);
      if (other != source && need > matched[other])
        fail($sformatf("message%s delivered before message %0d of source %0d, which was granted ahead of it",
                       message_text(msg_length), need - 1, other));
    end
    if (rpt_number[start] + 1 > matched[source]) matched[source] = rpt_number[start] + 1;
    last_matched[source] = start;
  endfunction

  function automatic void finish_message();
    int source = int'(msg_words[0][31:28]);
    int start;
    delivered[source]++;
    if (source == 1) peaks_since_clear++;

    if (source == 3 && msg_words[0][7:0] == 8'h66 && !drops_seen) begin
      drops_seen = 1'b1;
      drops_word = msg_words[1];
      reads_before_drops = delivered[3] - 1;
    end
    if (source == 3 && msg_words[0][7:0] == 8'h67) begin
      if (!acq_status_seen) begin
        acq_status_word = msg_words[1];
        peaks_at_status = delivered[1];
      end
      acq_status_seen = 1'b1;
      last_status_word = msg_words[1];
      peaks_at_last_status = peaks_since_clear;
    end
    if (source == 2 && msg_words[0][27:26] == 2'd2) handovers++;
    if (source == 2) begin
      status_edge.push_back(edge_now);
      status_state.push_back(msg_words[0][27:26]);
      status_steer.push_back(msg_words[1]);
      status_error.push_back(msg_words[2]);
    end
    if (source == 3 && msg_words[0][7:0] inside {8'h65, 8'h66, 8'h67}) check_counts(msg_words[0][7:0], msg_words[1][15:0]);

    forever begin
      if (rpt_queue[source].size() == 0) begin
        fail($sformatf("unexpected message%s", message_text(msg_length)));
        return;
      end
      start = rpt_queue[source][0];
      if (int'(rpt_exp[start][47:40]) < epoch) begin
        void'(rpt_queue[source].pop_front());
        lost_to_reset++;
        continue;
      end
      if (message_equal(start, msg_length)) begin
        void'(rpt_queue[source].pop_front());
        check_order(source, start);
        return;
      end
      if (rpt_exp[start][34]) begin
        void'(rpt_queue[source].pop_front());
        continue;
      end
      // a message delivered again, or missing from the port, shows once, and the ones after it are still matched
      if (last_matched[source] >= 0 && message_equal(last_matched[source], msg_length)) begin
        fail($sformatf("message%s delivered twice", message_text(msg_length)));
        return;
      end
      for (int ahead = 1; ahead <= 3 && ahead < rpt_queue[source].size(); ahead++) begin
        if (int'(rpt_exp[rpt_queue[source][ahead]][47:40]) == epoch
            && message_equal(rpt_queue[source][ahead], msg_length)) begin
          for (int i = 0; i < ahead; i++) begin
            start = rpt_queue[source].pop_front();
            if (!rpt_exp[start][34])
              fail($sformatf("message expected%s, not delivered before%s",
                             expected_text(start, message_length(rpt_exp[start][31:28])), message_text(msg_length)));
          end
          start = rpt_queue[source].pop_front();
          check_order(source, start);
          return;
        end
      end
      fail($sformatf("message expected%s, got%s", expected_text(start, msg_length), message_text(msg_length)));
      void'(rpt_queue[source].pop_front());
      return;
    end
  endfunction

  function automatic void take_word(logic [31:0] data, logic last);
    if (msg_length == 0) begin
      msg_expected_length = message_length(data[31:28]);
      if (msg_expected_length == 0) begin
        fail($sformatf("report word %h has no message type", data));
        return;
      end
    end
    msg_words[msg_length] = data;
    msg_length++;
    if (last !== (msg_length == msg_expected_length)) begin
      fail($sformatf("rpt_last %b on word %0d of a %0d-word message", last, msg_length - 1, msg_expected_length));
      msg_length = 0;
      return;
    end
    if (last) begin
      finish_message();
      msg_length = 0;
    end
  endfunction

  // report port, sampled after the inputs of the coming edge are driven
  function automatic void watch_report();
    if (rst_n !== 1'b1) begin
      held_valid = 1'b0;
      return;
    end
    if (held_valid && (rpt_valid !== 1'b1 || rpt_data !== held_data || rpt_last !== held_last))
      fail($sformatf("offered word %h withdrawn or changed to %b %h", held_data, rpt_valid, rpt_data));
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      take_word(rpt_data, rpt_last);
      held_valid = 1'b0;
    end else begin
      if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) fail($sformatf("rpt_valid is %b", rpt_valid));
      held_valid = (rpt_valid === 1'b1);
      held_data = rpt_data;
      held_last = rpt_last;
    end
  endfunction

  // one edge of stimulus
  task automatic drive(logic [7:0] flags, logic [15:0] data, bit first_cycle);
    logic was_reset = rst_n;
    smp_valid = flags[0] & first_cycle;
    smp_cfg = flags[1] & first_cycle;
    smp_first = flags[2] & first_cycle;
    smp_last = flags[3] & first_cycle;
    smp_data = data;
    rpt_ready = flags[4];
    acq_pwr_on = flags[5];
    rst_n = flags[6];
    if (edge_now > 0 && was_reset === 1'b1 && rst_n === 1'b0) begin
      epoch++;
      msg_length = 0;
      for (int i = 0; i < COUNTS; i++) count_last[i] = -1;
      forget_region_counts();
    end
  endtask

  // figures and end checks
  function automatic longint signed field(logic [95:0] data, int index);
    return longint'($signed(data[95 - 16 * index -: 16]));
  endfunction

  function automatic longint signed error_of(logic [95:0] data, int axis);
    longint signed sum_i = field(data, 0);
    longint signed sum_q = field(data, 1);
    longint signed d_i = field(data, 2 + 2 * axis);
    longint signed d_q = field(data, 3 + 2 * axis);
    longint signed num = d_i * sum_i + d_q * sum_q;
    longint signed den = sum_i * sum_i + sum_q * sum_q;
    if (den == 0) return 0;
    return (num * 32768) / den;
  endfunction

  task automatic check_convergence();
    int from = int'(par[11]);
    int to = par[10] == 0 ? n_trk : int'(par[10]);
    longint signed limit = longint'(par[12]);
    longint signed first_error = 0;
    if (from <= 0 || from >= to || to > n_trk) begin
      fail("convergence check has no settled vectors");
      return;
    end
    for (int v = 0; v < n_trk; v++) begin
      for (int axis = 0; axis < 2; axis++) begin
        longint signed e = error_of(trk_got[v], axis);
        if (e < 0) e = -e;
        if (v == int'(par[13]) && axis == 0) first_error = e;
        if (v >= from && v < to && e > limit) fail($sformatf("vector %0d axis %0d error %0d above %0d", v, axis, e, limit));
      end
    end
    if (first_error <= limit) fail($sformatf("no step to converge from: error %0d at vector %0d", first_error, par[13]));
    $display("track error %0d at vector %0d, at most %0d over vectors %0d to %0d", first_error, par[13], limit, from, to - 1);
  endtask

  task automatic check_drops();
    int reads = int'(par[7]);
    if (!drops_seen || !acq_status_seen) begin
      fail("no RPT_DROPS or ACQ_STATUS response to account from");
      return;
    end
    if (reads_before_drops + int'(drops_word[15:8]) != reads)
      fail($sformatf("%0d read responses delivered and %0d dropped, %0d reads made",
                     reads_before_drops, drops_word[15:8], reads));
    if (int'(drops_word[15:8]) == 0 || int'(drops_word[7:0]) == 0 || int'(acq_status_word[15:8]) == 0)
      fail($sformatf("back-pressure dropped nothing: RPT_DROPS %h, ACQ_STATUS %h", drops_word[15:0], acq_status_word[15:0]));
    if (int'(acq_status_word[7:0]) != (peaks_at_status + int'(acq_status_word[15:8])) % 256)
      fail($sformatf("%0d frames searched, %0d peak reports delivered and %0d dropped",
                     acq_status_word[7:0], peaks_at_status, acq_status_word[15:8]));
    $display("reads %0d = %0d delivered + %0d dropped, frames %0d = %0d + %0d",
             reads, reads_before_drops, drops_word[15:8], acq_status_word[7:0], peaks_at_status, acq_status_word[15:8]);
  endtask

  // frames searched since the last clear of the region against the reports delivered and dropped since,
  // with at least par[9] of them replaced while they waited
  task automatic check_peak_account();
    int frames = int'(last_status_word[7:0]);
    int dropped = int'(last_status_word[15:8]);
    if (!acq_status_seen) begin
      fail("no ACQ_STATUS response to account from");
      return;
    end
    if (frames != (peaks_at_last_status + dropped) % 256)
      fail($sformatf("%0d frames searched since the region's clear, %0d peak reports delivered and %0d dropped",
                     frames, peaks_at_last_status, dropped));
    if (dropped < int'(par[9]))
      fail($sformatf("%0d peak reports dropped, at least %0d replaced while waiting", dropped, par[9]));
    $display("frames %0d = %0d delivered + %0d dropped since the region's clear", frames, peaks_at_last_status, dropped);
  endtask

  // Steering and discriminator error of the loop runs within their limits over each window from a command,
  // with at least par[20] filter updates seen in it. A status message shows a new update where its steering
  // or errors differ from the message before it in the window.
  task automatic check_loop_windows(int windows);
    longint signed steer_limit = longint'(par[18]);
    longint signed error_limit = longint'(par[19]);
    int least = int'(par[20]);
    if (steer_limit <= 0 || error_limit <= 0 || least <= 0) begin
      fail("loop check has no limits");
      return;
    end
    for (int w = 0; w < windows; w++) begin
      int from = int'(par[21 + 2 * w]);
      int to = int'(par[22 + 2 * w]);
      int messages = 0;
      int updates = 0;
      int vectors = 0;
      longint signed worst_steer = 0;
      longint signed worst_error = 0;
      logic [63:0] last = '0;
      if (from <= 0 || to <= from || to > n_edges) begin
        fail($sformatf("loop window %0d has no edges", w));
        continue;
      end

      // status messages delivered in the window
      for (int i = 0; i < status_edge.size(); i++) begin
        if (status_edge[i] < from || status_edge[i] > to) continue;
        if (status_state[i] != 2'd2) fail($sformatf("status message at edge %0d in state %0d", status_edge[i], status_state[i]));
        for (int axis = 0; axis < 2; axis++) begin
          longint signed offset = longint'($signed(16'(status_steer[i][31 - 16 * axis -: 16] - par[16 + axis][15:0])));
          if (offset < 0) offset = -offset;
          if (offset > worst_steer) worst_steer = offset;
          if (offset > steer_limit)
            fail($sformatf("steering %h at edge %0d is %0d off the target in axis %0d, limit %0d",
                           status_steer[i], status_edge[i], offset, axis, steer_limit));
        end
        if (messages > 0 && {status_steer[i], status_error[i]} != last) updates++;
        last = {status_steer[i], status_error[i]};
        messages++;
      end

      // tracked samples of the vectors that end in the window
      for (int v = 0; v < trk_next; v++) begin
        int t0 = int'(trk_exp[v][159:128]);
        if (t0 < from || t0 > to) continue;
        vectors++;
        for (int axis = 0; axis < 2; axis++) begin
          longint signed e = error_of(trk_got[v], axis);
          if (e < 0) e = -e;
          if (e > worst_error) worst_error = e;
          if (e > error_limit)
            fail($sformatf("vector %0d axis %0d error %0d above %0d", v, axis, e, error_limit));
        end
      end

      if (messages == 0 || vectors == 0)
        fail($sformatf("loop window %0d holds %0d status messages and %0d vectors", w, messages, vectors));
      else if (updates < least)
        fail($sformatf("loop window %0d shows %0d filter updates, fewer than %0d", w, updates, least));
      $display("loop window %0d, edges %0d to %0d: %0d filter updates, steering up to %0d off (limit %0d), error up to %0d (limit %0d) over %0d vectors",
               w, from, to, updates, worst_steer, steer_limit, worst_error, error_limit, vectors);
    end
  endtask

  // frames that the integrator completed, from the case, against the frames searched and the peak reports
  // delivered and dropped at the last ACQ_STATUS read
  task automatic check_frames_completed();
    int completed = int'(par[25]);
    int frames = int'(last_status_word[7:0]);
    int dropped = int'(last_status_word[15:8]);
    if (completed <= 0 || !acq_status_seen) begin
      fail($sformatf("no frames to account: %0d completed, ACQ_STATUS %0sread", completed, acq_status_seen ? "" : "not "));
      return;
    end
    if (frames != completed % 256)
      fail($sformatf("%0d frames completed, %0d searched", completed, frames));
    if (frames != (peaks_at_last_status + dropped) % 256)
      fail($sformatf("%0d frames searched, %0d peak reports delivered and %0d dropped", frames, peaks_at_last_status, dropped));
    $display("frames %0d completed, %0d searched, %0d delivered + %0d dropped", completed, frames, peaks_at_last_status, dropped);
  endtask

  task automatic print_figures();
    int first_t0 = int'(trk_exp[int'(par[14])][159:128]);
    int last_t0 = int'(trk_exp[n_trk - 1][159:128]);
    int span = n_trk - 1 - int'(par[14]);
    int worst_update = -1;
    for (int i = 0; i < n_update; i++) begin
      int error_vector = int'(update_exp[i][31:16]);
      int new_vector = int'(update_exp[i][15:0]);
      if (new_vector >= n_trk || !trk_match[new_vector] || !trk_match[new_vector - 1])
        fail($sformatf("loop update from vector %0d not seen in use", error_vector));
      else if (new_vector - error_vector > worst_update) worst_update = new_vector - error_vector;
    end
    if (span <= 0 || worst_update < 0) begin
      fail("no sustained stretch or loop update to measure");
      return;
    end
    $display("FIGURE vector_cycles %0d", (last_t0 - first_t0 + span - 1) / span);
    $display("FIGURE mac_units %0d", MAC_UNITS);
    $display("FIGURE track_latency_cycles %0d", worst_latency);
    $display("FIGURE weight_update_vectors %0d", worst_update);
    if (worst_update > 6) fail($sformatf("weight update took %0d vectors", worst_update));
  endtask

  task automatic final_checks();
    if (trk_next != n_trk) fail($sformatf("%0d of %0d tracked samples seen", trk_next, n_trk));
    for (int source = 1; source < 4; source++) begin
      while (rpt_queue[source].size() > 0) begin
        int start = rpt_queue[source].pop_front();
        if (!rpt_exp[start][34] && int'(rpt_exp[start][47:40]) == epoch)
          fail($sformatf("message never delivered:%s", expected_text(start, message_length(rpt_exp[start][31:28]))));
      end
    end
    if (msg_length != 0) fail("report message left incomplete");
    if ((test == "workload" || test == "handover_waiting") && handovers == 0) fail("no handover to track");
    if (test == "workload") print_figures();
    if (test == "track_step" || test == "track_rate") check_convergence();
    if (test == "backpressure") check_drops();
    if (par[9] != 0) check_peak_account();
    if (test == "track_in_flight") check_loop_windows(2);
    if (test == "track_after_idle") check_loop_windows(1);
    if (test == "search_overlap" || test == "search_held") check_frames_completed();
    for (int i = 0; i < COUNTS; i++)
      if (par[8][i] && !count_full[i]) fail($sformatf("%s never read as 255", COUNT_NAME[i]));
    if (par[8][COUNTS] && !frames_wrapped) fail("ACQ_STATUS frames searched never seen to wrap");
    $display("%0d tracked samples, messages %0d peak %0d status %0d read, %0d lost to resets",
             trk_next, delivered[1], delivered[2], delivered[3], lost_to_reset);
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog at edge %0d", edge_now);
    $error("watchdog");
    $finish;
  end

  // state of one case
  function automatic void clear_case();
    case_errors = 0;
    edge_now = 0;
    epoch = 0;
    trk_next = 0;
    clamp_next = 0;
    clamp_level = 1'b1;
    worst_latency = -1;
    for (int source = 0; source < 4; source++) begin
      rpt_queue[source].delete();
      matched[source] = 0;
      last_matched[source] = -1;
      delivered[source] = 0;
    end
    msg_length = 0;
    msg_expected_length = 0;
    lost_to_reset = 0;
    reads_before_drops = -1;
    drops_word = '0;
    acq_status_word = '0;
    last_status_word = '0;
    drops_seen = 1'b0;
    acq_status_seen = 1'b0;
    peaks_at_status = 0;
    peaks_since_clear = 0;
    peaks_at_last_status = 0;
    handovers = 0;
    status_edge.delete();
    status_state.delete();
    status_steer.delete();
    status_error.delete();
    for (int i = 0; i < COUNTS; i++) begin
      count_last[i] = -1;
      count_full[i] = 1'b0;
    end
    frames_last = -1;
    frames_wrapped = 1'b0;
    held_valid = 1'b0;
    held_last = 1'b0;
    held_data = '0;
    for (int i = 0; i < PAR_MAX; i++) par[i] = '0;
    for (int i = 0; i < TRK_MAX; i++) trk_match[i] = 1'b0;
  endfunction

  task automatic run_case();
    logic [39:0] segment;

    clear_case();
    $readmemh(case_file("par"), par);
    $readmemh(case_file("stim"), stim);
    $readmemh(case_file("trk"), trk_exp);
    $readmemh(case_file("rpt"), rpt_exp);
    $readmemh(case_file("clamp"), clamp_exp);
    $readmemh(case_file("upd"), update_exp);
    n_edges = int'(par[0]);
    check_from = int'(par[1]);
    n_stim = int'(par[2]);
    n_trk = int'(par[3]);
    n_rpt = int'(par[4]);
    n_clamp = int'(par[5]);
    n_update = int'(par[6]);
    if (n_edges <= 0 || n_stim <= 0 || n_stim > STIM_MAX || n_trk > TRK_MAX || n_rpt > RPT_MAX
        || n_clamp > CLAMP_MAX || n_update > UPDATE_MAX || int'(par[15]) != MAC_UNITS) begin
      $display("BENCH FAIL case files for %s missing or built for another MAC_UNITS", test);
      $error("case files");
      $finish;
    end

    for (int i = 0; i < n_rpt; ) begin
      automatic int length = message_length(rpt_exp[i][31:28]);
      if (length == 0 || int'(rpt_exp[i][39:36]) != int'(rpt_exp[i][31:28])) begin
        $display("BENCH FAIL bad report entry %0d", i);
        $error("case files");
        $finish;
      end
      rpt_number[i] = rpt_queue[int'(rpt_exp[i][31:28])].size();
      rpt_queue[int'(rpt_exp[i][31:28])].push_back(i);
      i += length;
    end
    $display("test %s: %0d edges, %0d tracked samples, %0d report words", test, n_edges, n_trk, n_rpt);

    // edge 0 takes the first inputs, driven at time 0 or at the falling edge that ends the case before
    for (int i = 0; i < n_stim; i++) begin
      segment = stim[i];
      for (int j = 0; j < int'(segment[39:24]); j++) begin
        if (edge_now > 0) begin
          @(negedge clk);
          if (edge_now > check_from) begin
            check_trk(edge_now - 1);
            check_clamp(edge_now - 1);
            if (rst_n === 1'b0 && rpt_valid !== 1'b0) fail("rpt_valid high in reset");
          end
          if (acq_clamp !== 1'b0) forget_region_counts();
        end
        drive(segment[23:16], segment[15:0], j == 0);
        if (edge_now >= check_from) watch_report();
        edge_now++;
      end
    end
    @(negedge clk);
    check_trk(edge_now - 1);
    check_clamp(edge_now - 1);
    if (edge_now != n_edges) fail($sformatf("stimulus ended after %0d of %0d edges", edge_now, n_edges));

    final_checks();
    $display("test %s: %0d mismatches", test, case_errors);
  endtask

  // main: +test names one case, or several separated by commas, which run one after another, each from its
  // own reset
  initial begin
    if (!$value$plusargs("test=%s", tests) || tests == "") begin
      $display("BENCH FAIL no +test");
      $error("no test");
      $finish;
    end

    while (tests != "") begin
      automatic int comma = tests.len();
      for (int i = tests.len() - 1; i >= 0; i--) if (tests[i] == ",") comma = i;
      test = tests.substr(0, comma - 1);
      tests = comma < tests.len() ? tests.substr(comma + 1, tests.len() - 1) : "";
      run_case();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
