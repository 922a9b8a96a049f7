diff --git a/rtl/ack_merge.sv b/rtl/ack_merge.sv
index 6b4988c..a90673a 100644
--- a/rtl/ack_merge.sv
+++ b/rtl/ack_merge.sv
@@ -55,7 +55,9 @@ module ack_merge #(
 
   output logic                      decrement_valid,
   output logic [6:0]                decrement_row,
-  output logic [7:0]                decrement_count
+  output logic [7:0]                decrement_count,
+
+  output logic                      ev_ack_duplicate
 );
 
   logic                  a4_clk;
@@ -63,6 +65,10 @@ module ack_merge #(
   logic [127:0]          acked_new;
   logic [MAX_BITS-1:0]   max_in;
   logic [MAX_BITS-1:0]   max_new;
+  logic [127:0]          newly_acked_stored;
+  logic [127:0]          newly_acked_looped;
+  logic                  none_newly_acked;
+  logic                  a4_none_newly_acked;
 
   // Take the previous result when it is on the same connection
   assign acked_in = a3_loop ? a4_acked : a3_acked;
@@ -146,6 +152,25 @@ module ack_merge #(
   assign decrement_row = a4_row;
   assign decrement_count = a4_move;
 
+  // Find SACK bits that acknowledge a packet afresh
+  // The SACK bits are already clipped to the window after the move, so the acked bits need no mask of their own.
+  // The stored and the looped copies are judged apart, to leave the loop multiplexer with its single load.
+  assign newly_acked_stored = a3_sack & ~a3_acked;
+  assign newly_acked_looped = a3_sack & ~a4_acked;
+  assign none_newly_acked = a3_loop ? ~(|newly_acked_looped) : ~(|newly_acked_stored);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      a4_none_newly_acked <= 1'b0;
+    end else begin
+      a4_none_newly_acked <= a3_ack & none_newly_acked;
+    end
+  end
+
+  // Count a duplicate acknowledgment
+  // The base move is taken after the register, so that the inputs of the path maxima carry no extra load.
+  assign ev_ack_duplicate = a4_none_newly_acked & (a4_move == 8'd0);
+
   // Invariants
   // Each waits until its inputs are known, so a start before any reset is not judged.
   loop_in_window : assert property (@(posedge clk)
diff --git a/rtl/reg_bank.sv b/rtl/reg_bank.sv
index ae57885..437df50 100644
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -30,10 +30,11 @@ module reg_bank #(
   input  logic               ev_over_limit,
   input  logic               ev_overflow,
   input  logic               ev_ack_slice,
-  input  logic               ev_ack_dropped
+  input  logic               ev_ack_dropped,
+  input  logic               ev_ack_duplicate
 );
 
-  localparam int COUNTERS = 14;
+  localparam int COUNTERS = 15;
   localparam int LOST = 4;
 
   logic                request_seen;
@@ -185,8 +186,9 @@ module reg_bank #(
       pulse_seen <= '0;
       lost_seen <= '0;
     end else begin
-      pulse_seen <= {ev_ack_dropped, ev_ack_slice, ev_overflow, ev_over_limit, ev_reject_closed, ev_reject_format,
-                     ev_reject_slice, ev_update, ev_descriptor, ev_acked, ev_opened, ev_retransmitted, ev_sent};
+      pulse_seen <= {ev_ack_duplicate, ev_ack_dropped, ev_ack_slice, ev_overflow, ev_over_limit, ev_reject_closed,
+                     ev_reject_format, ev_reject_slice, ev_update, ev_descriptor, ev_acked, ev_opened, ev_retransmitted,
+                     ev_sent};
       lost_seen <= ev_lost_count;
     end
   end
diff --git a/rtl/tx_scoreboard.sv b/rtl/tx_scoreboard.sv
index 5d048ef..0b31e39 100644
--- a/rtl/tx_scoreboard.sv
+++ b/rtl/tx_scoreboard.sv
@@ -81,6 +81,7 @@ module tx_scoreboard #(
   logic                    ev_overflow;
   logic                    ev_ack_slice;
   logic                    ev_ack_dropped;
+  logic                    ev_ack_duplicate;
 
   // Issue
   logic                    issue_ack;
@@ -266,7 +267,8 @@ module tx_scoreboard #(
     .ev_over_limit   (ev_over_limit),
     .ev_overflow     (ev_overflow),
     .ev_ack_slice    (ev_ack_slice),
-    .ev_ack_dropped  (ev_ack_dropped)
+    .ev_ack_dropped  (ev_ack_dropped),
+    .ev_ack_duplicate(ev_ack_duplicate)
   );
 
   // Send records
@@ -454,7 +456,8 @@ module tx_scoreboard #(
     .base_write_data   (base_write_data),
     .decrement_valid   (decrement_valid),
     .decrement_row     (decrement_row),
-    .decrement_count   (decrement_count)
+    .decrement_count   (decrement_count),
+    .ev_ack_duplicate  (ev_ack_duplicate)
   );
 
   // Loss detection, A5
