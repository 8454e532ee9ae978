diff -ruN a/tb/rodeo_ktls_tb.sv b/tb/rodeo_ktls_tb.sv
--- a/tb/rodeo_ktls_tb.sv	2026-12-26 23:24:24.159050455 +0000
+++ b/tb/rodeo_ktls_tb.sv	2026-12-26 23:43:33.825408625 +0000
@@ -377,12 +377,17 @@
 
   // fetch responder
   typedef enum int {FETCH_NORMAL, FETCH_LOSE, FETCH_LATE, FETCH_SHORT, FETCH_LONG, FETCH_EMPTY,
-                    FETCH_STALE_FIRST, FETCH_PREVIOUS_FIRST} fetch_mode_t;
+                    FETCH_STALE_FIRST, FETCH_PREVIOUS_FIRST, FETCH_AT_TIMEOUT, FETCH_STALE_AT_TIMEOUT,
+                    FETCH_STALE_PAUSED} fetch_mode_t;
 
   class fetch_response;
     logic [63:0] data[$];
     logic [7:0] keep[$];
     longint unsigned start_cycle = 0;
+    longint unsigned first_cycle = 0;
+    longint unsigned second_cycle = 0;
+    longint unsigned resume_cycle = 0;
+    int pause = 0;
     bit stale = 0;
   endclass
 
@@ -421,6 +426,10 @@
   longint unsigned fetch_present_cycle = 0;
   bit fetch_valid_before = 0;
   logic [63:0] request_log[$];
+  fetch_response timed_response;
+  longint unsigned timed_edge = 0;
+  longint unsigned timed_end = 0;
+  bit stale_on_sight = 0;
   localparam int TIMEOUT_SLACK = 16;
 
   function automatic logic [52:0] gap_word(int number, logic [31:0] gap_seq, int length);
@@ -439,6 +448,13 @@
     request_log.delete();
   endfunction
 
+  // the edge that begins the cycle in which the request just accepted ends if no echo
+  // beat is handled before it
+  function automatic longint unsigned timeout_edge();
+    longint unsigned earliest = fetch_last_cycle - fetch_present_cycle + 2;
+    return fetch_present_cycle + (expect_timeout > earliest ? expect_timeout : earliest) - 1;
+  endfunction
+
   function automatic fetch_response stale_response(logic [63:0] word, int bytes);
     fetch_response stale = new();
     stale.stale = 1;
@@ -453,6 +469,17 @@
     return stale;
   endfunction
 
