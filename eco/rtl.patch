diff -ruN a/rtl/ktls_fetch_port.sv b/rtl/ktls_fetch_port.sv
--- a/rtl/ktls_fetch_port.sv
+++ b/rtl/ktls_fetch_port.sv
@@ -50,6 +50,8 @@
   logic         open;
   logic         waiting;
   logic         expired;
+  logic         stalled;
+  logic         discard_next;
   logic [3:0]   beat_bytes;
   logic [7:0]   beat_keep;
   logic         beat_final;
@@ -111,6 +113,11 @@
                    (state == PORT_RECEIVE && !response_valid);
   assign expired = open && timeout != 16'd0 && elapsed >= timeout;
 
+  // a request that the responder leaves unaccepted past the time-out stays
+  // presented, and is shown to software through the time-out event until it
+  // is accepted
+  assign stalled = state == PORT_REQUEST && timeout != 16'd0 && elapsed >= timeout;
+
   // expected shape of the next data beat
   assign beat_bytes = expected > 16'd8 ? 4'd8 : expected[3:0];
   assign beat_keep = 8'((9'd1 << beat_bytes) - 9'd1);
@@ -129,6 +136,31 @@
 
   assign idle = state == PORT_IDLE && undelivered == 16'd0 && !gap_valid;
 
+  // discard of a stale response, beat by beat
+  // a time-out only adds the rest of a response in progress, so a stale
+  // response that is already being discarded runs on to its last beat
+  always_comb begin
+    discard_next = discard;
+    if (take) begin
+      if (discard) begin
+        discard_next = !response_last;
+      end else if (state == PORT_ECHO && !expired) begin
+        if (response_data != fetch_req_data) begin
+          discard_next = !response_last;
+        end
+      end else if (state == PORT_RECEIVE && !expired) begin
+        if (!beat_good) begin
+          discard_next = !response_last;
+        end
+      end else begin
+        discard_next = !response_last;
+      end
+    end
+    if (expired && state == PORT_RECEIVE && !(take && response_last)) begin
+      discard_next = 1'b1;
+    end
+  end
+
   // the tag survives rst_n so a response from before a reset stays stale;
   // its step flag has no reset either, so a request accepted just before a
   // reset still moves the tag on
@@ -182,24 +214,23 @@
         end
       endcase
 
+      discard <= discard_next;
+
       // response beats
       if (take) begin
         if (discard) begin
-          discard <= !response_last;
+          // the rest of a stale response goes, as discard_next gives
         end else if (state == PORT_ECHO && !expired) begin
           if (response_data == fetch_req_data && !response_last) begin
             state <= PORT_RECEIVE;
           end else if (response_data == fetch_req_data) begin
             state <= PORT_IDLE;
             failed <= 1'b1;
-          end else begin
-            discard <= !response_last;
           end
         end else if (state == PORT_RECEIVE && !expired) begin
           if (!beat_good) begin
             state <= PORT_IDLE;
             failed <= 1'b1;
-            discard <= !response_last;
           end else begin
             expected <= expected - 16'(beat_bytes);
             half <= !beat_complete;
@@ -211,15 +242,12 @@
               end
             end
           end
-        end else begin
-          discard <= !response_last;
         end
       end
 
       if (expired) begin
         state <= PORT_IDLE;
         failed <= 1'b1;
-        discard <= state == PORT_RECEIVE && !(take && response_last);
       end
 
       if (fill) begin
@@ -256,7 +284,7 @@
     short_event <= take && !discard && !expired &&
                    ((state == PORT_ECHO && response_data == fetch_req_data && response_last) ||
                     (state == PORT_RECEIVE && !beat_good));
-    timeout_event <= expired;
+    timeout_event <= expired || stalled;
   end
 
 endmodule
