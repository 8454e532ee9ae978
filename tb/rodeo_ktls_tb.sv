module rodeo_ktls_tb;
  import ktls_tb_model::*;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  longint unsigned cycle = 0;

  // lite_clk rises with every second rising edge of clk, in the same time step
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ports
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [127:0] seg_tdata = '0;
  logic [15:0] seg_tkeep = '0;
  logic seg_tlast = 1'b0;
  logic [63:0] seg_tuser = '0;
  logic seg_tvalid = 1'b0;
  logic seg_tready;
  logic [63:0] fetch_req_data;
  logic fetch_req_valid;
  logic fetch_req_ready = 1'b0;
  logic [63:0] fetch_rsp_data = '0;
  logic [7:0] fetch_rsp_keep = '0;
  logic fetch_rsp_last = 1'b0;
  logic fetch_rsp_valid = 1'b0;
  logic fetch_rsp_ready;
  logic [127:0] out_tdata;
  logic [15:0] out_tkeep;
  logic out_tlast;
  logic [63:0] out_tuser;
  logic out_tvalid;
  logic out_tready = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 1'b0;

  rodeo_ktls dut (.*);

  // checks
  string test_name = "setup";
  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 200) $display("FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic void expect_value(logic [31:0] actual, logic [31:0] wanted, string what);
    checks++;
    if (actual === wanted) begin
      $display("ok   [%s] %s = 0x%08h", test_name, what, actual);
    end else begin
      failures++;
      $display("FAIL [%s] cycle %0d: %s = 0x%08h, expected 0x%08h", test_name, cycle, what, actual, wanted);
    end
  endfunction

  function automatic void report(bit condition, string message);
    checks++;
    if (condition) begin
      $display("ok   [%s] %s", test_name, message);
    end else begin
      failures++;
      $display("FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  task automatic finish_run();
    close_run_expectations();
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d", failures);
    $finish;
  endtask

  // register expectations and port events seen by the bench
  logic [31:0] expect_control = '0;
  logic [15:0] expect_timeout = 16'h1000;
  logic [7:0] expect_error_status = '0;
  logic [31:0] expect_connections = '0;
  int seen_segments_in = 0;
  int seen_segments_out = 0;
  int seen_retransmits = 0;
  int seen_segment_errors = 0;
  int seen_loads = 0;
  int seen_fetch_requests = 0;
  int seen_stale = 0;
  bit record_events = 0;
  longint unsigned in_event_cycle[$];
  longint unsigned out_event_cycle[$];
  longint unsigned stale_event_cycle[$];

  function automatic void clear_seen();
    seen_segments_in = 0;
    seen_segments_out = 0;
    seen_retransmits = 0;
    seen_segment_errors = 0;
    seen_loads = 0;
    seen_fetch_requests = 0;
    seen_stale = 0;
  endfunction

  // reset synchronizer models: a handshake must not complete at an edge where the
  // synchronizer output, two flip-flops behind the port, is low
  logic clk_sync_meta = '0;
  logic clk_sync = '0;
  logic lite_sync_meta = '0;
  logic lite_sync = '0;
  logic clk_sync_lite = '0;
  bit reset_monitor = 0;
  bit bench_live = 0;
  bit garbage = 0;

  always @(posedge clk) begin
    if (reset_monitor && !clk_sync) begin
      check(!(seg_tvalid && seg_tready), "seg_ beat accepted while the clk domain is in reset");
      check(!(fetch_req_valid && fetch_req_ready), "fetch request sent while the clk domain is in reset");
      check(!(fetch_rsp_valid && fetch_rsp_ready), "fetch response beat taken while the clk domain is in reset");
      check(!(out_tvalid && out_tready), "output beat sent while the clk domain is in reset");
    end
    clk_sync_meta <= rst_n;
    clk_sync <= clk_sync_meta;
  end

  always @(posedge lite_clk) begin
    if (reset_monitor && !lite_sync) begin
      check(!(axil_awvalid && axil_awready), "AW accepted while the lite_clk domain is in reset");
      check(!(axil_wvalid && axil_wready), "W accepted while the lite_clk domain is in reset");
      check(!(axil_bvalid && axil_bready), "B sent while the lite_clk domain is in reset");
      check(!(axil_arvalid && axil_arready), "AR accepted while the lite_clk domain is in reset");
      check(!(axil_rvalid && axil_rready), "R sent while the lite_clk domain is in reset");
    end

    // the registers follow the clk domain into reset one lite_clk edge late, so the
    // ports cannot show their reset and it is modelled here from the page
    if (reset_monitor && !clk_sync && !clk_sync_lite) begin
      check(!(axil_awvalid && axil_awready), "AW accepted while the registers are in reset");
      check(!(axil_wvalid && axil_wready), "W accepted while the registers are in reset");
      check(!(axil_arvalid && axil_arready), "AR accepted while the registers are in reset");
    end
    clk_sync_lite <= clk_sync;
    lite_sync_meta <= lite_rst_n;
    lite_sync <= lite_sync_meta;
  end

  // FETCH_TIMEOUT after each clk edge as the page gives it: a write takes effect in the
  // clk cycle in which axil_bvalid rises, and never while the registers are in reset
  bit timeout_model_live = 0;
  longint unsigned clk_release_edge = 0;
  bit clk_release_lite = 0;
  bit clk_sync_before = 0;
  logic [15:0] timeout_model = '0;
  logic [15:0] timeout_model_written = '0;
  logic [15:0] timeout_model_after[longint unsigned];
  bit bvalid_before = 0;

  always @(posedge clk) begin
    if (timeout_model_live) begin
      bit effect;
      effect = axil_bvalid && !bvalid_before;
      if (!clk_sync && !clk_sync_lite) begin
        check(!effect, "a write took effect at an edge at which the registers are in reset");
        timeout_model = 16'h1000;
      end else if (effect) begin
        timeout_model = timeout_model_written;
      end
      timeout_model_after[cycle] = timeout_model;
    end
    if (clk_sync && !clk_sync_before) begin
      clk_release_edge = cycle;
      clk_release_lite = lite_clk;
    end
    clk_sync_before = clk_sync;
    bvalid_before = axil_bvalid;
  end

  // segment intake
  ktls_packet intake_queue[$];
  ktls_packet intake_packet;
  int intake_beat = 0;
  int intake_gap_percent = 0;
  bit intake_blocked = 0;
  realtime phase_first_time[4] = '{default: 0};
  realtime phase_last_time[4] = '{default: 0};
  bit phase_started[4] = '{default: 0};
  longint phase_bytes[4] = '{default: 0};

  function automatic void intake_accepted();
    if (intake_packet == null) begin
      check(0, "a beat was accepted that the bench did not present");
      return;
    end
    if (intake_beat == 0) begin
      intake_packet.accepted = 1;
      intake_packet.accept_cycle = cycle;
      intake_packet.accept_time = $realtime;
      check(!intake_blocked, $sformatf("%s accepted while CONTROL.enable is 0", intake_packet.name));
      if (intake_packet.kind() == KIND_FRESH || intake_packet.kind() == KIND_RETRANSMIT) begin
        seen_segments_in++;
        if (record_events) in_event_cycle.push_back(cycle);
      end
      if (intake_packet.kind() == KIND_RETRANSMIT) seen_retransmits++;
      if (intake_packet.phase >= 0 && !phase_started[intake_packet.phase]) begin
        phase_started[intake_packet.phase] = 1;
        phase_first_time[intake_packet.phase] = $realtime;
      end
    end
    if (intake_beat == intake_packet.beats() - 1) begin
      if (intake_packet.kind() == KIND_LOAD) seen_loads++;
      intake_packet = null;
    end else begin
      intake_beat++;
    end
  endfunction

  always @(posedge clk) begin
    if (bench_live && seg_tvalid && seg_tready) intake_accepted();
    if (intake_packet == null && intake_queue.size() != 0) begin
      intake_packet = intake_queue.pop_front();
      intake_beat = 0;
    end
    if (garbage) begin
      seg_tvalid <= 1'($urandom());
      seg_tdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
      seg_tkeep <= 16'($urandom());
      seg_tlast <= 1'($urandom());
      seg_tuser <= {$urandom(), $urandom()};
    end else if (intake_packet != null
                 && ((seg_tvalid && !seg_tready) || $urandom_range(99) >= intake_gap_percent)) begin
      seg_tvalid <= 1'b1;
      seg_tdata <= intake_packet.data[intake_beat];
      seg_tkeep <= intake_packet.keep[intake_beat];
      seg_tlast <= intake_beat == intake_packet.beats() - 1;
      // the descriptor counts only on the first beat, so the others carry noise
      seg_tuser <= intake_beat == 0 ? intake_packet.user : {$urandom(), $urandom()};
    end else begin
      seg_tvalid <= 1'b0;
    end
  end

  // output sink and scoreboard
  ktls_packet expect_queue[$];
  int sink_beat = 0;
  bit sink_error_seen = 0;
  int sink_stall_percent = 0;
  bit sink_hold = 0;
  int packets_checked = 0;
  int packet_failures = 0;
  int section_packets = 0;
  int section_failures = 0;

  // expectations that a wait for idle found unmet, reported under the next label
  string unmet[$];

  function automatic void close_expectations(string label);
    foreach (unmet[i]) check(0, $sformatf("%s: %s", label, unmet[i]));
    unmet.delete();
  endfunction

  // one result line for the packets checked since the last one
  function automatic void section(string label);
    int missing = unmet.size();
    report(packet_failures == section_failures && missing == 0,
           $sformatf("%s: %0d packets, %0d wrong, %0d expectations unmet", label, packets_checked - section_packets,
                     packet_failures - section_failures, missing));
    close_expectations(label);
    section_packets = packets_checked;
    section_failures = packet_failures;
  endfunction

  function automatic string beat_text();
    return $sformatf("tuser %016h tkeep %04h tlast %0b tdata %032h", out_tuser, out_tkeep, out_tlast, out_tdata);
  endfunction

  function automatic void sink_accepted();
    ktls_packet expected;
    logic [127:0] mask = keep_mask(out_tkeep);
    logic [63:0] error_user;
    bit last_expected;
    bit good = 1;
    string problem = "";
    if (out_tlast) begin
      seen_segments_out++;
      if (out_tuser[1:0] == KIND_ERROR) seen_segment_errors++;
      if (record_events) out_event_cycle.push_back(cycle);
    end
    if (expect_queue.size() == 0) begin
      check(0, {"output beat with no packet expected: ", beat_text()});
      return;
    end
    expected = expect_queue[0];
    error_user = {expected.user[63:2], KIND_ERROR};
    last_expected = sink_beat == expected.beats() - 1;
    if (sink_beat == 0) begin
      expected.accept_cycle = cycle;
      expected.accepted = 1;
    end
    if (sink_beat >= expected.beats()) begin
      good = 0;
      problem = "beat beyond the expected length";
    end else if (out_tkeep != expected.keep[sink_beat]) begin
      good = 0;
      problem = $sformatf("tkeep, expected %04h", expected.keep[sink_beat]);
    end else if (out_tlast != last_expected) begin
      good = 0;
      problem = $sformatf("tlast, expected %0b", last_expected);
    end else if (expected.beat_user.size() != 0) begin
      if (out_tuser != expected.beat_user[sink_beat]) begin
        good = 0;
        problem = $sformatf("tuser, expected %016h", expected.beat_user[sink_beat]);
      end else if ((out_tdata & mask) != (expected.data[sink_beat] & mask)) begin
        good = 0;
        problem = $sformatf("tdata, expected %032h", expected.data[sink_beat] & mask);
      end
    end else if (!expected.error) begin
      if (out_tuser != expected.user) begin
        good = 0;
        problem = $sformatf("tuser, expected %016h", expected.user);
      end else if ((out_tdata & mask) != (expected.data[sink_beat] & mask)) begin
        good = 0;
        problem = $sformatf("tdata, expected %032h", expected.data[sink_beat] & mask);
      end
    end else begin
      if (out_tuser[1:0] == KIND_ERROR && !sink_error_seen) begin
        sink_error_seen = 1;
        if (cycle < expected.error_after_cycle) begin
          good = 0;
          problem = $sformatf("error shown before the fetch time-out could expire (cycle %0d)",
                              expected.error_after_cycle);
        end
      end
      if (sink_error_seen) begin
        if (out_tuser != error_user) begin
          good = 0;
          problem = $sformatf("tuser, expected %016h", error_user);
        end else if ((out_tdata & mask) != '0) begin
          good = 0;
          problem = "payload of an error beat is not zero";
        end
      end else if (sink_beat >= expected.error_by_beat) begin
        good = 0;
        problem = $sformatf("not yet flagged as an error (kind 3) by beat %0d", expected.error_by_beat);
      end else if (out_tuser != expected.user) begin
        good = 0;
        problem = $sformatf("tuser, expected %016h", expected.user);
      end else if ((out_tdata & mask) != (expected.data[sink_beat] & mask)) begin
        good = 0;
        problem = $sformatf("tdata before the error, expected %032h", expected.data[sink_beat] & mask);
      end
    end
    checks++;
    if (!good) begin
      failures++;
      if (!expected.mismatched && failures <= 200) begin
        $display("FAIL [%s] cycle %0d: %s beat %0d: %s; got %s", test_name, cycle, expected.name, sink_beat,
                 problem, beat_text());
      end
      expected.mismatched = 1;
    end
    if (out_tlast) begin
      if (sink_beat < expected.beats() - 1) begin
        check(0, $sformatf("%s ended after %0d of %0d beats", expected.name, sink_beat + 1, expected.beats()));
      end
      if (expected.phase >= 0) begin
        phase_last_time[expected.phase] = $realtime;
        phase_bytes[expected.phase] += expected.bytes;
      end
      packets_checked++;
      if (expected.mismatched) packet_failures++;
      void'(expect_queue.pop_front());
      sink_beat = 0;
      sink_error_seen = 0;
    end else begin
      sink_beat++;
    end
  endfunction

  always @(posedge clk) begin
    if (bench_live && out_tvalid && out_tready) sink_accepted();
    if (garbage) out_tready <= 1'($urandom());
    else out_tready <= !sink_hold && $urandom_range(99) >= sink_stall_percent;
  end

  // fetch responder
  typedef enum int {FETCH_NORMAL, FETCH_LOSE, FETCH_LATE, FETCH_SHORT, FETCH_LONG, FETCH_EMPTY,
                    FETCH_STALE_FIRST, FETCH_PREVIOUS_FIRST, FETCH_AT_TIMEOUT, FETCH_STALE_AT_TIMEOUT,
                    FETCH_STALE_PAUSED, FETCH_DATA_AT_TIMEOUT, FETCH_PAUSED, FETCH_PLANNED} fetch_mode_t;

  class fetch_response;
    logic [63:0] data[$];
    logic [7:0] keep[$];
    longint unsigned start_cycle = 0;
    longint unsigned first_cycle = 0;
    longint unsigned second_cycle = 0;
    longint unsigned resume_cycle = 0;
    int pause = 0;
    int pause_beat = 1;
    bit stale = 0;
    longint unsigned beat_from[$];
  endclass

  class gap_expectation;
    connection_model stream;
    int connection = 0;
    logic [31:0] end_seq = '0;
    logic [31:0] latest = '0;
    bit required = 0;
    ktls_packet packet;

    function string text();
      return $sformatf("no gap request for %s (connection %0d, gap ending at sequence %08h)", packet.name, connection,
                       end_seq);
    endfunction
  endclass

  connection_model connection[32];
  fetch_mode_t fetch_plan[$];
  gap_expectation gap_queue[$];
  fetch_response response_queue[$];
  fetch_response response;
  int response_beat = 0;
  int fetch_delay_min = 1;
  int fetch_delay_max = 8;
  int fetch_late_delay = 100;
  int fetch_ready_percent = 100;
  int fetch_gap_percent = 0;
  logic [63:0] fetch_stale_word = '0;
  bit fetch_tag_known = 0;
  logic [10:0] fetch_last_tag = '0;
  logic [63:0] fetch_last_word = '0;
  longint unsigned fetch_last_cycle = 0;
  longint unsigned fetch_present_cycle = 0;
  bit fetch_valid_before = 0;
  logic [63:0] request_log[$];
  fetch_response timed_response;
  longint unsigned timed_edge = 0;
  longint unsigned timed_end = 0;
  int fetch_beat_plan[$];
  longint unsigned response_last_cycle = 0;
  bit stale_on_sight = 0;
  bit request_waiting = 0;
  logic [63:0] waiting_word = '0;
  localparam int TIMEOUT_SLACK = 16;

  function automatic logic [52:0] gap_word(int number, logic [31:0] gap_seq, int length);
    return {5'(number), 16'(length), gap_seq};
  endfunction

  // the gap requests made since the log was last emptied, without their tags
  function automatic void expect_requests(string label, logic [52:0] wanted[$]);
    bit same = request_log.size() == wanted.size();
    foreach (wanted[i]) if (same && request_log[i][52:0] != wanted[i]) same = 0;
    report(same, $sformatf("%s: %0d gap requests, %0d expected", label, request_log.size(), wanted.size()));
    if (!same) begin
      foreach (request_log[i]) $display("  requested %014h", request_log[i][52:0]);
      foreach (wanted[i]) $display("  expected  %014h", wanted[i]);
    end
    request_log.delete();
  endfunction

  // the edge that begins the cycle in which the request just accepted ends if no echo
  // beat is handled before it
  function automatic longint unsigned timeout_edge();
    longint unsigned earliest = fetch_last_cycle - fetch_present_cycle + 2;
    return fetch_present_cycle + (expect_timeout > earliest ? expect_timeout : earliest) - 1;
  endfunction

  function automatic fetch_response stale_response(logic [63:0] word, int bytes);
    fetch_response stale = new();
    stale.stale = 1;
    stale.start_cycle = cycle;
    stale.data.push_back(word);
    stale.keep.push_back(8'hff);
    for (int i = 0; i < bytes; i += 8) begin
      int count = bytes - i < 8 ? bytes - i : 8;
      stale.data.push_back({$urandom(), $urandom()});
      stale.keep.push_back(8'((1 << count) - 1));
    end
    return stale;
  endfunction

  // a stale response that stops after its echo until the next request is presented. The
  // rest is that request's echo word and the right number of wrong gap bytes, so a discard
  // that ends early shows as a wrong tag on a good segment
  function automatic fetch_response paused_stale(logic [63:0] word);
    fetch_response stale = stale_response({word[63:53] - 11'd1000, word[52:0]}, word[47:32]);
    stale.data.insert(1, {word[63:53] + 11'd1, word[52:0]});
    stale.keep.insert(1, 8'hff);
    stale.pause = 2000;
    return stale;
  endfunction

  function automatic void fetch_requested();
    logic [63:0] word = fetch_req_data;
    logic [31:0] gap_seq = word[31:0];
    int gap_length = word[47:32];
    int number = word[52:48];
    logic [10:0] request_tag = word[63:53];
    logic [63:0] previous_word = fetch_last_word;
    fetch_mode_t mode = fetch_plan.size() != 0 ? fetch_plan.pop_front() : FETCH_NORMAL;
    fetch_response reply = new();
    connection_model stream = connection[number];
    int found = -1;
    int first;
    int served;
    seen_fetch_requests++;
    if (fetch_tag_known) begin
      check(request_tag == fetch_last_tag + 11'd1,
            $sformatf("request tag %0d follows %0d", request_tag, fetch_last_tag));
    end
    fetch_tag_known = 1;
    fetch_last_tag = request_tag;
    fetch_last_word = word;
    fetch_last_cycle = cycle;
    request_log.push_back(word);
    check(gap_length != 0, "fetch request for zero bytes");

    // the request must close the gap in front of a queued retransmission
    foreach (gap_queue[i]) begin
      if (found < 0 && gap_queue[i].connection == number && gap_queue[i].end_seq == gap_seq + gap_length) found = i;
    end
    if (found < 0) begin
      check(0, $sformatf("fetch request %016h (connection %0d, sequence %08h, %0d bytes) matches no retransmission",
                         word, number, gap_seq, gap_length));
    end else begin
      gap_expectation gap = gap_queue[found];
      check(gap_seq == gap.latest, $sformatf("gap for %s starts at %08h, the nearest checkpoint held is %08h",
                                             gap.packet.name, gap_seq, gap.latest));
      if (mode == FETCH_LOSE || mode == FETCH_LATE || mode == FETCH_AT_TIMEOUT
          || mode == FETCH_STALE_AT_TIMEOUT || mode == FETCH_STALE_PAUSED
          || mode == FETCH_DATA_AT_TIMEOUT || mode == FETCH_PAUSED) begin
        gap.packet.error_after_cycle = fetch_present_cycle + expect_timeout;
      end
      stream = gap.stream;
      gap_queue.delete(found);
    end

    // an older request's response whose echo beat is taken at the edge that begins
    // the ending cycle of this one, which is never answered
    if (mode == FETCH_STALE_AT_TIMEOUT) begin
      timed_edge = timeout_edge();
      timed_response = stale_response({request_tag - 11'd1000, word[52:0]}, 20);
      timed_response.start_cycle = timed_edge - 1;
      response_queue.push_back(timed_response);
      return;
    end

    // an older response that is being discarded when this request ends in a cycle
    // that no beat begins
    if (mode == FETCH_STALE_PAUSED) begin
      timed_end = timeout_edge();
      timed_edge = timed_end - 2;
      timed_response = paused_stale(word);
      timed_response.start_cycle = timed_edge - 1;
      response_queue.push_back(timed_response);
      return;
    end

    // reply from the bench's own copy of the stream
    if (mode == FETCH_LOSE) return;
    served = gap_length;
    if (mode == FETCH_SHORT) served = gap_length - 1;
    if (mode == FETCH_LONG) served = gap_length + 3;
    if (mode == FETCH_EMPTY) served = 0;
    reply.start_cycle = cycle + $urandom_range(fetch_delay_max, fetch_delay_min);
    if (mode == FETCH_LATE) begin
      reply.start_cycle = cycle + expect_timeout + fetch_late_delay;
      reply.stale = 1;
    end
    if (mode == FETCH_AT_TIMEOUT) begin
      timed_edge = timeout_edge();
      timed_response = reply;
      reply.start_cycle = timed_edge - 1;
      reply.stale = 1;
    end

    // an own response that has started when the request ends. Its echo is good, so
    // nothing of it is stale
    if (mode == FETCH_DATA_AT_TIMEOUT) begin
      timed_edge = timeout_edge();
      timed_response = reply;
      reply.start_cycle = timed_edge - 2;
    end
    if (mode == FETCH_PAUSED) begin
      reply.pause_beat = 5;
      reply.pause = expect_timeout + fetch_late_delay;
    end

    // each beat presented from its planned edge after acceptance
    if (mode == FETCH_PLANNED) begin
      reply.start_cycle = cycle + fetch_beat_plan[0] - 1;
      foreach (fetch_beat_plan[i]) reply.beat_from.push_back(cycle + fetch_beat_plan[i]);
    end
    reply.data.push_back(word);
    reply.keep.push_back(8'hff);
    first = stream == null ? -1 : int'(gap_seq - stream.base);
    if (stream == null || first < 0 || first + served > stream.plain.size()) begin
      check(0, $sformatf("fetch request %016h lies outside the bench's copy of the stream", word));
    end
    for (int i = 0; i < served; i += 8) begin
      logic [63:0] data = '0;
      int count = served - i < 8 ? served - i : 8;
      for (int j = 0; j < count; j++) begin
        if (stream != null && first >= 0 && first + i + j < stream.plain.size()) begin
          data[8 * j +: 8] = stream.plain[first + i + j];
        end
      end
      reply.data.push_back(data);
      reply.keep.push_back(8'((1 << count) - 1));
    end
    if (mode == FETCH_STALE_FIRST) begin
      logic [63:0] stale_word = fetch_stale_word != 0 ? fetch_stale_word : {request_tag - 11'd1000, word[52:0]};
      fetch_response stale = stale_response(stale_word, 20);
      stale.start_cycle = reply.start_cycle;
      response_queue.push_back(stale);
    end

    // the TX DMA answers the previous request only now, with other bytes, so the
    // tag of this gap's segment shows which of the two responses was taken
    if (mode == FETCH_PREVIOUS_FIRST) begin
      fetch_response late = new();
      report(previous_word[52:0] == word[52:0],
             $sformatf("request %016h asks for the gap of the previous request %016h", word, previous_word));
      late.stale = 1;
      late.start_cycle = reply.start_cycle;
      late.data.push_back(previous_word);
      late.keep.push_back(8'hff);
      for (int i = 1; i < reply.data.size(); i++) begin
        late.data.push_back(~reply.data[i]);
        late.keep.push_back(reply.keep[i]);
      end
      response_queue.push_back(late);
    end
    response_queue.push_back(reply);
  endfunction

  function automatic void response_accepted();
    if (response == null) begin
      check(0, "a fetch response beat was taken that the bench did not present");
      return;
    end
    if (response_beat == 0) response.first_cycle = cycle;
    if (response_beat == response.pause_beat - 1) response.resume_cycle = cycle + response.pause;
    if (response_beat == 1) response.second_cycle = cycle;
    if (response_beat == response.data.size() - 1) begin
      response_last_cycle = cycle;
      if (response.stale) seen_stale++;
      if (response.stale && record_events) stale_event_cycle.push_back(cycle);
      response = null;
    end else begin
      response_beat++;
    end
  endfunction

  // a held request is released together with the first beat of a stale response, so
  // both are taken at the same edge
  function automatic void release_with_stale();
    timed_edge = cycle + 1;
    timed_end = cycle + 2;
    timed_response = paused_stale(fetch_req_data);
    timed_response.start_cycle = cycle;
    response_queue.push_front(timed_response);
    fetch_ready_percent = 100;
    stale_on_sight = 0;
  endfunction

  always @(posedge clk) begin
    bit paused;
    if (fetch_req_valid && !fetch_valid_before) begin
      fetch_present_cycle = cycle;
      if (bench_live && stale_on_sight) release_with_stale();
    end
    fetch_valid_before = fetch_req_valid;

    // a presented request is neither withdrawn nor changed until it is taken
    if (bench_live && clk_sync && request_waiting) begin
      check(fetch_req_valid && fetch_req_data == waiting_word,
            $sformatf("fetch request %016h withdrawn or changed before it was taken", waiting_word));
    end
    request_waiting = fetch_req_valid && !fetch_req_ready;
    waiting_word = fetch_req_data;
    if (bench_live && fetch_req_valid && fetch_req_ready) fetch_requested();
    if (bench_live && fetch_rsp_valid && fetch_rsp_ready) response_accepted();
    if (response == null && response_queue.size() != 0 && cycle >= response_queue[0].start_cycle) begin
      response = response_queue.pop_front();
      response_beat = 0;
    end
    if (garbage) begin
      fetch_rsp_valid <= 1'($urandom());
      fetch_rsp_data <= {$urandom(), $urandom()};
      fetch_rsp_keep <= 8'($urandom());
      fetch_rsp_last <= 1'($urandom());
      fetch_req_ready <= 1'($urandom());
    end else begin
      paused = response != null && response_beat >= response.pause_beat && cycle < response.resume_cycle
               && !(fetch_req_valid && fetch_present_cycle > response.first_cycle);
      if (response != null && response_beat < response.beat_from.size()) begin
        paused = paused || cycle + 1 < response.beat_from[response_beat];
      end
      if (response != null
          && ((fetch_rsp_valid && !fetch_rsp_ready) || (!paused && $urandom_range(99) >= fetch_gap_percent))) begin
        fetch_rsp_valid <= 1'b1;
        fetch_rsp_data <= response.data[response_beat];
        fetch_rsp_keep <= response.keep[response_beat];
        fetch_rsp_last <= response_beat == response.data.size() - 1;
      end else begin
        fetch_rsp_valid <= 1'b0;
      end
      fetch_req_ready <= $urandom_range(99) < fetch_ready_percent;
    end
  end

  // AXI4-Lite master: one process per channel pair, so a read and a write can be in
  // flight together and the handshake code exists once
  class lite_request;
    logic [11:0] address = '0;
    logic [31:0] value = '0;
    logic [3:0] strobe = '0;
    int order = 0;
    int epoch = 0;
    int response = -1;
    bit must_answer_okay = 0;
    bit done = 0;
    longint unsigned address_cycle = 0;
  endclass

  lite_request write_requests[$];
  lite_request read_requests[$];
  int lite_ready_percent = 100;
  int lite_epoch = 0;

  // inputs change a quarter period after the lite_clk edge, because a nonblocking
  // write from a process woken by lite_clk was seen by the design at that same edge
  task automatic lite_settle();
    #(period_ns * 0.25);
  endtask

  task automatic write_channel(lite_request request);
    bit address_done = 0;
    bit data_done = 0;
    bit present_address = request.order != 2;
    bit present_data = request.order != 1;
    int waited = 0;
    lite_settle();
    axil_awaddr = request.address;
    axil_wdata = request.value;
    axil_wstrb = request.strobe;
    axil_awvalid = present_address;
    axil_wvalid = present_data;
    axil_bready = $urandom_range(99) < lite_ready_percent;
    forever begin
      @(posedge lite_clk);
      if (lite_epoch != request.epoch) break;
      if (axil_bvalid && axil_bready) begin
        check(address_done && data_done, $sformatf("B for %03h came before AW and W were both taken",
                                                   request.address));
        check(!request.must_answer_okay || axil_bresp == 2'b00,
              $sformatf("write of %03h answered %0d", request.address, axil_bresp));
        request.response = axil_bresp;
        break;
      end
      if (present_address && axil_awready) begin
        address_done = 1;
        present_address = 0;
      end
      if (present_data && axil_wready) begin
        data_done = 1;
        present_data = 0;
      end
      if (address_done && !data_done) present_data = 1;
      if (data_done && !address_done) present_address = 1;
      lite_settle();
      axil_awvalid = present_address;
      axil_wvalid = present_data;
      axil_bready = $urandom_range(99) < lite_ready_percent;
      waited++;
      if (waited > 2000) begin
        check(0, $sformatf("write of %03h got no response", request.address));
        break;
      end
    end
    lite_settle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic read_channel(lite_request request);
    bit address_done = 0;
    int waited = 0;
    lite_settle();
    axil_araddr = request.address;
    axil_arvalid = 1'b1;
    axil_rready = $urandom_range(99) < lite_ready_percent;
    forever begin
      @(posedge lite_clk);
      if (lite_epoch != request.epoch) break;
      if (axil_rvalid && axil_rready) begin
        check(address_done, $sformatf("R for %03h came before AR was taken", request.address));
        check(!request.must_answer_okay || axil_rresp == 2'b00,
              $sformatf("read of %03h answered %0d", request.address, axil_rresp));
        request.value = axil_rdata;
        request.response = axil_rresp;
        break;
      end
      if (axil_arvalid && axil_arready) begin
        address_done = 1;
        request.address_cycle = cycle;
      end
      lite_settle();
      if (address_done) axil_arvalid = 1'b0;
      axil_rready = $urandom_range(99) < lite_ready_percent;
      waited++;
      if (waited > 2000) begin
        check(0, $sformatf("read of %03h got no response", request.address));
        break;
      end
    end
    lite_settle();
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  initial begin
    lite_request request;
    forever begin
      @(posedge lite_clk);
      if (write_requests.size() != 0) begin
        request = write_requests.pop_front();
        write_channel(request);
        request.done = 1;
      end
    end
  end

  initial begin
    lite_request request;
    forever begin
      @(posedge lite_clk);
      if (read_requests.size() != 0) begin
        request = read_requests.pop_front();
        read_channel(request);
        request.done = 1;
      end
    end
  end

  // response is -1 when the access was cut by lite_rst_n or got no answer
  task automatic lite_write(input logic [11:0] address, input logic [31:0] value, output int response,
                            input int order = -1, input logic [3:0] strobe = 4'hf, input bit okay = 0);
    lite_request request = new();
    request.must_answer_okay = okay;
    request.address = address;
    request.value = value;
    request.strobe = strobe;
    request.order = order < 0 ? $urandom_range(2) : order;
    request.epoch = lite_epoch;
    write_requests.push_back(request);
    while (!request.done) @(posedge lite_clk);
    response = request.response;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] value, output int response,
                           input bit okay = 0);
    lite_request request = new();
    request.must_answer_okay = okay;
    request.address = address;
    request.value = '0;
    request.epoch = lite_epoch;
    read_requests.push_back(request);
    while (!request.done) @(posedge lite_clk);
    value = request.value;
    response = request.response;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    int response;
    lite_write(address, value, response, -1, 4'hf, 1);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    int response;
    lite_read(address, value, response, 1);
  endtask

  task automatic check_registers();
    logic [11:0] address[12] = '{REG_ID, REG_CONTROL, REG_FETCH_TIMEOUT, REG_ERROR_STATUS, REG_SEGMENTS_IN,
                                 REG_SEGMENTS_OUT, REG_RETRANSMITS, REG_SEGMENT_ERRORS, REG_CONTEXT_LOADS,
                                 REG_FETCH_REQUESTS, REG_STALE_FETCH, REG_CONNECTIONS};
    string name[12] = '{"ID", "CONTROL", "FETCH_TIMEOUT", "ERROR_STATUS", "SEGMENTS_IN", "SEGMENTS_OUT",
                        "RETRANSMITS", "SEGMENT_ERRORS", "CONTEXT_LOADS", "FETCH_REQUESTS", "STALE_FETCH",
                        "CONNECTIONS"};
    logic [31:0] mask[12] = '{32'hffff_ffff, 32'h1, 32'hffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff,
                              32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff,
                              32'hffff_ffff};
    logic [31:0] wanted[12];
    logic [31:0] value;
    repeat (64) @(posedge clk);
    wanted = '{ID_VALUE, expect_control, {16'b0, expect_timeout}, {24'b0, expect_error_status}, seen_segments_in,
               seen_segments_out, seen_retransmits, seen_segment_errors, seen_loads, seen_fetch_requests, seen_stale,
               expect_connections};
    for (int i = 0; i < 12; i++) begin
      read_register(address[i], value);
      expect_value(value & mask[i], wanted[i], name[i]);
    end
  endtask

  // counters clear on any write, error bits on a write of one
  task automatic clear_status();
    write_register(REG_ERROR_STATUS, 32'hff);
    for (logic [11:0] address = REG_SEGMENTS_IN; address <= REG_STALE_FETCH; address += 4) begin
      write_register(address, 32'h0);
    end
    expect_error_status = '0;
    clear_seen();
  endtask

  // a read's data is registered at the lite_clk edge after the one that accepts its address,
  // over a one-cycle path, so it holds the registers as they stood after the clk edge between
  // the two. The read process takes a request at a lite_clk edge and presents it a quarter
  // period later, so a read aimed at an odd edge is queued four edges ahead
  task automatic read_sampled(logic [11:0] address, longint unsigned wanted, output logic [31:0] value,
                              output longint unsigned sampled);
    lite_request request = new();
    request.must_answer_okay = 1;
    request.address = address;
    request.epoch = lite_epoch;
    while (cycle + 4 < wanted) @(posedge clk);
    read_requests.push_back(request);
    while (!request.done) @(posedge lite_clk);
    value = request.value;
    sampled = request.address_cycle + 1;
  endtask

  task automatic set_timeout(logic [15:0] value);
    write_register(REG_FETCH_TIMEOUT, {16'b0, value});
    expect_timeout = value;
  endtask

  // a write with its address and data presented together from now, outside the channel
  // processes, so that its edges can be placed. taken is the edge that took the later of
  // the two, and rise the lite_clk edge at which axil_bvalid rose
  task automatic placed_write(logic [11:0] address, logic [31:0] value, output longint unsigned taken,
                              output longint unsigned rise, output int response);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    response = -1;
    axil_awaddr = address;
    axil_wdata = value;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while (waited < 200) begin
      @(posedge lite_clk);
      waited++;
      if (axil_bvalid) begin
        rise = cycle - 2;
        response = axil_bresp;
        break;
      end
      if (axil_awvalid && axil_awready) address_done = 1;
      if (axil_wvalid && axil_wready) data_done = 1;
      if ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready)) taken = cycle;
      lite_settle();
      axil_awvalid = !address_done;
      axil_wvalid = !data_done;
    end
    check(response >= 0, $sformatf("placed write of %03h got no response", address));
    lite_settle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic placed_read(logic [11:0] address, output longint unsigned taken, output logic [31:0] value,
                             output int response);
    bit address_done = 0;
    int waited = 0;
    response = -1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    while (waited < 200) begin
      @(posedge lite_clk);
      waited++;
      if (axil_rvalid) begin
        value = axil_rdata;
        response = axil_rresp;
        break;
      end
      if (axil_arvalid && axil_arready) begin
        address_done = 1;
        taken = cycle;
      end
      lite_settle();
      axil_arvalid = !address_done;
    end
    check(response >= 0, $sformatf("placed read of %03h got no response", address));
    lite_settle();
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  // the bench is idle once nothing has been waiting or moving for 40 cycles
  int quiet_cycles = 0;
  longint unsigned idle_deadline = 0;
  int idle_limit = 0;

  always @(posedge clk) begin
    if (intake_queue.size() == 0 && intake_packet == null && !seg_tvalid && expect_queue.size() == 0
        && response == null && response_queue.size() == 0) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
    end
    if (idle_deadline != 0 && cycle > idle_deadline) begin
      check(0, $sformatf("no progress for %0d cycles: %0d packets wait at the intake, %0d expected at the output",
                         idle_limit, intake_queue.size() + (intake_packet != null), expect_queue.size()));
      if (intake_packet != null) $display("  intake holds %s at beat %0d", intake_packet.name, intake_beat);
      if (expect_queue.size() != 0) $display("  output waits for %s at beat %0d", expect_queue[0].name, sink_beat);
      finish_run();
    end
  end

  // gaps and planned responses that no request met
  function automatic void collect_unmet();
    foreach (gap_queue[i]) if (gap_queue[i].required) unmet.push_back(gap_queue[i].text());
    foreach (fetch_plan[i]) begin
      unmet.push_back($sformatf("no gap request took the planned response %s", fetch_plan[i].name()));
    end
    gap_queue.delete();
    fetch_plan.delete();
  endfunction

  function automatic void close_run_expectations();
    collect_unmet();
    if (expect_queue.size() != 0) unmet.push_back($sformatf("%0d packets expected at the output, the first %s",
                                                            expect_queue.size(), expect_queue[0].name));
    if (intake_queue.size() != 0 || intake_packet != null) unmet.push_back("packets left at the intake");
    if (response_queue.size() != 0 || response != null) unmet.push_back("fetch responses left untaken");
    close_expectations("end of run");
  endfunction

  task automatic wait_idle(int limit = 200000);
    quiet_cycles = 0;
    idle_limit = limit;
    idle_deadline = cycle + limit;
    while (quiet_cycles < 40) @(posedge clk);
    idle_deadline = 0;
    collect_unmet();
  endtask

  // packets and their expected output, built from the connections' streams
  class traffic_source;
    function void mark_error(ktls_packet expected, int error_bit, int by_beat);
      expected.expect_error(error_bit, by_beat);
      expect_error_status[error_bit] = 1'b1;
    endfunction

    function void send(ktls_packet packet, ktls_packet expected = null);
      intake_queue.push_back(packet);
      if (expected != null) begin
        expected.source = packet;
        expect_queue.push_back(expected);
        if (expected.error) expect_error_status[expected.error_bit] = 1'b1;
      end
    endfunction

    // a reload gets a new stream object, so that packets built before it keep theirs
    function void load(int number, bit aes256, logic [31:0] key_start);
      connection[number] = new(number, aes256);
      connection[number].start(key_start);
      send(connection[number].load_packet());
      expect_connections[number] = 1'b1;
    endfunction

    function int random_text_length();
      int pick = $urandom_range(99);
      if (pick < 55) return $urandom_range(200, 1);
      if (pick < 90) return $urandom_range(2000, 201);
      return $urandom_range(MAX_RECORD_LENGTH - TAG_BYTES, 2001);
    endfunction

    function void ensure_stream(connection_model stream, int bytes);
      while (stream.stream_end() < stream.sent + bytes) stream.add_record(random_text_length());
    endfunction

    function void build_fresh(connection_model stream, int first, int length,
                                        output ktls_packet packet, output ktls_packet expected);
      int index = stream.record_at(first);
      logic [63:0] user = descriptor(KIND_FRESH, stream.number, first - stream.record_first[index],
                                     stream.record_number[index], stream.seq_at(first));
      string name = $sformatf("fresh c%0d [%0d,+%0d)", stream.number, first, length);
      check(first >= 0 && length > 0 && first + length <= stream.stream_end(),
            $sformatf("bench error: bytes [%0d,+%0d) lie outside the stream of connection %0d", first, length,
                      stream.number));
      packet = new(name, user);
      packet.add_bytes(stream.plain, first, length);
      expected = new(name, user);
      expected.add_bytes(stream.expected, first, length);
    endfunction

    // an earlier fresh segment sent again, which writes a checkpoint at its end as well
    function void fresh_again(int number, int first, int length);
      ktls_packet packet;
      ktls_packet expected;
      build_fresh(connection[number], first, length, packet, expected);
      connection[number].boundary.push_back(first + length);
      send(packet, expected);
    endfunction

    // the next bytes of a connection's stream as one fresh segment
    function ktls_packet fresh(int number, int length, int phase = -1);
      connection_model stream = connection[number];
      ktls_packet packet;
      ktls_packet expected;
      ensure_stream(stream, length);
      build_fresh(stream, stream.sent, length, packet, expected);
      packet.phase = phase;
      expected.phase = phase;
      stream.sent += length;
      stream.boundary.push_back(stream.sent);
      send(packet, expected);
      return expected;
    endfunction

    // a fresh segment that must leave as an error and leaves no checkpoint
    function ktls_packet fresh_error(int number, int length, int error_bit, int by_beat = 0);
      connection_model stream;
      ktls_packet packet;
      ktls_packet expected;
      if (connection[number] == null) connection[number] = new(number, 0);
      stream = connection[number];
      ensure_stream(stream, length);
      build_fresh(stream, stream.sent, length, packet, expected);
      mark_error(expected, error_bit, by_beat);
      stream.sent += length;
      send(packet, expected);
      return expected;
    endfunction

    function void build_retransmit(connection_model stream, int first, int length,
                                             output ktls_packet context_packet, output ktls_packet segment,
                                             output ktls_packet expected);
      int index = stream.record_at(first);
      int offset = first - stream.record_first[index];
      logic [14:0] size = stream.record_size[index];
      logic [15:0] stated = length;
      string name = $sformatf("retransmit c%0d [%0d,+%0d)", stream.number, first, length);
      logic [63:0] context_user = descriptor(KIND_CONTEXT, stream.number, offset, stream.record_number[index],
                                             stream.seq_at(first));
      logic [63:0] user = descriptor(KIND_RETRANSMIT, stream.number, offset, stream.record_number[index],
                                     stream.seq_at(first));
      check(first >= 0 && length > 0 && first + length <= stream.sent,
            $sformatf("bench error: retransmission [%0d,+%0d) of connection %0d reaches past the bytes sent",
                      first, length, stream.number));
      context_packet = new({name, " context"}, context_user);
      context_packet.add_beat({stated, 1'b0, size, stream.seq_at(stream.record_first[index]),
                               stream.record_number[index]});
      segment = new(name, user);
      segment.add_bytes(stream.plain, first, length);
      expected = new(name, segment.user);
      expected.add_bytes(stream.expected, first, length);
    endfunction

    // the gap request of a retransmission that reaches its first tag byte. The engine holds
    // the connection's last eight checkpoints, and the gap starts at the latest of them in the
    // segment's record at or before the segment, else at the record start. Only a gap of no
    // bytes is left without a request
    function void expect_gap(connection_model stream, int first, int length, ktls_packet expected);
      int index = stream.record_at(first);
      int latest = stream.record_first[index];
      gap_expectation gap;
      if (first + length <= stream.tag_first(index)) return;
      for (int i = stream.boundary.size() - CHECKPOINT_SLOTS; i < stream.boundary.size(); i++) begin
        if (i >= 0 && stream.boundary[i] > latest && stream.boundary[i] <= first) latest = stream.boundary[i];
      end
      gap = new();
      gap.stream = stream;
      gap.connection = stream.number;
      gap.end_seq = stream.seq_at(first);
      gap.packet = expected;
      gap.latest = stream.seq_at(latest);
      gap.required = latest != first;
      gap_queue.push_back(gap);
    endfunction

    function ktls_packet retransmit(int number, int first, int length);
      connection_model stream = connection[number];
      ktls_packet context_packet;
      ktls_packet segment;
      ktls_packet expected;
      build_retransmit(stream, first, length, context_packet, segment, expected);
      expect_gap(stream, first, length, expected);
      send(context_packet);
      send(segment, expected);
      return expected;
    endfunction

    function int beat_of(int first, int position);
      return (position - first) / 16;
    endfunction

    function void random_retransmit(int number, int longest);
      connection_model stream = connection[number];
      int first;
      int length;
      if (stream.sent == 0) return;
      first = $urandom_range(stream.sent - 1);
      length = $urandom_range(stream.sent - first < longest ? stream.sent - first : longest, 1);
      void'(retransmit(number, first, length));
    endfunction

    function void random_traffic(int operations, int first_connection, int count, int longest,
                                  int retransmit_percent = 20, int unloaded_percent = 3);
      for (int i = 0; i < operations; i++) begin
        int number = first_connection + $urandom_range(count - 1);
        int pick = $urandom_range(99);
        if (pick < retransmit_percent) begin
          random_retransmit(number, longest);
        end else if (pick < retransmit_percent + unloaded_percent) begin
          void'(fresh_error(31, $urandom_range(64, 1), ERROR_UNLOADED));
        end else if (pick < retransmit_percent + unloaded_percent + 10) begin
          void'(fresh(number, $urandom_range(16, 1)));
        end else begin
          void'(fresh(number, $urandom_range(longest, 1)));
        end
      end
    endfunction
  endclass

  traffic_source traffic = new();

  // called between clock edges, after the engine has stopped taking transfers
  task automatic reset_bench_state();
    intake_packet = null;
    intake_queue.delete();
    expect_queue.delete();
    sink_beat = 0;
    sink_error_seen = 0;
    gap_queue.delete();
    fetch_plan.delete();
    response_queue.delete();
    response = null;
    expect_control = 0;
    expect_timeout = 16'h1000;
    expect_error_status = '0;
    expect_connections = '0;
    clear_seen();
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    reset_monitor = 1;
    bench_live = 1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic enable_engine();
    write_register(REG_CONTROL, 32'h1);
    expect_control = 1;
  endtask

  // rst_n alone or with lite_rst_n, each held for its minimum length; the cut packet
  // is abandoned and a new first beat is presented while the reset is still asserted
  task automatic pulse_resets(bit clk_domain, bit lite_domain, real offset_ns, ktls_packet after_packet = null,
                              fetch_response after_response = null);
    @(posedge clk);
    #(offset_ns);
    if (clk_domain) rst_n = 1'b0;
    if (lite_domain) begin
      lite_rst_n = 1'b0;
      lite_epoch++;
    end
    #(period_ns * 4.0 - 0.001);
    if (clk_domain) begin
      reset_bench_state();
      if (after_packet != null) intake_queue.push_back(after_packet);
      if (after_response != null) begin
        after_response.start_cycle = 0;
        response_queue.push_back(after_response);
      end
      #0.001;
      rst_n = 1'b1;
    end
    if (lite_domain) begin
      #(period_ns * 4.0);
      lite_rst_n = 1'b1;
    end
  endtask

  // tests
  task automatic test_workload();
    int records = 1;
    real rate;
    void'($value$plusargs("records=%d", records));
    intake_gap_percent = 0;
    sink_stall_percent = 0;
    for (int number = 0; number < 9; number++) traffic.load(number, number >= 4 && number < 8, $urandom());
    wait_idle();
    for (int number = 0; number < 9; number++) connection[number].add_full_records(records);
    for (int phase = 0; phase < 3; phase++) begin
      int first_connection = phase == 0 ? 0 : phase == 1 ? 4 : 8;
      int count = phase == 2 ? 1 : 4;
      bit more = 1;
      while (more) begin
        more = 0;
        for (int number = first_connection; number < first_connection + count; number++) begin
          int left = connection[number].stream_end() - connection[number].sent;
          if (left > 0) begin
            void'(traffic.fresh(number, left < 1448 ? left : 1448, phase));
            more = 1;
          end
        end
      end
      wait_idle();
      rate = 8.0 * phase_bytes[phase] / (phase_last_time[phase] - phase_first_time[phase]);
      $display("phase %0d: %0d bytes in %0.1f ns, %0.2f Gb/s", phase, phase_bytes[phase],
               phase_last_time[phase] - phase_first_time[phase], rate);
      if (phase == 0) $display("FIGURE aes128_gbps %0.2f", rate);
      if (phase == 1) $display("FIGURE aes256_gbps %0.2f", rate);
    end
    section("workload segments");
    check_registers();
  endtask

  task automatic measure_latency(ktls_packet expected, string label, inout int worst);
    int cycles;
    wait_idle();
    cycles = int'(expected.accept_cycle - expected.source.accept_cycle);
    report(!expected.mismatched, $sformatf("first beat after %0d cycles (%s)", cycles, label));
    if (cycles > worst) worst = cycles;
  endtask

  task automatic test_latency();
    connection_model stream;
    int worst = 0;
    intake_gap_percent = 0;
    sink_stall_percent = 0;
    traffic.load(0, 1, $urandom());
    wait_idle();
    stream = connection[0];

    // a segment that starts a record
    stream.add_record(100);
    measure_latency(traffic.fresh(0, stream.stream_end() - stream.sent), "starts a record", worst);

    // a segment that starts inside block 1
    stream.add_record(100);
    void'(traffic.fresh(0, HEADER_BYTES + 20));
    wait_idle();
    measure_latency(traffic.fresh(0, stream.stream_end() - stream.sent), "starts mid-block", worst);

    // first beat: the last 12 bytes of block 1, a one-byte block 2 and 3 tag bytes
    stream.add_record(33);
    void'(traffic.fresh(0, HEADER_BYTES + 20));
    wait_idle();
    measure_latency(traffic.fresh(0, stream.stream_end() - stream.sent), "end of a block, a 1-byte block and tag bytes", worst);

    // first beat: the end of a tag and the next header
    stream.add_record(40);
    stream.add_record(300);
    void'(traffic.fresh(0, HEADER_BYTES + 40 + 6));
    wait_idle();
    measure_latency(traffic.fresh(0, 10 + 200), "inside a tag", worst);
    void'(traffic.fresh(0, stream.stream_end() - stream.sent));
    wait_idle();

    // a whole short record
    stream.add_record(1);
    measure_latency(traffic.fresh(0, stream.stream_end() - stream.sent), "a 22-byte record", worst);

    $display("FIGURE aes256_first_beat_cycles %0d", worst);
    check_registers();
  endtask

  task automatic test_retransmit();
    connection_model stream;
    int first;
    intake_gap_percent = 10;
    sink_stall_percent = 10;
    traffic.load(1, 0, $urandom());
    traffic.load(2, 1, $urandom());
    wait_idle();

    // original segments of mixed records
    stream = connection[1];
    stream.add_record(3000);
    stream.add_record(100);
    stream.add_record(2000);
    stream.add_record(1);
    stream.add_record(700);
    while (stream.sent < stream.stream_end()) begin
      int left = stream.stream_end() - stream.sent;
      void'(traffic.fresh(1, left < 1448 ? left : 1448));
    end
    wait_idle();

    // keystream only, from a checkpoint, an original segment, from the record start, re-segmented
    void'(traffic.retransmit(1, 0, 1448));
    void'(traffic.retransmit(1, 100, 1000));
    void'(traffic.retransmit(1, 2896 + 100, 300));
    void'(traffic.retransmit(1, 2896, 1448));
    void'(traffic.retransmit(1, 3021 + 50, 121));
    void'(traffic.retransmit(1, 1000, 4000));
    void'(traffic.retransmit(1, stream.record_first[3] + 2, 40));
    void'(traffic.retransmit(1, stream.record_first[4], stream.record_size[4]));
    wait_idle();
    section("retransmissions of AES-128 records");

    // the same on AES-256
    stream = connection[2];
    stream.add_record(500);
    stream.add_record(2500);
    void'(traffic.fresh(2, 400));
    void'(traffic.fresh(2, 1448));
    void'(traffic.fresh(2, stream.stream_end() - stream.sent));
    wait_idle();
    void'(traffic.retransmit(2, 0, 400));
    void'(traffic.retransmit(2, 410, 200));
    void'(traffic.retransmit(2, 1848 + 7, 1187));
    void'(traffic.retransmit(2, 300, 2000));
    wait_idle();
    section("retransmissions of AES-256 records");

    // a segment boundary at each tag byte, and retransmissions on both sides of it
    for (int split = 0; split <= TAG_BYTES; split++) begin
      int start = stream.stream_end();
      stream.add_record(40);
      stream.add_record(30);
      void'(traffic.fresh(2, HEADER_BYTES + 40 + split));
      void'(traffic.fresh(2, stream.stream_end() - stream.sent));
      void'(traffic.retransmit(2, start + HEADER_BYTES + 40 + split, 30));
      void'(traffic.retransmit(2, start + 3, HEADER_BYTES + 37 + split));
      wait_idle();
    end
    for (int split = 0; split <= TAG_BYTES; split += 4) begin
      int start = stream.record_first[2 + 2 * split];
      void'(traffic.retransmit(2, start + HEADER_BYTES + 40 + split, 10));
    end
    wait_idle();
    section("segment boundaries at every tag byte");

    // an old segment across two records after the checkpoints have moved two records on;
    // its gap of 15,928 bytes is hashed at ring rate for about 5,000 cycles, longer than
    // the reset value of FETCH_TIMEOUT, which must not count them
    traffic.load(3, 0, $urandom());
    stream = connection[3];
    for (int i = 0; i < 3; i++) stream.add_record(16406 - HEADER_BYTES - TAG_BYTES);
    for (int i = 0; i < 33; i++) void'(traffic.fresh(3, 1448));
    wait_idle();
    void'(traffic.retransmit(3, 11 * 1448, 1448));
    wait_idle();
    section("segment 11 of 16,406-byte records retransmitted after segment 32");

    // record numbers past 1,023: the 64-bit record number of the context decides the nonce
    traffic.load(4, 0, $urandom());
    stream = connection[4];
    for (int i = 0; i < 17 * 63; i++) stream.add_record(2);
    for (int i = 0; i < 17; i++) void'(traffic.fresh(4, 63 * 23));
    void'(traffic.retransmit(4, 0, 63 * 23));
    void'(traffic.retransmit(4, 23 * 5 + 9, 200));
    wait_idle();
    section("retransmission of records 0 to 62 after record 1,070");

    // a record more than 2^31 bytes past the key start is encrypted, not refused
    traffic.load(5, 0, $urandom());
    stream = connection[5];
    stream.add_record(500);
    void'(traffic.fresh(5, stream.stream_end()));
    stream.jump(stream.key_start + 32'h4000_0000 + 100);
    stream.add_record(600);
    void'(traffic.fresh(5, stream.stream_end()));
    stream.jump(stream.key_start + 32'h8000_0000 + 1000);
    stream.add_record(900);
    stream.add_record(300);
    void'(traffic.fresh(5, 700));
    void'(traffic.fresh(5, stream.stream_end() - stream.sent));
    wait_idle();
    void'(traffic.retransmit(5, 750, 300));
    void'(traffic.retransmit(5, 0, stream.stream_end()));
    wait_idle();
    section("retransmission 2^31 bytes past the key start");

    // record 1 runs across the wrap of the TCP sequence at byte 4,096, so the
    // sequence checks carry through every bit
    traffic.load(6, 1, 32'hFFFF_F000);
    stream = connection[6];
    stream.add_record(3000);
    stream.add_record(3000);
    stream.add_record(500);
    while (stream.sent < stream.stream_end()) begin
      int left = stream.stream_end() - stream.sent;
      void'(traffic.fresh(6, left < 1448 ? left : 1448));
    end
    wait_idle();
    void'(traffic.retransmit(6, 4196, 600));
    void'(traffic.retransmit(6, 3900, 400));
    void'(traffic.retransmit(6, 5096, 1000));
    void'(traffic.retransmit(6, 4200, 1900));
    void'(traffic.retransmit(6, stream.record_first[2] + 10, 300));
    void'(traffic.retransmit(6, 6100, stream.stream_end() - 6100));
    wait_idle();
    section("records across the wrap of the TCP sequence");

    // each descriptor moves the record number up by 510 until one segment's
    // records run from 65,535 into 65,537. A retransmission numbers the later
    // records of its segment on from its context, so none is sent across a jump
    traffic.load(7, 0, $urandom());
    stream = connection[7];
    while (stream.next_number < 65535) begin
      stream.next_number += 65534 - stream.next_number < 510 ? 65534 - stream.next_number : 510;
      stream.add_record(2);
      void'(traffic.fresh(7, stream.stream_end() - stream.sent));
    end
    first = stream.stream_end();
    stream.add_record(1);
    stream.add_record(2);
    stream.add_record(600);
    void'(traffic.fresh(7, first + 22 + 23 + 100 - stream.sent));
    void'(traffic.fresh(7, stream.stream_end() - stream.sent));
    stream.next_number += 400;
    stream.add_record(40);
    void'(traffic.fresh(7, stream.stream_end() - stream.sent));
    wait_idle();
    void'(traffic.retransmit(7, first + 22 + 10, 200));
    void'(traffic.retransmit(7, first + 22 + 23 + 300, 321));
    void'(traffic.retransmit(7, 0, 23));
    wait_idle();
    section("record numbers from 0 to 66,000 in jumps of up to 511");

    // a fresh segment sent again from a checkpoint older than the latest one
    traffic.load(8, 0, $urandom());
    stream = connection[8];
    stream.add_record(3000);
    stream.add_record(3000);
    for (int i = 0; i < 5; i++) void'(traffic.fresh(8, 1000));
    wait_idle();
    traffic.fresh_again(8, 3000, 1000);
    traffic.fresh_again(8, 1000, 1000);
    void'(traffic.fresh(8, stream.stream_end() - stream.sent));
    wait_idle();
    void'(traffic.retransmit(8, 3500, stream.stream_end() - 3500));
    wait_idle();
    section("fresh segments sent again from older checkpoints");

    // record 1 starts inside the second segment and is first checkpointed at its end,
    // so the newest checkpoint ahead of these retransmissions holds record 0's
    // finished tag, and it lies at the first tag byte or at tag byte 9
    for (int split = 0; split <= 9; split += 9) begin
      logic [52:0] wanted[$];
      logic [31:0] record_start;
      traffic.load(10, 0, $urandom());
      stream = connection[10];
      stream.add_record(300);
      stream.add_record(300);
      stream.add_record(300);
      void'(traffic.fresh(10, stream.tag_first(0) + split));
      void'(traffic.fresh(10, 500 - stream.sent));
      void'(traffic.fresh(10, 800 - stream.sent));
      wait_idle();
      request_log.delete();
      void'(traffic.retransmit(10, stream.record_first[1] + 2, 400));
      void'(traffic.retransmit(10, 400, 300));
      wait_idle();
      record_start = stream.seq_at(stream.record_first[1]);
      wanted.push_back(gap_word(10, record_start, 2));
      wanted.push_back(gap_word(10, record_start, 400 - stream.record_first[1]));
      expect_requests($sformatf("gaps from record 1's first header byte, segment 0 ending at tag byte %0d", split),
                      wanted);
    end
    section("retransmission in record 1 behind a checkpoint in record 0's tag");

    // nine checkpoints, so the last fresh segment writes over record 0's slot while the
    // retransmission of record 0's tag waits behind it. The retransmission scans only
    // after that segment has left, so the finished tag is gone and the gap starts at
    // record 0's first header byte
    traffic.load(9, 1, $urandom());
    stream = connection[9];
    stream.add_record(200);
    for (int i = 0; i < 8; i++) stream.add_record(40);
    void'(traffic.fresh(9, stream.tag_first(0)));
    for (int i = 0; i < 7; i++) void'(traffic.fresh(9, 50));
    wait_idle();
    request_log.delete();
    void'(traffic.fresh(9, 50));
    void'(traffic.retransmit(9, stream.tag_first(0), TAG_BYTES + 30));
    wait_idle();
    begin
      logic [52:0] wanted[$];
      wanted.push_back(gap_word(9, stream.seq_at(0), stream.tag_first(0)));
      expect_requests("gap from record 0's first header byte", wanted);
    end
    section("retransmission of record 0's tag behind the segment that reuses its slot");

    // thirteen checkpoints in one record, so the last eight lie at bytes 1,500 to 3,021. Each
    // retransmission runs to the record end and fetches from the latest of them at or before
    // its first byte, and one that starts on one of them fetches nothing
    traffic.load(11, 1, $urandom());
    stream = connection[11];
    stream.add_record(3000);
    for (int i = 0; i < 12; i++) void'(traffic.fresh(11, 250));
    void'(traffic.fresh(11, stream.stream_end() - stream.sent));
    wait_idle();
    request_log.delete();
    begin
      int starts[8] = '{1250, 1400, 1500, 1600, 1750, 2100, 2999, 3010};
      int sources[8] = '{0, 0, -1, 1500, -1, 2000, 2750, 3000};
      logic [52:0] wanted[$];
      foreach (starts[i]) begin
        void'(traffic.retransmit(11, starts[i], stream.stream_end() - starts[i]));
        if (sources[i] >= 0) wanted.push_back(gap_word(11, stream.seq_at(sources[i]), starts[i] - sources[i]));
      end
      wait_idle();
      expect_requests("gaps from the last eight checkpoints", wanted);
    end
    section("retransmissions behind each of the last eight checkpoints of a record");
    check_registers();
  endtask

  task automatic test_context();
    connection_model stream;
    connection_model old_stream;
    ktls_packet packet;
    ktls_packet expected;
    logic [31:0] value;
    intake_gap_percent = 20;
    sink_stall_percent = 20;

    // loads of both key sizes, then a reload between segments of other connections
    for (int number = 20; number < 24; number++) traffic.load(number, number % 2, $urandom());
    for (int i = 0; i < 12; i++) void'(traffic.fresh(20 + i % 4, $urandom_range(1448, 1)));
    traffic.load(21, 1, connection[21].seq_at(connection[21].sent) + 5000);
    traffic.load(22, 0, $urandom());
    for (int i = 0; i < 12; i++) void'(traffic.fresh(20 + i % 4, $urandom_range(1448, 1)));
    wait_idle();
    section("reloads between segments of other connections");
    check_registers();

    // a load behind a segment of its own connection that waits in the FIFO
    traffic.load(3, 0, $urandom());
    wait_idle();
    connection[3].add_record(16384);
    read_register(REG_CONTEXT_LOADS, value);
    sink_hold = 1;
    void'(traffic.fresh(3, 1448));
    repeat (500) @(posedge clk);
    traffic.load(3, 0, connection[3].seq_at(connection[3].stream_end()));
    void'(traffic.fresh(3, 700));
    repeat (500) @(posedge clk);
    begin
      logic [31:0] held;
      read_register(REG_CONTEXT_LOADS, held);
      report(held == value, "the load waits while the FIFO holds a segment of its connection");
    end
    sink_hold = 0;
    wait_idle();
    section("segment ahead of the load keeps the old key");

    // a load in the middle of a record leaves no checkpoint for the rest of it
    traffic.load(6, 0, $urandom());
    connection[6].add_record(3000);
    void'(traffic.fresh(6, 1448));
    wait_idle();
    old_stream = connection[6];
    connection[6] = null;
    traffic.load(6, 0, old_stream.seq_at(old_stream.sent) + 100000);
    traffic.build_fresh(old_stream, old_stream.sent, 1448, packet, expected);
    traffic.mark_error(expected, ERROR_CHECKPOINT_MISSING, 0);
    traffic.send(packet, expected);
    void'(traffic.fresh(6, 2000));
    wait_idle();
    section("a load in the middle of a record gives an error segment");
    check_registers();
    clear_status();

    // malformed loads leave the connection unloaded
    if (connection[7] == null) connection[7] = new(7, 0);
    stream = connection[7];
    stream.start($urandom());
    traffic.send(stream.load_packet(11));
    traffic.send(stream.load_packet(14));
    traffic.send(stream.load_packet(13, 1));
    stream.new_key(1);
    traffic.send(stream.load_packet(12));
    traffic.send(stream.load_packet(18));
    traffic.send(stream.load_packet(16, 1));
    traffic.send(stream.load_packet(17, 1));
    expect_error_status[ERROR_CONTEXT_MALFORMED] = 1'b1;
    void'(traffic.fresh_error(7, 100, ERROR_UNLOADED));
    wait_idle();
    check_registers();
    traffic.load(7, 1, $urandom());
    void'(traffic.fresh(7, 300));
    wait_idle();
    traffic.send(stream.load_packet(15));
    expect_connections[7] = 1'b0;
    void'(traffic.fresh_error(7, 50, ERROR_UNLOADED));
    wait_idle();
    section("malformed loads");
    check_registers();
    clear_status();

    // a load waits for the fetch of a retransmission ahead of it
    fetch_delay_min = 300;
    fetch_delay_max = 400;
    stream = connection[20];
    stream.add_record(200);
    while (stream.sent < stream.stream_end()) begin
      int left = stream.stream_end() - stream.sent;
      void'(traffic.fresh(20, left < 1448 ? left : 1448));
    end
    void'(traffic.retransmit(20, stream.stream_end() - 191, 191));
    traffic.load(22, 1, $urandom());
    void'(traffic.fresh(22, 900));
    wait_idle();
    fetch_delay_min = 1;
    fetch_delay_max = 8;
    section("a load behind a retransmission that waits for its gap");
    check_registers();

    // a load that gives the record number, then a load of a new key, which starts at record 0.
    // The stated numbers lie far from the records sent before, which the host may do
    intake_gap_percent = 20;
    sink_stall_percent = 20;
    traffic.load(9, 0, $urandom());
    stream = connection[9];
    for (int i = 0; i < 3; i++) stream.add_record($urandom_range(100, 1));
    void'(traffic.fresh(9, stream.stream_end()));
    stream.next_number = 64'd70_000;
    traffic.send(stream.reload_packet());
    for (int i = 0; i < 6; i++) stream.add_record($urandom_range(300, 1));
    while (stream.sent < stream.stream_end()) begin
      int left = stream.stream_end() - stream.sent;
      void'(traffic.fresh(9, $urandom_range(left < 400 ? left : 400, 1)));
    end
    traffic.load(9, 0, $urandom());
    connection[9].add_record(200);
    connection[9].add_record(40);
    void'(traffic.fresh(9, connection[9].stream_end()));
    wait_idle();
    section("AES-128 load of 13 beats at record 70,000, then one of 12 beats");
    check_registers();

    traffic.load(10, 1, $urandom());
    stream = connection[10];
    stream.add_record(50);
    void'(traffic.fresh(10, stream.stream_end()));
    stream.next_number = 64'h0123_4567_89AB_FFFE;
    traffic.send(stream.reload_packet());
    for (int i = 0; i < 4; i++) stream.add_record(70);
    void'(traffic.fresh(10, 200));
    void'(traffic.fresh(10, stream.stream_end() - stream.sent));
    traffic.load(10, 1, $urandom());
    connection[10].add_record(100);
    void'(traffic.fresh(10, connection[10].stream_end()));
    wait_idle();
    section("AES-256 load of 17 beats at record 0123456789abfffe, then one of 16 beats");
    check_registers();

    // 1,500 records, rst_n, and the same key loaded again at record 1,500 (low bits 476)
    intake_gap_percent = 0;
    sink_stall_percent = 0;
    traffic.load(14, 1, $urandom());
    stream = connection[14];
    for (int i = 0; i < 1500; i++) stream.add_record(1);
    while (stream.sent < stream.stream_end()) begin
      int left = stream.stream_end() - stream.sent;
      void'(traffic.fresh(14, left < 1448 ? left : 1448));
    end
    wait_idle();
    section("1,500 records of 22 bytes");
    pulse_resets(1, 0, 0.5 * period_ns);
    enable_engine();
    traffic.send(stream.reload_packet());
    expect_connections[14] = 1'b1;
    stream.add_record(1);
    stream.add_record(300);
    void'(traffic.fresh(14, 22));
    void'(traffic.fresh(14, stream.stream_end() - stream.sent));
    wait_idle();
    section("after rst_n, record 1,500 under the record number that its load gives");
    check_registers();
    clear_status();
    tag_start_ends();
  endtask

  // the data of a record ends with the last beat of a segment, or its tag starts at a last
  // beat that is zeroed as a length error. Each such segment is followed by a context load of
  // another connection or by a retransmission that needs a tag, and then by segments behind
  // it. +case=N runs case N alone
  task automatic tag_start_ends();
    connection_model stream;
    ktls_packet context_packet;
    ktls_packet segment;
    ktls_packet expected;
    int only = 0;
    int first;
    void'($value$plusargs("case=%d", only));

    // 1: a fresh segment from offset 59 of record 17 (78 bytes) to its first tag byte, then a load
    if (only == 0 || only == 1) begin
      traffic.load(8, 0, $urandom());
      wait_idle();
      stream = connection[8];
      for (int i = 0; i < 17; i++) stream.add_record(30);
      stream.add_record(57);
      stream.add_record(100);
      void'(traffic.fresh(8, stream.record_first[17] + 59));
      void'(traffic.fresh(8, 3));
      traffic.load(20, 1, $urandom());
      void'(traffic.fresh(20, 200));
      void'(traffic.fresh(8, stream.stream_end() - stream.sent));
      wait_idle(20000);
    end

    // 2: the same, then a retransmission of record 16 that needs its tag
    if (only == 0 || only == 2) begin
      traffic.load(9, 1, $urandom());
      wait_idle();
      stream = connection[9];
      for (int i = 0; i < 17; i++) stream.add_record(30);
      stream.add_record(57);
      stream.add_record(100);
      void'(traffic.fresh(9, stream.record_first[17] + 59));
      void'(traffic.fresh(9, 3));
      void'(traffic.retransmit(9, stream.record_first[16] + 10, stream.record_size[16] - 10));
      void'(traffic.fresh(9, stream.stream_end() - stream.sent));
      wait_idle(20000);
    end

    // 3 and 4: a retransmission from offset 30 of record 0 to the first tag byte of record 1,
    // then a load, or a retransmission of record 2 that needs its tag
    for (int follow = 0; follow < 2; follow++) begin
      if (only == 0 || only == 3 + follow) begin
        traffic.load(10 + follow, follow, $urandom());
        wait_idle();
        stream = connection[10 + follow];
        stream.add_record(100);
        stream.add_record(50);
        stream.add_record(80);
        void'(traffic.fresh(10 + follow, stream.stream_end()));
        wait_idle();
        void'(traffic.retransmit(10 + follow, 30, stream.tag_first(1) - 30));
        if (follow == 0) begin
          traffic.load(21, 0, $urandom());
          void'(traffic.fresh(21, 300));
        end else begin
          void'(traffic.retransmit(11, stream.record_first[2] + 20, stream.record_size[2] - 20));
        end
        stream.add_record(60);
        void'(traffic.fresh(10 + follow, stream.stream_end() - stream.sent));
        wait_idle(20000);
      end
    end

    // 5: records of 295 and 260 bytes, a retransmission from offset 139 of the first to the end of
    // the second in 26 whole beats, stated 419, whose last beat holds the second record's tag
    if (only == 0 || only == 5) begin
      traffic.load(12, 0, $urandom());
      wait_idle();
      stream = connection[12];
      stream.add_record(200);
      stream.add_record(300);
      stream.add_record(274);
      stream.add_record(239);
      void'(traffic.fresh(12, stream.stream_end()));
      wait_idle();
      first = stream.record_first[2] + 139;
      traffic.build_retransmit(stream, first, 416, context_packet, segment, expected);
      context_packet.data[0][127:112] = 16'd419;
      traffic.expect_gap(stream, first, 416, expected);
      traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, expected.beats() - 1);
      traffic.send(context_packet);
      traffic.send(segment, expected);
      traffic.load(22, 1, $urandom());
      void'(traffic.fresh(22, 500));
      stream.add_record(60);
      void'(traffic.fresh(12, stream.stream_end() - stream.sent));
      wait_idle(20000);
    end

    // 6 and 7: records of 440 and 171 bytes, a retransmission from offset 291 of the first to tag
    // byte 6 of the second, whose last beat starts at that tag. Stated 3 bytes longer it is short
    // on its last beat, then a retransmission that needs a tag follows. Stated to end at the
    // second record's tag it is long from its last beat, then a load follows
    for (int variant = 0; variant < 2; variant++) begin
      if (only == 0 || only == 6 + variant) begin
        traffic.load(13 + variant, 1, $urandom());
        wait_idle();
        stream = connection[13 + variant];
        stream.add_record(419);
        stream.add_record(150);
        void'(traffic.fresh(13 + variant, stream.stream_end()));
        wait_idle();
        traffic.build_retransmit(stream, 291, 310, context_packet, segment, expected);
        context_packet.data[0][127:112] = variant == 0 ? 16'd313 : 16'd304;
        traffic.expect_gap(stream, 291, 310, expected);
        traffic.mark_error(expected, ERROR_LENGTH_MISMATCH,
                           variant == 0 ? expected.beats() - 1 : traffic.beat_of(0, 304));
        traffic.send(context_packet);
        traffic.send(segment, expected);
        if (variant == 0) begin
          void'(traffic.retransmit(13, 100, stream.record_end(1) - 100));
        end else begin
          traffic.load(23, 0, $urandom());
          void'(traffic.fresh(23, 400));
        end
        stream.add_record(60);
        void'(traffic.fresh(13 + variant, stream.stream_end() - stream.sent));
        wait_idle(20000);
      end
    end
    section("loads and retransmissions behind a segment that ends at a first tag byte");
    check_registers();
  endtask

  task automatic check_error_case(int error_bit, string label, int errors = 1);
    logic [31:0] value;
    wait_idle();
    close_expectations(label);
    repeat (64) @(posedge clk);
    read_register(REG_ERROR_STATUS, value);
    expect_value(value, 32'h1 << error_bit, {label, ": ERROR_STATUS"});
    read_register(REG_SEGMENT_ERRORS, value);
    expect_value(value, errors, {label, ": SEGMENT_ERRORS"});
    write_register(REG_ERROR_STATUS, 32'h1 << error_bit);
    read_register(REG_ERROR_STATUS, value);
    expect_value(value, 0, {label, ": ERROR_STATUS after clearing"});
    clear_status();
  endtask

  task automatic test_errors();
    connection_model stream;
    ktls_packet context_packet;
    ktls_packet segment;
    ktls_packet expected;
    ktls_packet packet;
    logic [31:0] stale_count;
    int first;
    intake_gap_percent = 10;
    sink_stall_percent = 10;
    for (int number = 9; number < 14; number++) traffic.load(number, number % 2, $urandom());
    wait_idle();
    clear_status();

    // unloaded connection, fresh and retransmitted
    connection[30] = new(30, 0);
    void'(traffic.fresh_error(30, 40, ERROR_UNLOADED));
    check_error_case(ERROR_UNLOADED, "fresh segment of an unloaded connection");
    void'(traffic.fresh_error(30, 17, ERROR_UNLOADED));
    stream = connection[30];
    traffic.build_retransmit(stream, 0, 30, context_packet, segment, expected);
    traffic.mark_error(expected, ERROR_UNLOADED, 0);
    traffic.send(context_packet);
    traffic.send(segment, expected);
    check_error_case(ERROR_UNLOADED, "retransmission on an unloaded connection", 2);

    // a retransmission of data sent under the previous key
    stream = connection[9];
    stream.add_record(800);
    stream.add_record(800);
    void'(traffic.fresh(9, stream.stream_end()));
    wait_idle();
    traffic.build_retransmit(stream, 200, 1000, context_packet, segment, expected);
    traffic.mark_error(expected, ERROR_RETRANSMIT_REFUSED, 0);
    traffic.load(9, 1, stream.seq_at(stream.stream_end()));
    traffic.send(context_packet);
    traffic.send(segment, expected);
    void'(traffic.fresh(9, 500));
    check_error_case(ERROR_RETRANSMIT_REFUSED, "retransmission from before the key start");

    // retransmission contexts that disagree with their segment
    stream = connection[10];
    stream.add_record(3000);
    void'(traffic.fresh(10, 2000));
    wait_idle();
    traffic.build_retransmit(stream, 100, 300, context_packet, segment, expected);
    segment.user[21:7] = segment.user[21:7] + 1;
    expected.user = segment.user;
    traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, 0);
    traffic.send(context_packet);
    traffic.send(segment, expected);
    void'(traffic.fresh(10, 100));
    check_error_case(ERROR_LENGTH_MISMATCH, "record offset differs from the context");

    traffic.build_retransmit(stream, 100, 300, context_packet, segment, expected);
    segment.user[31:22] = segment.user[31:22] + 1;
    expected.user = segment.user;
    traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, 0);
    traffic.send(context_packet);
    traffic.send(segment, expected);
    void'(traffic.fresh(10, 100));
    check_error_case(ERROR_LENGTH_MISMATCH, "record number differs from the context");

    traffic.build_retransmit(stream, 100, 300, context_packet, segment, expected);
    context_packet.data[0][127:112] = 16'd320;
    traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, expected.beats() - 1);
    traffic.send(context_packet);
    traffic.send(segment, expected);
    void'(traffic.fresh(10, 100));
    check_error_case(ERROR_LENGTH_MISMATCH, "segment shorter than its context says");

    traffic.build_retransmit(stream, 100, 300, context_packet, segment, expected);
    context_packet.data[0][127:112] = 16'd250;
    traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, traffic.beat_of(0, 250));
    traffic.send(context_packet);
    traffic.send(segment, expected);
    void'(traffic.fresh(10, 100));
    check_error_case(ERROR_LENGTH_MISMATCH, "segment longer than its context says");

    traffic.build_retransmit(stream, 500, 64, context_packet, segment, expected);
    segment.user[63:32] = segment.user[63:32] + 16;
    expected.user = segment.user;
    traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, 0);
    traffic.send(context_packet);
    traffic.send(segment, expected);
    void'(traffic.fresh(10, 100));
    check_error_case(ERROR_LENGTH_MISMATCH, "retransmitted segment of another sequence follows the context");

    traffic.build_retransmit(stream, 200, 300, context_packet, segment, expected);
    context_packet.add_beat(context_packet.data[0]);
    context_packet.add_beat(context_packet.data[0]);
    traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, 0);
    traffic.send(context_packet);
    traffic.send(segment, expected);
    void'(traffic.fresh(10, 100));
    check_error_case(ERROR_LENGTH_MISMATCH, "retransmission context of three beats");

    traffic.build_retransmit(stream, 200, 300, context_packet, segment, expected);
    context_packet.keep[0] = 16'h7fff;
    traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, 0);
    traffic.send(context_packet);
    traffic.send(segment, expected);
    void'(traffic.fresh(10, 100));
    check_error_case(ERROR_LENGTH_MISMATCH, "retransmission context with a partial beat");

    traffic.build_retransmit(stream, 500, 64, context_packet, segment, expected);
    traffic.send(context_packet);
    expected = traffic.fresh_error(10, 200, ERROR_LENGTH_MISMATCH);
    check_error_case(ERROR_LENGTH_MISMATCH, "fresh segment follows a retransmission context");
    traffic.load(10, 0, $urandom());
    void'(traffic.fresh(10, 300));
    wait_idle();

    // gap responses of the wrong length
    stream = connection[11];
    stream.add_record(2000);
    void'(traffic.fresh(11, 1000));
    void'(traffic.fresh(11, stream.stream_end() - stream.sent));
    wait_idle();
    fetch_plan.push_back(FETCH_SHORT);
    expected = traffic.retransmit(11, 1200, 821);
    traffic.mark_error(expected, ERROR_GAP_SHORT, traffic.beat_of(1200, stream.tag_first(0)));
    void'(traffic.fresh(11, 100));
    check_error_case(ERROR_GAP_SHORT, "gap response one byte short");
    fetch_plan.push_back(FETCH_LONG);
    expected = traffic.retransmit(11, 1300, 721);
    traffic.mark_error(expected, ERROR_GAP_SHORT, traffic.beat_of(1300, stream.tag_first(0)));
    void'(traffic.fresh(11, 100));
    check_error_case(ERROR_GAP_SHORT, "gap response three bytes long");

    // the gap of 296 bytes ends on a full beat, so the beat that ends the request is not the
    // last of the response. The rest is discarded and, its echo having matched, is not stale
    fetch_plan.push_back(FETCH_LONG);
    expected = traffic.retransmit(11, 1296, 725);
    traffic.mark_error(expected, ERROR_GAP_SHORT, traffic.beat_of(1296, stream.tag_first(0)));
    void'(traffic.fresh(11, 100));
    wait_idle();
    read_register(REG_STALE_FETCH, stale_count);
    expect_value(stale_count, 0, "gap response three bytes long after a full beat: STALE_FETCH");
    check_error_case(ERROR_GAP_SHORT, "gap response three bytes long after a full beat");
    fetch_plan.push_back(FETCH_EMPTY);
    expected = traffic.retransmit(11, 1400, 621);
    traffic.mark_error(expected, ERROR_GAP_SHORT, traffic.beat_of(1400, stream.tag_first(0)));
    void'(traffic.fresh(11, 100));
    check_error_case(ERROR_GAP_SHORT, "gap response that ends on its first beat");

    // no gap response within FETCH_TIMEOUT
    set_timeout(200);
    fetch_plan.push_back(FETCH_LOSE);
    expected = traffic.retransmit(11, 1100, 921);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, traffic.beat_of(1100, stream.tag_first(0)));
    void'(traffic.fresh(11, 100));
    check_error_case(ERROR_GAP_TIMEOUT, "gap request never answered");
    void'(traffic.retransmit(11, 1100, 921));
    wait_idle();
    set_timeout(16'h1000);

    // fresh segments that start inside a record with no checkpoint
    stream = connection[12];
    stream.add_record(500);
    stream.sent = 100;
    void'(traffic.fresh_error(12, 200, ERROR_CHECKPOINT_MISSING));
    check_error_case(ERROR_CHECKPOINT_MISSING, "fresh segment inside a record without a checkpoint");
    traffic.load(12, 0, $urandom());
    stream = connection[12];
    stream.add_record(500);
    stream.sent = 3;
    void'(traffic.fresh_error(12, 200, ERROR_CHECKPOINT_MISSING));
    check_error_case(ERROR_CHECKPOINT_MISSING, "fresh segment inside a header without a checkpoint");

    // bad headers after a good record in the same segment
    for (int variant = 0; variant < 4; variant++) begin
      traffic.load(13, variant % 2, $urandom());
      stream = connection[13];
      stream.add_record(60);
      first = stream.stream_end();
      case (variant)
        0: stream.add_record(100, 8'h16);
        1: stream.add_record(100, 8'h17, 16'h0301);
        2: stream.add_record(0, 8'h17, 16'h0303, 16);
        default: stream.add_record(100, 8'h17, 16'h0303, MAX_RECORD_LENGTH + 1);
      endcase
      void'(traffic.fresh_error(13, stream.stream_end(), ERROR_HEADER_BAD, traffic.beat_of(0, first + HEADER_BYTES - 1)));
      check_error_case(ERROR_HEADER_BAD, $sformatf("bad header, case %0d", variant));
    end

    // a load of the wrong length
    traffic.send(connection[13].load_packet(13));
    expect_connections[13] = 1'b0;
    wait_idle();
    check_error_case(ERROR_CONTEXT_MALFORMED, "context load of 13 beats", 0);
    traffic.load(13, 1, $urandom());
    wait_idle();
    traffic.send(connection[13].load_packet(40));
    expect_connections[13] = 1'b0;
    wait_idle();
    check_error_case(ERROR_CONTEXT_MALFORMED, "context load of 40 beats", 0);
    section("every error segment left as kind 3 with zero payload");
    check_registers();
    clear_status();

    // retransmissions of a record with a bad type, version byte or length, from each header
    // offset 0 to 4 to the record end or for 30 bytes. A bad byte in the segment makes it an
    // error from beat 0, and one that only comes in the gap leaves it good. The last length,
    // 0x4169, is bad only in its high byte, and a segment from offset 4 takes that byte from
    // the context's record size (L = 105)
    for (int variant = 0; variant < 5; variant++) begin
      int bad_offsets[5] = '{0, 1, 2, 4, 3};
      int bad_offset = bad_offsets[variant];
      traffic.load(6, variant % 2, $urandom());
      stream = connection[6];
      stream.add_record(40);
      case (variant)
        0: stream.add_record(89, 8'h16);
        1: stream.add_record(89, 8'h17, 16'h0203);
        2: stream.add_record(89, 8'h17, 16'h0301);
        3: stream.add_record(89, 8'h17, 16'h0303, 16);
        default: stream.add_record(89, 8'h17, 16'h0303, 16'h4169);
      endcase
      void'(traffic.fresh(6, stream.record_first[1]));
      void'(traffic.fresh_error(6, stream.record_size[1], ERROR_HEADER_BAD));
      wait_idle();
      check_registers();
      clear_status();
      for (int offset = 0; offset < HEADER_BYTES; offset++) begin
        int lengths[2] = '{stream.record_size[1] - offset, 30};
        foreach (lengths[i]) begin
          expected = traffic.retransmit(6, stream.record_first[1] + offset, lengths[i]);
          if (offset <= bad_offset) traffic.mark_error(expected, ERROR_HEADER_BAD, 0);
        end
      end
      wait_idle();
      check_registers();
      clear_status();
    end
    section("retransmissions from each header offset of a bad header");
  endtask

  task automatic test_backpressure();
    intake_gap_percent = 30;
    sink_stall_percent = 50;
    fetch_ready_percent = 60;
    fetch_gap_percent = 30;
    for (int number = 0; number < 6; number++) traffic.load(number, number % 2, $urandom());
    wait_idle();

    // one-beat segments of alternating key sizes back to back
    intake_gap_percent = 0;
    for (int i = 0; i < 60; i++) void'(traffic.fresh(i % 6, $urandom_range(16, 1)));
    for (int i = 0; i < 30; i++) void'(traffic.fresh(i % 2, $urandom_range(48, 17)));
    wait_idle();
    section("short segments of alternating key sizes");

    // full segments with retransmissions, and a long output stall
    intake_gap_percent = 30;
    traffic.random_traffic(40, 0, 6, 1448, 20, 0);
    repeat (200) @(posedge clk);
    sink_hold = 1;
    repeat (300) @(posedge clk);
    sink_hold = 0;
    traffic.random_traffic(40, 0, 6, 3000, 20, 0);
    wait_idle();
    section("mixed key sizes with tvalid gaps and out_tready stalls");
    check_registers();
  endtask

  // clk edges with an even cycle number are also lite_clk rising edges
  function automatic void count_phases(ref longint unsigned events[$], input string label, output bit singles,
                                       output bit pairs);
    int phase_count[2] = '{0, 0};
    int pair_count[2] = '{0, 0};
    foreach (events[i]) begin
      phase_count[events[i] % 2]++;
      if (i > 0 && events[i] == events[i - 1] + 1) pair_count[events[i] % 2]++;
    end
    $display("%s events: %0d on a lite_clk edge and %0d between; back to back, %0d pairs ending on one and %0d on the other",
             label, phase_count[0], phase_count[1], pair_count[0], pair_count[1]);
    singles = phase_count[0] != 0 && phase_count[1] != 0;
    pairs = pair_count[0] != 0 && pair_count[1] != 0;
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    int response;
    bit singles;
    bit pairs;
    logic [11:0] unmapped[5] = '{12'h030, 12'h034, 12'h100, 12'h800, 12'hFFC};

    // reset values, before the engine is enabled
    check_registers();
    enable_engine();
    write_register(REG_CONTROL, 32'h0);
    lite_write(REG_CONTROL, 32'h1, response, 0, 4'h0);
    read_register(REG_CONTROL, value);
    expect_value(value & 1, 1, "CONTROL written with wstrb 0");
    write_register(REG_FETCH_TIMEOUT, 32'hABCD_1234);
    read_register(REG_FETCH_TIMEOUT, value);
    expect_value(value & 32'hffff, 32'h1234, "FETCH_TIMEOUT[15:0]");
    set_timeout(16'h1000);
    lite_write(REG_ID, 32'h0, response);
    read_register(REG_ID, value);
    expect_value(value, ID_VALUE, "ID after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] address = unmapped[i];
      lite_read(address, value, response);
      report(response == 2 && value == 0, $sformatf("read of unmapped %03h answers SLVERR with zero data", address));
      lite_write(address, 32'hffff_ffff, response);
      report(response == 2, $sformatf("write of unmapped %03h answers SLVERR", address));
    end
    check_registers();

    // write orders and slow response channels
    lite_ready_percent = 20;
    for (int order = 0; order < 3; order++) begin
      lite_write(REG_FETCH_TIMEOUT, 32'h100 + order, response, order);
      read_register(REG_FETCH_TIMEOUT, value);
      expect_value(value & 32'hffff, 32'h100 + order, $sformatf("FETCH_TIMEOUT after a write in order %0d", order));
    end
    fork
      lite_write(REG_FETCH_TIMEOUT, 32'h777, response);
      read_register(REG_ID, value);
    join
    expect_value(value, ID_VALUE, "ID read while a write is in flight");
    read_register(REG_FETCH_TIMEOUT, value);
    expect_value(value & 32'hffff, 32'h777, "FETCH_TIMEOUT written while a read is in flight");
    lite_ready_percent = 100;
    set_timeout(16'h1000);

    // single and back-to-back events on both clk edges of a lite_clk cycle
    traffic.load(24, 0, $urandom());
    wait_idle();
    clear_status();
    record_events = 1;
    intake_gap_percent = 40;
    sink_stall_percent = 30;
    for (int i = 0; i < 150; i++) begin
      if ($urandom_range(2) == 0) void'(traffic.fresh_error(31, $urandom_range(16, 1), ERROR_UNLOADED));
      else void'(traffic.fresh(24, $urandom_range(16, 1)));
    end
    wait_idle();

    // one-beat stale responses are the one event the ports can repeat every cycle
    fetch_gap_percent = 30;
    for (int i = 0; i < 80; i++) begin
      logic [63:0] word = {fetch_last_word[63:53] + 11'd1024, 53'($urandom())};
      response_queue.push_back(stale_response(word, 0));
    end
    wait_idle();
    fetch_gap_percent = 0;
    record_events = 0;
    count_phases(in_event_cycle, "SEGMENTS_IN", singles, pairs);
    report(singles, "SEGMENTS_IN events on both clk phases");
    count_phases(out_event_cycle, "SEGMENTS_OUT", singles, pairs);
    report(singles, "SEGMENTS_OUT events on both clk phases");
    count_phases(stale_event_cycle, "STALE_FETCH", singles, pairs);
    report(singles && pairs, "STALE_FETCH events on both clk phases, single and back to back");
    check_registers();

    // a counter clears alone; error bits clear only where a one is written
    write_register(REG_SEGMENTS_IN, 32'h1234);
    seen_segments_in = 0;
    write_register(REG_ERROR_STATUS, 32'h0);
    write_register(REG_ERROR_STATUS, 32'h2);
    check_registers();
    write_register(REG_ERROR_STATUS, 32'h1);
    expect_error_status = '0;
    check_registers();

    // a packet in progress completes after the enable falls; the next waits
    intake_gap_percent = 50;
    sink_stall_percent = 0;
    void'(traffic.fresh(24, 1448));
    repeat (20) @(posedge clk);
    write_register(REG_CONTROL, 32'h0);
    expect_control = 0;
    repeat (4) @(posedge clk);
    intake_blocked = 1;
    void'(traffic.fresh(24, 100));
    repeat (600) @(posedge clk);
    report(expect_queue.size() == 1 && intake_packet != null && intake_beat == 0,
           $sformatf("the segment in progress completed and the next one waits (%0d packets expected, %s)",
                     expect_queue.size(), intake_packet == null ? "none" : $sformatf("%s beat %0d", intake_packet.name, intake_beat)));
    intake_blocked = 0;
    enable_engine();
    wait_idle();
    check_registers();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] previous;
    int response;
    fetch_response stale;

    // both resets from a random start state
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    garbage = 1;
    fork
      begin
        repeat (60) begin
          @(posedge lite_clk);
          lite_settle();
          axil_awvalid = 1'($urandom());
          axil_wvalid = 1'($urandom());
          axil_arvalid = 1'($urandom());
          axil_bready = 1'($urandom());
          axil_rready = 1'($urandom());
          axil_awaddr = 12'($urandom());
          axil_araddr = 12'($urandom());
          axil_wdata = $urandom();
        end
      end
    join
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    garbage = 0;
    pulse_resets(1, 1, 0.4 * period_ns);
    reset_monitor = 1;
    bench_live = 1;
    repeat (8) @(posedge clk);
    check_registers();
    enable_engine();

    // rst_n alone in mid-traffic, then an access on every port at once
    for (int trial = 0; trial < 4; trial++) begin
      ktls_packet after;
      for (int number = 0; number < 4; number++) traffic.load(number, number % 2, $urandom());
      intake_gap_percent = 10;
      sink_stall_percent = 20;
      traffic.random_traffic(10, 0, 4, 1448, 30, 0);
      repeat ($urandom_range(900, 200)) @(posedge clk);
      connection[5] = new(5, trial % 2);
      after = connection[5].load_packet();
      stale = stale_response(fetch_last_word, 12);
      fork
        pulse_resets(1, 0, (0.2 + 0.2 * trial) * period_ns, after, stale);
        begin
          repeat (trial) @(posedge clk);
          read_register(REG_SEGMENTS_IN, value);
        end
      join
      expect_connections[5] = 1'b1;
      enable_engine();
      wait_idle();
      check_registers();
      void'(traffic.fresh(5, 500));
      wait_idle();
      section($sformatf("traffic after rst_n alone, trial %0d", trial));
    end

    // lite_rst_n alone at each clk cycle of a register write, with traffic running
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] written = 32'h200 + offset;
      read_register(REG_FETCH_TIMEOUT, previous);
      traffic.random_traffic(6, 5, 1, 600, 0, 0);
      fork
        lite_write(REG_FETCH_TIMEOUT, written, response);
        begin
          repeat (offset) @(posedge clk);
          pulse_resets(0, 1, 0.3 * period_ns);
        end
        begin
          repeat (offset + 5) @(posedge clk);
          read_register(REG_FETCH_TIMEOUT, value);
        end
      join
      report((value & 32'hffff) == (previous & 32'hffff) || (value & 32'hffff) == written,
             $sformatf("lite_rst_n %0d cycles into a write: FETCH_TIMEOUT reads %04h", offset, value & 32'hffff));
      expect_timeout = value[15:0];
      wait_idle();
      check_registers();
    end
    section("traffic carried on through every lite_rst_n");

    // both together at each clk cycle of a register read
    for (int offset = 0; offset < 8; offset++) begin
      ktls_packet after;
      connection[6] = new(6, offset % 2);
      after = connection[6].load_packet();
      traffic.random_traffic(4, 5, 1, 600, 0, 0);
      repeat ($urandom_range(100, 10)) @(posedge clk);
      fork
        read_register(REG_SEGMENTS_OUT, previous);
        begin
          repeat (offset) @(posedge clk);
          pulse_resets(1, 1, 0.6 * period_ns, after);
        end
        begin
          repeat (offset + 5) @(posedge clk);
          read_register(REG_ID, value);
          expect_value(value, ID_VALUE, $sformatf("ID in the first access after both resets, offset %0d", offset));
        end
      join
      expect_connections[6] = 1'b1;
      enable_engine();
      traffic.load(5, 0, $urandom());
      wait_idle();
      check_registers();
    end
    section("loads and traffic after both resets");

    // two fresh segments after rst_n, the first presented during the reset. The first
    // continues at the latest checkpoint, which the SRAMs still hold
    begin
      connection_model stream;
      ktls_packet first_packet;
      ktls_packet first_expected;
      ktls_packet second_packet;
      ktls_packet second_expected;
      traffic.load(7, 0, $urandom());
      stream = connection[7];
      stream.add_record(2000);
      void'(traffic.fresh(7, 700));
      wait_idle();
      traffic.build_fresh(stream, 700, 600, first_packet, first_expected);
      traffic.build_fresh(stream, 1300, 40, second_packet, second_expected);
      pulse_resets(1, 0, 0.3 * period_ns, first_packet);
      traffic.mark_error(first_expected, ERROR_UNLOADED, 0);
      traffic.mark_error(second_expected, ERROR_UNLOADED, 0);
      expect_queue.push_back(first_expected);
      traffic.send(second_packet, second_expected);
      enable_engine();
      wait_idle();
      section("fresh segments after rst_n leave as UNLOADED in intake order");
      check_registers();
    end

    // a retransmission context taken before rst_n and its segment after it. Right after
    // the reset the connection is unloaded, and UNLOADED is checked before LENGTH_MISMATCH
    begin
      connection_model stream;
      ktls_packet context_packet;
      ktls_packet segment;
      ktls_packet expected;
      traffic.load(8, 1, $urandom());
      stream = connection[8];
      stream.add_record(1000);
      void'(traffic.fresh(8, stream.stream_end()));
      wait_idle();
      traffic.build_retransmit(stream, 100, 200, context_packet, segment, expected);
      traffic.send(context_packet);
      while (intake_queue.size() != 0 || intake_packet != null) @(posedge clk);
      repeat (10) @(posedge clk);
      pulse_resets(1, 0, 0.7 * period_ns, segment);
      traffic.mark_error(expected, ERROR_UNLOADED, 0);
      expect_queue.push_back(expected);
      enable_engine();
      wait_idle();
      section("retransmitted segment alone after rst_n leaves as UNLOADED");
      check_registers();

      // the same with the connection loaded again between the reset and the segment
      traffic.send(stream.load_packet());
      expect_connections[8] = 1'b1;
      wait_idle();
      traffic.build_retransmit(stream, 100, 200, context_packet, segment, expected);
      traffic.send(context_packet);
      while (intake_queue.size() != 0 || intake_packet != null) @(posedge clk);
      repeat (10) @(posedge clk);
      pulse_resets(1, 0, 0.7 * period_ns, stream.load_packet());
      expect_connections[8] = 1'b1;
      traffic.mark_error(expected, ERROR_LENGTH_MISMATCH, 0);
      traffic.send(segment, expected);
      enable_engine();
      wait_idle();
      section("retransmitted segment alone after rst_n and a reload leaves as LENGTH_MISMATCH");
      check_registers();
    end

    // a register write and read at every offset of rst_n alone, at its minimum length and longer
    for (int offset = -3; offset <= 5; offset++) write_across_reset(offset, 4);
    for (int offset = 0; offset <= 1; offset++) write_across_reset(offset, 9);
    enable_engine();
    check_registers();
  endtask

  // a write of FETCH_TIMEOUT presented two lite_clk edges before edge A, a read of it
  // presented just after A, and rst_n alone, first sampled low at clk edge A + offset. No
  // request is taken while the registers are in reset (the monitor), the write takes
  // effect in the cycle in which axil_bvalid rises, and the read returns the register as
  // the page gives it. A request held by the reset is taken at the second lite_clk edge at
  // or after the first clk edge out of reset
  function automatic string near_a(longint edge_number, longint anchor);
    longint difference = edge_number - anchor;
    return difference < 0 ? $sformatf("A-%0d", -difference) : $sformatf("A+%0d", difference);
  endfunction

  task automatic write_across_reset(int offset, int length);
    logic [15:0] written = 16'h0500 + 16'(offset + 8 * length);
    longint unsigned write_taken = 0;
    longint unsigned rise = 0;
    longint unsigned read_taken = 0;
    longint unsigned first_taken;
    longint unsigned anchor;
    logic [31:0] value = '0;
    logic [31:0] after;
    logic [15:0] wanted;
    int write_response;
    int read_response;
    set_timeout(16'h0B00 + 16'(offset + 8 * length));
    timeout_model = expect_timeout;
    timeout_model_written = written;
    timeout_model_after.delete();
    timeout_model_live = 1;
    @(posedge lite_clk);
    anchor = cycle + 4;
    fork
      begin
        #(period_ns * (3.3 + offset));
        rst_n = 1'b0;
        #(period_ns * length);
        reset_bench_state();
        rst_n = 1'b1;
      end
      begin
        #(period_ns * 2.25);
        placed_write(REG_FETCH_TIMEOUT, {16'b0, written}, write_taken, rise, write_response);
      end
      begin
        #(period_ns * 4.25);
        placed_read(REG_FETCH_TIMEOUT, read_taken, value, read_response);
      end
    join
    wanted = timeout_model_after.exists(read_taken + 1) ? timeout_model_after[read_taken + 1] : 16'hxxxx;
    report(write_response == 0 && read_response == 0 && value[15:0] === wanted,
           $sformatf("rst_n %0d cycles, first sampled low at %s: write taken at %s, bvalid rose at %s, answered %0d; read taken at %s reads %04h, the page gives %04h",
                     length, near_a(longint'(anchor) + offset, anchor), near_a(write_taken, anchor), near_a(rise, anchor),
                     write_response, near_a(read_taken, anchor), value[15:0], wanted));
    repeat (8) @(posedge clk);
    first_taken = clk_release_edge + (clk_release_lite ? 2 : 3);
    if (write_taken > clk_release_edge || read_taken > clk_release_edge) begin
      report((write_taken <= clk_release_edge || write_taken == first_taken)
             && (read_taken <= clk_release_edge || read_taken == first_taken),
             $sformatf("requests held by rst_n taken at %s and %s, the clk domain out of reset from %s",
                       near_a(write_taken, anchor), near_a(read_taken, anchor), near_a(clk_release_edge, anchor)));
    end
    read_register(REG_FETCH_TIMEOUT, after);
    expect_value(after & 32'hffff, {16'b0, timeout_model}, $sformatf("FETCH_TIMEOUT after the reset, offset %0d", offset));
    expect_timeout = timeout_model;
    timeout_model_live = 0;
  endtask

  // one retransmission whose request times out with a stale response in flight, then the
  // same retransmission answered normally
  task automatic stale_at_timeout(fetch_mode_t mode, logic [15:0] timeout, string label);
    ktls_packet expected;
    logic [31:0] count_before;
    logic [31:0] count_after;
    set_timeout(timeout);
    read_register(REG_STALE_FETCH, count_before);
    timed_response = null;
    fetch_plan.push_back(mode);
    expected = traffic.retransmit(14, 2901, 1200);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
    wait_idle();
    repeat (64) @(posedge clk);
    read_register(REG_STALE_FETCH, count_after);
    report(timed_response != null && timed_response.first_cycle == timed_edge,
           $sformatf("%s: echo beat taken at edge %0d, the edge that begins the ending cycle is %0d", label,
                     timed_response == null ? 0 : timed_response.first_cycle, timed_edge));
    report(count_after - count_before == 1,
           $sformatf("%s: STALE_FETCH went up by %0d, expected 1", label, count_after - count_before));
    set_timeout(16'h1000);
    void'(traffic.retransmit(14, 2901, 1200));
    wait_idle();
  endtask

  // a stale response whose discard runs across the time-out of the request it met, and the
  // same retransmission again, whose request the rest of the stale response can meet
  task automatic stale_across_timeout(bit at_acceptance, logic [15:0] timeout, string label);
    ktls_packet expected;
    logic [31:0] count_before;
    logic [31:0] count_after;
    set_timeout(timeout);
    read_register(REG_STALE_FETCH, count_before);
    timed_response = null;
    fetch_plan.push_back(at_acceptance ? FETCH_LOSE : FETCH_STALE_PAUSED);
    if (at_acceptance) begin
      fetch_ready_percent = 0;
      stale_on_sight = 1;
    end
    expected = traffic.retransmit(14, 2901, 1200);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
    while (!expected.accepted) @(posedge clk);
    set_timeout(16'h1000);
    void'(traffic.retransmit(14, 2901, 1200));
    wait_idle();
    repeat (64) @(posedge clk);
    read_register(REG_STALE_FETCH, count_after);
    report(timed_response != null && timed_response.first_cycle == timed_edge
           && timed_response.second_cycle > timed_end,
           $sformatf("%s: stale echo taken at edge %0d (planned %0d), its next beat at edge %0d, after edge %0d",
                     label, timed_response == null ? 0 : timed_response.first_cycle, timed_edge,
                     timed_response == null ? 0 : timed_response.second_cycle, timed_end));
    report(count_after - count_before == 1,
           $sformatf("%s: STALE_FETCH went up by %0d, expected 1", label, count_after - count_before));
  endtask

  // an own response that has started when its request times out, then the same
  // retransmission answered in full. The gap of 100 bytes is 13 data beats
  task automatic response_at_timeout(fetch_mode_t mode, logic [15:0] timeout, string label);
    ktls_packet expected;
    logic [31:0] count_before;
    logic [31:0] count_after;
    set_timeout(timeout);
    read_register(REG_STALE_FETCH, count_before);
    timed_response = null;
    fetch_plan.push_back(mode);
    expected = traffic.retransmit(14, 2996, 1105);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
    wait_idle();
    repeat (64) @(posedge clk);
    read_register(REG_STALE_FETCH, count_after);
    if (mode == FETCH_DATA_AT_TIMEOUT) begin
      report(timed_response != null && timed_response.second_cycle == timed_edge,
             $sformatf("%s: first data beat taken at edge %0d, the edge that begins the ending cycle is %0d", label,
                       timed_response == null ? 0 : timed_response.second_cycle, timed_edge));
    end
    report(count_after == count_before,
           $sformatf("%s: STALE_FETCH went up by %0d, expected 0", label, count_after - count_before));
    set_timeout(16'h1000);
    void'(traffic.retransmit(14, 2996, 1105));
    wait_idle();
  endtask

  // a gap request held unaccepted by fetch_req_ready. ERROR_STATUS is read while it waits,
  // and each read is judged by the edge that it samples, counted from the edge that ends
  // the request's first cycle. Reads sample odd edges only, so the request is queued with
  // either phase, and aim -1 places one read on the last odd edge before the bit is due and
  // aim 1 on the first one at or after it
  longint unsigned request_delay = 0;
  int clear_offset[3] = '{default: -1};
  int set_offset[3] = '{default: 1000000};

  task automatic unaccepted_request(int index, logic [15:0] timeout, int phase, int aim);
    ktls_packet expected;
    longint unsigned anchor;
    longint unsigned present;
    longint unsigned due;
    longint unsigned wanted = 0;
    longint unsigned aimed = 0;
    bit aimed_value = 0;
    longint unsigned sampled;
    longint unsigned sampled_edges[$];
    logic [31:0] value;
    bit values[$];
    bit shown = 0;
    int wrong = 0;
    clear_status();
    set_timeout(timeout);
    fetch_ready_percent = 0;
    fetch_plan.push_back(timeout == 0 ? FETCH_NORMAL : FETCH_LOSE);

    // queue the retransmission at a set phase to the lite_clk edges, and the aimed read
    // beside it, since it can be due before the request appears
    @(posedge lite_clk);
    anchor = cycle + 40 + phase;
    if (aim != 0) begin
      due = anchor + request_delay + timeout + 1;
      wanted = aim < 0 ? due - 1 - due % 2 : due + 1 - due % 2;
    end
    fork
      begin
        while (cycle < anchor) @(posedge clk);
        #(period_ns * 0.25);
        expected = traffic.retransmit(14, 2901, 1200);
        if (timeout != 0) traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
      end
      if (aim != 0) begin
        while (cycle + 60 < wanted) begin
          read_sampled(REG_ERROR_STATUS, 0, value, sampled);
          sampled_edges.push_back(sampled);
          values.push_back(value[ERROR_GAP_TIMEOUT]);
        end
        read_sampled(REG_ERROR_STATUS, wanted, value, sampled);
        sampled_edges.push_back(sampled);
        values.push_back(value[ERROR_GAP_TIMEOUT]);
        aimed = sampled;
        aimed_value = value[ERROR_GAP_TIMEOUT];
      end
    join
    while (fetch_present_cycle < anchor) @(posedge clk);
    present = fetch_present_cycle;
    due = present + timeout + 1;
    if (index == 0 && phase == 0) begin
      request_delay = present - anchor;
      $display("request presented %0d edges after the retransmission was queued", request_delay);
    end

    // reads while the request waits: at 0 for longer than the reset value, otherwise until
    // the bit has shown, then a write of 1 and one more read
    while (timeout == 0 ? cycle < present + 16'h1000 + 100 : !shown && cycle < due + 200) begin
      read_sampled(REG_ERROR_STATUS, 0, value, sampled);
      sampled_edges.push_back(sampled);
      values.push_back(value[ERROR_GAP_TIMEOUT]);
      shown = value[ERROR_GAP_TIMEOUT];
    end
    if (timeout != 0) begin
      write_register(REG_ERROR_STATUS, 32'h1 << ERROR_GAP_TIMEOUT);
      read_register(REG_ERROR_STATUS, value);
      report(value[ERROR_GAP_TIMEOUT],
             $sformatf("FETCH_TIMEOUT %0d: a write of 1 leaves GAP_TIMEOUT set while the request waits", timeout));
    end
    report(fetch_req_valid && !fetch_req_ready && fetch_present_cycle == present,
           $sformatf("FETCH_TIMEOUT %0d: request %016h still presented %0d cycles after it was first", timeout,
                     fetch_req_data, cycle - present));

    // every read against the page's edge
    foreach (sampled_edges[i]) begin
      int offset = int'(sampled_edges[i]) - int'(present);
      bit wanted_bit = timeout != 0 && sampled_edges[i] >= due;
      if (values[i] != wanted_bit) wrong++;
      if (!values[i] && offset > clear_offset[index]) clear_offset[index] = offset;
      if (values[i] && offset < set_offset[index]) set_offset[index] = offset;
    end
    report(wrong == 0, $sformatf("FETCH_TIMEOUT %0d: %0d of %0d reads of GAP_TIMEOUT differ from the page%s", timeout,
                                 wrong, values.size(), aim == 0 ? "" : $sformatf(", one aimed at offset %0d read %0d",
                                 int'(aimed) - int'(present), aimed_value)));

    // accepted at last, it ends as GAP_TIMEOUT, and the bit then clears
    fetch_ready_percent = 100;
    wait_idle();
    if (timeout != 0) begin
      report(expected.accept_cycle >= fetch_last_cycle + 2 && expected.accept_cycle - fetch_last_cycle <= TIMEOUT_SLACK,
             $sformatf("FETCH_TIMEOUT %0d: error seen %0d cycles after the request was accepted", timeout,
                       expected.accept_cycle - fetch_last_cycle));
      repeat (64) @(posedge clk);
      write_register(REG_ERROR_STATUS, 32'h1 << ERROR_GAP_TIMEOUT);
      read_register(REG_ERROR_STATUS, value);
      report(!value[ERROR_GAP_TIMEOUT], $sformatf("FETCH_TIMEOUT %0d: GAP_TIMEOUT clears once the request has ended",
                                                  timeout));
      expect_error_status[ERROR_GAP_TIMEOUT] = 1'b0;
    end
  endtask

  // the segment at offset 55 of record 13 of a connection with records of 44 bytes of data
  // needs the 55 bytes from its record start, whose response beats are first presented at
  // the planned edges after acceptance. From the same idle state the engine repeats its
  // timing, so a run without a write gives the edges from queueing to acceptance (lag), from
  // acceptance to the last beat (last) and how long that beat waits in the port (held, the
  // edges after it with fetch_rsp_ready low). A run with delay d then places a write of
  // FETCH_TIMEOUT = 1 that takes effect at edge last + 1 + d. At a delay of -1 the last beat
  // is taken at the edge that begins the ending cycle, so it is not used
  task automatic timeout_after_last_beat(int number, int plan[$], bit calibrate, int delay, inout int lag,
                                         inout int last, inout int held);
    ktls_packet expected;
    longint unsigned queued;
    longint unsigned effect = 0;
    longint unsigned taken = 0;
    longint unsigned rise = 0;
    string window = "";
    int response = 0;
    int ready_seen = 0;
    set_timeout(60);
    fetch_beat_plan = plan;
    fetch_plan.push_back(FETCH_PLANNED);
    @(posedge lite_clk);
    if (!calibrate && (lag + last + delay) % 2 == 0) @(posedge clk);
    queued = cycle + 1;
    lite_settle();
    expected = traffic.retransmit(number, connection[number].record_first[13] + 55, 10);
    if (!calibrate && delay < 0) traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
    effect = queued + longint'(lag + last + 1 + delay);
    fork
      if (!calibrate) begin
        while (cycle + 5 < effect) @(posedge clk);
        lite_settle();
        placed_write(REG_FETCH_TIMEOUT, 32'h1, taken, rise, response);
        expect_timeout = 1;
      end
      begin
        while (!(response_last_cycle > queued && cycle > response_last_cycle)) @(posedge clk);
        while (ready_seen < 2 && window.len() < 12) begin
          window = {window, fetch_rsp_ready ? "1" : "0"};
          if (fetch_rsp_ready) ready_seen++;
          @(posedge clk);
        end
      end
    join
    wait_idle();
    if (calibrate) begin
      lag = int'(fetch_last_cycle - queued);
      last = int'(response_last_cycle - fetch_last_cycle);
      held = 0;
      while (held < window.len() && window[held] == "0") held++;
      report(held > 0, $sformatf("c%0d: request taken %0d edges after the segment was queued, last beat %0d edges after that and held for %0d edges (fetch_rsp_ready %s)",
                                 number, lag, last, held, window));
    end else begin
      report(fetch_last_cycle - queued == lag && response_last_cycle - fetch_last_cycle == last
             && (delay < 0 || window[delay] == "0") && taken + 3 == effect && rise + 1 == effect && response == 0,
             $sformatf("c%0d: last beat taken at edge %0d and held (fetch_rsp_ready %s), FETCH_TIMEOUT = 1 taken at %0d with bvalid rising at %0d, in effect from %0d",
                       number, response_last_cycle, window, taken, rise, effect));
    end
  endtask

  task automatic test_fetch();
    connection_model stream;
    ktls_packet expected;
    logic [15:0] dead_timeouts[3] = '{16'd1, 16'd300, 16'h1000};
    int unaccepted_timeouts[2] = '{1, 16'h1000};
    longint delay;
    intake_gap_percent = 10;
    sink_stall_percent = 10;
    traffic.load(14, 0, $urandom());
    traffic.load(15, 1, $urandom());
    wait_idle();
    stream = connection[14];
    stream.add_record(4000);
    stream.add_record(4000);
    for (int i = 0; i < 6; i++) void'(traffic.fresh(14, 1448));
    wait_idle();

    // slow request and response channels
    fetch_ready_percent = 30;
    fetch_gap_percent = 40;
    fetch_delay_min = 0;
    fetch_delay_max = 60;
    for (int i = 0; i < 6; i++) void'(traffic.retransmit(14, $urandom_range(3900, 1500), 300));
    wait_idle();
    section("gaps through slow fetch channels");
    fetch_ready_percent = 100;
    fetch_gap_percent = 0;
    fetch_delay_min = 1;
    fetch_delay_max = 8;

    // every checkpoint of the first 16,384-byte AES-256 record has been overwritten, so
    // both gaps run from its record start. The ring hashes them for about 7,000 cycles
    // while the responder answers at full rate, and FETCH_TIMEOUT keeps its reset value
    stream = connection[15];
    for (int i = 0; i < 3; i++) stream.add_record(16384);
    while (stream.sent < stream.stream_end()) begin
      int left = stream.stream_end() - stream.sent;
      void'(traffic.fresh(15, left < 1448 ? left : 1448));
    end
    wait_idle();
    request_log.delete();
    void'(traffic.retransmit(15, 11 * 1448, 1448));
    void'(traffic.retransmit(15, stream.tag_first(0), TAG_BYTES));
    wait_idle();
    begin
      logic [52:0] wanted[$];
      wanted.push_back(gap_word(15, stream.seq_at(0), 11 * 1448));
      wanted.push_back(gap_word(15, stream.seq_at(0), stream.tag_first(0)));
      expect_requests("gaps from the record start", wanted);
    end
    section("tag of a 16,384-byte AES-256 record rebuilt from its record start at the reset FETCH_TIMEOUT");
    check_registers();

    // the checkpoint at 1,000 is the fifth to ninth most recent of its connection when the
    // retransmission from 1,300 asks for its gap. The ninth has been written over, and so
    // has the one at 500, so that gap starts at the record start
    for (int age = 5; age <= 9; age++) begin
      logic [52:0] wanted[$];
      traffic.load(18, age % 2, $urandom());
      stream = connection[18];
      stream.add_record(2000);
      for (int i = 0; i < age - 2; i++) stream.add_record(40);
      void'(traffic.fresh(18, 500));
      void'(traffic.fresh(18, 500));
      void'(traffic.fresh(18, stream.record_first[1] - 1000));
      for (int i = 0; i < age - 2; i++) void'(traffic.fresh(18, stream.record_size[i + 1]));
      wait_idle();
      request_log.delete();
      void'(traffic.retransmit(18, 1300, stream.record_first[1] - 1300));
      wait_idle();
      if (age <= CHECKPOINT_SLOTS) wanted.push_back(gap_word(18, stream.seq_at(1000), 300));
      else wanted.push_back(gap_word(18, stream.seq_at(0), 1300));
      expect_requests($sformatf("gap with the checkpoint at 1,000 the %0dth most recent", age), wanted);
    end
    section("gaps from the fifth to ninth most recent checkpoint");

    // a lost response ends with the time-out
    set_timeout(300);
    fetch_plan.push_back(FETCH_LOSE);
    expected = traffic.retransmit(14, 3500, 600);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, traffic.beat_of(3500, stream.tag_first(0)));
    void'(traffic.retransmit(14, 3400, 700));
    wait_idle();
    section("lost gap response ends as GAP_TIMEOUT");

    // a dead responder with the engine otherwise empty and out_tready high. The gap of
    // 5 bytes is one fill beat, so the time-out is seen at the output after a short path
    // through the engine, for which the bench allows TIMEOUT_SLACK cycles
    intake_gap_percent = 0;
    sink_stall_percent = 0;
    foreach (dead_timeouts[i]) begin
      set_timeout(dead_timeouts[i]);
      fetch_plan.push_back(FETCH_LOSE);
      expected = traffic.retransmit(14, 2901, 1200);
      traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
      wait_idle();
      delay = expected.accept_cycle - fetch_last_cycle;
      report(fetch_present_cycle == fetch_last_cycle && delay >= dead_timeouts[i]
             && delay <= dead_timeouts[i] + TIMEOUT_SLACK,
             $sformatf("FETCH_TIMEOUT %0d: error seen %0d cycles after acceptance", dead_timeouts[i], delay));
    end

    // a request held off by fetch_req_ready past its time-out ends once it is accepted
    set_timeout(40);
    fetch_ready_percent = 0;
    fetch_plan.push_back(FETCH_LOSE);
    expected = traffic.retransmit(14, 2901, 1200);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
    for (int i = 0; i < 2000 && !fetch_req_valid; i++) @(posedge clk);
    repeat (100) @(posedge clk);
    fetch_ready_percent = 100;
    wait_idle();
    delay = expected.accept_cycle - fetch_last_cycle;
    report(fetch_last_cycle >= fetch_present_cycle + 100 && delay <= TIMEOUT_SLACK,
           $sformatf("request accepted %0d cycles after it was presented: error seen %0d cycles after acceptance",
                     fetch_last_cycle - fetch_present_cycle, delay));

    // at FETCH_TIMEOUT of 50 the count of a request accepted at once reaches 50 at the
    // 49th edge after acceptance. An echo beat taken at the 47th edge starts the response.
    // One taken at the 48th is handled at a count of 49, and that cycle brings the count
    // to 50 before the first data beat is handled
    set_timeout(50);
    fetch_delay_min = 46;
    fetch_delay_max = 46;
    void'(traffic.retransmit(14, 2901, 1200));
    wait_idle();
    fetch_delay_min = 47;
    fetch_delay_max = 47;
    expected = traffic.retransmit(14, 2901, 1200);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
    wait_idle();
    fetch_delay_min = 1;
    fetch_delay_max = 8;
    intake_gap_percent = 10;
    sink_stall_percent = 10;
    set_timeout(300);
    section("FETCH_TIMEOUT counted exactly for dead and late responders");

    // a response after the time-out is stale
    fetch_plan.push_back(FETCH_LATE);
    expected = traffic.retransmit(14, 3600, 500);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, traffic.beat_of(3600, stream.tag_first(0)));
    void'(traffic.retransmit(14, 3300, 800));
    wait_idle();
    section("late gap response is discarded");

    // the TX DMA still holds the timed-out request and answers it after the same
    // retransmission has asked for the same gap again
    fetch_plan.push_back(FETCH_LOSE);
    fetch_plan.push_back(FETCH_PREVIOUS_FIRST);
    expected = traffic.retransmit(14, 3000, 1100);
    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, traffic.beat_of(3000, stream.tag_first(0)));
    void'(traffic.retransmit(14, 3000, 1100));
    wait_idle();
    section("late response to a timed-out request for the same gap is discarded");
    check_registers();
    clear_status();

    // stale echo beats handled in the ending cycle of a request
    stale_at_timeout(FETCH_AT_TIMEOUT, 1, "own echo at the time-out of 1");
    stale_at_timeout(FETCH_AT_TIMEOUT, 40, "own echo at the time-out of 40");
    stale_at_timeout(FETCH_STALE_AT_TIMEOUT, 1, "older echo at the time-out of 1");
    stale_at_timeout(FETCH_STALE_AT_TIMEOUT, 40, "older echo at the time-out of 40");
    section("a stale echo beat in the cycle of the time-out counts once");
    check_registers();
    clear_status();

    // time-outs in a cycle with no beat taken while a stale response is discarded
    stale_across_timeout(1, 1, "stale echo taken with the request at the time-out of 1");
    stale_across_timeout(0, 40, "stale echo taken two edges before the time-out of 40");
    section("a time-out never ends the discard of a stale response");
    check_registers();
    clear_status();

    // time-outs in the middle of an own response
    response_at_timeout(FETCH_DATA_AT_TIMEOUT, 40, "data beat at the time-out of 40");
    response_at_timeout(FETCH_DATA_AT_TIMEOUT, 300, "data beat at the time-out of 300");
    response_at_timeout(FETCH_PAUSED, 40, "response paused after four data beats past the time-out of 40");
    section("the rest of a response cut by the time-out is discarded without a count");
    check_registers();
    clear_status();

    // a request that is never accepted, shown in ERROR_STATUS from the edge that ends cycle
    // FETCH_TIMEOUT + 1 and never at 0. The first request gives the delay from the queued
    // retransmission to its request, so that later reads can be aimed before it appears, and
    // the reads of both phases together pin the first edge at which the bit reads 1
    intake_gap_percent = 0;
    sink_stall_percent = 0;
    unaccepted_request(0, 0, 0, 0);
    foreach (unaccepted_timeouts[i]) begin
      for (int phase = 0; phase < 2; phase++) begin
        unaccepted_request(i + 1, unaccepted_timeouts[i], phase, -1);
        unaccepted_request(i + 1, unaccepted_timeouts[i], phase, 1);
      end
    end
    report(clear_offset[0] > 16'h1000 && set_offset[0] == 1000000,
           $sformatf("FETCH_TIMEOUT 0: GAP_TIMEOUT never read 1, last read at offset %0d", clear_offset[0]));
    foreach (unaccepted_timeouts[i]) begin
      int index = i + 1;
      int due = unaccepted_timeouts[i] + 1;
      string first_set = set_offset[index] == 1000000 ? "never" : $sformatf("at offset %0d", set_offset[index]);
      report(clear_offset[index] == due - 1 && set_offset[index] == due,
             $sformatf("FETCH_TIMEOUT %0d: GAP_TIMEOUT last read 0 at offset %0d and first read 1 %s, due from offset %0d",
                       unaccepted_timeouts[i], clear_offset[index], first_set, due));
    end
    intake_gap_percent = 10;
    sink_stall_percent = 10;
    set_timeout(16'h1000);
    void'(traffic.retransmit(14, 2901, 1200));
    wait_idle();
    section("a request that is never accepted shows GAP_TIMEOUT while it stays presented");
    check_registers();
    clear_status();

    // no time-out at 0
    set_timeout(0);
    fetch_delay_min = 600;
    fetch_delay_max = 650;
    void'(traffic.retransmit(14, 3700, 400));
    wait_idle();
    fetch_delay_min = 1;
    fetch_delay_max = 8;
    section("FETCH_TIMEOUT of 0 waits for a slow response");

    // a stale response ahead of the real one, and one with no request open
    set_timeout(16'h1000);
    fetch_plan.push_back(FETCH_STALE_FIRST);
    void'(traffic.retransmit(14, 3800, 300));
    wait_idle();
    response_queue.push_back(stale_response({fetch_last_word[63:53] + 11'd5, fetch_last_word[52:0]}, 40));
    wait_idle();
    section("stale responses are discarded");
    check_registers();

    // a request open across rst_n; its response arrives in the first cycle after the
    // reset, and again while the next request is open
    fetch_plan.push_back(FETCH_LOSE);
    void'(traffic.retransmit(14, 3900, 300));
    while (fetch_plan.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    fetch_stale_word = fetch_last_word;
    connection[16] = new(16, 0);
    pulse_resets(1, 0, 0.5 * period_ns, connection[16].load_packet(), stale_response(fetch_last_word, 300));
    expect_connections[16] = 1'b1;
    enable_engine();
    wait_idle();
    check_registers();
    traffic.load(14, 0, $urandom());
    stream = connection[14];
    stream.add_record(3000);
    void'(traffic.fresh(14, 1448));
    void'(traffic.fresh(14, stream.stream_end() - stream.sent));
    wait_idle();
    fetch_plan.push_back(FETCH_STALE_FIRST);
    void'(traffic.retransmit(14, 2000, 1021));
    wait_idle();
    fetch_stale_word = '0;
    section("responses from before rst_n are discarded");
    check_registers();

    // a request cut by rst_n that the TX DMA still holds, answered after the reload
    // while the same retransmission asks for the same gap from the record start
    traffic.load(17, 1, $urandom());
    stream = connection[17];
    stream.add_record(600);
    void'(traffic.fresh(17, stream.stream_end()));
    wait_idle();
    fetch_plan.push_back(FETCH_LOSE);
    void'(traffic.retransmit(17, 300, 321));
    while (fetch_plan.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    pulse_resets(1, 0, 0.5 * period_ns, stream.load_packet());
    stream.boundary.delete();
    expect_connections[17] = 1'b1;
    enable_engine();
    wait_idle();
    fetch_plan.push_back(FETCH_PREVIOUS_FIRST);
    void'(traffic.retransmit(17, 300, 321));
    wait_idle();
    section("response to a request cut by rst_n is discarded on the same gap");
    check_registers();

    // a write of FETCH_TIMEOUT = 1 that takes effect at the edge that takes the last beat of a
    // 55-byte gap, or at one of the edges after it while that beat waits in the port behind a
    // gap beat, for AES-128 and AES-256
    intake_gap_percent = 0;
    sink_stall_percent = 0;
    for (int number = 3; number <= 4; number++) begin
      traffic.load(number, number == 4, $urandom());
      stream = connection[number];
      for (int i = 0; i < 16; i++) stream.add_record(44);
      for (int i = 0; i < 16; i++) void'(traffic.fresh(number, stream.record_size[i]));
    end
    wait_idle();
    for (int number = 3; number <= 4; number++) begin
      int plan[$] = '{1, 2, 3, 4, 14, 15, 18, 19};
      int lag = 0;
      int last = 0;
      int held = 0;
      timeout_after_last_beat(number, plan, 1, 0, lag, last, held);
      for (int delay = -1; delay < held && delay < 8; delay++) begin
        timeout_after_last_beat(number, plan, 0, delay, lag, last, held);
      end
    end
    set_timeout(16'h1000);
    section("a request whose last beat was taken before a lowered FETCH_TIMEOUT is answered");
    check_registers();
  endtask

  task automatic test_random();
    int operations = 120;
    void'($value$plusargs("operations=%d", operations));
    intake_gap_percent = $urandom_range(40);
    sink_stall_percent = $urandom_range(50);
    fetch_ready_percent = $urandom_range(100, 50);
    fetch_gap_percent = $urandom_range(30);
    fetch_delay_max = $urandom_range(40, 1);
    for (int number = 16; number < 24; number++) traffic.load(number, $urandom_range(1), $urandom());
    for (int i = 0; i < operations; i += 10) begin
      traffic.random_traffic(10, 16, 8, $urandom_range(3000, 1), 20, 3);
      if ($urandom_range(4) == 0) begin
        int number = $urandom_range(23, 16);
        traffic.load(number, $urandom_range(1), $urandom());
      end
    end
    wait_idle(400000);
    section("random traffic");
    check_registers();
  endtask

  // model vectors, written by the reference model's generator
  localparam int VECTOR_LIMIT = 16384;
  logic [255:0] vectors[VECTOR_LIMIT];

  task automatic test_vectors();
    string path = "tests/cases/model_vectors.hex";
    int file;
    ktls_packet intake[$];
    ktls_packet wanted[$];
    ktls_packet packet;
    ktls_packet expected;
    stream_decoder decoder = new();
    int entries = 0;
    void'($value$plusargs("vectors=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      check(0, {"cannot read ", path});
      return;
    end
    $fclose(file);
    foreach (vectors[i]) vectors[i] = '0;
    $readmemh(path, vectors);

    // split the entries into intake and expected packets
    foreach (vectors[i]) begin
      logic [255:0] entry = vectors[i];
      logic [7:0] entry_type = entry[255:248];
      if (entry_type == 8'h00) break;
      entries++;
      if (entry_type == 8'h01) begin
        if (packet == null) packet = new($sformatf("vector packet %0d", intake.size()), entry[191:128]);
        packet.add_beat(entry[127:0], entry[207:192]);
        if (entry[208]) begin
          intake.push_back(packet);
          packet = null;
        end
      end else if (entry_type == 8'h02) begin
        if (expected == null) expected = new($sformatf("vector output %0d", wanted.size()), entry[191:128]);
        expected.add_beat(entry[127:0], entry[207:192]);
        expected.beat_user.push_back(entry[191:128]);
        if (entry[208]) begin
          wanted.push_back(expected);
          expected = null;
        end
      end else begin
        check(0, $sformatf("entry %0d has unknown type %02h", i, entry_type));
      end
    end
    report(entries > 0 && packet == null && expected == null,
           $sformatf("%0d entries: %0d intake and %0d output packets", entries, intake.size(), wanted.size()));

    // the bench's own model against the reference model
    begin
      ktls_packet modelled[$];
      int disagreements = 0;
      foreach (intake[i]) begin
        ktls_packet result = decoder.process(intake[i]);
        if (result != null) modelled.push_back(result);
      end
      check(modelled.size() == wanted.size(), $sformatf("the bench's model gives %0d output packets, the vectors %0d",
                                                        modelled.size(), wanted.size()));
      foreach (wanted[i]) begin
        if (i < modelled.size()) begin
          string difference = modelled[i].difference(wanted[i]);
          if (difference != "") begin
            disagreements++;
            check(0, $sformatf("the bench's model and the vectors disagree on output %0d: %s", i, difference));
          end
        end
      end
      report(disagreements == 0, "the bench's model agrees with every vector output");
    end

    // the engine against the vectors
    intake_gap_percent = 20;
    sink_stall_percent = 20;
    begin
      int next_output = 0;
      foreach (intake[i]) begin
        bit segment = intake[i].kind() == KIND_FRESH || intake[i].kind() == KIND_RETRANSMIT;
        if (segment && next_output < wanted.size()) begin
          traffic.send(intake[i], wanted[next_output]);
          next_output++;
        end else begin
          traffic.send(intake[i]);
        end
      end
    end
    for (int number = 0; number < 32; number++) expect_connections[number] = decoder.encryptor[number] != null;
    wait_idle();
    section("vector outputs");
    check_registers();
  endtask

  // run
  initial begin
    string test = "workload";
    string failures_found[$];
    int seed = 1;
    int cases;
    longint unsigned watchdog_cycles = 2000000;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    fork
      begin
        #(period_ns * watchdog_cycles);
        check(0, $sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    // the model itself
    test_name = "model";
    cases = model_self_test(failures_found);
    foreach (failures_found[i]) check(0, failures_found[i]);
    report(failures_found.size() == 0, $sformatf("%0d known-answer cases of FIPS 197 and GCM", cases));

    test_name = test;
    if (test == "resets") begin
      test_resets();
    end else begin
      initial_reset();
      if (test != "registers") enable_engine();
      case (test)
        "workload": test_workload();
        "latency": test_latency();
        "retransmit": test_retransmit();
        "context": test_context();
        "errors": test_errors();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "fetch": test_fetch();
        "random": test_random();
        "vectors": test_vectors();
        default: check(0, {"unknown test ", test});
      endcase
    end
    finish_run();
  end

endmodule
