// Scoreboard reference model

`timescale 1ns/1ps

// Paths per connection, as the block is built
`ifndef SCOREBOARD_PATHS
`define SCOREBOARD_PATHS 4
`endif

package scoreboard_model_pkg;

  localparam int PATHS = `SCOREBOARD_PATHS;
  localparam int ROWS = 128;
  localparam int SLOTS = 128;
  localparam int COUNTERS = 14;

  // register map
  localparam bit [15:0] ADDRESS_CTRL = 16'h0000;
  localparam bit [15:0] ADDRESS_SLICE = 16'h0004;
  localparam bit [15:0] ADDRESS_WINDOW_LIMIT = 16'h0008;
  localparam bit [15:0] ADDRESS_LOSS_DISTANCE = 16'h0020;
  localparam bit [15:0] ADDRESS_COUNTERS = 16'h0100;

  // counter numbers, in address order
  localparam int SENT = 0;
  localparam int RETRANSMITTED = 1;
  localparam int OPENED = 2;
  localparam int ACKED = 3;
  localparam int LOST = 4;
  localparam int DESCRIPTORS = 5;
  localparam int UPDATES = 6;
  localparam int REJECT_SLICE = 7;
  localparam int REJECT_FORMAT = 8;
  localparam int REJECT_CLOSED = 9;
  localparam int OVER_LIMIT = 10;
  localparam int OVERFLOW = 11;
  localparam int ACK_SLICE = 12;
  localparam int ACK_DROPPED = 13;

  // base moves stay invisible to the in-flight check for this many edges
  localparam int BASE_MOVE_EDGES = 5;

  // an update is surely queued this many edges after its acknowledgment
  localparam int UPDATE_QUEUED_EDGES = 10;

  typedef bit [39:0] word_t;
  typedef bit [185:0] ack_word_t;

  typedef struct {
    word_t word;
    int row;
    int edge_number;
    bit overtaken;
    bit doomed;
  } expected_t;

  typedef struct {
    int edge_number;
    int row;
    bit [2:0] session;
    int moved;
  } base_move_t;

  function automatic string counter_name(int number);
    case (number)
      SENT: return "SENT";
      RETRANSMITTED: return "RETRANSMITTED";
      OPENED: return "OPENED";
      ACKED: return "ACKED";
      LOST: return "LOST";
      DESCRIPTORS: return "DESCRIPTORS";
      UPDATES: return "UPDATES";
      REJECT_SLICE: return "REJECT_SLICE";
      REJECT_FORMAT: return "REJECT_FORMAT";
      REJECT_CLOSED: return "REJECT_CLOSED";
      OVER_LIMIT: return "OVER_LIMIT";
      OVERFLOW: return "OVERFLOW";
      ACK_SLICE: return "ACK_SLICE";
      default: return "ACK_DROPPED";
    endcase
  endfunction

  function automatic string register_name(bit [15:0] address);
    if (address == ADDRESS_CTRL) return "CTRL";
    if (address == ADDRESS_SLICE) return "SLICE";
    if (address == ADDRESS_WINDOW_LIMIT) return "WINDOW_LIMIT";
    if (address >= ADDRESS_LOSS_DISTANCE && address < ADDRESS_LOSS_DISTANCE + 4 * PATHS && address[1:0] == 0)
      return $sformatf("LOSS_DISTANCE_%0d", (address - ADDRESS_LOSS_DISTANCE) / 4);
    if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS && address[1:0] == 0)
      return counter_name((address - ADDRESS_COUNTERS) / 4);
    return $sformatf("0x%04h", address);
  endfunction


  // word packing
  function automatic word_t send_word(bit [9:0] connection, bit [23:0] psn, bit [2:0] path,
                                      bit retransmission = 0, bit opening = 0, bit reserved = 0);
    return {reserved, opening, retransmission, path, psn, connection};
  endfunction

  function automatic ack_word_t ack_word(bit [9:0] connection, bit [23:0] cumulative, bit [23:0] sack_base,
                                         bit [127:0] bitmap);
    return {bitmap, sack_base, cumulative, connection};
  endfunction

  function automatic word_t descriptor_word(bit [9:0] connection, bit [23:0] psn, bit [2:0] path, bit [2:0] session);
    return {session, path, psn, connection};
  endfunction

  function automatic word_t update_word(bit [9:0] connection, bit [23:0] base, bit [2:0] session,
                                        bit empty, bit lost, bit limit);
    return {limit, lost, empty, session, base, connection};
  endfunction

  function automatic string describe_send(word_t word);
    string kind;
    kind = word[38] ? "open" : (word[37] ? "retransmission" : "new");
    return $sformatf("%s conn %0d psn %0d path %0d%s", kind, word[9:0], word[33:10], word[36:34],
                     word[39] ? " reserved" : "");
  endfunction

  function automatic string describe_ack(ack_word_t word);
    return $sformatf("ack conn %0d cumulative %0d sack %0d bitmap %h", word[9:0], word[33:10], word[57:34],
                     word[185:58]);
  endfunction

  function automatic string describe_descriptor(word_t word);
    return $sformatf("descriptor conn %0d psn %0d path %0d session %0d", word[9:0], word[33:10], word[36:34],
                     word[39:37]);
  endfunction

  function automatic string describe_update(word_t word);
    return $sformatf("update conn %0d base %0d session %0d empty %0d lost %0d limit %0d", word[9:0],
                     word[33:10], word[36:34], word[37], word[38], word[39]);
  endfunction

  // distance from one PSN up to another, modulo 2^24
  function automatic int distance(bit [23:0] upper, bit [23:0] lower);
    bit [23:0] difference;
    difference = upper - lower;
    return int'(difference);
  endfunction

  class scoreboard_model;

    // registers and counters
    bit enable;
    bit [2:0] slice;
    bit [7:0] window_limit;
    bit [7:0] loss_distance[PATHS];
    bit [31:0] counter[COUNTERS];

    // connection state
    bit open[ROWS];
    bit [2:0] session[ROWS];
    bit [23:0] base[ROWS];
    bit [23:0] next[ROWS];
    bit [127:0] acked[ROWS];
    bit [127:0] lost[ROWS];
    bit [2:0] tag[ROWS][SLOTS];
    bit maximum_valid[ROWS][PATHS];
    bit [23:0] maximum[ROWS][PATHS];

    // base moves of the last few edges
    base_move_t recent_moves[$];

    // edges, counted from the start, at which no window update was on offer
    int idle_before[$];

    // expected outputs
    expected_t descriptors[$];
    expected_t updates[$];

    // words on offer at the current edge and not taken there
    bit rtx_offered;
    word_t rtx_offered_word;
    bit wupd_offered;
    word_t wupd_offered_word;

    // totals for reports
    int discarded_descriptors;
    int discarded_updates;
    int merged_updates;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 1;
      slice = 0;
      window_limit = 128;
      foreach (loss_distance[path]) loss_distance[path] = 8;
      foreach (counter[number]) counter[number] = 0;
      for (int row = 0; row < ROWS; row++) begin
        open[row] = 0;
        session[row] = 0;
        base[row] = 0;
        next[row] = 0;
        acked[row] = '0;
        lost[row] = '0;
        for (int path = 0; path < PATHS; path++) maximum_valid[row][path] = 0;
      end
      recent_moves.delete();
      descriptors.delete();
      updates.delete();
      rtx_offered = 0;
      wupd_offered = 0;
    endfunction

    // registers
    function bit mapped(bit [15:0] address);
      if (address[1:0] != 0) return 0;
      if (address == ADDRESS_CTRL || address == ADDRESS_SLICE || address == ADDRESS_WINDOW_LIMIT) return 1;
      if (address >= ADDRESS_LOSS_DISTANCE && address < ADDRESS_LOSS_DISTANCE + 4 * PATHS) return 1;
      if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS) return 1;
      return 0;
    endfunction

    function bit [31:0] read_register(bit [15:0] address);
      if (!mapped(address)) return 0;
      if (address == ADDRESS_CTRL) return {31'b0, enable};
      if (address == ADDRESS_SLICE) return {29'b0, slice};
      if (address == ADDRESS_WINDOW_LIMIT) return {24'b0, window_limit};
      if (address < ADDRESS_COUNTERS) return {24'b0, loss_distance[(address - ADDRESS_LOSS_DISTANCE) / 4]};
      return counter[(address - ADDRESS_COUNTERS) / 4];
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] data);
      if (!mapped(address)) return;
      if (address == ADDRESS_CTRL) enable = data[0];
      else if (address == ADDRESS_SLICE) slice = data[2:0];
      else if (address == ADDRESS_WINDOW_LIMIT) window_limit = data[7:0];
      else if (address < ADDRESS_COUNTERS) loss_distance[(address - ADDRESS_LOSS_DISTANCE) / 4] = data[7:0];
      else counter[(address - ADDRESS_COUNTERS) / 4] = data;
    endfunction

    function int effective_limit();
      return (window_limit > 128) ? 128 : int'(window_limit);
    endfunction

    function bit in_window(int row, bit [23:0] psn);
      return distance(psn, base[row]) < distance(next[row], base[row]);
    endfunction

    function int in_flight(int row);
      return distance(next[row], base[row]);
    endfunction

    // in-flight count as the send check sees it, without the newest base moves
    function int checked_in_flight(int row, int edge_number);
      int count;
      count = in_flight(row);
      foreach (recent_moves[index])
        if (recent_moves[index].row == row && recent_moves[index].session == session[row] &&
            edge_number - recent_moves[index].edge_number < BASE_MOVE_EDGES)
          count += recent_moves[index].moved;
      return count;
    endfunction

    // offer seen at the current edge, for the open's discard rule
    function void set_offer(bit rtx_valid, word_t rtx_word, bit wupd_valid, word_t wupd_word);
      rtx_offered = rtx_valid;
      rtx_offered_word = rtx_word;
      wupd_offered = wupd_valid;
      wupd_offered_word = wupd_word;
    endfunction

    // send records
    function void send(word_t word, int edge_number);
      bit [9:0] connection;
      bit [23:0] psn;
      bit [2:0] path;
      int row;
      int count;
      connection = word[9:0];
      psn = word[33:10];
      path = word[36:34];
      row = connection[6:0];

      if (connection[9:7] != slice) begin
        counter[REJECT_SLICE]++;
        return;
      end
      if (word[39] || (word[37] && word[38]) || path >= PATHS) begin
        counter[REJECT_FORMAT]++;
        return;
      end
      if (word[38]) begin
        open_connection(row, psn, path);
        return;
      end
      if (!open[row]) begin
        counter[REJECT_CLOSED]++;
        return;
      end

      // retransmission
      if (word[37]) begin
        tag[row][psn[6:0]] = path;
        if (in_window(row, psn)) lost[row][psn[6:0]] = 1;
        counter[RETRANSMITTED]++;
        return;
      end

      // new packet
      count = checked_in_flight(row, edge_number);
      if (count >= SLOTS) begin
        open[row] = 0;
        counter[OVERFLOW]++;
        return;
      end
      if (count >= effective_limit()) counter[OVER_LIMIT]++;
      tag[row][next[row][6:0]] = path;
      next[row] = next[row] + 1;
      counter[SENT]++;
    endfunction

    function void open_connection(int row, bit [23:0] psn, bit [2:0] path);
      bit kept_update;
      open[row] = 1;
      session[row] = session[row] + 1;
      base[row] = psn;
      next[row] = psn + 1;
      acked[row] = '0;
      lost[row] = '0;
      for (int index = 0; index < PATHS; index++) maximum_valid[row][index] = 0;
      tag[row][psn[6:0]] = path;
      counter[OPENED]++;

      // earlier sessions' words not on offer go, once the next edge shows what the open's edge loaded
      foreach (descriptors[index])
        if (descriptors[index].row == row &&
            !(index == 0 && rtx_offered && rtx_offered_word == descriptors[index].word))
          descriptors[index].doomed = 1;
      kept_update = 0;
      foreach (updates[index]) begin
        if (updates[index].row != row) continue;
        if (!kept_update && wupd_offered && wupd_offered_word == updates[index].word) kept_update = 1;
        else updates[index].doomed = 1;
      end
    endfunction

    // a word loaded onto an output at the open's edge is on offer from that edge on, and stays
    function void settle_discards(bit rtx_loaded, word_t rtx_word, bit wupd_loaded, word_t wupd_word);
      expected_t kept[$];
      if (rtx_loaded && descriptors.size() > 0 && descriptors[0].word == rtx_word) descriptors[0].doomed = 0;
      if (wupd_loaded)
        foreach (updates[index])
          if (updates[index].doomed && updates[index].word == wupd_word) begin
            updates[index].doomed = 0;
            break;
          end
      kept.delete();
      foreach (descriptors[index]) begin
        if (descriptors[index].doomed) discarded_descriptors++;
        else kept.push_back(descriptors[index]);
      end
      descriptors = kept;
      kept.delete();
      foreach (updates[index]) begin
        if (updates[index].doomed) discarded_updates++;
        else kept.push_back(updates[index]);
      end
      updates = kept;
    endfunction

    // acknowledgments
    function void acknowledge(ack_word_t word, int edge_number);
      bit [9:0] connection;
      bit [23:0] cumulative;
      bit [23:0] sack_base;
      bit [127:0] bitmap;
      bit [23:0] old_base;
      bit [23:0] new_base;
      int row;
      int moved;
      int span;
      int best[PATHS];
      base_move_t move;
      connection = word[9:0];
      cumulative = word[33:10];
      sack_base = word[57:34];
      bitmap = word[185:58];
      row = connection[6:0];

      // slice and state
      if (connection[9:7] != slice) begin
        counter[ACK_SLICE]++;
        return;
      end
      if (!open[row]) begin
        counter[ACK_DROPPED]++;
        return;
      end

      // cumulative part
      old_base = base[row];
      if (distance(cumulative, old_base) <= in_flight(row)) new_base = cumulative;
      else if (distance(old_base, cumulative) <= SLOTS) new_base = old_base;
      else begin
        counter[ACK_DROPPED]++;
        return;
      end
      counter[ACKED]++;

      // packets leaving the window
      moved = distance(new_base, old_base);
      for (int offset = 0; offset < moved; offset++) begin
        acked[row][7'(old_base + offset)] = 0;
        lost[row][7'(old_base + offset)] = 0;
      end
      for (int path = 0; path < PATHS; path++)
        if (maximum_valid[row][path] && distance(maximum[row][path], old_base) < moved)
          maximum_valid[row][path] = 0;
      base[row] = new_base;
      span = distance(next[row], new_base);

      // SACK part
      foreach (best[path]) best[path] = -1;
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        bit [23:0] psn;
        int offset;
        if (!bitmap[bit_index]) continue;
        psn = sack_base + bit_index;
        offset = distance(psn, new_base);
        if (offset >= span) continue;
        acked[row][psn[6:0]] = 1;
        if (!lost[row][psn[6:0]] && offset > best[tag[row][psn[6:0]]]) best[tag[row][psn[6:0]]] = offset;
      end

      // path maxima
      for (int path = 0; path < PATHS; path++) begin
        if (best[path] < 0) continue;
        if (!maximum_valid[row][path] || distance(maximum[row][path], new_base) < best[path]) begin
          maximum_valid[row][path] = 1;
          maximum[row][path] = new_base + best[path];
        end
      end

      // loss, oldest first
      for (int offset = 0; offset < span; offset++) begin
        bit [23:0] psn;
        bit [2:0] path;
        int limit_distance;
        expected_t entry;
        psn = new_base + offset;
        if (acked[row][psn[6:0]] || lost[row][psn[6:0]]) continue;
        path = tag[row][psn[6:0]];
        if (!maximum_valid[row][path]) continue;
        limit_distance = (loss_distance[path] == 0) ? 1 : int'(loss_distance[path]);
        if (distance(maximum[row][path], new_base) - offset < limit_distance) continue;
        lost[row][psn[6:0]] = 1;
        counter[LOST]++;
        entry.word = descriptor_word(connection, psn, path, session[row]);
        entry.row = row;
        entry.edge_number = edge_number;
        entry.overtaken = 0;
        entry.doomed = 0;
        descriptors.push_back(entry);
      end

      // window update
      if (moved > 0) begin
        expected_t entry;
        bit [127:0] window_mask;
        window_mask = '0;
        for (int offset = 0; offset < span; offset++) window_mask[7'(new_base + offset)] = 1;
        entry.word = update_word(connection, new_base, session[row], span == 0,
                                 |(lost[row] & ~acked[row] & window_mask), span >= effective_limit());
        entry.row = row;
        entry.edge_number = edge_number;
        entry.overtaken = 0;
        entry.doomed = 0;
        updates.push_back(entry);

        move.edge_number = edge_number;
        move.row = row;
        move.session = session[row];
        move.moved = moved;
        recent_moves.push_back(move);
      end
      while (recent_moves.size() > 0 && edge_number - recent_moves[0].edge_number >= BASE_MOVE_EDGES)
        void'(recent_moves.pop_front());
    endfunction

    // descriptors must come out exactly as expected
    function string take_descriptor(word_t word, output int accept_edge);
      counter[DESCRIPTORS]++;
      accept_edge = -1;
      if (descriptors.size() == 0) return {"unexpected ", describe_descriptor(word)};
      if (descriptors[0].word != word)
        return {"got ", describe_descriptor(word), ", expected ", describe_descriptor(descriptors[0].word)};
      accept_edge = descriptors[0].edge_number;
      void'(descriptors.pop_front());
      return "";
    endfunction

    // window-update output of every edge, to tell when its queue was empty
    function void note_update_output(int edge_number, bit offered);
      while (idle_before.size() <= edge_number)
        idle_before.push_back((idle_before.size() == 0) ? 0 : idle_before[idle_before.size() - 1]);
      if (!offered) idle_before[edge_number] = idle_before[edge_number] + 1;
    endfunction

    function int idle_edges(int first, int last);
      if (last >= idle_before.size()) last = idle_before.size() - 1;
      if (first < 1 || last < first) return 0;
      return idle_before[last] - idle_before[first - 1];
    endfunction

    // Window updates come out in order. A newer update replaces one of its connection that waits in the
    // queue, in its place, and an update only waits while the output is busy.
    function string take_update(word_t word, int first_offer);
      int first;
      int match;
      bit [9:0] connection;
      string message;
      expected_t kept[$];
      counter[UPDATES]++;
      connection = word[9:0];
      first = -1;
      match = -1;
      foreach (updates[index]) begin
        if (updates[index].row != connection[6:0]) continue;
        if (first < 0) first = index;
        if (updates[index].word == word) begin
          match = index;
          break;
        end
      end
      if (first < 0) return {"unexpected ", describe_update(word)};
      if (match < 0) return {"got ", describe_update(word), ", expected ", describe_update(updates[first].word)};

      // a replaced update never reached an idle output
      message = "";
      for (int index = first; index < match; index++) begin
        int successor;
        if (updates[index].row != connection[6:0]) continue;
        successor = index + 1;
        while (updates[successor].row != connection[6:0]) successor++;
        if (idle_edges(updates[index].edge_number + UPDATE_QUEUED_EDGES, updates[successor].edge_number) > 0)
          message = {"replaced although the output was idle: ", describe_update(updates[index].word)};
      end

      // a newer update of the connection, queued while this one waited, must have replaced it
      for (int later = match + 1; later < updates.size(); later++)
        if (updates[later].row == connection[6:0] &&
            updates[later].edge_number + UPDATE_QUEUED_EDGES <= first_offer && message == "")
          message = {"not replaced by a newer update: ", describe_update(word)};
      if (match == first && updates[first].overtaken && message == "") message = {"out of order: ", describe_update(word)};

      // earlier updates of other connections may only wait for their own replacement
      for (int index = 0; index < first; index++) begin
        bit replaced;
        replaced = 0;
        for (int later = index + 1; later < updates.size(); later++)
          if (updates[later].row == updates[index].row) replaced = 1;
        if (!replaced && message == "")
          message = {"out of order: ", describe_update(word), " before ", describe_update(updates[index].word)};
        updates[index].overtaken = 1;
      end

      kept.delete();
      foreach (updates[index]) begin
        if (index >= first && index <= match && updates[index].row == connection[6:0]) begin
          if (index < match) merged_updates++;
        end else begin
          if (index < first && message != "") updates[index].overtaken = 0;
          kept.push_back(updates[index]);
        end
      end
      updates = kept;
      return message;
    endfunction

    function int head_descriptor_edge(word_t word);
      if (descriptors.size() == 0 || descriptors[0].word != word) return -1;
      return descriptors[0].edge_number;
    endfunction

  endclass

endpackage
