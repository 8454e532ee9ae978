diff -ruN a/tb/rodeo_ktls_tb.sv b/tb/rodeo_ktls_tb.sv
--- a/tb/rodeo_ktls_tb.sv
+++ b/tb/rodeo_ktls_tb.sv
@@ -377,12 +377,18 @@
 
   // fetch responder
   typedef enum int {FETCH_NORMAL, FETCH_LOSE, FETCH_LATE, FETCH_SHORT, FETCH_LONG, FETCH_EMPTY,
-                    FETCH_STALE_FIRST, FETCH_PREVIOUS_FIRST} fetch_mode_t;
+                    FETCH_STALE_FIRST, FETCH_PREVIOUS_FIRST, FETCH_AT_TIMEOUT, FETCH_STALE_AT_TIMEOUT,
+                    FETCH_STALE_PAUSED, FETCH_DATA_AT_TIMEOUT, FETCH_PAUSED} fetch_mode_t;
 
   class fetch_response;
     logic [63:0] data[$];
     logic [7:0] keep[$];
     longint unsigned start_cycle = 0;
+    longint unsigned first_cycle = 0;
+    longint unsigned second_cycle = 0;
+    longint unsigned resume_cycle = 0;
+    int pause = 0;
+    int pause_beat = 1;
     bit stale = 0;
   endclass
 
@@ -390,9 +396,7 @@
     connection_model stream;
     int connection = 0;
     logic [31:0] end_seq = '0;
-    logic [31:0] allowed[$];
     logic [31:0] latest = '0;
-    bit strict = 0;
     bit required = 0;
     ktls_packet packet;
 
@@ -421,6 +425,12 @@
   longint unsigned fetch_present_cycle = 0;
   bit fetch_valid_before = 0;
   logic [63:0] request_log[$];
+  fetch_response timed_response;
+  longint unsigned timed_edge = 0;
+  longint unsigned timed_end = 0;
+  bit stale_on_sight = 0;
+  bit request_waiting = 0;
+  logic [63:0] waiting_word = '0;
   localparam int TIMEOUT_SLACK = 16;
 
   function automatic logic [52:0] gap_word(int number, logic [31:0] gap_seq, int length);
@@ -439,6 +449,13 @@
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
@@ -453,6 +470,17 @@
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
@@ -487,21 +515,38 @@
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
-      end
-      if (mode == FETCH_LOSE || mode == FETCH_LATE) begin
+      check(gap_seq == gap.latest, $sformatf("gap for %s starts at %08h, the nearest checkpoint held is %08h",
+                                             gap.packet.name, gap_seq, gap.latest));
+      if (mode == FETCH_LOSE || mode == FETCH_LATE || mode == FETCH_AT_TIMEOUT
+          || mode == FETCH_STALE_AT_TIMEOUT || mode == FETCH_STALE_PAUSED
+          || mode == FETCH_DATA_AT_TIMEOUT || mode == FETCH_PAUSED) begin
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
@@ -513,6 +558,24 @@
       reply.start_cycle = cycle + expect_timeout + fetch_late_delay;
       reply.stale = 1;
     end
