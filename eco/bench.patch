diff -ruN a/tb/rodeo_ktls_tb.sv b/tb/rodeo_ktls_tb.sv
--- a/tb/rodeo_ktls_tb.sv
+++ b/tb/rodeo_ktls_tb.sv
@@ -377,22 +377,25 @@
 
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
 
   class gap_expectation;
     connection_model stream;
     int connection = 0;
+    logic [31:0] start_seq = '0;
     logic [31:0] end_seq = '0;
-    logic [31:0] allowed[$];
-    logic [31:0] latest = '0;
-    bit strict = 0;
     bit required = 0;
     ktls_packet packet;
 
@@ -421,6 +424,10 @@
   longint unsigned fetch_present_cycle = 0;
   bit fetch_valid_before = 0;
   logic [63:0] request_log[$];
+  fetch_response timed_response;
+  longint unsigned timed_edge = 0;
+  longint unsigned timed_end = 0;
+  bit stale_on_sight = 0;
   localparam int TIMEOUT_SLACK = 16;
 
   function automatic logic [52:0] gap_word(int number, logic [31:0] gap_seq, int length);
@@ -439,6 +446,13 @@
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
@@ -453,6 +467,17 @@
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
@@ -487,21 +512,43 @@
                          word, number, gap_seq, gap_length));
     end else begin
       gap_expectation gap = gap_queue[found];
-      bit allowed = 0;
-      foreach (gap.allowed[i]) if (gap.allowed[i] == gap_seq) allowed = 1;
-      check(allowed, $sformatf("gap for %s starts at %08h, which is neither the record start nor a checkpoint",
-                               gap.packet.name, gap_seq));
-      if (gap.strict) begin
-        check(gap_seq == gap.latest, $sformatf("gap for %s starts at %08h, the latest checkpoint is %08h",
-                                               gap.packet.name, gap_seq, gap.latest));
+      if (!gap.required) begin
+        check(0, $sformatf("gap request for %s, whose first byte is a record start or a valid checkpoint",
+                           gap.packet.name));
+      end else begin
+        check(gap_seq == gap.start_seq,
+              $sformatf("gap for %s starts at %08h, the latest valid checkpoint or the record start is %08h",
+                        gap.packet.name, gap_seq, gap.start_seq));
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
@@ -513,6 +560,12 @@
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
@@ -561,6 +614,11 @@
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
@@ -570,8 +628,24 @@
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
@@ -586,7 +660,10 @@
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
@@ -609,12 +686,17 @@
     int response = -1;
     bit must_answer_okay = 0;
     bit done = 0;
+    longint unsigned earliest = 0;
+    longint unsigned accept_cycle = 0;
   endclass
 
   lite_request write_requests[$];
   lite_request read_requests[$];
   int lite_ready_percent = 100;
   int lite_epoch = 0;
+  longint unsigned lite_edge_cycle = 0;
+
+  always @(posedge lite_clk) lite_edge_cycle = cycle;
 
   // inputs change a quarter period after the lite_clk edge, because a nonblocking
   // write from a process woken by lite_clk was seen by the design at that same edge
@@ -675,6 +757,7 @@
   task automatic read_channel(lite_request request);
     bit address_done = 0;
     int waited = 0;
+    while (cycle < request.earliest) @(posedge lite_clk);
     lite_settle();
     axil_araddr = request.address;
     axil_arvalid = 1'b1;
@@ -690,7 +773,10 @@
         request.response = axil_rresp;
         break;
       end
-      if (axil_arvalid && axil_arready) address_done = 1;
+      if (axil_arvalid && axil_arready) begin
+        address_done = 1;
+        request.accept_cycle = cycle;
+      end
       lite_settle();
       if (address_done) axil_arvalid = 1'b0;
       axil_rready = $urandom_range(99) < lite_ready_percent;
@@ -767,6 +853,22 @@
     lite_read(address, value, response, 1);
   endtask
 
+  // a read presented at the first lite_clk edge from clk edge earliest on. It returns the
+  // registers as they were after the clk edge that follows the edge accepting its address,
+  // and state_cycle gives that edge
+  task automatic read_register_from(logic [11:0] address, longint unsigned earliest, output logic [31:0] value,
+                                    output longint unsigned state_cycle);
+    lite_request request = new();
+    request.must_answer_okay = 1;
+    request.address = address;
+    request.earliest = earliest;
+    request.epoch = lite_epoch;
+    read_requests.push_back(request);
+    while (!request.done) @(posedge lite_clk);
+    value = request.value;
+    state_cycle = request.accept_cycle + 1;
+  endtask
+
   task automatic check_registers();
     logic [11:0] address[12] = '{REG_ID, REG_CONTROL, REG_FETCH_TIMEOUT, REG_ERROR_STATUS, REG_SEGMENTS_IN,
                                  REG_SEGMENTS_OUT, REG_RETRANSMITS, REG_SEGMENT_ERRORS, REG_CONTEXT_LOADS,
@@ -918,6 +1020,17 @@
       return expected;
     endfunction
 
