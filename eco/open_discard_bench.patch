--- a/tb/scoreboard_model.sv
+++ b/tb/scoreboard_model.sv
@@ -328,7 +328,8 @@
       tag[row][psn[6:0]] = path;
       counter[OPENED]++;
 
-      // earlier sessions' words not on offer go, once the next edge shows what the open's edge loaded
+      // discard earlier sessions' words not on offer at the open's edge
+      // A word that moves onto its port at that edge is not on offer yet, so it goes too.
       foreach (descriptors[index])
         if (descriptors[index].row == row &&
             !(index == 0 && rtx_offered && rtx_offered_word == descriptors[index].word))
@@ -339,18 +340,12 @@
         if (!kept_update && wupd_offered && wupd_offered_word == updates[index].word) kept_update = 1;
         else updates[index].doomed = 1;
       end
+      settle_discards();
     endfunction
 
-    // a word loaded onto an output at the open's edge is on offer from that edge on, and stays
-    function void settle_discards(bit rtx_loaded, word_t rtx_word, bit wupd_loaded, word_t wupd_word);
+    // drop the discarded words, counting them
+    function void settle_discards();
       expected_t kept[$];
-      if (rtx_loaded && descriptors.size() > 0 && descriptors[0].word == rtx_word) descriptors[0].doomed = 0;
-      if (wupd_loaded)
-        foreach (updates[index])
-          if (updates[index].doomed && updates[index].word == wupd_word) begin
-            updates[index].doomed = 0;
-            break;
-          end
       kept.delete();
       foreach (descriptors[index]) begin
         if (descriptors[index].doomed) discarded_descriptors++;
--- a/tb/tx_scoreboard_tb.sv
+++ b/tb/tx_scoreboard_tb.sv
@@ -523,6 +523,9 @@
   bit wupd_pending = 0;
   word_t wupd_pending_word;
   int wupd_offer_edge = 0;
+  bit watch_offers = 0;
+  word_t rtx_offers[int];
+  word_t wupd_offers[int];
   seen_t descriptor_log[$];
   seen_t update_log[$];
   bit measure_latency = 0;
@@ -670,10 +673,11 @@
       end
     end
 