+  // a stale response that stops after its echo until the next request is presented. The
+  // rest is that request's echo word and the right number of wrong gap bytes, so a discard
+  // that ends early shows as a wrong tag on a good segment
+  function automatic fetch_response paused_stale(logic [63:0] word);
+    fetch_response stale = stale_response({word[63:53] - 11'd1000, word[52:0]}, word[47:32]);
+    stale.data.insert(1, {word[63:53] + 11'd1, word[52:0]});
+    stale.keep.insert(1, 8'hff);
+    stale.pause = 2000;
+    return stale;
+  endfunction
+
   function automatic void fetch_requested();
     logic [63:0] word = fetch_req_data;
     logic [31:0] gap_seq = word[31:0];
@@ -495,13 +522,35 @@
         check(gap_seq == gap.latest, $sformatf("gap for %s starts at %08h, the latest checkpoint is %08h",
                                                gap.packet.name, gap_seq, gap.latest));
       end
-      if (mode == FETCH_LOSE || mode == FETCH_LATE) begin
+      if (mode == FETCH_LOSE || mode == FETCH_LATE || mode == FETCH_AT_TIMEOUT
+          || mode == FETCH_STALE_AT_TIMEOUT || mode == FETCH_STALE_PAUSED) begin
         gap.packet.error_after_cycle = fetch_present_cycle + expect_timeout;
       end
       stream = gap.stream;
       gap_queue.delete(found);
     end
 
+    // an older request's response whose echo beat is taken at the edge that begins
+    // the ending cycle of this one, which is never answered
+    if (mode == FETCH_STALE_AT_TIMEOUT) begin
+      timed_edge = timeout_edge();
+      timed_response = stale_response({request_tag - 11'd1000, word[52:0]}, 20);
+      timed_response.start_cycle = timed_edge - 1;
+      response_queue.push_back(timed_response);
+      return;
+    end
+
+    // an older response that is being discarded when this request ends in a cycle
+    // that no beat begins
+    if (mode == FETCH_STALE_PAUSED) begin
+      timed_end = timeout_edge();
+      timed_edge = timed_end - 2;
+      timed_response = paused_stale(word);
+      timed_response.start_cycle = timed_edge - 1;
+      response_queue.push_back(timed_response);
+      return;
+    end
+
     // reply from the bench's own copy of the stream
     if (mode == FETCH_LOSE) return;
     served = gap_length;
@@ -513,6 +562,12 @@
       reply.start_cycle = cycle + expect_timeout + fetch_late_delay;
       reply.stale = 1;
     end
+    if (mode == FETCH_AT_TIMEOUT) begin
+      timed_edge = timeout_edge();
+      timed_response = reply;
+      reply.start_cycle = timed_edge - 1;
+      reply.stale = 1;
+    end
     reply.data.push_back(word);
     reply.keep.push_back(8'hff);
     first = stream == null ? -1 : int'(gap_seq - stream.base);
@@ -561,6 +616,11 @@
       check(0, "a fetch response beat was taken that the bench did not present");
       return;
     end
+    if (response_beat == 0) begin
+      response.first_cycle = cycle;
+      response.resume_cycle = cycle + response.pause;
+    end
+    if (response_beat == 1) response.second_cycle = cycle;
     if (response_beat == response.data.size() - 1) begin
       if (response.stale) seen_stale++;
       if (response.stale && record_events) stale_event_cycle.push_back(cycle);
@@ -570,8 +630,24 @@
     end
   endfunction
 
+  // a held request is released together with the first beat of a stale response, so
+  // both are taken at the same edge
+  function automatic void release_with_stale();
+    timed_edge = cycle + 1;
+    timed_end = cycle + 2;
+    timed_response = paused_stale(fetch_req_data);
+    timed_response.start_cycle = cycle;
+    response_queue.push_front(timed_response);
+    fetch_ready_percent = 100;
+    stale_on_sight = 0;
+  endfunction
+
   always @(posedge clk) begin
-    if (fetch_req_valid && !fetch_valid_before) fetch_present_cycle = cycle;
+    bit paused;
+    if (fetch_req_valid && !fetch_valid_before) begin
+      fetch_present_cycle = cycle;
+      if (bench_live && stale_on_sight) release_with_stale();
+    end
     fetch_valid_before = fetch_req_valid;
     if (bench_live && fetch_req_valid && fetch_req_ready) fetch_requested();
     if (bench_live && fetch_rsp_valid && fetch_rsp_ready) response_accepted();
@@ -586,7 +662,10 @@
       fetch_rsp_last <= 1'($urandom());
       fetch_req_ready <= 1'($urandom());
     end else begin
-      if (response != null && ((fetch_rsp_valid && !fetch_rsp_ready) || $urandom_range(99) >= fetch_gap_percent)) begin
+      paused = response != null && response_beat > 0 && cycle < response.resume_cycle
+               && !(fetch_req_valid && fetch_present_cycle > response.first_cycle);
+      if (response != null
+          && ((fetch_rsp_valid && !fetch_rsp_ready) || (!paused && $urandom_range(99) >= fetch_gap_percent))) begin
         fetch_rsp_valid <= 1'b1;
         fetch_rsp_data <= response.data[response_beat];
         fetch_rsp_keep <= response.keep[response_beat];
@@ -2054,6 +2133,62 @@
     end
   endtask
 
+  // one retransmission whose request times out with a stale response in flight, then the
+  // same retransmission answered normally
+  task automatic stale_at_timeout(fetch_mode_t mode, logic [15:0] timeout, string label);
+    ktls_packet expected;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    set_timeout(timeout);
+    read_register(REG_STALE_FETCH, count_before);
+    timed_response = null;
+    fetch_plan.push_back(mode);
+    expected = traffic.retransmit(14, 2901, 1200);
+    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
+    wait_idle();
+    repeat (64) @(posedge clk);
+    read_register(REG_STALE_FETCH, count_after);
+    report(timed_response != null && timed_response.first_cycle == timed_edge,
+           $sformatf("%s: echo beat taken at edge %0d, the edge that begins the ending cycle is %0d", label,
+                     timed_response == null ? 0 : timed_response.first_cycle, timed_edge));
+    report(count_after - count_before == 1,
+           $sformatf("%s: STALE_FETCH went up by %0d, expected 1", label, count_after - count_before));
+    set_timeout(16'h1000);
+    void'(traffic.retransmit(14, 2901, 1200));
+    wait_idle();
+  endtask
+
+  // a stale response whose discard runs across the time-out of the request it met, and the
+  // same retransmission again, whose request the rest of the stale response can meet
+  task automatic stale_across_timeout(bit at_acceptance, logic [15:0] timeout, string label);
+    ktls_packet expected;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    set_timeout(timeout);
+    read_register(REG_STALE_FETCH, count_before);
+    timed_response = null;
+    fetch_plan.push_back(at_acceptance ? FETCH_LOSE : FETCH_STALE_PAUSED);
+    if (at_acceptance) begin
+      fetch_ready_percent = 0;
+      stale_on_sight = 1;
+    end
+    expected = traffic.retransmit(14, 2901, 1200);
+    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
+    while (!expected.accepted) @(posedge clk);
+    set_timeout(16'h1000);
+    void'(traffic.retransmit(14, 2901, 1200));
+    wait_idle();
+    repeat (64) @(posedge clk);
+    read_register(REG_STALE_FETCH, count_after);
+    report(timed_response != null && timed_response.first_cycle == timed_edge
+           && timed_response.second_cycle > timed_end,
+           $sformatf("%s: stale echo taken at edge %0d (planned %0d), its next beat at edge %0d, after edge %0d",
+                     label, timed_response == null ? 0 : timed_response.first_cycle, timed_edge,
+                     timed_response == null ? 0 : timed_response.second_cycle, timed_end));
+    report(count_after - count_before == 1,
+           $sformatf("%s: STALE_FETCH went up by %0d, expected 1", label, count_after - count_before));
+  endtask
+
   task automatic test_fetch();
     connection_model stream;
     ktls_packet expected;
@@ -2188,6 +2323,22 @@
     check_registers();
     clear_status();
 
+    // stale echo beats handled in the ending cycle of a request
+    stale_at_timeout(FETCH_AT_TIMEOUT, 1, "own echo at the time-out of 1");
+    stale_at_timeout(FETCH_AT_TIMEOUT, 40, "own echo at the time-out of 40");
+    stale_at_timeout(FETCH_STALE_AT_TIMEOUT, 1, "older echo at the time-out of 1");
+    stale_at_timeout(FETCH_STALE_AT_TIMEOUT, 40, "older echo at the time-out of 40");
+    section("a stale echo beat in the cycle of the time-out counts once");
+    check_registers();
+    clear_status();
+
+    // time-outs in a cycle with no beat taken while a stale response is discarded
+    stale_across_timeout(1, 1, "stale echo taken with the request at the time-out of 1");
+    stale_across_timeout(0, 40, "stale echo taken two edges before the time-out of 40");
+    section("a time-out never ends the discard of a stale response");
+    check_registers();
+    clear_status();
+
     // no time-out at 0
     set_timeout(0);
     fetch_delay_min = 600;