+    // a fresh segment sent again from an earlier checkpoint writes a checkpoint slot as well
+    function ktls_packet fresh_again(int number, int first, int length);
+      connection_model stream = connection[number];
+      ktls_packet packet;
+      ktls_packet expected;
+      build_fresh(stream, first, length, packet, expected);
+      stream.boundary.push_back(first + length);
+      send(packet, expected);
+      return expected;
+    endfunction
+
     // a fresh segment that must leave as an error and leaves no checkpoint
     function ktls_packet fresh_error(int number, int length, int error_bit, int by_beat = 0);
       connection_model stream;
@@ -957,37 +1070,25 @@
       expected.add_bytes(stream.expected, first, length);
     endfunction
 
-    // the gap request of a retransmission that reaches its first tag byte. It is required
-    // unless the record start, or a checkpoint at the segment or inside the tag that is
-    // still among the connection's last eight, leaves no gap
+    // the gap request of a retransmission that reaches its first tag byte. The gap runs from the
+    // latest checkpoint of the segment's record among the connection's last eight, or else from the
+    // record start, to the segment's first byte, and an empty gap must not be requested
     function void expect_gap(connection_model stream, int first, int length, ktls_packet expected);
       int index = stream.record_at(first);
-      int record_first = stream.record_first[index];
-      int reach = first < stream.tag_first(index) ? first : stream.tag_first(index);
-      bit closed = first == record_first;
-      int latest = record_first;
-      bit latest_recent = 1;
+      int start = stream.record_first[index];
+      int oldest = stream.boundary.size() - CHECKPOINT_SLOTS;
       gap_expectation gap;
       if (first + length <= stream.tag_first(index)) return;
+      foreach (stream.boundary[i]) begin
+        if (i >= oldest && stream.boundary[i] > start && stream.boundary[i] <= first) start = stream.boundary[i];
+      end
       gap = new();
       gap.stream = stream;
       gap.connection = stream.number;
+      gap.start_seq = stream.seq_at(start);
       gap.end_seq = stream.seq_at(first);
+      gap.required = start != first;
       gap.packet = expected;
-      gap.allowed.push_back(stream.seq_at(record_first));
-      foreach (stream.boundary[i]) begin
-        if (stream.boundary[i] > record_first && stream.boundary[i] <= first) begin
-          gap.allowed.push_back(stream.seq_at(stream.boundary[i]));
-          if (stream.boundary[i] >= reach && i >= stream.boundary.size() - CHECKPOINT_SLOTS) closed = 1;
-          if (stream.boundary[i] > latest) begin
-            latest = stream.boundary[i];
-            latest_recent = i >= stream.boundary.size() - 4;
-          end
-        end
-      end
-      gap.latest = stream.seq_at(latest);
-      gap.strict = latest_recent;
-      gap.required = !closed;
       gap_queue.push_back(gap);
     endfunction
 
@@ -1347,14 +1448,8 @@
     stream.add_record(3000);
     for (int i = 0; i < 5; i++) void'(traffic.fresh(8, 1000));
     wait_idle();
-    begin
-      ktls_packet packet;
-      ktls_packet expected;
-      traffic.build_fresh(stream, 3000, 1000, packet, expected);
-      traffic.send(packet, expected);
-      traffic.build_fresh(stream, 1000, 1000, packet, expected);
-      traffic.send(packet, expected);
-    end
+    void'(traffic.fresh_again(8, 3000, 1000));
+    void'(traffic.fresh_again(8, 1000, 1000));
     void'(traffic.fresh(8, stream.stream_end() - stream.sent));
     wait_idle();
     void'(traffic.retransmit(8, 3500, stream.stream_end() - 3500));
@@ -1409,6 +1504,29 @@
       expect_requests("gap from record 0's first header byte", wanted);
     end
     section("retransmission of record 0's tag behind the segment that reuses its slot");
+
+    // thirteen checkpoints in one record, so the last eight lie at bytes 1,500 to 3,021. Each
+    // retransmission runs to the record end and fetches from the latest of them at or before
+    // its first byte, and one that starts on one of them fetches nothing
+    traffic.load(11, 1, $urandom());
+    stream = connection[11];
+    stream.add_record(3000);
+    for (int i = 0; i < 12; i++) void'(traffic.fresh(11, 250));
+    void'(traffic.fresh(11, stream.stream_end() - stream.sent));
+    wait_idle();
+    request_log.delete();
+    begin
+      int starts[8] = '{1250, 1400, 1500, 1600, 1750, 2100, 2999, 3010};
+      int sources[8] = '{0, 0, -1, 1500, -1, 2000, 2750, 3000};
+      logic [52:0] wanted[$];
+      foreach (starts[i]) begin
+        void'(traffic.retransmit(11, starts[i], stream.stream_end() - starts[i]));
+        if (sources[i] >= 0) wanted.push_back(gap_word(11, stream.seq_at(sources[i]), starts[i] - sources[i]));
+      end
+      wait_idle();
+      expect_requests("gaps from the last eight checkpoints", wanted);
+    end
+    section("retransmissions behind each of the last eight checkpoints of a record");
     check_registers();
   endtask
 
