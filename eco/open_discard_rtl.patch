--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -15,6 +15,7 @@
   output logic               xerr,
   output logic               enable,
   output logic [2:0]         slice,
+  output logic [2:0]         slice_next,
   output logic [7:0]         window_limit,
   output logic [PATHS*8-1:0] loss_distance,
   input  logic               ev_sent,
@@ -176,6 +177,10 @@
   assign enable = ctrl_enable;
   assign slice = slice_number;
 
+  // Give the slice number that a record accepted at this edge is checked against
+  // A write of SLICE at this edge takes effect for the record. No record is accepted in reset.
+  assign slice_next = (write_strobe & select_slice) ? access_wdata[2:0] : slice_number;
+
   // Clamp the window limit at 128
   assign window_limit = (limit_value > 8'd128) ? 8'd128 : limit_value;
 
--- a/rtl/send_recorder.sv
+++ b/rtl/send_recorder.sv
@@ -9,6 +9,7 @@
   input  logic                test_enable,
   input  logic                enable,
   input  logic [2:0]          slice,
+  input  logic [2:0]          slice_next,
   input  logic [7:0]          window_limit,
 
   input  logic                send_valid,
@@ -40,6 +41,8 @@
 
   output logic                cancel_valid,
   output logic [6:0]          cancel_row,
+  output logic                opening_valid,
+  output logic [6:0]          opening_row,
 
   output logic                tag_write_enable,
   output logic [6:0]          tag_write_row,
@@ -257,6 +260,13 @@
   assign cancel_valid = rec_open;
   assign cancel_row = record_row;
 
+  // Announce an open at its own edge too, from the pins
+  // The output units load their pins at that edge, before the registered cancel reaches them. The
+  // decode is the one that gives rec_open at the next edge, with the slice number of that cycle.
+  assign opening_valid = accept & send_data[38] & ~send_data[37] & ~send_data[39]
+                       & (send_data[9:7] == slice_next) & (32'(send_data[36:34]) < PATHS);
+  assign opening_row = send_data[6:0];
+
   // Write the path tag of every well-formed record of this slice
   assign tag_write_enable = checked;
   assign tag_write_row = record_row;
--- a/rtl/rtx_scanner.sv
+++ b/rtl/rtx_scanner.sv
@@ -17,6 +17,8 @@
   input  logic [127:0] loss_tag2,
   input  logic         cancel_valid,
   input  logic [6:0]   cancel_row,
+  input  logic         opening_valid,
+  input  logic [6:0]   opening_row,
   output logic         rtx_valid,
   output logic [39:0]  rtx_data,
   input  logic         rtx_ready,
@@ -184,6 +186,7 @@
   logic                   pick_valid;
   logic [39:0]            pick_data;
   logic                   pick_hit;
+  logic                   pick_opened;
   logic                   pick_forward;
   logic                   pick_to_pins;
   logic                   pick_to_queue;
@@ -200,6 +203,7 @@
   logic [39:0]            queue_head;
   logic                   queue_head_live;
   logic                   queue_head_hit;
+  logic                   queue_head_opened;
   logic                   queue_busy;
   logic                   queue_room;
   logic                   queue_advance;
@@ -478,6 +482,7 @@
 
   // Hold the pick until it moves to the pins or the queue
   assign pick_hit = pick_valid & cancel_valid & (pick_data[6:0] == cancel_row);
+  assign pick_opened = opening_valid & (pick_data[6:0] == opening_row);
   assign pick_forward = pick_valid & queue_room & ~pick_hit;
   assign pins_free = ~rtx_valid | rtx_ready;
   assign pick_to_pins = pick_forward & ~queue_busy & pins_free;
@@ -512,6 +517,7 @@
   end
 
   assign queue_head_hit = cancel_valid & (queue_head[6:0] == cancel_row);
+  assign queue_head_opened = opening_valid & (queue_head[6:0] == opening_row);
   assign queue_room = ~queue_busy | (queue_space != 6'd0);
   assign queue_advance = queue_busy & (~queue_head_live | pins_free);
 
@@ -569,16 +575,17 @@
   end
 
   // Load the pins from the queue, or straight from the pick while the queue is empty
+  // A descriptor of a row that is opened at this edge was not on offer at the open, so it is dropped here.
   always_ff @(posedge clk) begin
     if (rst) begin
       rtx_valid <= 1'b0;
       rtx_data <= '0;
     end else if (pins_free) begin
       if (queue_busy) begin
-        rtx_valid <= queue_head_live & ~queue_head_hit;
+        rtx_valid <= queue_head_live & ~queue_head_hit & ~queue_head_opened;
         rtx_data <= queue_head;
       end else begin
-        rtx_valid <= pick_to_pins;
+        rtx_valid <= pick_to_pins & ~pick_opened;
         rtx_data <= pick_data;
       end
     end
--- a/rtl/window_update.sv
+++ b/rtl/window_update.sv
@@ -12,6 +12,8 @@
   input  logic [2:0]  update_flags,
   input  logic        cancel_valid,
   input  logic [6:0]  cancel_row,
+  input  logic        opening_valid,
+  input  logic [6:0]  opening_row,
   output logic        wupd_valid,
   output logic [39:0] wupd_data,
   input  logic        wupd_ready,
@@ -48,6 +50,7 @@
   logic [3:0]       head_distance;
   logic [39:0]      head_word;
   logic             head_hit;
+  logic             head_opened;
   logic             queue_busy;
   logic             queue_room;
   logic             pop;
@@ -55,6 +58,7 @@
   logic [39:0]      update_word;
   logic             update_hit;
   logic             update_live;
+  logic             update_opened;
   logic             merge;
   logic             bypass;
   logic             append;
@@ -75,6 +79,7 @@
   end
 
   assign head_hit = cancel_valid & (head_word[6:0] == cancel_row);
+  assign head_opened = opening_valid & (head_word[6:0] == opening_row);
   assign pins_free = ~wupd_valid | wupd_ready;
   assign pop = pins_free & queue_busy;
   assign head_distance = head_index - read_pointer[3:0];
@@ -89,6 +94,7 @@
 
   assign update_hit = cancel_valid & (update_row == cancel_row);
   assign update_live = update_valid & ~update_hit;
+  assign update_opened = opening_valid & (update_row == opening_row);
   assign merge = update_live & (|entry_match);
   assign bypass = update_live & ~merge & ~queue_busy & pins_free;
   assign span = write_pointer - read_pointer;
@@ -148,16 +154,17 @@
   end
 
   // Load the pins from the queue, or straight from the input while the queue is empty
+  // A word of a row that is opened at this edge was not on offer at the open, so it is dropped here.
   always_ff @(posedge clk) begin
     if (rst) begin
       wupd_valid <= 1'b0;
       wupd_data <= '0;
     end else if (pins_free) begin
       if (queue_busy) begin
-        wupd_valid <= ~head_hit;
+        wupd_valid <= ~head_hit & ~head_opened;
         wupd_data <= head_word;
       end else begin
-        wupd_valid <= bypass;
+        wupd_valid <= bypass & ~update_opened;
         wupd_data <= update_word;
       end
     end
--- a/rtl/tx_scoreboard.sv
+++ b/rtl/tx_scoreboard.sv
@@ -63,6 +63,7 @@
   // Register values
   logic                    enable;
   logic [2:0]              slice;
+  logic [2:0]              slice_next;
   logic [7:0]              window_limit;
   logic [MAX_BITS-1:0]     loss_distance;
 
@@ -102,6 +103,8 @@
   logic [8*24-1:0]         mark_psn;
   logic                    cancel_valid;
   logic [6:0]              cancel_row;
+  logic                    opening_valid;
+  logic [6:0]              opening_row;
   logic                    decrement_valid;
   logic [6:0]              decrement_row;
   logic [7:0]              decrement_count;
@@ -251,6 +254,7 @@
     .xerr            (xerr),
     .enable          (enable),
     .slice           (slice),
+    .slice_next      (slice_next),
     .window_limit    (window_limit),
     .loss_distance   (loss_distance),
     .ev_sent         (ev_sent),
@@ -278,6 +282,7 @@
     .test_enable      (scan_en),
     .enable           (enable),
     .slice            (slice),
+    .slice_next       (slice_next),
     .window_limit     (window_limit),
     .send_valid       (send_valid),
     .send_data        (send_data),
@@ -304,6 +309,8 @@
     .decrement_count  (decrement_count),
     .cancel_valid     (cancel_valid),
     .cancel_row       (cancel_row),
+    .opening_valid    (opening_valid),
+    .opening_row      (opening_row),
     .tag_write_enable (tag_write_enable),
     .tag_write_row    (tag_write_row),
     .tag_write_slot   (tag_write_slot),
@@ -531,6 +538,8 @@
     .loss_tag2    (loss_tag2),
     .cancel_valid (cancel_valid),
     .cancel_row   (cancel_row),
+    .opening_valid(opening_valid),
+    .opening_row  (opening_row),
     .rtx_valid    (rtx_valid),
     .rtx_data     (rtx_data),
     .rtx_ready    (rtx_ready),
@@ -552,6 +561,8 @@
     .update_flags  (update_flags),
     .cancel_valid  (cancel_valid),
     .cancel_row    (cancel_row),
+    .opening_valid (opening_valid),
+    .opening_row   (opening_row),
     .wupd_valid    (wupd_valid),
     .wupd_data     (wupd_data),
     .wupd_ready    (wupd_ready),