-    // words of earlier sessions, now that the open's edge has shown what it loaded
-    if (live)
-      model.settle_discards(sample_rtx_valid === 1'b1 && !rtx_pending, sample_rtx_data,
-                            sample_wupd_valid === 1'b1 && !wupd_pending, sample_wupd_data);
+    // words on offer at each edge, kept while a case watches the outputs
+    if (watch_offers) begin
+      if (sample_rtx_valid === 1'b1) rtx_offers[edge_number] = sample_rtx_data;
+      if (sample_wupd_valid === 1'b1) wupd_offers[edge_number] = sample_wupd_data;
+    end
 
     // outputs taken
     if (sample_rtx_valid === 1'b1 && sample_rtx_ready === 1'b1 && live) begin
@@ -1948,6 +1952,278 @@
       if (update[36:34] != expected || update[33:10] != start + 4)
         fail($sformatf("session wrap: update carries session %0d, expected %0d", update[36:34], expected));
     end
+
+    // Eight opens in a row bring the session number back to that of an old word, which the first open must discard.
+    case_open_discard_set(101);
+  endtask
+
+  // opens at the edge at which an old word moves onto its port, and one edge later
+  task automatic case_open_discard_set(int first_row);
+    note("phase: opens at the edge at which an old word moves onto its port");
+    watch_offers = 1;
+    for (int port = 0; port < 2; port++) begin
+      bit descriptor;
+      int row;
+      descriptor = port == 1;
+      row = first_row + 7 * port;
+      case_open_at_load_edge(row, descriptor, 0, 0);
+      case_open_at_load_edge(row + 1, descriptor, 0, 1);
+      case_open_at_load_edge(row + 2, descriptor, 1, 0);
+      case_open_at_queue_load_edge(row + 3, row + 4, descriptor, 0);
+      case_open_at_queue_load_edge(row + 5, row + 6, descriptor, 1);
+    end
+    watch_offers = 0;
+    rtx_offers.delete();
+    wupd_offers.delete();
+  endtask
+
+  function automatic string output_name(bit descriptor);
+    return descriptor ? "descriptor" : "window update";
+  endfunction
+
+  function automatic string describe_output(bit descriptor, word_t word);
+    return descriptor ? describe_descriptor(word) : describe_update(word);
+  endfunction
+
+  function automatic bit [2:0] output_session(bit descriptor, word_t word);
+    return descriptor ? word[39:37] : word[36:34];
+  endfunction
+
+  // word of a row on offer at one edge, as the outputs were watched
+  function automatic bit row_offer(bit descriptor, int row, int at, output word_t word);
+    word = '0;
+    if (descriptor ? !rtx_offers.exists(at) : !wupd_offers.exists(at)) return 0;
+    word = descriptor ? rtx_offers[at] : wupd_offers[at];
+    return word[6:0] == row;
+  endfunction
+
+  function automatic int first_row_offer(bit descriptor, int row, int first, int last);
+    word_t word;
+    for (int at = first; at <= last; at++) if (row_offer(descriptor, row, at, word)) return at;
+    return -1;
+  endfunction
+
+  function automatic int taken_edge(bit descriptor, word_t word, int since);
+    if (descriptor) begin
+      foreach (descriptor_log[index])
+        if (descriptor_log[index].edge_number >= since && descriptor_log[index].word == word)
+          return descriptor_log[index].edge_number;
+    end else begin
+      foreach (update_log[index])
+        if (update_log[index].edge_number >= since && update_log[index].word == word)
+          return update_log[index].edge_number;
+    end
+    return -1;
+  endfunction
+
+  task automatic hold_output(bit descriptor);
+    if (descriptor) begin
+      rtx_hold = 1;
+      rtx_release_id = -1;
+    end else begin
+      wupd_hold = 1;
+      wupd_release_id = -1;
+    end
+  endtask
+
+  // raise a held output's ready at one edge only
+  task automatic ready_at_edge(bit descriptor, int ready_edge);
+    if (edge_number > ready_edge - 2) begin
+      fail($sformatf("ready of the %s asked for edge %0d too late", output_name(descriptor), ready_edge));
+      return;
+    end
+    while (edge_number < ready_edge - 2) wait_edges(1);
+    if (descriptor) rtx_hold = 0;
+    else wupd_hold = 0;
+    wait_edges(1);
+    hold_output(descriptor);
+  endtask
+
+  // a row opened at start with twenty more packets on one path
+  task automatic start_session(int row, bit [23:0] start, bit [2:0] path);
+    void'(open_row(row, start, path, -1));
+    void'(send_burst(row, 20, path));
+    settle();
+  endtask
+
+  // acknowledgment that gives one old word, a base move of one or, with the base kept, three losses
+  function automatic int old_word_ack(int row, bit descriptor, bit [23:0] start, bit [2:0] path, int after_id = -2);
+    bit [23:0] sacked;
+    sacked = start + 24'((model.loss_distance[path] == 0) ? 3 : model.loss_distance[path] + 2);
+    if (descriptor) return send_ack(row, start, start, sack_bits(start, sacked, sacked), after_id);
+    return send_ack(row, start + 1, start, '0, after_id);
+  endfunction
+
+  // edges from an acknowledgment to the edge at which its first word moves onto the idle port
+  task automatic measure_load_edge(int row, bit descriptor, bit [23:0] start, bit [2:0] path, output int gap);
+    int ack_id;
+    int offered;
+    start_session(row, start, path);
+    hold_output(descriptor);
+    ack_id = old_word_ack(row, descriptor, start, path, -1);
+    wait_accepted(ack_id);
+    wait_edges(40);
+    offered = first_row_offer(descriptor, row, accept_edge[ack_id] + 1, edge_number);
+    gap = offered - 1 - accept_edge[ack_id];
+    if (offered < 0) fail($sformatf("load edge: no %s of row %0d came", output_name(descriptor), row));
+    else note($sformatf("the first %s moves onto its port %0d edges after its acknowledgment", output_name(descriptor),
+                        gap));
+    drain();
+  endtask
+
+  // no word of the row on offer after the open's edge
+  task automatic expect_discarded(string label, bit descriptor, int row, int open_edge);
+    word_t word;
+    int at;
+    at = first_row_offer(descriptor, row, open_edge + 1, edge_number);
+    if (at < 0) return;
+    void'(row_offer(descriptor, row, at, word));
+    fail($sformatf("%s: %s not discarded, on offer at the open's edge + %0d", label,
+                   describe_output(descriptor, word), at - open_edge));
+  endtask
+
+  // the word on offer at the open's edge stays until taken, unchanged and with the old session, and is the last
+  task automatic expect_kept(string label, bit descriptor, int row, int open_edge, bit [2:0] old_session);
+    word_t word;
+    word_t later;
+    int taken;
+    int at;
+    if (!row_offer(descriptor, row, open_edge, word)) begin
+      fail($sformatf("%s: no %s of row %0d on offer at the open's edge", label, output_name(descriptor), row));
+      return;
+    end
+    if (output_session(descriptor, word) != old_session)
+      fail($sformatf("%s: %s on offer at the open's edge, expected session %0d", label,
+                     describe_output(descriptor, word), old_session));
+    taken = taken_edge(descriptor, word, open_edge);
+    if (taken < 0) begin
+      fail($sformatf("%s: %s on offer at the open's edge was never taken", label, describe_output(descriptor, word)));
+      return;
+    end
+    for (at = open_edge; at <= taken; at++)
+      if (!row_offer(descriptor, row, at, later) || later != word) begin
+        fail($sformatf("%s: %s on offer at the open's edge was gone or changed %0d edges later, before it was taken",
+                       label, describe_output(descriptor, word), at - open_edge));
+        return;
+      end
+    expect_discarded(label, descriptor, row, taken);
+  endtask
+
+  // one window update and three descriptors of the session that the last open started
+  task automatic expect_new_session_words(string label, int row, bit [2:0] path);
+    int since;
+    bit [23:0] start;
+    word_t descriptors[$];
+    since = edge_number;
+    start = planned_next[row];
+    void'(send_burst(row, 20, path));
+    void'(old_word_ack(row, 1, start, path));
+    drain();
+    for (int index = 0; index < 3; index++)
+      descriptors.push_back(descriptor_word(connection(row), start + 24'(index), path, model.session[row]));
+    expect_descriptor_list({label, ", new session"}, row, since, descriptors);
+    expect_single_update({label, ", new session"}, row, since, 1,
+                         update_word(connection(row), start, model.session[row], 0, 1, 20 >= model.effective_limit()));
+    void'(send_ack(row, planned_next[row], planned_next[row], '0));
+    drain();
+  endtask
+
+  // An acknowledgment gives one old word, which moves from the pipeline onto its idle port at the load edge. An open
+  // at that edge discards it, since it is not on offer yet, and so do the opens that follow. An open one edge later
+  // finds it on offer, and it stays.
+  task automatic case_open_at_load_edge(int row, bit descriptor, int lateness, bit wrap);
+    string label;
+    int opens;
+    int gap;
+    int ack_id;
+    int first_open;
+    int open_id;
+    bit [23:0] start;
+    bit [2:0] path;
+    bit [2:0] old_session;
+    word_t word;
+    opens = wrap ? 8 : 1;
+    if (lateness > 0) label = "open after the load edge";
+    else label = wrap ? "eight opens from the load edge" : "open at the load edge";
+    note($sformatf("%s of a %s, row %0d", label, output_name(descriptor), row));
+    path = upper_path(0);
+    start = 24'(600000 + 1000 * row);
+    measure_load_edge(row, descriptor, start, path, gap);
+    if (gap < 0) return;
+
+    // the old word and the opens
+    start_session(row, start + 200, path);
+    hold_output(descriptor);
+    old_session = model.session[row];
+    ack_id = old_word_ack(row, descriptor, start + 200, path, -1);
+    first_open = open_row(row, start + 500, upper_path(1), ack_id, gap + lateness);
+    open_id = first_open;
+    for (int index = 1; index < opens; index++) open_id = open_row(row, start + 500, upper_path(1), open_id, 1);
+    wait_accepted(open_id);
+    expect_spacing(label, ack_id, first_open, gap + lateness);
+    expect_spacing(label, first_open, open_id, opens - 1);
+    wait_edges(8);
+    if (lateness == 0) begin
+      if (row_offer(descriptor, row, accept_edge[first_open], word))
+        fail($sformatf("%s: %s already on offer at the open's edge", label, describe_output(descriptor, word)));
+      expect_discarded(label, descriptor, row, accept_edge[first_open]);
+    end
+    drain();
+    if (lateness > 0) expect_kept(label, descriptor, row, accept_edge[first_open], old_session);
+    expect_new_session_words(label, row, upper_path(1));
+  endtask
+
+  // Old words wait in the queue behind a word on offer, which is taken at the open's edge, so the first queued word
+  // moves onto the port at that edge and is discarded with the rest. For descriptors the word ahead is the row's
+  // own first one, and for window updates that of another row. When the word ahead is taken one edge before the
+  // open, the next is on offer at the open's edge, and it stays.
+  task automatic case_open_at_queue_load_edge(int row, int other, bit descriptor, int lateness);
+    string label;
+    int ack_id;
+    int open_id;
+    int open_edge;
+    bit [23:0] start;
+    bit [2:0] path;
+    bit [2:0] old_session;
+    word_t ahead;
+    label = (lateness > 0) ? "open after the load edge of a queued word" : "open at the load edge of a queued word";
+    note($sformatf("%s, %s, row %0d", label, output_name(descriptor), row));
+    path = upper_path(0);
+    start = 24'(600000 + 1000 * row);
+    start_session(row, start, path);
+    if (!descriptor) start_session(other, start + 200, path);
+
+    // the word ahead on offer and old words queued behind it
+    hold_output(descriptor);
+    old_session = model.session[row];
+    if (!descriptor) void'(old_word_ack(other, 0, start + 200, path, -1));
+    ack_id = old_word_ack(row, descriptor, start, path, descriptor ? -1 : -2);
+    wait_accepted(ack_id);
+    wait_edges(20);
+    if (!row_offer(descriptor, descriptor ? row : other, edge_number, ahead)) begin
+      fail($sformatf("%s: the %s ahead is not on offer", label, output_name(descriptor)));
+      drain();
+      return;
+    end
+
+    // the word ahead taken at the open's edge, or one edge before
+    open_edge = edge_number + 5;
+    open_id = open_row(row, start + 500, upper_path(1), ack_id, open_edge - accept_edge[ack_id]);
+    ready_at_edge(descriptor, open_edge - lateness);
+    wait_accepted(open_id);
+    expect_spacing(label, ack_id, open_id, open_edge - accept_edge[ack_id]);
+    if (taken_edge(descriptor, ahead, accept_edge[ack_id]) != open_edge - lateness)
+      fail($sformatf("%s: %s ahead not taken %0d edges before the open", label, describe_output(descriptor, ahead),
+                     lateness));
+    wait_edges(8);
+    if (lateness == 0) expect_discarded(label, descriptor, row, open_edge);
+    drain();
+    if (lateness > 0) expect_kept(label, descriptor, row, open_edge, old_session);
+    expect_new_session_words(label, row, upper_path(1));
+    if (!descriptor) begin
+      void'(send_ack(other, planned_next[other], planned_next[other], '0));
+      drain();
+    end
   endtask
 
   // one path's maximum walks through the slots of one parity, one acknowledgment a cycle