@@ -2054,6 +2172,135 @@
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
+  // a gap request held off by fetch_req_ready for hold cycles, with ERROR_STATUS read while it
+  // waits. GAP_TIMEOUT must read 1 from the edge that ends cycle FETCH_TIMEOUT + 1 of the
+  // request and stay set through a write of 1, and never at a FETCH_TIMEOUT of 0. One read is
+  // aimed at that edge, and side tells whether it saw the cycle before it (0) or after (1)
+  task automatic hold_request(logic [15:0] timeout, int shift, int hold, output int side);
+    ktls_packet expected;
+    longint unsigned present;
+    longint unsigned rise;
+    longint unsigned aim;
+    longint unsigned state_cycle;
+    logic [31:0] value;
+    logic [31:0] wanted;
+    bit aimed = 0;
+    bit written = 0;
+    int reads = 0;
+    int reads_after_write = 0;
+    int wrong = 0;
+    string first_wrong = "";
+    side = -1;
+    clear_status();
+    set_timeout(timeout);
+    fetch_ready_percent = 0;
+    if (timeout != 0) fetch_plan.push_back(FETCH_LOSE);
+
+    // the engine is empty, so the request follows the intake by a fixed delay and shift
+    // moves it against the lite_clk edges
+    @(posedge lite_clk);
+    repeat (shift + 1) @(negedge clk);
+    expected = traffic.retransmit(14, 2901, 1200);
+    if (timeout != 0) traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
+    for (int i = 0; i < 2000 && !fetch_req_valid; i++) @(negedge clk);
+    present = cycle;
+    rise = present + timeout + 1;
+    aim = (rise - 1 - lite_edge_cycle) % 2 == 0 ? rise - 1 : rise - 2;
+
+    // reads while the request waits
+    while (cycle < present + hold) begin
+      if (!aimed && cycle + 64 >= aim) begin
+        read_register_from(REG_ERROR_STATUS, aim - 2, value, state_cycle);
+        if (state_cycle + 1 == rise) side = 0;
+        if (state_cycle == rise) side = 1;
+        aimed = 1;
+      end else begin
+        read_register_from(REG_ERROR_STATUS, 0, value, state_cycle);
+      end
+      wanted = timeout != 0 && state_cycle >= rise ? 32'h1 << ERROR_GAP_TIMEOUT : 32'h0;
+      if (value != wanted) begin
+        if (wrong == 0) first_wrong = $sformatf(", the first at edge %0d reads %02h", state_cycle - present, value);
+        wrong++;
+      end
+      reads++;
+      if (written) reads_after_write++;
+      if (timeout != 0 && !written && state_cycle > rise + 16) begin
+        write_register(REG_ERROR_STATUS, 32'h1 << ERROR_GAP_TIMEOUT);
+        written = 1;
+      end
+      repeat ($urandom_range(24)) @(posedge clk);
+    end
+    report(wrong == 0 && fetch_req_valid && (timeout == 0 || reads_after_write != 0),
+           {$sformatf("FETCH_TIMEOUT %0d, request held %0d cycles: %0d reads of ERROR_STATUS", timeout,
+                      cycle - present, reads),
+            $sformatf(", %0d after a write of 1, %0d wrong%s", reads_after_write, wrong, first_wrong)});
+
+    // accepted at last, it ends with GAP_TIMEOUT, or at 0 is answered
+    @(negedge clk);
+    fetch_ready_percent = 100;
+    wait_idle();
+    write_register(REG_ERROR_STATUS, 32'h1 << ERROR_GAP_TIMEOUT);
+    expect_error_status[ERROR_GAP_TIMEOUT] = 1'b0;
+    read_register(REG_ERROR_STATUS, value);
+    expect_value(value, 0, $sformatf("FETCH_TIMEOUT %0d: ERROR_STATUS cleared after the request", timeout));
+  endtask
+
   task automatic test_fetch();
     connection_model stream;
     ktls_packet expected;
@@ -2168,6 +2415,28 @@
     set_timeout(300);
     section("FETCH_TIMEOUT counted exactly for dead and late responders");
 
+    // a request that the TX DMA never accepts is shown in GAP_TIMEOUT while it waits
+    intake_gap_percent = 0;
+    sink_stall_percent = 0;
+    begin
+      int side;
+      bit sides[2] = '{0, 0};
+      hold_request(1, 0, 300, side);
+      hold_request(16'h1000, 0, 4400, side);
+      if (side >= 0) sides[side] = 1;
+      for (int shift = 0; shift < 2; shift++) begin
+        hold_request(40, shift, 300, side);
+        if (side >= 0) sides[side] = 1;
+      end
+      report(sides[0] && sides[1], "ERROR_STATUS read just before GAP_TIMEOUT rises and just after");
+      hold_request(0, 0, 5000, side);
+    end
+    intake_gap_percent = 10;
+    sink_stall_percent = 10;
+    set_timeout(300);
+    section("unaccepted gap requests shown in GAP_TIMEOUT");
+    check_registers();
+
     // a response after the time-out is stale
     fetch_plan.push_back(FETCH_LATE);
     expected = traffic.retransmit(14, 3600, 500);
@@ -2188,6 +2457,22 @@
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
