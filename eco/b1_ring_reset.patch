diff --git a/rtl/frd_ring_node.sv b/rtl/frd_ring_node.sv
--- a/rtl/frd_ring_node.sv
+++ b/rtl/frd_ring_node.sv
@@ -50,6 +50,7 @@
 
   logic        ack_seen;
   logic        core_up;
+  logic        core_ready;
   logic [1:0]  ack_low;
   logic        bridge_free;
 
@@ -144,11 +145,19 @@
 
   assign bridge_free = ack_low == 2'd3;
 
+  // the core reset as the node acts on it. At the first edge after the raise core_up still shows
+  // the sample taken one edge before the raise, and a reset seen only there may have ended before
+  // the core took the request, so the node waits for the core's answer. br_req is high in
+  // WAIT_ACK alone, and bridge_free at its first edge alone, because the raised request clears
+  // ack_low there. From the next edge a low core_up means that the core was in reset while the
+  // request was high, so that the core refuses the request once it finds it high after its reset.
+  assign core_ready = core_up || (br_req && bridge_free);
+
   // clock gates
   // the response gate opens in reset too, because a simulation that starts in reset sees no
   // falling edge of rst_n, and the reset then acts only at a clock edge
   assign command_load = state == RECEIVE && req_done;
-  assign response_load = !rst_n || command_load || (state == WAIT_ACK && core_up && ack_seen);
+  assign response_load = !rst_n || command_load || (state == WAIT_ACK && core_ready && ack_seen);
 
   frd_clock_gate u_command_gate (
     .clk        (clk),
@@ -198,12 +207,12 @@
         RECEIVE: begin
           send_index <= 3'd0;
           if (req_done) begin
-            state <= (req_known && core_up) ? ISSUE : SEND;
+            state <= (req_known && core_ready) ? ISSUE : SEND;
           end
         end
 
         ISSUE: begin
-          if (!core_up) begin
+          if (!core_ready) begin
             state <= SEND;
           end else if (bridge_free) begin
             br_req <= 1'b1;
@@ -212,7 +221,7 @@
         end
 
         WAIT_ACK: begin
-          if (!core_up) begin
+          if (!core_ready) begin
             br_req <= 1'b0;
             state <= SEND;
           end else if (ack_seen) begin
@@ -236,7 +245,7 @@
   // the core sets its response before it raises the acknowledge, so the response is steady over
   // the three ring edges up to the one that takes it
   response_steady: assert property (@(posedge clk) disable iff (!rst_n)
-    state == WAIT_ACK && core_up && ack_seen |->
+    state == WAIT_ACK && core_ready && ack_seen |->
       $stable({br_ok, br_rdata}) && $past($stable({br_ok, br_rdata})));
 
   // response bytes
