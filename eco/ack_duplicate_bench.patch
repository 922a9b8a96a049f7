--- a/tb/scoreboard_model.sv
+++ b/tb/scoreboard_model.sv
@@ -12,7 +12,7 @@
   localparam int PATHS = `SCOREBOARD_PATHS;
   localparam int ROWS = 128;
   localparam int SLOTS = 128;
-  localparam int COUNTERS = 14;
+  localparam int COUNTERS = 15;
 
   // register map
   localparam bit [15:0] ADDRESS_CTRL = 16'h0000;
@@ -36,6 +36,7 @@
   localparam int OVERFLOW = 11;
   localparam int ACK_SLICE = 12;
   localparam int ACK_DROPPED = 13;
+  localparam int ACK_DUPLICATE = 14;
 
   // base moves stay invisible to the in-flight check for this many edges
   localparam int BASE_MOVE_EDGES = 5;
@@ -76,7 +77,8 @@
       OVER_LIMIT: return "OVER_LIMIT";
       OVERFLOW: return "OVERFLOW";
       ACK_SLICE: return "ACK_SLICE";
-      default: return "ACK_DROPPED";
+      ACK_DROPPED: return "ACK_DROPPED";
+      default: return "ACK_DUPLICATE";
     endcase
   endfunction
 
@@ -377,6 +379,7 @@
       int moved;
       int span;
       int best[PATHS];
+      bit fresh;
       base_move_t move;
       connection = word[9:0];
       cumulative = word[33:10];
@@ -418,6 +421,7 @@
 
       // SACK part
       foreach (best[path]) best[path] = -1;
+      fresh = 0;
       for (int bit_index = 0; bit_index < 128; bit_index++) begin
         bit [23:0] psn;
         int offset;
@@ -425,10 +429,14 @@
         psn = sack_base + bit_index;
         offset = distance(psn, new_base);
         if (offset >= span) continue;
+        if (!acked[row][psn[6:0]]) fresh = 1;
         acked[row][psn[6:0]] = 1;
         if (!lost[row][psn[6:0]] && offset > best[tag[row][psn[6:0]]]) best[tag[row][psn[6:0]]] = offset;
       end
 
+      // count a duplicate
+      if (moved == 0 && !fresh) counter[ACK_DUPLICATE]++;
+
       // path maxima
       for (int path = 0; path < PATHS; path++) begin
         if (best[path] < 0) continue;
--- a/tb/tx_scoreboard_tb.sv
+++ b/tb/tx_scoreboard_tb.sv
@@ -2834,6 +2834,473 @@
                      updates_seen(row, since), update[33:10], planned_next[row]));
   endtask
 
+  // ACK_DUPLICATE at the register port, against the rise that the case expects and against the model
+  task automatic expect_duplicates(string label, inout bit [31:0] reading, input int count);
+    bit [31:0] value;
+    settle();
+    read_register(counter_address(ACK_DUPLICATE), value);
+    note($sformatf("%s: ACK_DUPLICATE rose by %0d, expected %0d", label, value - reading, count));
+    if (value - reading != 32'(count))
+      fail($sformatf("%s: ACK_DUPLICATE rose by %0d, expected %0d", label, value - reading, count));
+    if (value != model.counter[ACK_DUPLICATE])
+      fail($sformatf("%s: ACK_DUPLICATE read %0d, the model holds %0d", label, value, model.counter[ACK_DUPLICATE]));
+    model.counter[ACK_DUPLICATE] = value;
+    reading = value;
+  endtask
+
+  // ACK_DUPLICATE after traffic, which must have brought duplicates and other acknowledgments both
+  task automatic check_duplicate_total();
+    bit [31:0] value;
+    read_register(counter_address(ACK_DUPLICATE), value);
+    note($sformatf("ACK_DUPLICATE %0d of %0d acknowledgments merged", value, model.counter[ACKED]));
+    if (value != model.counter[ACK_DUPLICATE])
+      fail($sformatf("ACK_DUPLICATE read %0d after traffic, the model holds %0d", value,
+                     model.counter[ACK_DUPLICATE]));
+    if (model.counter[ACK_DUPLICATE] == 0 || model.counter[ACK_DUPLICATE] == model.counter[ACKED])
+      fail("the traffic did not bring both duplicate and other acknowledgments");
+  endtask
+
+  // repeated acknowledgments on an idle block, one at a time
+  task automatic case_duplicate_basics(int row);
+    bit [31:0] reading;
+    bit [23:0] start;
+    bit [23:0] next;
+    note($sformatf("duplicate acknowledgments one at a time, row %0d", row));
+    start = 24'(200000 + 1000 * row);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 39, upper_path(0)));
+    settle();
+    read_register(counter_address(ACK_DUPLICATE), reading);
+
+    void'(send_ack(row, start + 3, start, sack_bits(start, start + 6, start + 8)));
+    expect_duplicates("base move with new SACK bits", reading, 0);
+    void'(send_ack(row, start + 3, start, sack_bits(start, start + 6, start + 8)));
+    expect_duplicates("the same acknowledgment again", reading, 1);
+    void'(send_ack(row, start + 3, start, sack_bits(start, start + 7, start + 7)));
+    expect_duplicates("SACK bit repeated", reading, 1);
+    void'(send_ack(row, start + 1, start, sack_bits(start, start + 6, start + 8)));
+    expect_duplicates("old cumulative PSN with SACK bits repeated", reading, 1);
+    void'(send_ack(row, start + 3, start, sack_bits(start, start, start + 2) | sack_bits(start, start + 6, start + 6) |
+                                          sack_bits(start, start + 40, start + 60)));
+    expect_duplicates("SACK bits below the base and beyond the next PSN", reading, 1);
+    void'(send_ack(row, start + 3, start, sack_bits(start, start + 6, start + 9)));
+    expect_duplicates("one new SACK bit", reading, 0);
+
+    // a retransmitted packet has its lost bit set, and its SACK bit is still new
+    void'(retransmit(row, start + 12, upper_path(1)));
+    void'(send_ack(row, start + 3, start, sack_bits(start, start + 6, start + 9) |
+                                          sack_bits(start, start + 12, start + 12)));
+    expect_duplicates("new SACK bit of a retransmitted packet", reading, 0);
+    void'(send_ack(row, start + 3, start, sack_bits(start, start + 12, start + 12)));
+    expect_duplicates("SACK bit of the retransmitted packet repeated", reading, 1);
+
+    // base moves
+    void'(send_ack(row, start + 6, start + 6, '0));
+    expect_duplicates("base move over unacknowledged packets", reading, 0);
+    void'(send_ack(row, start + 10, start + 10, sack_bits(start + 10, start + 12, start + 12)));
+    expect_duplicates("base move over SACKed packets alone", reading, 0);
+    void'(send_ack(row, start + 10, start + 10, sack_bits(start + 10, start + 12, start + 12)));
+    expect_duplicates("the same base move again", reading, 1);
+
+    // empty window
+    next = planned_next[row];
+    void'(send_ack(row, next, next, '0));
+    expect_duplicates("base move to the next PSN", reading, 0);
+    void'(send_ack(row, next, next - 4, sack_bits(next - 4, next - 4, next + 4)));
+    expect_duplicates("acknowledgment of an empty window", reading, 1);
+    drain();
+  endtask
+
+  // a duplicate that follows its acknowledgment while the first is still in the pipeline
+  task automatic case_duplicate_in_flight(int row, int spacing);
+    bit [31:0] reading;
+    bit [23:0] start;
+    int first_id;
+    int second_id;
+    string label;
+    note($sformatf("duplicate %0d edges behind its acknowledgment, row %0d", spacing, row));
+    start = 24'(400000 + 1000 * row);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 39, upper_path(0)));
+    settle();
+    read_register(counter_address(ACK_DUPLICATE), reading);
+
+    label = $sformatf("spacing %0d, the same acknowledgment twice", spacing);
+    first_id = send_ack(row, start + 2, start, sack_bits(start, start + 4, start + 6), -1);
+    second_id = send_ack(row, start + 2, start, sack_bits(start, start + 4, start + 6), first_id, spacing);
+    expect_duplicates(label, reading, 1);
+    expect_spacing(label, first_id, second_id, spacing);
+
+    label = $sformatf("spacing %0d, old cumulative PSN behind a new SACK bit", spacing);
+    first_id = send_ack(row, start + 2, start, sack_bits(start, start + 8, start + 8), -1);
+    second_id = send_ack(row, start, start, sack_bits(start, start + 4, start + 6) |
+                                            sack_bits(start, start + 8, start + 8), first_id, spacing);
+    expect_duplicates(label, reading, 1);
+    expect_spacing(label, first_id, second_id, spacing);
+
+    label = $sformatf("spacing %0d, new SACK bit behind a duplicate", spacing);
+    first_id = send_ack(row, start + 2, start, sack_bits(start, start + 4, start + 4), -1);
+    second_id = send_ack(row, start + 2, start, sack_bits(start, start + 9, start + 9), first_id, spacing);
+    expect_duplicates(label, reading, 1);
+    expect_spacing(label, first_id, second_id, spacing);
+
+    label = $sformatf("spacing %0d, the same base move twice", spacing);
+    first_id = send_ack(row, start + 5, start + 5, '0, -1);
+    second_id = send_ack(row, start + 5, start + 5, sack_bits(start + 5, start + 6, start + 6), first_id, spacing);
+    expect_duplicates(label, reading, 1);
+    expect_spacing(label, first_id, second_id, spacing);
+
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    drain();
+  endtask
+
+  // every slot of a full window acknowledged afresh alone, then every acknowledgment repeated
+  // Acknowledgment k SACKs offsets 0 to k, so its only new bit lies at offset k. At a spacing of 1 each meets the
+  // result of the one before it in the merge loop, and at larger spacings a copy in flight.
+  task automatic case_duplicate_slot_sweep(int row, int spacing);
+    bit [31:0] reading;
+    bit [23:0] start;
+    int id;
+    note($sformatf("every slot SACKed afresh and then again at spacing %0d, row %0d", spacing, row));
+    start = 24'(1500000 + 1000 * row + 37 * spacing);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 127, upper_path(0)));
+    settle();
+    read_register(counter_address(ACK_DUPLICATE), reading);
+    id = -1;
+    for (int offset = 0; offset < 128; offset++)
+      id = send_ack(row, start, start, sack_bits(start, start, start + offset), id, spacing);
+    expect_duplicates($sformatf("spacing %0d, one new SACK bit in each slot", spacing), reading, 0);
+    id = -1;
+    for (int offset = 0; offset < 128; offset++)
+      id = send_ack(row, start, start, sack_bits(start, start, start + offset), id, spacing);
+    expect_duplicates($sformatf("spacing %0d, each of them repeated", spacing), reading, 128);
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    drain();
+  endtask
+
+  // acknowledgments accepted at the edge of a send record of their connection
+  task automatic case_duplicate_with_send(int row);
+    bit [31:0] reading;
+    bit [31:0] dropped_before;
+    bit [31:0] dropped_after;
+    bit [23:0] start;
+    bit [127:0] repeated;
+    int send_id;
+    int ack_id;
+    note($sformatf("acknowledgments at the edge of a send record, row %0d", row));
+    start = 24'(600000 + 1000 * row);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 9, upper_path(0)));
+    settle();
+    read_register(counter_address(ACK_DUPLICATE), reading);
+    read_register(counter_address(ACK_DROPPED), dropped_before);
+    repeated = sack_bits(start, start + 2, start + 4);
+    void'(send_ack(row, start, start, repeated));
+    expect_duplicates("SACK bits before the new packets", reading, 0);
+
+    send_id = send_new(row, upper_path(1), -1);
+    ack_id = send_ack(row, start, start, repeated | sack_bits(start, start + 10, start + 10), -1);
+    expect_duplicates("SACK bit of the new packet of its edge", reading, 0);
+    expect_spacing("SACK bit of the new packet", send_id, ack_id, 0);
+
+    send_id = send_new(row, upper_path(1), -1);
+    ack_id = send_ack(row, start, start, repeated | sack_bits(start, start + 10, start + 10), -1);
+    expect_duplicates("SACK bits repeated at the edge of a new packet", reading, 1);
+    expect_spacing("SACK bits repeated beside a new packet", send_id, ack_id, 0);
+
+    send_id = retransmit(row, start + 6, upper_path(2), -1);
+    ack_id = send_ack(row, start, start, repeated | sack_bits(start, start + 10, start + 10), -1);
+    expect_duplicates("SACK bits repeated at the edge of a retransmission", reading, 1);
+    expect_spacing("SACK bits repeated beside a retransmission", send_id, ack_id, 0);
+
+    send_id = send_new(row, upper_path(1), -1);
+    ack_id = send_ack(row, start + 13, start + 13, '0, -1);
+    expect_duplicates("cumulative PSN past the new packet of its edge", reading, 0);
+    expect_spacing("cumulative PSN past the new packet", send_id, ack_id, 0);
+    read_register(counter_address(ACK_DROPPED), dropped_after);
+    if (dropped_after != dropped_before)
+      fail($sformatf("acknowledgments at the edge of a new packet: ACK_DROPPED rose by %0d",
+                     dropped_after - dropped_before));
+    drain();
+  endtask
+
+  // acknowledgments at an open of their connection, behind it and ahead of it
+  task automatic case_duplicate_with_open(int row);
+    bit [31:0] reading;
+    bit [23:0] start;
+    bit [23:0] first;
+    bit [23:0] second;
+    int open_id;
+    int ack_id;
+    string label;
+    note($sformatf("acknowledgments across opens, row %0d", row));
+    start = 24'(800000 + 1000 * row);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 9, upper_path(0)));
+    settle();
+    read_register(counter_address(ACK_DUPLICATE), reading);
+    void'(send_ack(row, start, start, sack_bits(start, start + 5, start + 5)));
+    expect_duplicates("SACK bit in the old session", reading, 0);
+
+    // the new sessions start in the slot that the old one acknowledged
+    first = start + 5 + 256;
+    open_id = open_row(row, first, upper_path(1), -1);
+    ack_id = send_ack(row, first, first, sack_bits(first, first, first), -1);
+    expect_duplicates("SACK bit of the open packet at the open's edge", reading, 0);
+    expect_spacing("acknowledgment at the open's edge", open_id, ack_id, 0);
+    void'(send_ack(row, first, first, sack_bits(first, first, first)));
+    expect_duplicates("the same acknowledgment in the new session", reading, 1);
+
+    second = first + 128;
+    open_id = open_row(row, second, upper_path(2), -1);
+    ack_id = send_ack(row, second, second, sack_bits(second, second, second), open_id, 1);
+    expect_duplicates("SACK bit of the open packet one edge after the open", reading, 0);
+    expect_spacing("acknowledgment one edge after the open", open_id, ack_id, 1);
+
+    // handled before the open, so counted although the open discards its changes
+    second = second + 1000;
+    void'(open_row(row, second, upper_path(3), -1));
+    for (int spacing = 1; spacing <= 5; spacing++) begin
+      label = $sformatf("duplicate %0d edges ahead of an open", spacing);
+      void'(send_ack(row, second, second, sack_bits(second, second, second)));
+      ack_id = send_ack(row, second, second, sack_bits(second, second, second));
+      open_id = open_row(row, second + 1000, upper_path(3), ack_id, spacing);
+      expect_duplicates(label, reading, 1);
+      expect_spacing(label, ack_id, open_id, spacing);
+      second = second + 1000;
+    end
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    drain();
+  endtask
+
+  // acknowledgments dropped for another slice, a closed connection or a cumulative PSN out of range
+  task automatic case_duplicate_not_merged(int row, int closed_row);
+    bit [31:0] reading;
+    bit [31:0] slice_before;
+    bit [31:0] slice_after;
+    bit [31:0] dropped_before;
+    bit [31:0] dropped_after;
+    bit [31:0] acked_before;
+    bit [31:0] acked_after;
+    bit [23:0] start;
+    bit [127:0] repeated;
+    note($sformatf("dropped acknowledgments that repeat SACK bits, rows %0d and %0d", row, closed_row));
+    start = 24'(1000000 + 1000 * row);
+    repeated = sack_bits(start, start + 3, start + 3);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 9, upper_path(0)));
+    void'(send_ack(row, start, start, repeated));
+    settle();
+    read_register(counter_address(ACK_DUPLICATE), reading);
+    read_register(counter_address(ACK_SLICE), slice_before);
+    read_register(counter_address(ACK_DROPPED), dropped_before);
+    read_register(counter_address(ACKED), acked_before);
+
+    void'(push_ack(ack_word({3'(model.slice + 1), 7'(row)}, start, start, repeated)));
+    void'(send_ack(closed_row, start, start, repeated));
+    void'(send_ack(row, start + 200, start, repeated));
+    expect_duplicates("another slice, a closed connection and a cumulative PSN out of range", reading, 0);
+    read_register(counter_address(ACK_SLICE), slice_after);
+    read_register(counter_address(ACK_DROPPED), dropped_after);
+    read_register(counter_address(ACKED), acked_after);
+    if (slice_after - slice_before != 1 || dropped_after - dropped_before != 2 || acked_after != acked_before)
+      fail($sformatf("dropped acknowledgments: ACK_SLICE rose by %0d, ACK_DROPPED by %0d and ACKED by %0d, %s",
+                     slice_after - slice_before, dropped_after - dropped_before, acked_after - acked_before,
+                     "expected 1, 2 and 0"));
+
+    void'(send_ack(row, start, start, repeated));
+    expect_duplicates("the same SACK bit merged", reading, 1);
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    drain();
+  endtask
+
+  // a write of ACK_DUPLICATE while a duplicate is merged at every edge
+  // The write lands at an edge between the request and reg_ack, so a duplicate accepted from six edges before the
+  // request up to reg_ack may count or not, and the increment of the write's own edge cannot be told from the ports.
+  // The written value must hold and every duplicate after reg_ack must add to it.
+  task automatic case_duplicate_write(int row);
+    bit [31:0] value;
+    bit [31:0] written;
+    bit [23:0] start;
+    bit [127:0] repeated;
+    int first_id;
+    int last_id;
+    int request_edge;
+    bit [31:0] latest;
+    note($sformatf("ACK_DUPLICATE written during a stream of duplicates, row %0d", row));
+    start = 24'(1200000 + 1000 * row);
+    repeated = sack_bits(start, start + 3, start + 3);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 9, upper_path(0)));
+    void'(send_ack(row, start, start, repeated));
+    settle();
+
+    first_id = send_ack(row, start, start, repeated, -1);
+    for (int index = 1; index < 400; index++) last_id = send_ack(row, start, start, repeated);
+    wait_accepted(first_id);
+    wait_edges(50);
+    written = 32'h7FFF0000;
+    fork
+      write_register(counter_address(ACK_DUPLICATE), written);
+      begin
+        wait (reg_req === 1'b1);
+        request_edge = edge_number;
+      end
+    join
+    wait_accepted(last_id);
+    settle();
+
+    // every duplicate from six edges before the request on may land after the write
+    latest = written;
+    for (int id = first_id; id <= last_id; id++) if (accept_edge[id] >= request_edge - 6) latest++;
+    read_register(counter_address(ACK_DUPLICATE), value);
+    note($sformatf("ACK_DUPLICATE 0x%08h after the write of 0x%08h, expected 0x%08h to 0x%08h", value, written,
+                   model.counter[ACK_DUPLICATE], latest));
+    if (model.counter[ACK_DUPLICATE] == written) fail("counter write: no duplicate came after reg_ack");
+    if (value < model.counter[ACK_DUPLICATE] || value > latest)
+      fail($sformatf("counter write: ACK_DUPLICATE 0x%08h, expected 0x%08h to 0x%08h", value,
+                     model.counter[ACK_DUPLICATE], latest));
+    model.counter[ACK_DUPLICATE] = value;
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    drain();
+  endtask
+
+  // ACK_DUPLICATE written to its top value, then one duplicate
+  task automatic case_duplicate_wrap(int row);
+    bit [31:0] reading;
+    bit [23:0] start;
+    note($sformatf("ACK_DUPLICATE wraps at 2^32, row %0d", row));
+    start = 24'(1400000 + 1000 * row);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 4, upper_path(0)));
+    void'(send_ack(row, start, start, sack_bits(start, start + 2, start + 2)));
+    settle();
+    write_register(counter_address(ACK_DUPLICATE), 32'hFFFFFFFF);
+    reading = 32'hFFFFFFFF;
+    expect_duplicates("written 0xFFFFFFFF", reading, 0);
+    void'(send_ack(row, start, start, sack_bits(start, start + 2, start + 2)));
+    expect_duplicates("one duplicate after 0xFFFFFFFF", reading, 1);
+    if (reading != 0) fail($sformatf("ACK_DUPLICATE read 0x%08h after the wrap, expected 0", reading));
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    drain();
+  endtask
+
+  // a core reset in mid-traffic clears ACK_DUPLICATE, and a read raised during it returns 0
+  task automatic case_duplicates_core_reset(int row);
+    bit [31:0] value;
+    bit [31:0] reading;
+    bit [23:0] start;
+    note("ACK_DUPLICATE across a core reset in mid-traffic");
+    for (int path = 0; path < 4; path++) write_register(loss_distance_address(path), 3);
+    engine.first_row = 0;
+    engine.row_count = 16;
+    engine.active_target = 8;
+    engine.open_interval = 64;
+    engine.path_count = 4;
+    engine.loss_per_mille = 20;
+    start_engine();
+    wait_edges(300);
+    read_register(counter_address(ACK_DUPLICATE), value);
+    note($sformatf("ACK_DUPLICATE %0d in mid-traffic", value));
+    if (value == 0) fail("core reset: no duplicate counted before the reset");
+
+    // the read is raised while the core reset is in effect
+    #(core_period * 0.37);
+    core_rst_n = 0;
+    engine_running = 0;
+    engine_generating = 0;
+    fork
+      begin
+        @(posedge reg_clk);
+        read_register(counter_address(ACK_DUPLICATE), value);
+      end
+      begin
+        #(3 * reg_period);
+        core_rst_n = 1;
+      end
+    join
+    wait_core_running();
+    if (value != 0) fail($sformatf("core reset: a read during the reset gave ACK_DUPLICATE %0d, expected 0", value));
+    reading = 0;
+    expect_duplicates("after the core reset", reading, 0);
+
+    start = 24'(1600000 + 1000 * row);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 4, upper_path(0)));
+    void'(send_ack(row, start, start, sack_bits(start, start + 2, start + 2)));
+    for (int index = 0; index < 3; index++) void'(send_ack(row, start, start, sack_bits(start, start + 2, start + 2)));
+    expect_duplicates("three duplicates after the core reset", reading, 3);
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    drain();
+  endtask
+
+  // a register reset alone in mid-traffic, with a read of ACK_DUPLICATE cut by it
+  task automatic case_duplicates_register_reset(int row, int first_send_row);
+    bit [31:0] reading;
+    bit [31:0] data;
+    bit [23:0] start;
+    bit [127:0] repeated;
+    bit error;
+    bit responded;
+    int ack_id;
+    int send_id;
+    int low_before;
+    note($sformatf("ACK_DUPLICATE across a register reset in mid-traffic, row %0d", row));
+    start = 24'(1800000 + 1000 * row);
+    repeated = sack_bits(start, start + 3, start + 3);
+    void'(open_row(row, start, upper_path(0)));
+    void'(send_burst(row, 9, upper_path(0)));
+    void'(send_ack(row, start, start, repeated));
+    for (int index = 0; index < 4; index++) void'(open_row(first_send_row + index, 24'(start + 5000 * index), 0));
+    settle();
+    read_register(counter_address(ACK_DUPLICATE), reading);
+    low_before = send_ready_low + ack_ready_low;
+
+    // duplicates and new packets at every edge
+    ack_id = -1;
+    send_id = -1;
+    for (int index = 0; index < 200; index++) begin
+      int send_row;
+      send_row = first_send_row + index % 4;
+      ack_id = push_ack(ack_word(connection(row), start, start, repeated), ack_id, 0);
+      send_id = push_send(send_word(connection(send_row), planned_next[send_row], path_of(index)), send_id, 0);
+      planned_next[send_row] = planned_next[send_row] + 1;
+    end
+    wait_edges(30);
+    fork
+      register_access(0, counter_address(ACK_DUPLICATE), 0, data, error, responded);
+      begin
+        wait (reg_req === 1'b1);
+        @(posedge reg_clk);
+        #(reg_period * 0.3);
+        pulse_reg_reset(4 * reg_period);
+      end
+    join
+    if (responded) fail("register reset: the read cut by it was answered");
+    if (accepted(ack_id)) fail("register reset: the duplicates ended before the register reset");
+    expect_duplicates("200 duplicates across a register reset", reading, 200);
+    if (send_ready_low + ack_ready_low != low_before) fail("register reset: the core stalled in mid-traffic");
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    for (int index = 0; index < 4; index++)
+      void'(send_ack(first_send_row + index, planned_next[first_send_row + index],
+                     planned_next[first_send_row + index], '0));
+    drain();
+  endtask
+
+  // every duplicate case that needs no reset
+  task automatic case_duplicate_set(int first_row);
+    case_duplicate_basics(first_row);
+    for (int spacing = 1; spacing <= 6; spacing++) case_duplicate_in_flight(first_row + spacing, spacing);
+    case_duplicate_slot_sweep(first_row + 13, 1);
+    case_duplicate_slot_sweep(first_row + 14, 2);
+    case_duplicate_with_send(first_row + 7);
+    case_duplicate_with_open(first_row + 8);
+    case_duplicate_not_merged(first_row + 9, first_row + 10);
+    case_duplicate_write(first_row + 11);
+    case_duplicate_wrap(first_row + 12);
+  endtask
+
   // runs
 
   task automatic run_workload();
@@ -2875,6 +3342,7 @@
     if (engine.retransmissions == 0) fail("the workload had no retransmission");
     note("phase: drain");
     stop_engine();
+    check_duplicate_total();
   endtask
 
   task automatic run_same_conn();
@@ -2910,6 +3378,7 @@
     if (engine.retransmissions == retransmissions_before) fail("no retransmission in the measured window");
     note($sformatf("%0d retransmissions, %0d dropped on the network", engine.retransmissions, engine.dropped));
     stop_engine();
+    check_duplicate_total();
   endtask
 
   task automatic run_latency();
@@ -3067,7 +3536,7 @@
 
     note("phase: unmapped and unaligned addresses");
     unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h000C, 16'h0010, 16'h001C, 16'h0022, 16'h0040, 16'h00FC,
-                 16'h0101, 16'h0138, 16'h0200, 16'h1000, 16'h8004, 16'hFFFC};
+                 16'h0101, 16'h013C, 16'h0200, 16'h1000, 16'h8004, 16'hFFFC};
     foreach (unmapped[index]) begin
       check_register(unmapped[index]);
       write_register(unmapped[index], 32'hFFFFFFFF);
@@ -3141,6 +3610,9 @@
       check_register(counter_address(SENT));
       write_register(loss_distance_address(path_of(step)), 8);
     end
+
+    note("phase: duplicate acknowledgments");
+    case_duplicate_set(100);
   endtask
 
   task automatic run_core_reset();
@@ -3242,6 +3714,9 @@
     void'(send_ack(3, 405, 405, sack_bits(405, 410, 420)));
     void'(send_ack(3, 421, 421, '0));
     drain();
+
+    note("phase: duplicate acknowledgments across a core reset");
+    case_duplicates_core_reset(120);
   endtask
 
   task automatic run_reg_reset();
@@ -3300,6 +3775,8 @@
     note("phase: accesses right after a register reset");
     case_access_after_register_reset();
     case_request_held_across_register_reset();
+    note("phase: duplicate acknowledgments across a register reset");
+    case_duplicates_register_reset(120, 121);
   endtask
 
   task automatic run_both_resets();
@@ -3423,6 +3900,15 @@
     case_all_maxima_one_ack(70, 24'h0E1075);
   endtask
 
+  // the duplicate cases alone, for a run by hand
+  task automatic run_duplicates();
+    note("phase: duplicate acknowledgments");
+    case_duplicate_set(100);
+    note("phase: duplicate acknowledgments across each reset");
+    case_duplicates_core_reset(120);
+    case_duplicates_register_reset(120, 121);
+  endtask
+
   task automatic run_sessions();
     note("phase: reopens with stalled and queued words");
     case_reopen_stalled_update(1);
@@ -3446,7 +3932,7 @@
   // level, since a run that starts without a power-on reset is requested at time zero.
   typedef enum {
     RUN_WORKLOAD, RUN_SAME_CONN, RUN_LATENCY, RUN_REORDER, RUN_WRAP_WINDOW, RUN_BACKPRESSURE, RUN_REGISTERS,
-    RUN_CORE_RESET, RUN_REG_RESET, RUN_BOTH_RESETS, RUN_RANDOM, RUN_SESSIONS, RUN_ALL_MAXIMA
+    RUN_CORE_RESET, RUN_REG_RESET, RUN_BOTH_RESETS, RUN_RANDOM, RUN_SESSIONS, RUN_ALL_MAXIMA, RUN_DUPLICATES
   } run_kind_t;
 
   run_kind_t run_kind;
@@ -3468,6 +3954,7 @@
       "random": run_kind = RUN_RANDOM;
       "sessions": run_kind = RUN_SESSIONS;
       "all_maxima": run_kind = RUN_ALL_MAXIMA;
+      "duplicates": run_kind = RUN_DUPLICATES;
       default: begin
         fail({"unknown test ", name});
         return;
@@ -3555,6 +4042,12 @@
     runs_ended = run_count;
   end
 
+  initial forever begin
+    wait (runs_ended != run_count && run_kind == RUN_DUPLICATES);
+    run_duplicates();
+    runs_ended = run_count;
+  end
+
   // watchdog, clocks and the run
   initial begin
     real period_argument;
