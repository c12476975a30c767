`timescale 1ns/1ps

module bsp_top_tb;
  import bsp_pkg::*;

  localparam int STIM_MAX = 32768;
  localparam int TRK_MAX = 1024;
  localparam int RPT_MAX = 4096;
  localparam int CLAMP_MAX = 256;
  localparam int UPDATE_MAX = 256;
  localparam int PAR_MAX = 16;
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
  // rpt:   {epoch[7:0], source[3:0], flags[3:0], data[31:0]}, flags {-, optional, known, last}
  // clamp: {edge[31:0], level[3:0]}
  // upd:   {error vector[15:0], first vector on the new page[15:0]}
  logic [39:0] stim [STIM_MAX];
  logic [163:0] trk_exp [TRK_MAX];
  logic [47:0] rpt_exp [RPT_MAX];
  logic [35:0] clamp_exp [CLAMP_MAX];
  logic [31:0] update_exp [UPDATE_MAX];
  logic [31:0] par [PAR_MAX];

  string test = "";
  int n_edges, check_from, n_stim, n_trk, n_rpt, n_clamp, n_update;

  // checking state
  int errors = 0;
  int edge_now = 0;
  int epoch = 0;
  int trk_next = 0;
  int clamp_next = 0;
  logic clamp_level = 1'b1;
  int worst_latency = -1;
  logic [95:0] trk_got [TRK_MAX];
  bit trk_match [TRK_MAX];

  int rpt_queue [4][$];
  logic [31:0] msg_words [16];
  int msg_length = 0;
  int msg_expected_length = 0;
  int delivered [4];
  int lost_to_reset = 0;
  int reads_before_drops = -1;
  logic [31:0] drops_word = '0;
  logic [31:0] acq_status_word = '0;
  bit drops_seen = 1'b0;
  bit acq_status_seen = 1'b0;
  int handovers = 0;

  logic held_valid = 1'b0;
  logic held_last = 1'b0;
  logic [31:0] held_data = '0;

  function automatic void fail(string what);
    errors++;
    if (errors <= PRINT_LIMIT) $display("MISMATCH edge %0d: %s", edge_now, what);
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
      logic [47:0] entry = rpt_exp[start + i];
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

  function automatic void finish_message();
    int source = int'(msg_words[0][31:28]);
    int start;
    delivered[source]++;

    if (source == 3 && msg_words[0][7:0] == 8'h66 && !drops_seen) begin
      drops_seen = 1'b1;
      drops_word = msg_words[1];
      reads_before_drops = delivered[3] - 1;
    end
    if (source == 3 && msg_words[0][7:0] == 8'h67) begin
      acq_status_seen = 1'b1;
      acq_status_word = msg_words[1];
    end
    if (source == 2 && msg_words[0][27:26] == 2'd2) handovers++;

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
        return;
      end
      if (rpt_exp[start][34]) begin
        void'(rpt_queue[source].pop_front());
        continue;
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
    if (was_reset === 1'b1 && rst_n === 1'b0) begin
      epoch++;
      msg_length = 0;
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
    if (int'(acq_status_word[7:0]) != (delivered[1] + int'(acq_status_word[15:8])) % 256)
      fail($sformatf("%0d frames searched, %0d peak reports delivered and %0d dropped",
                     acq_status_word[7:0], delivered[1], acq_status_word[15:8]));
    $display("reads %0d = %0d delivered + %0d dropped, frames %0d = %0d + %0d",
             reads, reads_before_drops, drops_word[15:8], acq_status_word[7:0], delivered[1], acq_status_word[15:8]);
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
    if (test == "workload" && handovers == 0) fail("no handover to track");
    if (test == "workload") print_figures();
    if (test == "track_step" || test == "track_rate") check_convergence();
    if (test == "backpressure") check_drops();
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

  // main
  initial begin
    logic [39:0] segment;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test");
      $error("no test");
      $finish;
    end

    par[0] = '0;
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

    for (int i = 0; i < TRK_MAX; i++) trk_match[i] = 1'b0;
    for (int i = 0; i < n_rpt; ) begin
      automatic int length = message_length(rpt_exp[i][31:28]);
      if (length == 0 || int'(rpt_exp[i][39:36]) != int'(rpt_exp[i][31:28])) begin
        $display("BENCH FAIL bad report entry %0d", i);
        $error("case files");
        $finish;
      end
      rpt_queue[int'(rpt_exp[i][31:28])].push_back(i);
      i += length;
    end
    $display("test %s: %0d edges, %0d tracked samples, %0d report words", test, n_edges, n_trk, n_rpt);

    // edge 0 takes the first inputs driven at time 0
    edge_now = 0;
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
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
