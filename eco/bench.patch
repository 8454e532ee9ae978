diff -ruN a/tb/rodeo_ktls_tb.sv b/tb/rodeo_ktls_tb.sv
--- a/tb/rodeo_ktls_tb.sv	2026-12-26 23:24:24.159050455 +0000
+++ b/tb/rodeo_ktls_tb.sv	2026-12-26 23:35:48.674238556 +0000
@@ -377,12 +377,13 @@
 
   // fetch responder
   typedef enum int {FETCH_NORMAL, FETCH_LOSE, FETCH_LATE, FETCH_SHORT, FETCH_LONG, FETCH_EMPTY,
-                    FETCH_STALE_FIRST, FETCH_PREVIOUS_FIRST} fetch_mode_t;
+                    FETCH_STALE_FIRST, FETCH_PREVIOUS_FIRST, FETCH_AT_TIMEOUT, FETCH_STALE_AT_TIMEOUT} fetch_mode_t;
 
   class fetch_response;
     logic [63:0] data[$];
     logic [7:0] keep[$];
     longint unsigned start_cycle = 0;
+    longint unsigned first_cycle = 0;
     bit stale = 0;
   endclass
 
@@ -421,6 +422,8 @@
   longint unsigned fetch_present_cycle = 0;
   bit fetch_valid_before = 0;
   logic [63:0] request_log[$];
+  fetch_response timed_response;
+  longint unsigned timed_edge = 0;
   localparam int TIMEOUT_SLACK = 16;
 
   function automatic logic [52:0] gap_word(int number, logic [31:0] gap_seq, int length);
@@ -439,6 +442,13 @@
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
@@ -495,13 +505,24 @@
         check(gap_seq == gap.latest, $sformatf("gap for %s starts at %08h, the latest checkpoint is %08h",
                                                gap.packet.name, gap_seq, gap.latest));
       end
-      if (mode == FETCH_LOSE || mode == FETCH_LATE) begin
+      if (mode == FETCH_LOSE || mode == FETCH_LATE || mode == FETCH_AT_TIMEOUT
+          || mode == FETCH_STALE_AT_TIMEOUT) begin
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
     // reply from the bench's own copy of the stream
     if (mode == FETCH_LOSE) return;
     served = gap_length;
@@ -513,6 +534,12 @@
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
@@ -561,6 +588,7 @@
       check(0, "a fetch response beat was taken that the bench did not present");
       return;
     end
+    if (response_beat == 0) response.first_cycle = cycle;
     if (response_beat == response.data.size() - 1) begin
       if (response.stale) seen_stale++;
       if (response.stale && record_events) stale_event_cycle.push_back(cycle);
@@ -2054,6 +2082,31 @@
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
   task automatic test_fetch();
     connection_model stream;
     ktls_packet expected;
@@ -2188,6 +2241,15 @@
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
     // no time-out at 0
     set_timeout(0);
     fetch_delay_min = 600;