+    if (mode == FETCH_AT_TIMEOUT) begin
+      timed_edge = timeout_edge();
+      timed_response = reply;
+      reply.start_cycle = timed_edge - 1;
+      reply.stale = 1;
+    end
+
+    // an own response that has started when the request ends. Its echo is good, so
+    // nothing of it is stale
+    if (mode == FETCH_DATA_AT_TIMEOUT) begin
+      timed_edge = timeout_edge();
+      timed_response = reply;
+      reply.start_cycle = timed_edge - 2;
+    end
+    if (mode == FETCH_PAUSED) begin
+      reply.pause_beat = 5;
+      reply.pause = expect_timeout + fetch_late_delay;
+    end
     reply.data.push_back(word);
     reply.keep.push_back(8'hff);
     first = stream == null ? -1 : int'(gap_seq - stream.base);
@@ -561,6 +624,9 @@
       check(0, "a fetch response beat was taken that the bench did not present");
       return;
     end
+    if (response_beat == 0) response.first_cycle = cycle;
+    if (response_beat == response.pause_beat - 1) response.resume_cycle = cycle + response.pause;
+    if (response_beat == 1) response.second_cycle = cycle;
     if (response_beat == response.data.size() - 1) begin
       if (response.stale) seen_stale++;
       if (response.stale && record_events) stale_event_cycle.push_back(cycle);
@@ -570,9 +636,33 @@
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
+
+    // a presented request is neither withdrawn nor changed until it is taken
+    if (bench_live && clk_sync && request_waiting) begin
+      check(fetch_req_valid && fetch_req_data == waiting_word,
+            $sformatf("fetch request %016h withdrawn or changed before it was taken", waiting_word));
+    end
+    request_waiting = fetch_req_valid && !fetch_req_ready;
+    waiting_word = fetch_req_data;
     if (bench_live && fetch_req_valid && fetch_req_ready) fetch_requested();
     if (bench_live && fetch_rsp_valid && fetch_rsp_ready) response_accepted();
     if (response == null && response_queue.size() != 0 && cycle >= response_queue[0].start_cycle) begin
@@ -586,7 +676,10 @@
       fetch_rsp_last <= 1'($urandom());
       fetch_req_ready <= 1'($urandom());
     end else begin
-      if (response != null && ((fetch_rsp_valid && !fetch_rsp_ready) || $urandom_range(99) >= fetch_gap_percent)) begin
+      paused = response != null && response_beat >= response.pause_beat && cycle < response.resume_cycle
+               && !(fetch_req_valid && fetch_present_cycle > response.first_cycle);
+      if (response != null
+          && ((fetch_rsp_valid && !fetch_rsp_ready) || (!paused && $urandom_range(99) >= fetch_gap_percent))) begin
         fetch_rsp_valid <= 1'b1;
         fetch_rsp_data <= response.data[response_beat];
         fetch_rsp_keep <= response.keep[response_beat];
@@ -609,6 +702,7 @@
     int response = -1;
     bit must_answer_okay = 0;
     bit done = 0;
+    longint unsigned address_cycle = 0;
   endclass
 
   lite_request write_requests[$];
@@ -690,7 +784,10 @@
         request.response = axil_rresp;
         break;
       end
-      if (axil_arvalid && axil_arready) address_done = 1;
+      if (axil_arvalid && axil_arready) begin
+        address_done = 1;
+        request.address_cycle = cycle;
+      end
       lite_settle();
       if (address_done) axil_arvalid = 1'b0;
       axil_rready = $urandom_range(99) < lite_ready_percent;
@@ -799,6 +896,23 @@
     clear_seen();
   endtask
 
+  // a read's data is registered at the lite_clk edge after the one that accepts its address,
+  // over a one-cycle path, so it holds the registers as they stood after the clk edge between
+  // the two. The read process takes a request at a lite_clk edge and presents it a quarter
+  // period later, so a read aimed at an odd edge is queued four edges ahead
+  task automatic read_sampled(logic [11:0] address, longint unsigned wanted, output logic [31:0] value,
+                              output longint unsigned sampled);
+    lite_request request = new();
+    request.must_answer_okay = 1;
+    request.address = address;
+    request.epoch = lite_epoch;
+    while (cycle + 4 < wanted) @(posedge clk);
+    read_requests.push_back(request);
+    while (!request.done) @(posedge lite_clk);
+    value = request.value;
+    sampled = request.address_cycle + 1;
+  endtask
+
   task automatic set_timeout(logic [15:0] value);
     write_register(REG_FETCH_TIMEOUT, {16'b0, value});
     expect_timeout = value;
@@ -903,6 +1017,15 @@
       expected.add_bytes(stream.expected, first, length);
     endfunction
 
+    // an earlier fresh segment sent again, which writes a checkpoint at its end as well
+    function void fresh_again(int number, int first, int length);
+      ktls_packet packet;
+      ktls_packet expected;
+      build_fresh(connection[number], first, length, packet, expected);
+      connection[number].boundary.push_back(first + length);
+      send(packet, expected);
+    endfunction
+
     // the next bytes of a connection's stream as one fresh segment
     function ktls_packet fresh(int number, int length, int phase = -1);
       connection_model stream = connection[number];
@@ -957,37 +1080,25 @@
       expected.add_bytes(stream.expected, first, length);
     endfunction
 
-    // the gap request of a retransmission that reaches its first tag byte. It is required
-    // unless the record start, or a checkpoint at the segment or inside the tag that is
-    // still among the connection's last eight, leaves no gap
+    // the gap request of a retransmission that reaches its first tag byte. The engine holds
+    // the connection's last eight checkpoints, and the gap starts at the latest of them in the
+    // segment's record at or before the segment, else at the record start. Only a gap of no
+    // bytes is left without a request
     function void expect_gap(connection_model stream, int first, int length, ktls_packet expected);
       int index = stream.record_at(first);
-      int record_first = stream.record_first[index];
-      int reach = first < stream.tag_first(index) ? first : stream.tag_first(index);
-      bit closed = first == record_first;
-      int latest = record_first;
-      bit latest_recent = 1;
+      int latest = stream.record_first[index];
       gap_expectation gap;
       if (first + length <= stream.tag_first(index)) return;
+      for (int i = stream.boundary.size() - CHECKPOINT_SLOTS; i < stream.boundary.size(); i++) begin
+        if (i >= 0 && stream.boundary[i] > latest && stream.boundary[i] <= first) latest = stream.boundary[i];
+      end
       gap = new();
       gap.stream = stream;
       gap.connection = stream.number;
       gap.end_seq = stream.seq_at(first);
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
       gap.latest = stream.seq_at(latest);
-      gap.strict = latest_recent;
-      gap.required = !closed;
+      gap.required = latest != first;
       gap_queue.push_back(gap);
     endfunction
 
@@ -1347,14 +1458,8 @@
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
+    traffic.fresh_again(8, 3000, 1000);
+    traffic.fresh_again(8, 1000, 1000);
     void'(traffic.fresh(8, stream.stream_end() - stream.sent));
     wait_idle();
     void'(traffic.retransmit(8, 3500, stream.stream_end() - 3500));
@@ -1409,6 +1514,29 @@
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
 
@@ -1533,6 +1661,7 @@
     ktls_packet segment;
     ktls_packet expected;
     ktls_packet packet;
+    logic [31:0] stale_count;
     int first;
     intake_gap_percent = 10;
     sink_stall_percent = 10;
@@ -1655,6 +1784,17 @@
     traffic.mark_error(expected, ERROR_GAP_SHORT, traffic.beat_of(1300, stream.tag_first(0)));
     void'(traffic.fresh(11, 100));
     check_error_case(ERROR_GAP_SHORT, "gap response three bytes long");
+
+    // the gap of 296 bytes ends on a full beat, so the beat that ends the request is not the
+    // last of the response. The rest is discarded and, its echo having matched, is not stale
+    fetch_plan.push_back(FETCH_LONG);
+    expected = traffic.retransmit(11, 1296, 725);
+    traffic.mark_error(expected, ERROR_GAP_SHORT, traffic.beat_of(1296, stream.tag_first(0)));
+    void'(traffic.fresh(11, 100));
+    wait_idle();
+    read_register(REG_STALE_FETCH, stale_count);
+    expect_value(stale_count, 0, "gap response three bytes long after a full beat: STALE_FETCH");
+    check_error_case(ERROR_GAP_SHORT, "gap response three bytes long after a full beat");
     fetch_plan.push_back(FETCH_EMPTY);
     expected = traffic.retransmit(11, 1400, 621);
     traffic.mark_error(expected, ERROR_GAP_SHORT, traffic.beat_of(1400, stream.tag_first(0)));
@@ -2054,10 +2194,204 @@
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
+  // an own response that has started when its request times out, then the same
+  // retransmission answered in full. The gap of 100 bytes is 13 data beats
+  task automatic response_at_timeout(fetch_mode_t mode, logic [15:0] timeout, string label);
+    ktls_packet expected;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    set_timeout(timeout);
+    read_register(REG_STALE_FETCH, count_before);
+    timed_response = null;
+    fetch_plan.push_back(mode);
+    expected = traffic.retransmit(14, 2996, 1105);
+    traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
+    wait_idle();
+    repeat (64) @(posedge clk);
+    read_register(REG_STALE_FETCH, count_after);
+    if (mode == FETCH_DATA_AT_TIMEOUT) begin
+      report(timed_response != null && timed_response.second_cycle == timed_edge,
+             $sformatf("%s: first data beat taken at edge %0d, the edge that begins the ending cycle is %0d", label,
+                       timed_response == null ? 0 : timed_response.second_cycle, timed_edge));
+    end
+    report(count_after == count_before,
+           $sformatf("%s: STALE_FETCH went up by %0d, expected 0", label, count_after - count_before));
+    set_timeout(16'h1000);
+    void'(traffic.retransmit(14, 2996, 1105));
+    wait_idle();
+  endtask
+
+  // a gap request held unaccepted by fetch_req_ready. ERROR_STATUS is read while it waits,
+  // and each read is judged by the edge that it samples, counted from the edge that ends
+  // the request's first cycle. Reads sample odd edges only, so the request is queued with
+  // either phase, and aim -1 places one read on the last odd edge before the bit is due and
+  // aim 1 on the first one at or after it
+  longint unsigned request_delay = 0;
+  int clear_offset[3] = '{default: -1};
+  int set_offset[3] = '{default: 1000000};
+
+  task automatic unaccepted_request(int index, logic [15:0] timeout, int phase, int aim);
+    ktls_packet expected;
+    longint unsigned anchor;
+    longint unsigned present;
+    longint unsigned due;
+    longint unsigned wanted = 0;
+    longint unsigned aimed = 0;
+    bit aimed_value = 0;
+    longint unsigned sampled;
+    longint unsigned sampled_edges[$];
+    logic [31:0] value;
+    bit values[$];
+    bit shown = 0;
+    int wrong = 0;
+    clear_status();
+    set_timeout(timeout);
+    fetch_ready_percent = 0;
+    fetch_plan.push_back(timeout == 0 ? FETCH_NORMAL : FETCH_LOSE);
+
+    // queue the retransmission at a set phase to the lite_clk edges, and the aimed read
+    // beside it, since it can be due before the request appears
+    @(posedge lite_clk);
+    anchor = cycle + 40 + phase;
+    if (aim != 0) begin
+      due = anchor + request_delay + timeout + 1;
+      wanted = aim < 0 ? due - 1 - due % 2 : due + 1 - due % 2;
+    end
+    fork
+      begin
+        while (cycle < anchor) @(posedge clk);
+        #(period_ns * 0.25);
+        expected = traffic.retransmit(14, 2901, 1200);
+        if (timeout != 0) traffic.mark_error(expected, ERROR_GAP_TIMEOUT, 0);
+      end
+      if (aim != 0) begin
+        while (cycle + 60 < wanted) begin
+          read_sampled(REG_ERROR_STATUS, 0, value, sampled);
+          sampled_edges.push_back(sampled);
+          values.push_back(value[ERROR_GAP_TIMEOUT]);
+        end
+        read_sampled(REG_ERROR_STATUS, wanted, value, sampled);
+        sampled_edges.push_back(sampled);
+        values.push_back(value[ERROR_GAP_TIMEOUT]);
+        aimed = sampled;
+        aimed_value = value[ERROR_GAP_TIMEOUT];
+      end
+    join
+    while (fetch_present_cycle < anchor) @(posedge clk);
+    present = fetch_present_cycle;
+    due = present + timeout + 1;
+    if (index == 0 && phase == 0) begin
+      request_delay = present - anchor;
+      $display("request presented %0d edges after the retransmission was queued", request_delay);
+    end
+
+    // reads while the request waits: at 0 for longer than the reset value, otherwise until
+    // the bit has shown, then a write of 1 and one more read
+    while (timeout == 0 ? cycle < present + 16'h1000 + 100 : !shown && cycle < due + 200) begin
+      read_sampled(REG_ERROR_STATUS, 0, value, sampled);
+      sampled_edges.push_back(sampled);
+      values.push_back(value[ERROR_GAP_TIMEOUT]);
+      shown = value[ERROR_GAP_TIMEOUT];
+    end
+    if (timeout != 0) begin
+      write_register(REG_ERROR_STATUS, 32'h1 << ERROR_GAP_TIMEOUT);
+      read_register(REG_ERROR_STATUS, value);
+      report(value[ERROR_GAP_TIMEOUT],
+             $sformatf("FETCH_TIMEOUT %0d: a write of 1 leaves GAP_TIMEOUT set while the request waits", timeout));
+    end
+    report(fetch_req_valid && !fetch_req_ready && fetch_present_cycle == present,
+           $sformatf("FETCH_TIMEOUT %0d: request %016h still presented %0d cycles after it was first", timeout,
+                     fetch_req_data, cycle - present));
+
+    // every read against the page's edge
+    foreach (sampled_edges[i]) begin
+      int offset = int'(sampled_edges[i]) - int'(present);
+      bit wanted_bit = timeout != 0 && sampled_edges[i] >= due;
+      if (values[i] != wanted_bit) wrong++;
+      if (!values[i] && offset > clear_offset[index]) clear_offset[index] = offset;
+      if (values[i] && offset < set_offset[index]) set_offset[index] = offset;
+    end
+    report(wrong == 0, $sformatf("FETCH_TIMEOUT %0d: %0d of %0d reads of GAP_TIMEOUT differ from the page%s", timeout,
+                                 wrong, values.size(), aim == 0 ? "" : $sformatf(", one aimed at offset %0d read %0d",
+                                 int'(aimed) - int'(present), aimed_value)));
+
+    // accepted at last, it ends as GAP_TIMEOUT, and the bit then clears
+    fetch_ready_percent = 100;
+    wait_idle();
+    if (timeout != 0) begin
+      report(expected.accept_cycle >= fetch_last_cycle + 2 && expected.accept_cycle - fetch_last_cycle <= TIMEOUT_SLACK,
+             $sformatf("FETCH_TIMEOUT %0d: error seen %0d cycles after the request was accepted", timeout,
+                       expected.accept_cycle - fetch_last_cycle));
+      repeat (64) @(posedge clk);
+      write_register(REG_ERROR_STATUS, 32'h1 << ERROR_GAP_TIMEOUT);
+      read_register(REG_ERROR_STATUS, value);
+      report(!value[ERROR_GAP_TIMEOUT], $sformatf("FETCH_TIMEOUT %0d: GAP_TIMEOUT clears once the request has ended",
+                                                  timeout));
+      expect_error_status[ERROR_GAP_TIMEOUT] = 1'b0;
+    end
+  endtask
+
   task automatic test_fetch();
     connection_model stream;
     ktls_packet expected;
     logic [15:0] dead_timeouts[3] = '{16'd1, 16'd300, 16'h1000};
+    int unaccepted_timeouts[2] = '{1, 16'h1000};
     longint delay;
     intake_gap_percent = 10;
     sink_stall_percent = 10;
@@ -2106,6 +2440,29 @@
     section("tag of a 16,384-byte AES-256 record rebuilt from its record start at the reset FETCH_TIMEOUT");
     check_registers();
 
+    // the checkpoint at 1,000 is the fifth to ninth most recent of its connection when the
+    // retransmission from 1,300 asks for its gap. The ninth has been written over, and so
+    // has the one at 500, so that gap starts at the record start
+    for (int age = 5; age <= 9; age++) begin
+      logic [52:0] wanted[$];
+      traffic.load(18, age % 2, $urandom());
+      stream = connection[18];
+      stream.add_record(2000);
+      for (int i = 0; i < age - 2; i++) stream.add_record(40);
+      void'(traffic.fresh(18, 500));
+      void'(traffic.fresh(18, 500));
+      void'(traffic.fresh(18, stream.record_first[1] - 1000));
+      for (int i = 0; i < age - 2; i++) void'(traffic.fresh(18, stream.record_size[i + 1]));
+      wait_idle();
+      request_log.delete();
+      void'(traffic.retransmit(18, 1300, stream.record_first[1] - 1300));
+      wait_idle();
+      if (age <= CHECKPOINT_SLOTS) wanted.push_back(gap_word(18, stream.seq_at(1000), 300));
+      else wanted.push_back(gap_word(18, stream.seq_at(0), 1300));
+      expect_requests($sformatf("gap with the checkpoint at 1,000 the %0dth most recent", age), wanted);
+    end
+    section("gaps from the fifth to ninth most recent checkpoint");
+
     // a lost response ends with the time-out
     set_timeout(300);
     fetch_plan.push_back(FETCH_LOSE);
@@ -2188,6 +2545,62 @@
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
+    // time-outs in the middle of an own response
+    response_at_timeout(FETCH_DATA_AT_TIMEOUT, 40, "data beat at the time-out of 40");
+    response_at_timeout(FETCH_DATA_AT_TIMEOUT, 300, "data beat at the time-out of 300");
+    response_at_timeout(FETCH_PAUSED, 40, "response paused after four data beats past the time-out of 40");
+    section("the rest of a response cut by the time-out is discarded without a count");
+    check_registers();
+    clear_status();
+
+    // a request that is never accepted, shown in ERROR_STATUS from the edge that ends cycle
+    // FETCH_TIMEOUT + 1 and never at 0. The first request gives the delay from the queued
+    // retransmission to its request, so that later reads can be aimed before it appears, and
+    // the reads of both phases together pin the first edge at which the bit reads 1
+    intake_gap_percent = 0;
+    sink_stall_percent = 0;
+    unaccepted_request(0, 0, 0, 0);
+    foreach (unaccepted_timeouts[i]) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        unaccepted_request(i + 1, unaccepted_timeouts[i], phase, -1);
+        unaccepted_request(i + 1, unaccepted_timeouts[i], phase, 1);
+      end
+    end
+    report(clear_offset[0] > 16'h1000 && set_offset[0] == 1000000,
+           $sformatf("FETCH_TIMEOUT 0: GAP_TIMEOUT never read 1, last read at offset %0d", clear_offset[0]));
+    foreach (unaccepted_timeouts[i]) begin
+      int index = i + 1;
+      int due = unaccepted_timeouts[i] + 1;
+      string first_set = set_offset[index] == 1000000 ? "never" : $sformatf("at offset %0d", set_offset[index]);
+      report(clear_offset[index] == due - 1 && set_offset[index] == due,
+             $sformatf("FETCH_TIMEOUT %0d: GAP_TIMEOUT last read 0 at offset %0d and first read 1 %s, due from offset %0d",
+                       unaccepted_timeouts[i], clear_offset[index], first_set, due));
+    end
+    intake_gap_percent = 10;
+    sink_stall_percent = 10;
+    set_timeout(16'h1000);
+    void'(traffic.retransmit(14, 2901, 1200));
+    wait_idle();
+    section("a request that is never accepted shows GAP_TIMEOUT while it stays presented");
+    check_registers();
+    clear_status();
+
     // no time-out at 0
     set_timeout(0);
     fetch_delay_min = 600;
@@ -2246,6 +2659,7 @@
     while (fetch_plan.size() != 0) @(posedge clk);
     repeat (20) @(posedge clk);
     pulse_resets(1, 0, 0.5 * period_ns, stream.load_packet());
+    stream.boundary.delete();
     expect_connections[17] = 1'b1;
     enable_engine();
     wait_idle();
