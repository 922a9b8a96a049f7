// Scoreboard testbench

`timescale 1ns/1ps

// Closed-loop traffic: scheduler, network and receiver
package traffic_pkg;
  import scoreboard_model_pkg::*;

  // Draw from an own generator so that a seed gives the same run in every simulator.
  int unsigned random_state = 32'h2545F491;

  function automatic void random_seed(int seed_value);
    random_state = 32'h2545F491 ^ (seed_value * 32'h9E3779B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  typedef struct {
    int row;
    bit [23:0] psn;
    int receiver_session;
  } packet_t;

  class traffic_engine;

    // settings
    bit [2:0] slice;
    int first_row = 0;
    int row_count = ROWS;
    int active_target = 8;
    int open_interval = 0;
    int loss_per_mille = 0;
    int retransmission_loss_per_mille = 0;
    int path_count = PATHS;
    int path_delay[8] = '{12, 16, 20, 24, 28, 32, 36, 40};
    int jitter = 0;
    int window_cap = 100;
    int timer_edges = 600;
    bit ack_every_cycle = 1;
    int send_per_mille = 1000;
    int ack_per_mille = 1000;
    int sack_offset_low = 0;
    int sack_offset_high = 0;
    int reorder_per_mille = 0;
    bit start_near_wrap = 0;
    bit quiet = 0;

    // scheduler
    bit open[ROWS];
    bit [2:0] session[ROWS];
    bit [23:0] next[ROWS];
    bit [23:0] known_base[ROWS];
    int last_move[ROWS];
    bit active[ROWS];
    int active_rows[$];
    int retransmit_rows[$];
    bit [23:0] retransmit_psns[$];
    int next_open_edge;
    int open_cursor;
    int send_cursor;
    int ack_cursor;

    // receiver
    bit [23:0] cumulative[ROWS];
    bit [255:0] received[ROWS];
    int receiver_session[ROWS];
    bit dirty[ROWS];
    int dirty_rows[$];
    int session_count;

    // network, one bucket per arrival edge
    packet_t transit[256][$];

    // acknowledgment held back for reordering
    bit held;
    ack_word_t held_word;

    // totals
    int opens;
    int new_packets;
    int retransmissions;
    int timer_retransmissions;
    int dropped;
    int stale_descriptors;

    function new(bit [2:0] slice_number);
      slice = slice_number;
      for (int row = 0; row < ROWS; row++) begin
        open[row] = 0;
        session[row] = 0;
        active[row] = 0;
        receiver_session[row] = 0;
        dirty[row] = 0;
      end
    endfunction

    function bit [9:0] connection(int row);
      return {slice, 7'(row)};
    endfunction

    // forget every connection, as a core reset does
    function void core_reset();
      for (int row = 0; row < ROWS; row++) begin
        open[row] = 0;
        session[row] = 0;
        active[row] = 0;
        dirty[row] = 0;
        receiver_session[row] = 0;
      end
      active_rows.delete();
      retransmit_rows.delete();
      retransmit_psns.delete();
      dirty_rows.delete();
      held = 0;
    endfunction

    function void start(int edge_number);
      next_open_edge = edge_number + open_interval;
      open_cursor = first_row;
    endfunction

    function int pick_open_row();
      for (int step = 0; step < row_count; step++) begin
        int row;
        row = first_row + (open_cursor - first_row + step) % row_count;
        if (!active[row] && (!open[row] || next[row] == known_base[row])) begin
          open_cursor = first_row + (row - first_row + 1) % row_count;
          return row;
        end
      end
      return -1;
    endfunction

    // one send record for this edge, if any
    function bit next_send(int edge_number, output word_t word);
      bit periodic;
      periodic = open_interval > 0 && edge_number >= next_open_edge;
      if (!quiet && (active_rows.size() < active_target || periodic)) begin
        int row;
        bit [23:0] psn;
        bit [2:0] path;
        row = pick_open_row();
        if (row >= 0) begin
          if (periodic) begin
            next_open_edge += open_interval;
            if (active_rows.size() >= active_target) active[active_rows.pop_front()] = 0;
          end
          psn = start_near_wrap ? 24'hFFFFFF - 24'(random_below(61)) : 24'(random_word());
          path = 3'(random_below(path_count));
          open[row] = 1;
          session[row] = session[row] + 1;
          next[row] = psn + 1;
          known_base[row] = psn;
          last_move[row] = edge_number;
          active[row] = 1;
          active_rows.push_back(row);
          opens++;
          word = send_word(connection(row), psn, path, 0, 1);
          return 1;
        end
      end

      // retransmissions first
      while (retransmit_rows.size() > 0) begin
        int row;
        bit [23:0] psn;
        row = retransmit_rows.pop_front();
        psn = retransmit_psns.pop_front();
        if (!open[row] || distance(psn, known_base[row]) >= distance(next[row], known_base[row])) continue;
        retransmissions++;
        word = send_word(connection(row), psn, 3'(random_below(path_count)), 1, 0);
        return 1;
      end

      // new packets, round robin over the active connections
      if (quiet || random_below(1000) >= send_per_mille) return 0;
      for (int step = 0; step < active_rows.size(); step++) begin
        int row;
        row = active_rows[(send_cursor + step) % active_rows.size()];
        if (distance(next[row], known_base[row]) >= window_cap) continue;
        send_cursor = (send_cursor + step + 1) % active_rows.size();
        word = send_word(connection(row), next[row], 3'(random_below(path_count)));
        next[row] = next[row] + 1;
        new_packets++;
        return 1;
      end
      return 0;
    endfunction

    function ack_word_t build_ack(int row);
      bit [23:0] sack_base;
      bit [127:0] bitmap;
      int offset;
      offset = random_range(sack_offset_low, sack_offset_high);
      sack_base = cumulative[row] + offset;
      for (int index = 0; index < 128; index++) begin
        bit [23:0] psn;
        psn = sack_base + index;
        if (distance(cumulative[row], psn) <= 128 && psn != cumulative[row]) bitmap[index] = 1;
        else if (distance(psn, cumulative[row]) < 256) bitmap[index] = received[row][psn[7:0]];
        else bitmap[index] = 0;
      end
      return ack_word(connection(row), cumulative[row], sack_base, bitmap);
    endfunction

    function bit pick_ack(output ack_word_t word);
      while (dirty_rows.size() > 0) begin
        int row;
        row = dirty_rows.pop_front();
        dirty[row] = 0;
        if (!open[row]) continue;
        word = build_ack(row);
        return 1;
      end
      if (!ack_every_cycle || quiet) return 0;
      for (int step = 0; step < row_count; step++) begin
        int row;
        row = first_row + (ack_cursor + step) % row_count;
        if (!open[row]) continue;
        ack_cursor = (ack_cursor + step + 1) % row_count;
        word = build_ack(row);
        return 1;
      end
      return 0;
    endfunction

    // one acknowledgment for this edge, if any
    function bit next_ack(int edge_number, output ack_word_t word);
      ack_word_t first;
      if (random_below(1000) >= ack_per_mille) return 0;
      if (held) begin
        held = 0;
        word = held_word;
        return 1;
      end
      if (!pick_ack(first)) return 0;
      if (random_below(1000) < reorder_per_mille && pick_ack(word)) begin
        held = 1;
        held_word = first;
        return 1;
      end
      word = first;
      return 1;
    endfunction

    // the record went out: start a new receiver session or put the packet on the network
    function void send_accepted(word_t word, int edge_number);
      int row;
      int drop;
      int delay;
      packet_t packet;
      row = word[6:0];
      if (word[38]) begin
        session_count++;
        receiver_session[row] = session_count;
        cumulative[row] = word[33:10];
        received[row] = '0;
      end
      drop = word[37] ? retransmission_loss_per_mille : loss_per_mille;
      if (random_below(1000) < drop) begin
        dropped++;
        return;
      end
      packet.row = row;
      packet.psn = word[33:10];
      packet.receiver_session = receiver_session[row];
      delay = path_delay[word[36:34]] + ((jitter > 0) ? random_below(jitter + 1) : 0);
      transit[(edge_number + delay) % 256].push_back(packet);
    endfunction

    function void arrive(packet_t packet);
      int row;
      row = packet.row;
      if (packet.receiver_session != receiver_session[row]) return;
      if (distance(packet.psn, cumulative[row]) >= 256) return;
      received[row][packet.psn[7:0]] = 1;
      while (received[row][cumulative[row][7:0]]) begin
        received[row][cumulative[row][7:0]] = 0;
        cumulative[row] = cumulative[row] + 1;
      end
      if (!dirty[row]) begin
        dirty[row] = 1;
        dirty_rows.push_back(row);
      end
    endfunction

    // arrivals and the retransmission timer
    function void advance(int edge_number);
      int bucket;
      bucket = edge_number % 256;
      for (int index = 0; index < transit[bucket].size(); index++) arrive(transit[bucket][index]);
      transit[bucket].delete();
      if (edge_number % 32 != 0) return;
      for (int row = first_row; row < first_row + row_count; row++) begin
        if (!open[row] || next[row] == known_base[row]) continue;
        if (edge_number - last_move[row] < timer_edges) continue;
        last_move[row] = edge_number;
        retransmit_rows.push_front(row);
        retransmit_psns.push_front(known_base[row]);
        timer_retransmissions++;
      end
    endfunction

    // descriptors below a known base or of an earlier session are stale
    function void descriptor_taken(word_t word);
      int row;
      row = word[6:0];
      if (!open[row] || word[39:37] != session[row] ||
          distance(word[33:10], known_base[row]) >= distance(next[row], known_base[row])) begin
        stale_descriptors++;
        return;
      end
      retransmit_rows.push_back(row);
      retransmit_psns.push_back(word[33:10]);
    endfunction

    function void update_taken(word_t word, int edge_number);
      int row;
      row = word[6:0];
      if (!open[row] || word[36:34] != session[row]) return;
      if (distance(word[33:10], known_base[row]) > distance(next[row], known_base[row])) return;
      if (word[33:10] != known_base[row]) last_move[row] = edge_number;
      known_base[row] = word[33:10];
    endfunction

    function bit idle();
      for (int bucket = 0; bucket < 256; bucket++) if (transit[bucket].size() > 0) return 0;
      return dirty_rows.size() == 0 && retransmit_rows.size() == 0 && !held;
    endfunction

  endclass

endpackage

module tx_scoreboard_tb;
  import scoreboard_model_pkg::*;
  import traffic_pkg::*;

  // clocks and resets
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 1;
  logic reg_rst_n = 1;
  real core_period = 1.25;
  real reg_period = 10.0;
  real reg_phase = 0.4;
  real reg_stretch = 0.0;

  // ports
  logic send_valid = 0;
  logic [39:0] send_data = '0;
  wire send_ready;
  logic ack_valid = 0;
  logic [185:0] ack_data = '0;
  wire ack_ready;
  wire rtx_valid;
  wire [39:0] rtx_data;
  logic rtx_ready = 1;
  wire wupd_valid;
  wire [39:0] wupd_data;
  logic wupd_ready = 1;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  tx_scoreboard dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .send_valid(send_valid),
    .send_data(send_data),
    .send_ready(send_ready),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_ready(ack_ready),
    .rtx_valid(rtx_valid),
    .rtx_data(rtx_data),
    .rtx_ready(rtx_ready),
    .wupd_valid(wupd_valid),
    .wupd_data(wupd_data),
    .wupd_ready(wupd_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string also_name;
  int seed = 1;
  real watchdog_ns = 100000.0;
  localparam int ERROR_LIMIT = 20;
  localparam int REGISTER_TIMEOUT = 80;
  localparam int LATENCY_LIMIT = 9;
  int error_count = 0;
  int edge_number = 0;
  bit trace = 0;
  event edge_done;

  scoreboard_model model = new();
  traffic_engine engine = new(0);

  // report
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL %s at %0t ps, edge %0d: %s", test_name, $time, edge_number, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] edge %0d %s: %s", $time, edge_number, test_name, message);
  endfunction

  // input items, driven in order
  typedef struct {
    bit [185:0] data;
    bit from_engine;
    int id;
    int after_id;
    int gap;
    int after_write;
  } item_t;

  item_t send_items[$];
  item_t ack_items[$];
  int item_count = 0;
  int last_directed = -1;
  int accept_edge[int];
  int offer_edge[int];
  int declared_losses[int];
  bit send_driving = 0;
  bit ack_driving = 0;
  bit random_inputs = 0;

  function automatic int push_item(bit is_ack, bit [185:0] data, int after_id, int gap, bit from_engine,
                                   int after_write);
    item_t item;
    item_count++;
    if (after_id == -2) after_id = last_directed;
    if (!from_engine) last_directed = item_count;
    item.data = data;
    item.from_engine = from_engine;
    item.id = item_count;
    item.after_id = after_id;
    item.gap = gap;
    item.after_write = after_write;
    if (is_ack) ack_items.push_back(item);
    else send_items.push_back(item);
    return item_count;
  endfunction

  // directed items follow the previous one unless told otherwise (after_id -1)
  function automatic int push_send(word_t word, int after_id = -2, int gap = 0, int after_write = 0);
    return push_item(0, {146'b0, word}, after_id, gap, 0, after_write);
  endfunction

  function automatic int push_ack(ack_word_t word, int after_id = -2, int gap = 0, int after_write = 0);
    return push_item(1, word, after_id, gap, 0, after_write);
  endfunction

  function automatic bit accepted(int id);
    return accept_edge.exists(id);
  endfunction

  // output ready policies
  int rtx_ready_per_mille = 1000;
  int wupd_ready_per_mille = 1000;
  bit rtx_hold = 0;
  int rtx_release_id = -1;
  int rtx_release_gap = 0;
  bit wupd_hold = 0;
  int wupd_release_id = -1;
  int wupd_release_gap = 0;

  // core reset phases
  localparam int RUNNING = 0;
  localparam int FALLING = 1;
  localparam int HELD = 2;
  localparam int RISING = 3;
  int core_phase = RUNNING;
  int core_phase_edges = 0;
  bit core_reset_done = 0;
  bit armed = 0;
  int core_resets = 0;

  // output bookkeeping
  typedef struct {
    word_t word;
    int edge_number;
  } seen_t;

  bit rtx_pending = 0;
  word_t rtx_pending_word;
  bit wupd_pending = 0;
  word_t wupd_pending_word;
  int wupd_offer_edge = 0;
  seen_t descriptor_log[$];
  seen_t update_log[$];
  bit measure_latency = 0;
  int last_latency = -1;
  bit latency_measured[int];
  int worst_latency = -1;
  int sends_accepted = 0;
  int acks_accepted = 0;
  int send_ready_low = 0;
  int ack_ready_low = 0;
  bit engine_running = 0;
  bit engine_generating = 0;

  // register writes applied at the rise of reg_ack
  int writes_applied = 0;
  bit enable_settled = 1;

  // PSN of the next new packet that a directed test sends on each row
  bit [23:0] planned_next[ROWS];

  function automatic void reset_core_side();
    model.reset();
    engine.core_reset();
    send_items.delete();
    ack_items.delete();
    last_directed = -1;
    send_driving = 0;
    ack_driving = 0;
    rtx_pending = 0;
    wupd_pending = 0;
    core_reset_done = 1;
    core_resets++;
  endfunction

  always @(negedge core_rst_n) begin
    core_phase = FALLING;
    core_phase_edges = 0;
    core_reset_done = 0;
  end

  always @(posedge core_rst_n) begin
    if (core_phase != RUNNING) begin
      if (!core_reset_done) reset_core_side();
      core_phase = RISING;
      core_phase_edges = 0;
    end
  end

  function automatic bit item_due(item_t item);
    if (item.after_write > writes_applied) return 0;
    if (item.after_id < 0) return 1;
    if (!accept_edge.exists(item.after_id)) return 0;
    return edge_number + 1 >= accept_edge[item.after_id] + item.gap;
  endfunction

  function automatic bit ready_value(bit hold, int release_id, int release_gap, int per_mille);
    if (hold) begin
      if (release_id < 0 || !accept_edge.exists(release_id)) return 0;
      if (edge_number + 1 < accept_edge[release_id] + release_gap) return 0;
    end
    return random_below(1000) < per_mille;
  endfunction

  // one core_clk edge: check outputs, feed the model, drive inputs
  task automatic edge_step();
    logic sample_send_valid;
    logic sample_send_ready;
    logic [39:0] sample_send_data;
    logic sample_ack_valid;
    logic sample_ack_ready;
    logic [185:0] sample_ack_data;
    logic sample_rtx_valid;
    logic sample_rtx_ready;
    logic [39:0] sample_rtx_data;
    logic sample_wupd_valid;
    logic sample_wupd_ready;
    logic [39:0] sample_wupd_data;
    bit live;
    string message;
    int accept;
    word_t word;
    ack_word_t acknowledgment;
    item_t item;

    edge_number++;
    sample_send_valid = send_valid;
    sample_send_ready = send_ready;
    sample_send_data = send_data;
    sample_ack_valid = ack_valid;
    sample_ack_ready = ack_ready;
    sample_ack_data = ack_data;
    sample_rtx_valid = rtx_valid;
    sample_rtx_ready = rtx_ready;
    sample_rtx_data = rtx_data;
    sample_wupd_valid = wupd_valid;
    sample_wupd_ready = wupd_ready;
    sample_wupd_data = wupd_data;

    // reset phases
    if (core_phase != RUNNING) core_phase_edges++;
    // readies rise at the third edge after the core reset ends, so a transfer can complete at the fourth
    if (core_phase == RISING && core_phase_edges >= 4) begin
      if (sample_send_ready !== 1'b1 || sample_ack_ready !== 1'b1)
        fail($sformatf("send_ready %b and ack_ready %b at the fourth edge after the core reset ends",
                       sample_send_ready, sample_ack_ready));
      core_phase = RUNNING;
      armed = 1;
    end
    live = armed && (core_phase == RUNNING || core_phase == FALLING);

    // unknown outputs
    if (armed) begin
      if ($isunknown({sample_send_ready, sample_ack_ready, sample_rtx_valid, sample_wupd_valid}))
        fail($sformatf("unknown control output: send_ready %b ack_ready %b rtx_valid %b wupd_valid %b",
                       sample_send_ready, sample_ack_ready, sample_rtx_valid, sample_wupd_valid));
      if (sample_rtx_valid === 1'b1 && $isunknown(sample_rtx_data)) fail("unknown rtx_data on offer");
      if (sample_wupd_valid === 1'b1 && $isunknown(sample_wupd_data)) fail("unknown wupd_data on offer");
    end

    // every port is low once the core reset has acted at the third edge
    if (core_phase == HELD || core_phase == RISING) begin
      if (sample_send_ready !== 1'b0 || sample_ack_ready !== 1'b0 || sample_rtx_valid !== 1'b0 ||
          sample_wupd_valid !== 1'b0)
        fail($sformatf("port active at edge %0d of the core reset's %s: send_ready %b ack_ready %b %s %b %s %b",
                       core_phase_edges, core_phase == HELD ? "assertion" : "release", sample_send_ready,
                       sample_ack_ready, "rtx_valid", sample_rtx_valid, "wupd_valid", sample_wupd_valid));
    end

    // words on offer stay until taken
    if (armed && core_phase == RUNNING) begin
      if (rtx_pending && (sample_rtx_valid !== 1'b1 || sample_rtx_data !== rtx_pending_word))
        fail($sformatf("descriptor withdrawn or changed on offer: %s", describe_descriptor(rtx_pending_word)));
      if (wupd_pending && (sample_wupd_valid !== 1'b1 || sample_wupd_data !== wupd_pending_word))
        fail($sformatf("window update withdrawn or changed on offer: %s", describe_update(wupd_pending_word)));
    end

    // latency of an acknowledgment's first descriptor
    // Later descriptors of the same acknowledgment follow one a cycle and are not its latency.
    if (live && sample_rtx_valid === 1'b1 && !rtx_pending) begin
      accept = model.head_descriptor_edge(sample_rtx_data);
      if (accept >= 0 && !latency_measured.exists(accept)) begin
        latency_measured[accept] = 1'b1;
        last_latency = edge_number - accept;
        if (measure_latency && last_latency > worst_latency) worst_latency = last_latency;
      end
    end

    // words of earlier sessions, now that the open's edge has shown what it loaded
    if (live)
      model.settle_discards(sample_rtx_valid === 1'b1 && !rtx_pending, sample_rtx_data,
                            sample_wupd_valid === 1'b1 && !wupd_pending, sample_wupd_data);

    // outputs taken
    if (sample_rtx_valid === 1'b1 && sample_rtx_ready === 1'b1 && live) begin
      seen_t seen;
      message = model.take_descriptor(sample_rtx_data, accept);
      if (message != "") fail({"descriptor: ", message});
      engine.descriptor_taken(sample_rtx_data);
      seen.word = sample_rtx_data;
      seen.edge_number = edge_number;
      descriptor_log.push_back(seen);
      if (trace) note({"took ", describe_descriptor(sample_rtx_data)});
    end
    if (sample_wupd_valid === 1'b1 && sample_wupd_ready === 1'b1 && live) begin
      seen_t seen;
      message = model.take_update(sample_wupd_data, wupd_pending ? wupd_offer_edge : edge_number);
      if (message != "") fail({"window update: ", message});
      engine.update_taken(sample_wupd_data, edge_number);
      seen.word = sample_wupd_data;
      seen.edge_number = edge_number;
      update_log.push_back(seen);
      if (trace) note({"took ", describe_update(sample_wupd_data)});
    end
    rtx_pending = sample_rtx_valid === 1'b1 && sample_rtx_ready !== 1'b1;
    rtx_pending_word = sample_rtx_data;
    if (sample_wupd_valid === 1'b1 && !wupd_pending) wupd_offer_edge = edge_number;
    wupd_pending = sample_wupd_valid === 1'b1 && sample_wupd_ready !== 1'b1;
    wupd_pending_word = sample_wupd_data;
    model.set_offer(rtx_pending, sample_rtx_data, wupd_pending, sample_wupd_data);

    // transfers while ENABLE is 0
    if (armed && core_phase == RUNNING && !model.enable && enable_settled &&
        (sample_send_ready !== 1'b0 || sample_ack_ready !== 1'b0))
      fail("send_ready or ack_ready high while ENABLE is 0");

    // send record, then acknowledgment
    if (!random_inputs && sample_send_valid === 1'b1 && sample_send_ready === 1'b1) begin
      item = send_items.pop_front();
      send_driving = 0;
      accept_edge[item.id] = edge_number;
      sends_accepted++;
      if (trace) note({"accepted ", describe_send(sample_send_data)});
      if (armed && core_phase == RUNNING) begin
        model.send(sample_send_data, edge_number);
        if (item.from_engine) engine.send_accepted(sample_send_data, edge_number);
      end
    end
    if (!random_inputs && sample_ack_valid === 1'b1 && ack_items.size() > 0 && !offer_edge.exists(ack_items[0].id))
      offer_edge[ack_items[0].id] = edge_number;
    if (!random_inputs && sample_ack_valid === 1'b1 && sample_ack_ready === 1'b1) begin
      int lost_before;
      item = ack_items.pop_front();
      ack_driving = 0;
      accept_edge[item.id] = edge_number;
      acks_accepted++;
      if (trace) note({"accepted ", describe_ack(sample_ack_data)});
      lost_before = model.counter[LOST];
      if (armed && core_phase == RUNNING) model.acknowledge(sample_ack_data, edge_number);
      declared_losses[item.id] = model.counter[LOST] - lost_before;
    end
    model.note_update_output(edge_number, sample_wupd_valid === 1'b1);
    if (sample_send_ready !== 1'b1) send_ready_low++;
    if (sample_ack_ready !== 1'b1) ack_ready_low++;

    // words offered up to the third edge are still the old state's
    if (core_phase == FALLING && core_phase_edges >= 3) begin
      if (!core_reset_done) reset_core_side();
      core_phase = (core_rst_n === 1'b1) ? RISING : HELD;
    end

    // closed-loop traffic
    if (engine_running && armed && core_phase == RUNNING) begin
      engine.advance(edge_number);
      if (engine_generating) begin
        if (send_items.size() == 0 && engine.next_send(edge_number, word))
          void'(push_item(0, {146'b0, word}, -1, 0, 1, 0));
        if (ack_items.size() == 0 && engine.next_ack(edge_number, acknowledgment))
          void'(push_item(1, acknowledgment, -1, 0, 1, 0));
      end
    end

    // drive inputs
    if (random_inputs) begin
      send_valid <= 1'(random_word());
      send_data <= {random_word(), random_word()};
      ack_valid <= 1'(random_word());
      ack_data <= {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
      rtx_ready <= 1'(random_word());
      wupd_ready <= 1'(random_word());
    end else begin
      if (!send_driving && send_items.size() > 0 && item_due(send_items[0])) send_driving = 1;
      send_valid <= send_driving;
      if (send_driving) send_data <= send_items[0].data[39:0];
      if (!ack_driving && ack_items.size() > 0 && item_due(ack_items[0])) ack_driving = 1;
      ack_valid <= ack_driving;
      if (ack_driving) ack_data <= ack_items[0].data;
      rtx_ready <= ready_value(rtx_hold, rtx_release_id, rtx_release_gap, rtx_ready_per_mille);
      wupd_ready <= ready_value(wupd_hold, wupd_release_id, wupd_release_gap, wupd_ready_per_mille);
    end
    -> edge_done;
  endtask

  always @(posedge core_clk) edge_step();

  task automatic wait_edges(int count);
    repeat (count) @(edge_done);
  endtask

  // register port host
  bit register_busy = 0;
  bit register_abort = 0;
  int register_rises = 0;
  bit apply_writes = 1;
  bit write_waiting = 0;
  bit [15:0] write_address;
  bit [31:0] write_data;
  bit register_armed = 0;
  int reg_reset_edges = 0;

  always @(posedge reg_ack) begin
    if (reg_ack === 1'b1 && reg_rst_n === 1'b1 && register_armed) begin
      if (!register_busy) fail("reg_ack rose with no access in progress");
      register_rises++;
      if (write_waiting) begin
        if (apply_writes) model.write_register(write_address, write_data);
        if (write_address == ADDRESS_CTRL) enable_settled = 1;
        write_waiting = 0;
        writes_applied++;
      end
    end
  end

  // unknown and unstable register outputs, and reg_ack during the register reset
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (register_armed && reg_reset_edges == 0) begin
      if ($isunknown(reg_ack)) fail("unknown reg_ack");
      if (reg_ack === 1'b1 && $isunknown({reg_rdata, reg_err})) fail("unknown reg_rdata or reg_err with reg_ack");
    end
    if (register_armed && reg_reset_edges > 3 && reg_ack !== 1'b0) fail("reg_ack not low during the register reset");
  end

  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit error, output bit responded);
    int waited;

    // drive and sample a tenth of a period after the reg_clk edge
    @(posedge reg_clk);
    #(reg_period / 10.0);
    register_busy = 1;
    register_rises = 0;
    register_abort = 0;
    responded = 0;
    read_data = 0;
    error = 0;
    if (write) begin
      if (address == ADDRESS_CTRL) enable_settled = 0;
      write_waiting = 1;
      write_address = address;
      write_data = data;
    end
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();

    // wait for the response
    for (waited = 0; waited < REGISTER_TIMEOUT; waited++) begin
      @(posedge reg_clk);
      #(reg_period / 10.0);
      if (register_abort) break;
      if (reg_ack === 1'b1) begin
        responded = 1;
        break;
      end
    end
    if (!responded && !register_abort)
      fail($sformatf("register %s of 0x%04h got no reg_ack", write ? "write" : "read", address));
    if (responded) begin
      if ($isunknown({reg_rdata, reg_err})) fail($sformatf("unknown response from 0x%04h", address));
      read_data = reg_rdata;
      error = reg_err;
    end

    // release
    reg_req = 0;
    if (responded) begin
      for (waited = 0; waited < REGISTER_TIMEOUT; waited++) begin
        @(posedge reg_clk);
        #(reg_period / 10.0);
        if (register_abort || reg_ack === 1'b0) break;
        if (reg_rdata !== read_data || reg_err !== error)
          fail($sformatf("response from 0x%04h changed while reg_ack was high", address));
      end
      if (waited == REGISTER_TIMEOUT) fail($sformatf("reg_ack stayed high after the access to 0x%04h", address));
      if (!register_abort && register_rises != 1)
        fail($sformatf("reg_ack rose %0d times for one access to 0x%04h", register_rises, address));
    end
    write_waiting = 0;
    register_busy = 0;
  endtask

  // read and compare with the model
  task automatic check_register(bit [15:0] address);
    bit [31:0] value;
    bit error;
    bit responded;
    bit [31:0] expected;
    register_access(0, address, 0, value, error, responded);
    if (!responded) return;
    expected = model.read_register(address);
    if (error !== !model.mapped(address))
      fail($sformatf("reg_err %0d for a read of %s", error, register_name(address)));
    if (value !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", register_name(address), value, expected));
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] value;
    bit error;
    bit responded;
    register_access(1, address, data, value, error, responded);
    if (!responded) return;
    if (error !== !model.mapped(address))
      fail($sformatf("reg_err %0d for a write of %s", error, register_name(address)));
    if (value !== 0) fail($sformatf("a write of %s returned 0x%08h", register_name(address), value));
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    bit error;
    bit responded;
    register_access(0, address, 0, value, error, responded);
  endtask

  function automatic bit [15:0] loss_distance_address(int path);
    return ADDRESS_LOSS_DISTANCE + 16'(4 * path);
  endfunction

  function automatic bit [15:0] counter_address(int number);
    return ADDRESS_COUNTERS + 16'(4 * number);
  endfunction

  task automatic check_all_registers();
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_SLICE);
    check_register(ADDRESS_WINDOW_LIMIT);
    for (int path = 0; path < PATHS; path++) check_register(loss_distance_address(path));
    for (int number = 0; number < COUNTERS; number++) check_register(counter_address(number));
  endtask

  // directed stimulus
  function automatic bit [9:0] connection(int row);
    return {model.slice, 7'(row)};
  endfunction

  function automatic bit [2:0] path_of(int number);
    return 3'(number % PATHS);
  endfunction

  // The directed cases run on the top four paths, which are 4 to 7 at eight paths and 0 to 3 at four.
  function automatic bit [2:0] upper_path(int number);
    return 3'((number + PATHS - 4) % PATHS);
  endfunction

  function automatic int open_row(int row, bit [23:0] psn, bit [2:0] path, int after_id = -2, int gap = 0);
    planned_next[row] = psn + 1;
    return push_send(send_word(connection(row), psn, path, 0, 1), after_id, gap);
  endfunction

  function automatic int send_new(int row, bit [2:0] path, int after_id = -2, int gap = 0);
    int id;
    id = push_send(send_word(connection(row), planned_next[row], path), after_id, gap);
    planned_next[row] = planned_next[row] + 1;
    return id;
  endfunction

  function automatic int send_burst(int row, int count, bit [2:0] path);
    int id;
    for (int index = 0; index < count; index++) id = send_new(row, path);
    return id;
  endfunction

  function automatic int retransmit(int row, bit [23:0] psn, bit [2:0] path, int after_id = -2, int gap = 0);
    return push_send(send_word(connection(row), psn, path, 1, 0), after_id, gap);
  endfunction

  function automatic bit [127:0] sack_bits(bit [23:0] sack_base, bit [23:0] first, bit [23:0] last);
    bit [127:0] bitmap;
    bitmap = '0;
    for (int index = 0; index < 128; index++)
      if (distance(sack_base + index, first) <= distance(last, first)) bitmap[index] = 1;
    return bitmap;
  endfunction

  function automatic int send_ack(int row, bit [23:0] cumulative, bit [23:0] sack_base, bit [127:0] bitmap,
                                     int after_id = -2, int gap = 0);
    return push_ack(ack_word(connection(row), cumulative, sack_base, bitmap), after_id, gap);
  endfunction

  task automatic wait_accepted(int id, int limit = 2000);
    for (int waited = 0; waited < limit && !accepted(id); waited++) wait_edges(1);
    if (!accepted(id)) fail($sformatf("item %0d was never accepted", id));
  endtask

  // inputs all taken, then time for the pipeline
  task automatic settle(int edges = 16);
    int waited;
    for (waited = 0; waited < 4000 && (send_items.size() > 0 || ack_items.size() > 0); waited++) wait_edges(1);
    if (waited == 4000) fail($sformatf("inputs not taken: %0d sends, %0d acknowledgments waiting",
                                       send_items.size(), ack_items.size()));
    wait_edges(edges);
  endtask

  // every expected output taken and the outputs quiet
  task automatic drain(int limit = 4000);
    int waited;
    int quiet;
    rtx_hold = 0;
    wupd_hold = 0;
    rtx_ready_per_mille = 1000;
    wupd_ready_per_mille = 1000;
    settle(0);
    quiet = 0;
    for (waited = 0; waited < limit && quiet < 12; waited++) begin
      wait_edges(1);
      if (model.descriptors.size() == 0 && model.updates.size() == 0 && rtx_valid !== 1'b1 && wupd_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 12) begin
      fail($sformatf("outputs not drained: %0d descriptors and %0d window updates still expected",
                     model.descriptors.size(), model.updates.size()));
      if (model.descriptors.size() > 0) note({"next expected ", describe_descriptor(model.descriptors[0].word)});
      if (model.updates.size() > 0) note({"next expected ", describe_update(model.updates[0].word)});
    end
  endtask

  task automatic stop_engine();
    engine.quiet = 1;
    for (int waited = 0; waited < 3000 && !engine.idle(); waited++) wait_edges(1);
    if (!engine.idle()) fail("traffic did not come to rest");
    engine_generating = 0;
    drain();
    engine_running = 0;
    engine.quiet = 0;
  endtask

  task automatic start_engine();
    engine.slice = model.slice;
    engine.start(edge_number);
    engine_running = 1;
    engine_generating = 1;
  endtask

  function automatic int descriptors_seen(int row, bit [23:0] psn, int since);
    int count;
    count = 0;
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since && descriptor_log[index].word[6:0] == row &&
          descriptor_log[index].word[33:10] == psn)
        count++;
    return count;
  endfunction

  function automatic int updates_seen(int row, int since);
    int count;
    count = 0;
    foreach (update_log[index])
      if (update_log[index].edge_number >= since && update_log[index].word[6:0] == row) count++;
    return count;
  endfunction

  function automatic int descriptors_since(int row, int since);
    int count;
    count = 0;
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since && descriptor_log[index].word[6:0] == row) count++;
    return count;
  endfunction

  function automatic word_t last_update(int row);
    for (int index = update_log.size() - 1; index >= 0; index--)
      if (update_log[index].word[6:0] == row) return update_log[index].word;
    return '0;
  endfunction

  task automatic expect_descriptors(string label, int row, bit [23:0] psn, int since, int count);
    int seen;
    seen = descriptors_seen(row, psn, since);
    if (seen != count)
      fail($sformatf("%s: %0d descriptors for conn row %0d psn %0d, expected %0d", label, seen, row, psn, count));
  endtask

  task automatic set_loss_distances(int distance_value);
    for (int path = 0; path < PATHS; path++) write_register(loss_distance_address(path), distance_value);
  endtask

  // resets
  task automatic pulse_core_reset(real length);
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic pulse_reg_reset(real length);
    register_abort = 1;
    reg_rst_n = 0;
    #(length);
    reg_rst_n = 1;
  endtask

  task automatic wait_core_running();
    for (int waited = 0; waited < 100 && !(armed && core_phase == RUNNING); waited++) wait_edges(1);
    if (!(armed && core_phase == RUNNING)) fail("core did not leave reset");
  endtask

  // both resets from the start of the run
  task automatic power_on_reset();
    core_rst_n = 0;
    reg_rst_n = 0;
    #(4 * reg_period + 3.3);
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (4) @(posedge reg_clk);
    register_armed = 1;
    wait_core_running();
  endtask

  task automatic finish_run();
    note("end of run: draining and reading every register");
    drain();
    check_all_registers();
    $display("FIGURE cycles %0d", edge_number);
    note($sformatf("%0d sends, %0d acknowledgments, %0d descriptors, %0d window updates, %0d core resets",
                   sends_accepted, acks_accepted, descriptor_log.size(), update_log.size(), core_resets));
    note($sformatf("%0d window updates merged, %0d descriptors and %0d updates discarded by opens",
                   model.merged_updates, model.discarded_descriptors, model.discarded_updates));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // wait for a word on an output, with a limit
  task automatic wait_offer(bit descriptor, int limit = 200);
    for (int waited = 0; waited < limit; waited++) begin
      if (descriptor ? rtx_valid === 1'b1 : wupd_valid === 1'b1) return;
      wait_edges(1);
    end
    fail($sformatf("no %s offered", descriptor ? "descriptor" : "window update"));
  endtask

  task automatic expect_spacing(string label, int first_id, int second_id, int spacing);
    if (!accepted(first_id) || !accepted(second_id) || accept_edge[second_id] - accept_edge[first_id] != spacing)
      fail($sformatf("%s: inputs not accepted %0d edges apart as intended", label, spacing));
  endtask

  // Review case 1, a timer retransmission of PSN 100 onto a path acknowledged far beyond it
  task automatic case_timer_retransmission_mark(int row);
    int since;
    word_t update;
    note($sformatf("case 1, timer retransmission mark, row %0d", row));
    since = edge_number;
    void'(open_row(row, 90, upper_path(0)));
    void'(send_burst(row, 10, upper_path(0)));
    void'(send_burst(row, 50, upper_path(1)));
    void'(send_ack(row, 100, 100, sack_bits(100, 101, 150)));
    settle();
    void'(retransmit(row, 100, upper_path(1)));
    void'(send_ack(row, 100, 100, sack_bits(100, 150, 150)));
    settle();
    expect_descriptors("case 1", row, 100, since, 0);
    void'(send_ack(row, 151, 151, '0));
    drain();
    update = last_update(row);
    if (update[33:10] != 151 || !update[37]) fail("case 1: the last window update is not empty at 151");
  endtask

  // Review case 2, PSN 60 lost and resent on the slow path, whose maximum its late original must not move
  task automatic case_late_original_after_loss(int row);
    int since;
    note($sformatf("case 2, late original after a loss, row %0d", row));
    since = edge_number;
    void'(open_row(row, 10, upper_path(0)));
    void'(send_burst(row, 9, upper_path(0)));
    void'(send_new(row, upper_path(1)));
    void'(send_burst(row, 59, upper_path(0)));
    void'(send_ack(row, 20, 20, sack_bits(20, 21, 59) | sack_bits(20, 61, 70)));
    drain();
    expect_descriptors("case 2", row, 60, since, 1);
    void'(retransmit(row, 60, upper_path(1)));
    void'(send_ack(row, 20, 20, sack_bits(20, 21, 70)));
    drain();
    expect_descriptors("case 2", row, 20, since, 0);
    expect_descriptors("case 2", row, 60, since, 1);
    void'(send_ack(row, 80, 80, '0));
    drain();
  endtask

  // PSN start + 30 lost on the fast path and SACKed while its descriptor waits, then SACKed again after its resend on
  // the slow one
  task automatic case_late_original_before_resend(int row);
    int since;
    bit [23:0] start;
    bit [127:0] all_path_0;
    note($sformatf("late original before the resend, row %0d", row));
    since = edge_number;
    start = 4000;
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, 4, upper_path(1)));
    void'(send_burst(row, 36, upper_path(0)));
    settle();

    // hold the descriptor of start + 30 on offer while its late original is SACKed
    rtx_hold = 1;
    rtx_release_id = -1;
    void'(send_ack(row, start + 1, start + 1, sack_bits(start + 1, start + 5, start + 29) |
                                              sack_bits(start + 1, start + 31, start + 40)));
    wait_offer(1);
    all_path_0 = sack_bits(start + 1, start + 5, start + 40);
    void'(send_ack(row, start + 1, start + 1, all_path_0));
    settle();
    if (rtx_valid !== 1'b1) fail("late original before the resend: the descriptor left the offer");
    rtx_hold = 0;
    drain();
    expect_descriptors("late original before the resend", row, start + 30, since, 1);

    // Resend on the slow path and let the mark issue alone, so that only the stored lost bit keeps the repeated
    // SACK of start + 30 away from that path, whose packets start + 1 to start + 4 lie far below it.
    void'(retransmit(row, start + 30, upper_path(1)));
    settle();
    void'(send_ack(row, start + 1, start + 1, all_path_0));
    drain();
    for (int offset = 1; offset <= 4; offset++)
      expect_descriptors("late original before the resend", row, start + offset, since, 0);
    expect_descriptors("late original before the resend", row, start + 30, since, 1);
    void'(send_ack(row, start + 41, start + 41, '0));
    drain();
  endtask

  // Review case 3, a reopen while an old window update is stalled on offer and taken in the next cycle
  task automatic case_reopen_stalled_update(int row);
    word_t offered;
    bit [2:0] old_session;
    int open_id;
    bit taken;
    word_t update;
    note($sformatf("case 3, reopen with a stalled window update, row %0d", row));
    void'(open_row(row, 500, upper_path(0)));
    void'(send_burst(row, 9, upper_path(0)));
    settle();
    wupd_hold = 1;
    wupd_release_id = -1;
    void'(send_ack(row, 505, 505, '0));
    wait_offer(0);
    offered = wupd_data;
    old_session = model.session[row];
    open_id = open_row(row, 7000, upper_path(2));
    wupd_release_gap = 1;
    wupd_release_id = open_id;
    wait_accepted(open_id);
    wait_edges(2);
    taken = 0;
    foreach (update_log[index])
      if (update_log[index].edge_number == accept_edge[open_id] + 1 && update_log[index].word == offered) taken = 1;
    if (!taken) fail("case 3: the stalled update was not taken unchanged in the cycle after the open");
    if (offered[36:34] != old_session) fail("case 3: the stalled update does not carry the old session");
    wupd_hold = 0;
    void'(send_burst(row, 5, upper_path(2)));
    void'(send_ack(row, 7003, 7003, '0));
    drain();
    update = last_update(row);
    if (update[36:34] != 3'(old_session + 1) || update[33:10] != 7003)
      fail("case 3: the new session's update is wrong");
  endtask

  // Review case 4, two reopens after an acknowledgment at A1, while an old update waits behind others
  task automatic case_two_reopens_queued_update(int row, int first_other, int second_other);
    int since;
    int ack_id;
    int first_open;
    int second_open;
    bit [2:0] old_session;
    note($sformatf("case 4, two reopens with a queued update, row %0d", row));
    void'(open_row(row, 300, upper_path(0)));
    void'(send_burst(row, 40, upper_path(0)));
    void'(open_row(first_other, 1000, upper_path(0)));
    void'(send_burst(first_other, 10, upper_path(0)));
    void'(open_row(second_other, 2000, upper_path(0)));
    void'(send_burst(second_other, 10, upper_path(0)));
    settle();
    wupd_hold = 1;
    wupd_release_id = -1;
    void'(send_ack(first_other, 1005, 1005, '0));
    void'(send_ack(second_other, 2005, 2005, '0));
    void'(send_ack(row, 310, 310, '0));
    settle(12);
    old_session = model.session[row];
    since = edge_number;
    ack_id = send_ack(row, 315, 315, sack_bits(315, 320, 330));
    first_open = open_row(row, 300, upper_path(0), ack_id, 1);
    second_open = open_row(row, 300, upper_path(0), first_open, 1);
    void'(send_burst(row, 40, upper_path(0)));
    wait_accepted(second_open);
    expect_spacing("case 4", ack_id, first_open, 1);
    expect_spacing("case 4", first_open, second_open, 1);
    wait_edges(4);
    wupd_hold = 0;
    settle();
    void'(send_ack(row, 300, 300, sack_bits(300, 335, 335)));
    drain();
    foreach (update_log[index])
      if (update_log[index].edge_number >= since && update_log[index].word[6:0] == row &&
          update_log[index].word[36:34] == old_session)
        fail("case 4: an update of the old session came out after the reopens");
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since && descriptor_log[index].word[6:0] == row &&
          descriptor_log[index].word[39:37] == old_session)
        fail("case 4: a descriptor of the old session came out after the reopens");
    void'(send_ack(row, 341, 341, '0));
    void'(send_ack(first_other, 1011, 1011, '0));
    void'(send_ack(second_other, 2011, 2011, '0));
    drain();
  endtask

  // Review case 5, window limit lowered to 64 before PSN 64
  task automatic case_window_limit_lowered(int row);
    bit [31:0] count_before;
    bit [31:0] count_after;
    word_t update;
    note($sformatf("case 5, window limit lowered to 64, row %0d", row));
    void'(open_row(row, 0, upper_path(0)));
    void'(send_burst(row, 63, upper_path(0)));
    settle();
    write_register(ADDRESS_WINDOW_LIMIT, 64);
    read_register(counter_address(OVER_LIMIT), count_before);
    void'(send_new(row, upper_path(1)));
    void'(send_new(row, upper_path(1)));
    settle();
    read_register(counter_address(OVER_LIMIT), count_after);
    if (count_after - count_before != 2)
      fail($sformatf("case 5: OVER_LIMIT rose by %0d, expected 2", count_after - count_before));
    void'(send_ack(row, 30, 30, '0));
    void'(send_burst(row, 5, upper_path(1)));
    void'(send_ack(row, 71, 71, '0));
    drain();
    update = last_update(row);
    if (update[33:10] != 71 || !update[37] || update[39]) fail("case 5: the final update does not close the window");
    write_register(ADDRESS_WINDOW_LIMIT, 128);
  endtask

  // Review case 6, acknowledgment Y (cumulative 101, SACK 160) overtakes X (cumulative 100, SACK 150)
  task automatic case_overtaking_acknowledgment(int row, int spacing);
    int since;
    int first_id;
    int second_id;
    note($sformatf("case 6, overtaking acknowledgment at spacing %0d, row %0d", spacing, row));
    void'(open_row(row, 100, upper_path(3)));
    for (int psn = 101; psn < 200; psn++)
      void'(send_new(row, (psn == 150 || psn == 170) ? upper_path(1) : (psn == 160 ? upper_path(2) : upper_path(3))));
    settle();
    since = edge_number;
    first_id = send_ack(row, 101, 101, sack_bits(101, 160, 160));
    second_id = send_ack(row, 100, 100, sack_bits(100, 150, 150), first_id, spacing);
    settle();
    expect_spacing("case 6", first_id, second_id, spacing);
    void'(send_ack(row, 101, 101, sack_bits(101, 170, 170)));
    drain();
    expect_descriptors("case 6", row, 150, since, 0);
    if (updates_seen(row, since) != 1) fail("case 6: expected exactly one window update");
    void'(send_ack(row, 200, 200, '0));
    drain();
  endtask

  // R9, a lost retransmission is not declared again and the scheduler's timer recovers it
  task automatic case_lost_retransmission(int row);
    int since;
    bit [23:0] start;
    note($sformatf("lost retransmission, row %0d", row));
    since = edge_number;
    start = 2000;
    void'(open_row(row, start, upper_path(2)));
    void'(send_burst(row, 20, upper_path(2)));
    void'(send_ack(row, start + 5, start + 5, sack_bits(start + 5, start + 6, start + 20)));
    drain();
    expect_descriptors("lost retransmission", row, start + 5, since, 1);
    void'(retransmit(row, start + 5, path_of(5)));
    void'(send_burst(row, 20, path_of(5)));
    settle();
    void'(send_ack(row, start + 5, start + 5, sack_bits(start + 5, start + 6, start + 40)));
    drain();
    expect_descriptors("lost retransmission", row, start + 5, since, 1);
    void'(retransmit(row, start + 5, upper_path(1)));
    void'(send_ack(row, start + 41, start + 41, '0));
    drain();
  endtask

  // R10, a stale descriptor trails the update that passed it and its retransmission retags a newer packet
  task automatic case_stale_descriptor(int row);
    int since;
    bit [23:0] start;
    int update_edge;
    bit found;
    note($sformatf("stale descriptor, row %0d", row));
    since = edge_number;
    start = 3000;
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, 30, upper_path(0)));
    settle();
    rtx_hold = 1;
    rtx_release_id = -1;
    void'(send_ack(row, start + 10, start + 10, sack_bits(start + 10, start + 11, start + 25)));
    wait_offer(1);
    void'(send_ack(row, start + 26, start + 26, '0));
    settle();
    rtx_hold = 0;
    drain();
    expect_descriptors("stale descriptor", row, start + 10, since, 1);
    update_edge = -1;
    foreach (update_log[index])
      if (update_log[index].edge_number >= since && update_log[index].word[6:0] == row &&
          update_log[index].word[33:10] == start + 26)
        update_edge = update_log[index].edge_number;
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since && descriptor_log[index].word[6:0] == row &&
          descriptor_log[index].word[33:10] == start + 10 && descriptor_log[index].edge_number < update_edge)
        fail("stale descriptor: the descriptor did not trail the update");

    // the scheduler should drop it; retransmitting it anyway retags slot start + 138
    void'(send_burst(row, 108, upper_path(3)));
    void'(retransmit(row, start + 10, path_of(6)));
    void'(send_burst(row, 12, path_of(6)));
    settle();
    void'(send_ack(row, start + 26, start + 26, sack_bits(start + 26, start + 27, start + 137) |
                                                  sack_bits(start + 26, start + 139, start + 150)));
    drain();
    found = 0;
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since && descriptor_log[index].word[6:0] == row &&
          descriptor_log[index].word[33:10] == start + 138 && descriptor_log[index].word[36:34] == path_of(6))
        found = 1;
    if (!found)
      fail($sformatf("stale descriptor: PSN start + 138 not declared lost on the rewritten path %0d", path_of(6)));
    void'(send_ack(row, start + 151, start + 151, '0));
    drain();
  endtask

  // R1, a base move followed by an in-order or reordered acknowledgment
  task automatic case_base_move_pair(int row, int spacing, bit reordered);
    int since;
    int first_id;
    int second_id;
    bit [23:0] start;
    note($sformatf("base move pair, spacing %0d, %s, row %0d", spacing, reordered ? "reordered" : "in order", row));
    start = 24'(5000 + 1000 * row);
    void'(open_row(row, start, upper_path(0)));
    for (int offset = 1; offset < 100; offset++)
      void'(send_new(row, (offset == 50 || offset == 54 || offset == 58 || offset == 66) ? upper_path(2)
                                                                                       : upper_path(0)));
    settle();
    since = edge_number;
    first_id = send_ack(row, start + 20, start + 20, '0);
    if (reordered) second_id = send_ack(row, start, start, sack_bits(start, start + 50, start + 50), first_id, spacing);
    else second_id = send_ack(row, start + 20, start + 20, sack_bits(start + 20, start + 50, start + 50), first_id,
                              spacing);
    settle();
    expect_spacing("base move pair", first_id, second_id, spacing);
    expect_descriptors("base move pair", row, start + 54, since, 0);
    expect_descriptors("base move pair", row, start + 58, since, 0);
    void'(send_ack(row, start + 20, start + 20, sack_bits(start + 20, start + 66, start + 66)));
    drain();
    expect_descriptors("base move pair", row, start + 54, since, 1);
    expect_descriptors("base move pair", row, start + 58, since, 1);
    void'(send_ack(row, start + 100, start + 100, '0));
    drain();
  endtask

  // R1 with a full window, where SACK bits below the new base must not mark slots of unsent PSNs
  task automatic case_full_window_pair(int row, int spacing, bit reordered);
    int first_id;
    int second_id;
    int since;
    bit [23:0] start;
    note($sformatf("full window pair, spacing %0d, %s, row %0d", spacing, reordered ? "reordered" : "in order", row));
    start = 24'(200000 + 1000 * row);
    write_register(loss_distance_address(upper_path(3)), 1);
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, 127, upper_path(0)));
    settle();
    since = edge_number;
    first_id = send_ack(row, start + 20, start + 20, '0);
    if (reordered) second_id = send_ack(row, start + 10, start + 10, sack_bits(start + 10, start + 11, start + 19),
                                        first_id, spacing);
    else second_id = send_ack(row, start + 20, start + 20, sack_bits(start + 20, start + 21, start + 30), first_id,
                              spacing);
    settle();
    expect_spacing("full window pair", first_id, second_id, spacing);
    void'(send_burst(row, 20, upper_path(3)));
    settle();
    void'(send_ack(row, start + 20, start + 20, sack_bits(start + 20, start + 147, start + 147)));
    drain();
    for (int offset = 139; offset < 147; offset++)
      expect_descriptors("full window pair", row, start + offset, since, 1);
    void'(send_ack(row, start + 148, start + 148, '0));
    drain();
    write_register(loss_distance_address(upper_path(3)), 8);
  endtask

  // one acknowledgment that declares one loss on an idle block
  task automatic case_single_loss_latency(int row, bit [23:0] start, bit [2:0] path, bit move_base);
    int ack_id;
    note($sformatf("single loss latency, row %0d, psn %0d, path %0d", row, start, path));
    void'(open_row(row, start, path));
    void'(send_burst(row, 12, path));
    drain();
    last_latency = -1;
    measure_latency = 1;
    if (move_base) ack_id = send_ack(row, start + 1, start + 1, sack_bits(start + 1, start + 3, start + 10));
    else ack_id = send_ack(row, start, start, sack_bits(start, start + 1, start + 8));
    drain();
    measure_latency = 0;
    if (last_latency < 0) fail("single loss latency: no descriptor");
    else note($sformatf("descriptor first offered %0d edges after the acknowledgment", last_latency));
    if (last_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d edges exceeds the limit of %0d", last_latency, LATENCY_LIMIT));
    void'(send_ack(row, start + 13, start + 13, '0));
    drain();
  endtask

  // the loss boundary of every path at every slot, as the base slot steps once round the slots
  // Path p sends three packets at offsets 3p + 1 to 3p + 3 and only the last is SACKed. With loss distance 2 its
  // reach ends at offset 3p + 2, so the packet below the boundary is lost and the one on it is not.
  task automatic case_loss_boundary_sweep(int row);
    int since;
    bit [23:0] start;
    bit [127:0] bitmap;
    note($sformatf("loss boundary of %0d paths at every base slot, row %0d", PATHS, row));
    set_loss_distances(2);
    for (int first = 0; first < 128; first++) begin
      start = {17'(24'h0A000 + first), 7'(first)};
      void'(open_row(row, start, 0));
      bitmap = '0;
      for (int path = 0; path < PATHS; path++) begin
        void'(send_burst(row, 3, 3'(path)));
        bitmap[3 * path + 3] = 1'b1;
      end
      settle();
      since = edge_number;
      void'(send_ack(row, start, start, bitmap));
      drain();
      if (descriptors_since(row, since) != PATHS + 1)
        fail($sformatf("loss boundary at base slot %0d: %0d descriptors, expected %0d", first,
                       descriptors_since(row, since), PATHS + 1));
      void'(send_ack(row, planned_next[row], planned_next[row], '0));
      drain();
    end
    set_loss_distances(8);
  endtask

  // descriptors of a row taken since an edge, against the exact list that the case derives
  task automatic expect_descriptor_list(string label, int row, int since, word_t expected[$]);
    word_t seen[$];
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since && descriptor_log[index].word[6:0] == row)
        seen.push_back(descriptor_log[index].word);
    for (int index = 0; index < seen.size() || index < expected.size(); index++) begin
      if (index >= expected.size())
        fail($sformatf("%s: descriptor %0d is %s, beyond the %0d expected", label, index,
                       describe_descriptor(seen[index]), expected.size()));
      else if (index >= seen.size())
        fail($sformatf("%s: descriptor %0d should be %s, only %0d taken", label, index,
                       describe_descriptor(expected[index]), seen.size()));
      else if (seen[index] != expected[index])
        fail($sformatf("%s: descriptor %0d is %s, expected %s", label, index, describe_descriptor(seen[index]),
                       describe_descriptor(expected[index])));
    end
  endtask

  // window updates of a row taken since an edge, against the one expected or none
  task automatic expect_single_update(string label, int row, int since, bit present, word_t expected);
    int seen;
    word_t update;
    seen = updates_seen(row, since);
    update = last_update(row);
    if (!present && seen != 0) fail($sformatf("%s: %0d window updates, expected none", label, seen));
    if (present && seen != 1) fail($sformatf("%s: %0d window updates, expected one", label, seen));
    if (present && seen == 1 && update != expected)
      fail($sformatf("%s: %s, expected %s", label, describe_update(update), describe_update(expected)));
  endtask

  // one acknowledgment that moves the maximum of every path and declares losses on the even paths
  // Path p carries offset 1 + PATHS r + p in rounds r = 0 to 5. The first acknowledgment takes the open's packet and
  // SACKs round 1, so every path has a valid maximum in round 1. The second acknowledges round 0 of paths 0 and 1
  // cumulatively and of the other odd paths selectively, and SACKs round 4 and round 3 except on paths 3 and 7. Every
  // maximum then moves over the kept one to round 4. The loss distance is 2 PATHS on even paths and one more on odd
  // ones, so that acknowledgment declares round 0 of the even paths from 2 up and round 2 of every even path, which
  // lies exactly at the distance, and nothing on odd paths, whose round 2 lies one inside it. Once the odd paths'
  // distance is lowered to 2 PATHS, a third acknowledgment with nothing new declares round 2 of each odd path, which
  // shows that the second moved their maxima as well.
  task automatic case_all_maxima_one_ack(int row, bit [23:0] start);
    localparam int ROUNDS = 6;
    int since;
    int last;
    bit [2:0] session;
    bit [127:0] bitmap;
    word_t none[$];
    word_t second_list[$];
    word_t third_list[$];
    note($sformatf("one acknowledgment moves the maxima of all %0d paths, row %0d, base slot %0d", PATHS, row,
                   start[6:0]));
    for (int path = 0; path < PATHS; path++)
      write_register(loss_distance_address(path), 2 * PATHS + path % 2);

    // send one packet on every path in each round
    void'(open_row(row, start, 0));
    for (int offset = 1; offset <= ROUNDS * PATHS; offset++) void'(send_new(row, path_of(offset - 1)));
    last = ROUNDS * PATHS;
    settle();
    session = model.session[row];

    // take the open's packet and SACK round 1
    since = edge_number;
    void'(send_ack(row, start + 1, start + 1, sack_bits(start + 1, start + 1 + PATHS, start + 2 * PATHS)));
    drain();
    expect_descriptor_list("all maxima, first acknowledgment", row, since, none);
    expect_single_update("all maxima, first acknowledgment", row, since, 1,
                         update_word(connection(row), start + 1, session, 0, 0, last >= model.effective_limit()));

    // acknowledge round 0 of paths 0, 1 and the odd paths, rounds 3 and 4 but round 3 of paths 3 and 7
    bitmap = '0;
    for (int offset = 1; offset <= last; offset++) begin
      int round;
      int path;
      round = (offset - 1) / PATHS;
      path = (offset - 1) % PATHS;
      if (offset >= 3 &&
          ((round == 0 && path % 2 == 1) || round == 1 || round == 4 || (round == 3 && path % 4 != 3)))
        bitmap[offset - 3] = 1'b1;
      if ((round == 0 && path >= 2 && path % 2 == 0) || (round == 2 && path % 2 == 0))
        second_list.push_back(descriptor_word(connection(row), start + 24'(offset), 3'(path), session));
      if (round == 2 && path % 2 == 1)
        third_list.push_back(descriptor_word(connection(row), start + 24'(offset), 3'(path), session));
    end
    since = edge_number;
    void'(send_ack(row, start + 3, start + 3, bitmap));
    drain();
    note($sformatf("second acknowledgment: %0d descriptors taken, %0d expected on the even paths",
                   descriptors_since(row, since), second_list.size()));
    expect_descriptor_list("all maxima, second acknowledgment", row, since, second_list);
    expect_single_update("all maxima, second acknowledgment", row, since, 1,
                         update_word(connection(row), start + 3, session, 0, 1, last - 2 >= model.effective_limit()));

    // lower the odd paths' distance and repeat the base with no SACK
    for (int path = 1; path < PATHS; path += 2) write_register(loss_distance_address(path), 2 * PATHS);
    since = edge_number;
    void'(send_ack(row, start + 3, start + 3, '0));
    drain();
    note($sformatf("third acknowledgment: %0d descriptors taken, %0d expected on the odd paths",
                   descriptors_since(row, since), third_list.size()));
    expect_descriptor_list("all maxima, third acknowledgment", row, since, third_list);
    expect_single_update("all maxima, third acknowledgment", row, since, 0, '0);

    // close the window
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
    set_loss_distances(8);
  endtask

  // random acknowledgments with reordering, holes and old cumulative PSNs
  task automatic case_random_sack_patterns(int first_row, int rows, int count, bit near_wrap);
    note($sformatf("random SACK patterns on rows %0d to %0d, %0d acknowledgments", first_row, first_row + rows - 1,
                   count));
    for (int row = first_row; row < first_row + rows; row++) begin
      bit [23:0] start;
      start = near_wrap ? 24'hFFFFFF - 24'(random_below(80)) : 24'(random_word());
      void'(open_row(row, start, 3'(random_below(PATHS))));
      for (int index = random_range(40, 126); index > 0; index--) void'(send_new(row, 3'(random_below(PATHS))));
    end
    settle();
    for (int index = 0; index < count; index++) begin
      int row;
      int span;
      int choice;
      bit [23:0] base_psn;
      bit [23:0] cumulative;
      bit [23:0] sack_base;
      bit [127:0] bitmap;
      row = first_row + random_below(rows);
      base_psn = model.base[row];
      span = model.in_flight(row);
      choice = random_below(100);
      if (choice < 55) cumulative = base_psn + 24'(random_below(span + 1) / ((random_below(3) == 0) ? 1 : 4));
      else if (choice < 75) cumulative = base_psn - 24'(random_range(1, 40));
      else if (choice < 95) cumulative = base_psn;
      else cumulative = 24'(random_word());
      sack_base = cumulative + 24'(random_range(-30, 40));
      choice = random_below(4);
      for (int position = 0; position < 128; position++) begin
        if (choice == 0) bitmap[position] = random_below(2);
        else if (choice == 1) bitmap[position] = random_below(8) != 0;
        else if (choice == 2) bitmap[position] = random_below(8) == 0;
        else bitmap[position] = position >= 10 && position < 10 + random_below(60);
      end
      void'(send_ack(row, cumulative, sack_base, bitmap));

      // more traffic on the row now and then
      choice = random_below(100);
      if (choice < 15 && span < 120) void'(send_burst(row, random_range(1, 8), 3'(random_below(PATHS))));
      else if (choice < 25 && span > 0)
        void'(retransmit(row, base_psn + 24'(random_below(span)), 3'(random_below(PATHS))));
      else if (choice < 28) begin
        void'(open_row(row, 24'(random_word()), 3'(random_below(PATHS))));
        void'(send_burst(row, random_range(20, 100), 3'(random_below(PATHS))));
      end
      if (ack_items.size() > 6) settle(0);
    end
    drain();
  endtask

  // full window: the next new packet overflows and closes the connection
  task automatic case_full_window(int row);
    bit [31:0] overflow_before;
    bit [31:0] closed_before;
    bit [31:0] dropped_before;
    bit [31:0] value;
    note($sformatf("full window and overflow, row %0d", row));
    void'(open_row(row, 5000, 0));
    void'(send_burst(row, 127, 0));
    settle();
    read_register(counter_address(OVERFLOW), overflow_before);
    read_register(counter_address(REJECT_CLOSED), closed_before);
    read_register(counter_address(ACK_DROPPED), dropped_before);
    void'(send_new(row, 0));
    void'(send_new(row, 0));
    void'(retransmit(row, 5001, 1));
    void'(send_ack(row, 5010, 5010, '0));
    settle();
    read_register(counter_address(OVERFLOW), value);
    if (value - overflow_before != 1) fail("full window: OVERFLOW did not count the refused packet");
    read_register(counter_address(REJECT_CLOSED), value);
    if (value - closed_before != 2) fail("full window: records on the closed connection not counted");
    read_register(counter_address(ACK_DROPPED), value);
    if (value - dropped_before != 1) fail("full window: acknowledgment on the closed connection not counted");
    void'(open_row(row, 9000, 1));
    void'(send_burst(row, 4, 1));
    void'(send_ack(row, 9005, 9005, '0));
    drain();
  endtask

  // base moves count for the in-flight check from the fifth edge on
  task automatic case_five_edge_rule(int row, int spacing, bit use_limit);
    int ack_id;
    int send_id;
    bit [23:0] start;
    bit [31:0] count_before;
    bit [31:0] count_after;
    int counted;
    note($sformatf("five-edge rule for %s, spacing %0d, row %0d", use_limit ? "OVER_LIMIT" : "OVERFLOW", spacing, row));
    start = 24'(40000 + 500 * row);
    void'(open_row(row, start, 0));
    void'(send_burst(row, use_limit ? 99 : 127, 0));
    settle();
    read_register(counter_address(use_limit ? OVER_LIMIT : OVERFLOW), count_before);
    ack_id = send_ack(row, start + 10, start + 10, '0);
    send_id = send_new(row, 0, ack_id, spacing);
    settle();
    expect_spacing("five-edge rule", ack_id, send_id, spacing);
    read_register(counter_address(use_limit ? OVER_LIMIT : OVERFLOW), count_after);
    counted = count_after - count_before;
    if (counted != (spacing < 5))
      fail($sformatf("five-edge rule: the record %0d edges after the base move %s counted", spacing,
                     counted ? "was" : "was not"));
    if (model.open[row]) void'(send_ack(row, model.next[row], model.next[row], '0));
    drain();
  endtask

  // records and acknowledgments on closed connections, malformed records
  task automatic case_closed_and_malformed(int row, int closed_row);
    note($sformatf("closed connection and malformed records, rows %0d and %0d", row, closed_row));
    void'(push_send(send_word(connection(closed_row), 77, 0)));
    void'(push_send(send_word(connection(closed_row), 77, 0, 1, 0)));
    void'(send_ack(closed_row, 77, 77, '1));
    void'(open_row(row, 600, 0));
    void'(send_burst(row, 5, 0));
    void'(push_send(send_word(connection(row), planned_next[row], 0, 0, 0, 1)));
    void'(push_send(send_word(connection(row), planned_next[row], 0, 1, 1, 0)));
    void'(push_send(send_word(connection(row), 600, 1, 1, 1, 1)));
    void'(push_send(send_word(connection(closed_row), 900, 0, 0, 1, 1)));
    void'(push_send(send_word(connection(closed_row), 901, 0)));
    if (PATHS < 8) void'(push_send(send_word(connection(row), planned_next[row], 3'(PATHS))));
    void'(push_send(send_word({3'(model.slice + 1), 7'(row)}, 600, 0, 0, 0, 1)));
    void'(push_send(send_word({3'(model.slice + 1), 7'(row)}, 600, 0, 0, 1)));
    void'(push_ack(ack_word({3'(model.slice + 1), 7'(row)}, 603, 603, '0)));
    void'(send_ack(row, 700, 600, '1));
    void'(send_ack(row, 600 - 129, 600, '1));

    // a new packet carries the wrong PSN, which the block ignores
    void'(push_send(send_word(connection(row), 5555, 2)));
    planned_next[row] = planned_next[row] + 1;
    void'(send_ack(row, 600, 600, sack_bits(600, 606, 606)));
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
  endtask

  // another slice number
  task automatic case_other_slice(int row);
    note("slice 5");
    write_register(ADDRESS_SLICE, 5);
    void'(open_row(row, 123456, path_of(4)));
    void'(send_burst(row, 20, path_of(4)));
    void'(push_send(send_word({3'd0, 7'(row)}, 1, 0, 0, 1)));
    void'(push_ack(ack_word({3'd0, 7'(row)}, 123460, 123460, '0)));
    void'(send_ack(row, 123457, 123457, sack_bits(123457, 123466, 123470)));
    void'(send_ack(row, 123477, 123477, '0));
    drain();
    foreach (descriptor_log[index])
      if (descriptor_log[index].word[6:0] == row && descriptor_log[index].word[9:7] != 5)
        fail("slice 5: a descriptor does not carry slice 5");
  endtask

  // outputs held for 500 cycles while acknowledgments declare losses on distinct connections
  task automatic case_stalled_outputs(int first_row, int rows, bit merging);
    int first_low;
    int accepted_before;
    int accepted_during;
    int since;
    note($sformatf("outputs stalled for 500 cycles, %0d connections, %s", rows,
                   merging ? "two acknowledgments each" : "one acknowledgment each"));
    for (int row = first_row; row < first_row + rows; row++) begin
      void'(open_row(row, 24'(70000 + 300 * row), upper_path(0)));
      void'(send_burst(row, 23, upper_path(0)));
    end
    settle();
    since = edge_number;
    rtx_hold = !merging;
    rtx_release_id = -1;
    wupd_hold = 1;
    wupd_release_id = -1;
    accepted_before = acks_accepted;
    for (int row = first_row; row < first_row + rows; row++) begin
      bit [23:0] start;
      start = 24'(70000 + 300 * row);
      void'(send_ack(row, start + 2, start + 2, sack_bits(start + 2, start + 6, start + 23)));
      if (merging) void'(send_ack(row, start + 8, start + 8, '0));
    end
    first_low = -1;
    for (int waited = 0; waited < 500; waited++) begin
      wait_edges(1);
      if (first_low < 0 && ack_items.size() > 0 && ack_ready !== 1'b1) first_low = edge_number - since;
    end
    accepted_during = acks_accepted - accepted_before;
    note($sformatf("%0d acknowledgments taken while stalled, ack_ready first low after %0d edges",
                   accepted_during, first_low));
    if (!merging && first_low < 0) fail("ack_ready never fell while both outputs were held");
    if (!merging && ack_ready === 1'b1 && ack_items.size() > 0) fail("ack_ready high at the end of the stall");
    rtx_hold = 0;
    wupd_hold = 0;
    drain();
    for (int row = first_row; row < first_row + rows; row++) void'(send_ack(row, model.next[row], model.next[row], '0));
    drain();
  endtask

  // a reopen keeps only the descriptor on offer
  task automatic case_reopen_discards_descriptors(int row, int other, int reopens);
    int since;
    int seen;
    int open_id;
    note($sformatf("reopen %0d times with descriptors queued, row %0d", reopens, row));
    void'(open_row(row, 700, upper_path(0)));
    void'(send_burst(row, 29, upper_path(0)));
    void'(open_row(other, 800, upper_path(0)));
    void'(send_burst(other, 29, upper_path(0)));
    settle();
    rtx_hold = 1;
    rtx_release_id = -1;
    void'(send_ack(row, 700, 700, sack_bits(700, 715, 729)));
    void'(send_ack(other, 800, 800, sack_bits(800, 810, 829)));
    wait_offer(1);
    since = edge_number;
    open_id = -1;
    for (int index = 0; index < reopens; index++) open_id = open_row(row, 700, upper_path(1), open_id, 1);
    wait_accepted(open_id);
    wait_edges(4);
    rtx_hold = 0;
    drain();
    seen = 0;
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since && descriptor_log[index].word[6:0] == row) seen++;
    if (seen != 1)
      fail($sformatf("reopen: %0d old descriptors of the row came out, expected only the one on offer", seen));
    void'(send_ack(row, 701, 701, '0));
    void'(send_ack(other, 830, 830, '0));
    drain();
  endtask

  // acknowledgments in flight when the open arrives
  task automatic case_acknowledgment_across_open(int row, int spacing);
    int ack_id;
    int open_id;
    int since;
    bit [23:0] start;
    bit [2:0] old_session;
    note($sformatf("acknowledgment %0d edges before an open, row %0d", spacing, row));
    start = 24'(90000 + 400 * row);
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, 29, upper_path(0)));
    settle();
    old_session = model.session[row];
    since = edge_number;
    ack_id = send_ack(row, start + 2, start + 2, sack_bits(start + 2, start + 15, start + 29), -1);
    if (spacing == 0) open_id = open_row(row, start + 1000, upper_path(1), -1);
    else open_id = open_row(row, start + 1000, upper_path(1), ack_id, spacing);
    void'(send_burst(row, 9, upper_path(1)));
    settle();
    expect_spacing("acknowledgment across open", ack_id, open_id, spacing);
    void'(send_ack(row, start + 1005, start + 1005, '0));
    drain();
    if (spacing <= 4)
      foreach (update_log[index])
        if (update_log[index].edge_number >= since && update_log[index].word[6:0] == row &&
            update_log[index].word[36:34] == old_session)
          fail("acknowledgment across open: the old session's update came out");
    void'(send_ack(row, start + 1010, start + 1010, '0));
    drain();
  endtask

  // opens and retransmission marks pile up while acknowledgments of other rows take every A1 slot
  task automatic case_pending_tables_full(int first_open_row, int first_busy_row);
    int low_before;
    note($sformatf("pending tables filled, rows %0d to %0d opened while rows %0d to %0d are acknowledged",
                   first_open_row, first_open_row + 11, first_busy_row, first_busy_row + 3));
    for (int index = 0; index < 4; index++) begin
      void'(open_row(first_busy_row + index, 24'(20000 + 1000 * index), upper_path(0)));
      void'(send_burst(first_busy_row + index, 30, upper_path(index)));
    end
    settle();
    low_before = send_ready_low + ack_ready_low;
    for (int cycle = 0; cycle < 80; cycle++) begin
      int row;
      row = first_busy_row + cycle % 4;
      void'(push_ack(ack_word(connection(row), model.base[row], model.base[row], '0), -1));
    end
    for (int index = 0; index < 12; index++) begin
      planned_next[first_open_row + index] = 24'(5001 + index);
      void'(push_send(send_word(connection(first_open_row + index), 24'(5000 + index), upper_path(0), 0, 1), -1));
    end
    for (int index = 0; index < 12; index++)
      void'(push_send(send_word(connection(first_open_row + index), 24'(5000 + index), upper_path(1), 1, 0), -1));
    settle();
    note($sformatf("%0d edges with send_ready or ack_ready low", send_ready_low + ack_ready_low - low_before));
    for (int index = 0; index < 12; index++)
      void'(send_ack(first_open_row + index, 24'(5001 + index), 24'(5001 + index), '0));
    for (int index = 0; index < 4; index++)
      void'(send_ack(first_busy_row + index, 24'(20031 + 1000 * index), 24'(20031 + 1000 * index), '0));
    drain();
  endtask

  // eight and more opens wrap the session number
  task automatic case_session_wrap(int row);
    word_t update;
    note($sformatf("session number wrap, row %0d", row));
    for (int index = 0; index < 10; index++) begin
      bit [2:0] expected;
      bit [23:0] start;
      start = 24'(random_word());
      expected = model.session[row] + 3'(1);
      void'(open_row(row, start, path_of(index)));
      void'(send_burst(row, 3, path_of(index)));
      void'(send_ack(row, start + 4, start + 4, '0));
      drain();
      update = last_update(row);
      if (update[36:34] != expected || update[33:10] != start + 4)
        fail($sformatf("session wrap: update carries session %0d, expected %0d", update[36:34], expected));
    end
  endtask

  // one path's maximum walks through the slots of one parity, one acknowledgment a cycle
  // A full window is sent on one path from slot 0. Acknowledgments for every other slot follow back to back, with the
  // cumulative PSN held at the base, so the slots between them stay unacknowledged. With loss distance 3 each
  // acknowledgment of slot k from 3 on declares exactly slot k - 3, and every descriptor must come the same number of
  // edges after its own acknowledgment. A limit or a maximum that is wrong at any slot moves a loss to a later
  // acknowledgment and shows as a late descriptor. Odd acknowledgments declare the even slots, and even ones, after
  // slot 0 is acknowledged cumulatively, the odd slots.
  task automatic case_loss_walk(int row, bit [2:0] path, bit odd_acks);
    bit [23:0] start;
    int ack_id[int];
    int since;
    int expected;
    int offset;
    int latency;
    note($sformatf("loss walk through the %s slots, row %0d, path %0d", odd_acks ? "even" : "odd", row, path));
    start = 24'h300000 + 24'(row) * 24'h1000;
    write_register(loss_distance_address(path), 3);
    void'(open_row(row, start, path));
    void'(send_burst(row, 127, path));
    settle();
    since = edge_number;
    if (!odd_acks) void'(send_ack(row, start + 1, start + 1, '0));
    for (int slot = odd_acks ? 1 : 2; slot < 128; slot += 2)
      ack_id[slot] = send_ack(row, odd_acks ? start : start + 1, start + 24'(slot), 128'd1);
    drain();
    expected = -1;
    foreach (descriptor_log[index]) begin
      if (descriptor_log[index].edge_number < since || descriptor_log[index].word[6:0] != row) continue;
      offset = int'(distance(descriptor_log[index].word[33:10], start));
      if (!ack_id.exists(offset + 3)) begin
        fail($sformatf("loss walk: descriptor for slot %0d, which no acknowledgment declares", offset));
        continue;
      end
      latency = descriptor_log[index].edge_number - accept_edge[ack_id[offset + 3]];
      if (expected < 0) expected = latency;
      if (latency != expected)
        fail($sformatf("loss walk: slot %0d declared %0d edges after its acknowledgment, the first %0d", offset,
                       latency, expected));
    end
    for (int slot = odd_acks ? 0 : 1; slot < 125; slot += 2)
      expect_descriptors("loss walk", row, start + 24'(slot), since, 1);
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
    write_register(loss_distance_address(path), 8);
  endtask

  // two neighbouring losses are the last of a vector, below a base slot where the window wraps
  task automatic case_adjacent_losses(int row, bit [23:0] start, int first_lost);
    int since;
    int last;
    bit [127:0] bitmap;
    note($sformatf("adjacent losses at slots %0d and %0d, base slot %0d, row %0d", 7'(start + first_lost),
                   7'(start + first_lost + 1), start[6:0], row));
    since = edge_number;
    last = first_lost + 9;
    void'(open_row(row, start, upper_path(0)));
    for (int offset = 1; offset <= last; offset++)
      void'(send_new(row, (offset == first_lost || offset == first_lost + 1 || offset == last) ? upper_path(1)
                                                                                                 : upper_path(0)));
    settle();
    bitmap = sack_bits(start, start, start + last) & ~sack_bits(start, start + first_lost, start + first_lost + 1);
    void'(send_ack(row, start, start, bitmap));
    drain();
    expect_descriptors("adjacent losses", row, start + first_lost, since, 1);
    expect_descriptors("adjacent losses", row, start + first_lost + 1, since, 1);
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
  endtask

  // a full window whose base packet is selectively acknowledged along with a later one on its path
  task automatic case_full_window_base_sack(int row, bit [23:0] start);
    int since;
    note($sformatf("full window with the base acknowledged, base slot %0d, row %0d", start[6:0], row));
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, 127, upper_path(0)));
    settle();
    since = edge_number;
    void'(send_ack(row, start, start, sack_bits(start, start, start) | sack_bits(start, start + 10, start + 10)));
    drain();
    expect_descriptors("full window base", row, start + 1, since, 1);
    expect_descriptors("full window base", row, start + 2, since, 1);
    expect_descriptors("full window base", row, start + 3, since, 0);
    void'(send_ack(row, start + 128, start + 128, '0));
    drain();
  endtask

  // one acknowledgment repeated a few edges later, which must not declare its losses again
  task automatic case_repeated_ack(int row, bit [23:0] start, int count, int first_lost, int second_lost,
                                   int spacing);
    int since;
    int first_id;
    int second_id;
    bit [127:0] bitmap;
    note($sformatf("acknowledgment repeated at spacing %0d, losses at slots %0d and %0d, row %0d", spacing,
                   7'(start + first_lost), 7'(start + second_lost), row));
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, count - 1, upper_path(0)));
    settle();
    since = edge_number;
    bitmap = sack_bits(start, start, start + count - 1) & ~sack_bits(start, start + first_lost, start + first_lost) &
             ~sack_bits(start, start + second_lost, start + second_lost);
    first_id = send_ack(row, start, start, bitmap);
    second_id = send_ack(row, start, start, bitmap, first_id, spacing);
    settle();
    expect_spacing("repeated acknowledgment", first_id, second_id, spacing);
    drain();
    expect_descriptors("repeated acknowledgment", row, start + first_lost, since, 1);
    expect_descriptors("repeated acknowledgment", row, start + second_lost, since, 1);
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
  endtask

  // fifty losses of one connection while the descriptor output is held, so every queue entry fills
  // No record of another connection is accepted while the queue is full.
  task automatic case_full_descriptor_queue(int row);
    int since;
    bit [23:0] start;
    note($sformatf("descriptor queue filled by one connection, row %0d", row));
    start = 24'(150000 + 300 * row);
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, 60, upper_path(0)));
    settle();
    since = edge_number;
    rtx_hold = 1;
    rtx_release_id = -1;
    void'(send_ack(row, start, start, sack_bits(start, start + 50, start + 60)));
    wait_edges(120);
    rtx_hold = 0;
    drain();
    for (int offset = 0; offset < 50; offset++) expect_descriptors("full queue", row, start + offset, since, 1);
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
  endtask

  // a reopen while the descriptor queue is full and the next descriptor of the row waits in the pick register
  task automatic case_reopen_with_full_queue(int row);
    int since;
    bit [23:0] start;
    note($sformatf("reopen with the descriptor queue full, row %0d", row));
    start = 24'(160000 + 300 * row);
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, 60, upper_path(0)));
    settle();
    rtx_hold = 1;
    rtx_release_id = -1;
    void'(send_ack(row, start, start, sack_bits(start, start + 50, start + 60)));
    wait_edges(80);
    since = edge_number;
    void'(open_row(row, start + 1000, upper_path(1), -1));
    settle(4);
    rtx_hold = 0;
    drain();
    if (descriptors_since(row, since) != 1)
      fail($sformatf("reopen with a full queue: %0d descriptors of the old session came out, expected the one on offer",
                     descriptors_since(row, since)));
    void'(send_ack(row, start + 1001, start + 1001, '0));
    drain();
  endtask

  // eight full windows lost while the descriptor output is held, so that the head and every stored vector of the
  // scanner hold one
  // A second call with the tags reversed stores the opposite tag bits at the same places, because seven stores bring
  // the write pointer back to where it started.
  task automatic case_stored_loss_vectors(int first_row, bit [6:0] first_slot, bit reversed);
    int since;
    bit [23:0] start;
    bit [127:0] bitmap;
    note($sformatf("eight full windows lost behind a held output, base slot %0d, tags %s, rows %0d to %0d",
                   first_slot, reversed ? "reversed" : "in order", first_row, first_row + 7));
    set_loss_distances(1);
    for (int index = 0; index < 8; index++) begin
      int row;
      row = first_row + index;
      start = {17'(24'h0B000 + 8 * first_slot + index), first_slot};
      for (int offset = 0; offset < 128; offset++) begin
        bit [2:0] path;
        path = reversed ? 3'(PATHS - 1) - path_of(offset + index) : path_of(offset + index);
        if (offset == 0) void'(open_row(row, start, path));
        else void'(send_new(row, path));
      end
    end
    settle();

    // SACK the last eight packets of each window, which cover every path, while the output is held
    since = edge_number;
    rtx_hold = 1;
    rtx_release_id = -1;
    bitmap = '0;
    for (int offset = 120; offset < 128; offset++) bitmap[offset] = 1'b1;
    for (int index = 0; index < 8; index++) begin
      start = {17'(24'h0B000 + 8 * first_slot + index), first_slot};
      void'(send_ack(first_row + index, start, start, bitmap));
    end
    wait_edges(200);
    rtx_hold = 0;
    drain();
    for (int index = 0; index < 8; index++) begin
      if (descriptors_since(first_row + index, since) != 120)
        fail($sformatf("stored loss vectors: row %0d gave %0d descriptors, expected 120", first_row + index,
                       descriptors_since(first_row + index, since)));
      void'(send_ack(first_row + index, planned_next[first_row + index], planned_next[first_row + index], '0));
    end
    drain();
    set_loss_distances(8);
  endtask

  // the second of two paths (1 unless told) drops a stretch of packets while every arrival is acknowledged in its own
  // cycle
  // With loss distance 3, the acknowledgment of the first packet on that path after the stretch declares every dropped
  // packet but the last (stretch - 1 of them), and the one two cycles later declares the last. The scanner picks one
  // descriptor a cycle from the edge at which a vector arrives, so stretch - 3 still wait when the second loss is at
  // A5. A stretch of 10 leaves 7, the most that the credit must pass. A stretch of 11 leaves 8, and the plain credit
  // then fails in that cycle alone: in the next one ack_ready is already low, which the credit counts, and from the
  // one after that at most 7 wait. ack_ready is then low for exactly one cycle.
  task automatic case_loss_backlog(int row, int stretch, int stall_cycles, int first_path = 0);
    bit [23:0] start;
    bit [127:0] received;
    int first_dropped;
    int last_offset;
    int cumulative;
    int since;
    int first_id;
    int last_id;
    int acks;
    int low_before;
    int low;
    int seen;
    bit [23:0] previous;
    word_t update;
    note($sformatf("%0d losses in a row on path %0d under back-to-back acknowledgments, row %0d", stretch,
                   path_of(first_path + 1), row));
    start = 24'(400000 + 1000 * row);
    first_dropped = 15;
    last_offset = first_dropped + 2 * stretch + 24;
    write_register(loss_distance_address(path_of(first_path)), 3);
    write_register(loss_distance_address(path_of(first_path + 1)), 3);

    // send even offsets on the first path and odd ones on the next
    void'(open_row(row, start, path_of(first_path)));
    for (int offset = 1; offset <= last_offset; offset++) void'(send_new(row, path_of(first_path + offset % 2)));
    settle();

    // acknowledge every arrival, with the odd offsets of the stretch lost
    rtx_hold = 0;
    wupd_hold = 0;
    rtx_ready_per_mille = 1000;
    wupd_ready_per_mille = 1000;
    since = edge_number;
    received = '0;
    cumulative = 0;
    first_id = -1;
    acks = 0;
    for (int offset = 0; offset <= last_offset; offset++) begin
      if (offset % 2 == 1 && offset >= first_dropped && offset < first_dropped + 2 * stretch) continue;
      received[offset] = 1;
      while (received[cumulative]) cumulative++;
      last_id = send_ack(row, start + 24'(cumulative), start + 24'(cumulative), received >> cumulative);
      if (first_id < 0) first_id = last_id;
      acks++;
    end

    // count the cycles in which ack_ready was low until the last handshake
    low_before = ack_ready_low;
    wait_accepted(first_id);
    wait_accepted(last_id);
    low = ack_ready_low - low_before;
    note($sformatf("%0d acknowledgments in %0d cycles, ack_ready low in %0d", acks,
                   accept_edge[last_id] - accept_edge[first_id] + 1, low));
    if (stall_cycles == 0 && low != 0)
      fail($sformatf("loss backlog: ack_ready low in %0d cycles with %0d losses in a row", low, stretch));
    if (stall_cycles > 0 && (low < 1 || low > stall_cycles))
      fail($sformatf("loss backlog: ack_ready low in %0d cycles with %0d losses in a row, expected 1 to %0d", low,
                     stretch, stall_cycles));
    drain();

    // every dropped packet once, oldest first
    for (int offset = first_dropped; offset < first_dropped + 2 * stretch; offset += 2)
      expect_descriptors("loss backlog", row, start + 24'(offset), since, 1);
    seen = 0;
    foreach (descriptor_log[index]) begin
      if (descriptor_log[index].edge_number < since || descriptor_log[index].word[6:0] != row) continue;
      if (seen > 0 && (distance(descriptor_log[index].word[33:10], previous) == 0 ||
                       distance(descriptor_log[index].word[33:10], previous) >= 128))
        fail("loss backlog: descriptors out of PSN order");
      previous = descriptor_log[index].word[33:10];
      seen++;
    end
    if (seen != stretch) fail($sformatf("loss backlog: %0d descriptors, expected %0d", seen, stretch));

    // close the window
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
    update = last_update(row);
    if (update[33:10] != planned_next[row] || !update[37]) fail("loss backlog: the last window update is not empty");
    write_register(loss_distance_address(path_of(first_path)), 8);
    write_register(loss_distance_address(path_of(first_path + 1)), 8);
  endtask

  // packets sprayed over four paths, a stretch of them dropped, and one acknowledgment that covers the next packet of
  // every path
  // With loss distance 3, that acknowledgment declares the whole stretch of 4 * per_path packets in one vector. One
  // more packet is dropped after it, on path 4 + spacing % 4, and the acknowledgment that declares it comes spacing
  // cycles after the first. The vector loses one descriptor a cycle from its arrival, so the later loss joins
  // at a backlog of 4 * per_path - spacing: 7 is the edge of the credit, and 8 gives one cycle of ack_ready low.
  task automatic case_multipath_backlog(int row, int per_path, int spacing, int stall_cycles);
    bit [23:0] start;
    bit [127:0] received;
    int first_dropped;
    int first_after;
    int late_dropped;
    int last_offset;
    int cumulative;
    int since;
    int first_id;
    int last_id;
    int acks;
    int low_before;
    int low;
    int seen;
    bit [23:0] previous;
    word_t update;
    note($sformatf("%0d losses over paths %0d to %0d in one acknowledgment, one more %0d cycles later, row %0d",
                   4 * per_path, path_of(4), path_of(7), spacing, row));
    start = 24'(500000 + 1000 * row);
    first_dropped = 16;
    first_after = first_dropped + 4 * per_path;
    late_dropped = first_after + spacing;
    last_offset = late_dropped + 24;
    for (int path = 4; path < 8; path++) write_register(loss_distance_address(path_of(path)), 3);

    // send offset o on path 4 + o % 4
    void'(open_row(row, start, path_of(4)));
    for (int offset = 1; offset <= last_offset; offset++) void'(send_new(row, path_of(4 + offset % 4)));
    settle();

    // acknowledge every arrival, the four after the stretch together
    rtx_hold = 0;
    wupd_hold = 0;
    rtx_ready_per_mille = 1000;
    wupd_ready_per_mille = 1000;
    since = edge_number;
    received = '0;
    cumulative = 0;
    first_id = -1;
    acks = 0;
    for (int offset = 0; offset <= last_offset; offset++) begin
      if ((offset >= first_dropped && offset < first_after) || offset == late_dropped) continue;
      received[offset] = 1;
      while (received[cumulative]) cumulative++;
      if (offset >= first_after && offset < first_after + 3) continue;
      last_id = send_ack(row, start + 24'(cumulative), start + 24'(cumulative), received >> cumulative);
      if (first_id < 0) first_id = last_id;
      acks++;
    end

    // count the cycles in which ack_ready was low until the last handshake
    low_before = ack_ready_low;
    wait_accepted(first_id);
    wait_accepted(last_id);
    low = ack_ready_low - low_before;
    note($sformatf("%0d acknowledgments in %0d cycles, ack_ready low in %0d", acks,
                   accept_edge[last_id] - accept_edge[first_id] + 1, low));
    if (stall_cycles == 0 && low != 0)
      fail($sformatf("multipath backlog: ack_ready low in %0d cycles at spacing %0d", low, spacing));
    if (stall_cycles > 0 && (low < 1 || low > stall_cycles))
      fail($sformatf("multipath backlog: ack_ready low in %0d cycles at spacing %0d, expected 1 to %0d", low, spacing,
                     stall_cycles));
    drain();

    // every dropped packet once, oldest first
    for (int offset = first_dropped; offset < first_after; offset++)
      expect_descriptors("multipath backlog", row, start + 24'(offset), since, 1);
    expect_descriptors("multipath backlog", row, start + 24'(late_dropped), since, 1);
    seen = 0;
    foreach (descriptor_log[index]) begin
      if (descriptor_log[index].edge_number < since || descriptor_log[index].word[6:0] != row) continue;
      if (seen > 0 && (distance(descriptor_log[index].word[33:10], previous) == 0 ||
                       distance(descriptor_log[index].word[33:10], previous) >= 128))
        fail("multipath backlog: descriptors out of PSN order");
      previous = descriptor_log[index].word[33:10];
      seen++;
    end
    if (seen != 4 * per_path + 1)
      fail($sformatf("multipath backlog: %0d descriptors, expected %0d", seen, 4 * per_path + 1));

    // close the window
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
    update = last_update(row);
    if (update[33:10] != planned_next[row] || !update[37])
      fail("multipath backlog: the last window update is not empty");
    for (int path = 4; path < 8; path++) write_register(loss_distance_address(path_of(path)), 8);
  endtask

  // rebuild the scanner backlog from the ports and check that it passed the range of its count
  // A loss vector joins six edges after its acknowledgment's handshake and adds the losses that the acknowledgment
  // declares, unless an open of its row is accepted one to five edges after the handshake and cancels the operation
  // first. A cancelled vector that has joined stays in the count. With rtx_ready high and the descriptor queue
  // empty, a descriptor taken at edge t was picked at edge t - 2, as the latency of 8 cycles implies. The count
  // must pass 2,048 + 7 and come back down to 2,048 while the head still has descriptors to pick, with small
  // vectors waiting at the port at an edge between, or the case has not met the condition that it is written for.
  task automatic check_cancelled_backlog_count(int since, int head_done, int ack_ids[$], int reopen_ids[int],
                                               int small_ids[$]);
    localparam int RANGE = 2048;
    int head_last_pick;
    int delta[];
    int level;
    int peak;
    int peak_edge;
    int band_first;
    int band_last;
    int band_edges;
    int waiting_edges;
    bit came_down;
    if (head_done < 0) begin
      fail("cancelled backlog: the head's last descriptor was never taken, so the backlog cannot be rebuilt");
      return;
    end
    head_last_pick = head_done - 2;

    // add each vector at its join and take off each pick
    delta = new[head_done - since + 1];
    foreach (ack_ids[index]) begin
      int id;
      int join_edge;
      id = ack_ids[index];
      if (!accepted(id)) continue;
      if (reopen_ids.exists(id) && accepted(reopen_ids[id]) && accept_edge[reopen_ids[id]] > accept_edge[id] &&
          accept_edge[reopen_ids[id]] <= accept_edge[id] + 5)
        continue;
      join_edge = accept_edge[id] + 6;
      if (join_edge <= head_done) delta[join_edge - since] += declared_losses[id];
    end
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since + 2 && descriptor_log[index].edge_number <= head_done + 2)
        delta[descriptor_log[index].edge_number - 2 - since]--;

    // follow the count while the head has descriptors left after the edge
    level = 0;
    peak = 0;
    peak_edge = -1;
    band_first = -1;
    band_last = -1;
    band_edges = 0;
    waiting_edges = 0;
    came_down = 0;
    for (int edge_index = since; edge_index < head_last_pick; edge_index++) begin
      bit waiting;
      level += delta[edge_index - since];
      if (level < 0) begin
        fail($sformatf("cancelled backlog: the backlog rebuilt from the ports falls to %0d at edge %0d", level,
                       edge_index));
        return;
      end
      if (level > peak) begin
        peak = level;
        peak_edge = edge_index;
      end
      if (peak <= RANGE + 7) continue;
      if (level <= RANGE) came_down = 1;
      if (level < RANGE || level > RANGE + 7) continue;
      if (band_first < 0) band_first = edge_index;
      band_last = edge_index;
      band_edges++;
      waiting = 0;
      foreach (small_ids[index])
        if (offer_edge.exists(small_ids[index]) && offer_edge[small_ids[index]] <= edge_index &&
            (!accepted(small_ids[index]) || accept_edge[small_ids[index]] >= edge_index))
          waiting = 1;
      if (waiting) waiting_edges++;
    end
    note($sformatf("backlog rebuilt from the ports: peak %0d at edge %0d, %0d to %0d at %0d edges from %0d to %0d %s",
                   peak, peak_edge, RANGE, RANGE + 7, band_edges, band_first, band_last, "with the head live"));
    note($sformatf("a small acknowledgment on offer at %0d of those edges", waiting_edges));
    if (peak <= RANGE + 7)
      fail($sformatf("cancelled backlog: the backlog rebuilt from the ports peaked at %0d, not past %0d", peak,
                     RANGE + 7));
    else if (!came_down)
      fail($sformatf("cancelled backlog: the backlog rebuilt from the ports did not come back down to %0d %s", RANGE,
                     "while the head had descriptors left"));
    else if (waiting_edges == 0)
      fail($sformatf("cancelled backlog: no small acknowledgment waited while the backlog was %0d to %0d %s", RANGE,
                     RANGE + 7, "with the head live"));
  endtask

  // long loss vectors cancelled by opens while one live vector is scanned, past the range of the backlog count
  // The backlog takes off only the descriptors that are picked, so every cancelled vector stays in it until the
  // buffer empties. The head's 120 descriptors, the cancelled ones and one for each small vector behind the head run
  // the count past 2,048 and then, one pick a cycle, down through 2,048 + 7 to 2,048 while the head still has about 50
  // descriptors to pick and seven small vectors fill the buffer behind it. A count that wrapped would read short
  // there and pass the acknowledgments still waiting, whose vectors would find no free entry.
  task automatic case_cancelled_backlog(int first_row, int cancelled, int small_rows, int reopen_gap);
    int longest;
    int long_sizes[$];
    int lost[ROWS];
    bit [23:0] start[ROWS];
    bit [2:0] path[ROWS];
    int last_row;
    int first_small;
    int head_row;
    int since;
    int ack_id;
    int small_ids[$];
    int ack_ids[$];
    int reopen_ids[int];
    int low_before;
    int low;
    int beside_head;
    int head_done;
    note($sformatf("%0d descriptors cancelled behind a live vector, rows %0d on", cancelled, first_row));

    // split the cancelled descriptors into vectors as long as a window allows
    head_row = first_row;
    longest = 128;
    for (int path = 4; path < 8; path++)
      if (128 - model.loss_distance[path_of(path)] < longest) longest = 128 - model.loss_distance[path_of(path)];
    for (int left = cancelled; left > 0; left -= longest) long_sizes.push_back((left < longest) ? left : longest);
    first_small = first_row + 1 + long_sizes.size();
    last_row = first_small + small_rows - 1;

    // fill each window so that a SACK of its last packet declares the wanted number of losses
    for (int row = first_row; row <= last_row; row++) begin
      path[row] = path_of(4 + row % 4);
      if (row == head_row) lost[row] = longest;
      else if (row < first_small) lost[row] = long_sizes[row - first_row - 1];
      else lost[row] = 1;
      start[row] = 24'(600000 + 1000 * row);
      void'(open_row(row, start[row], path[row]));
      void'(send_burst(row, lost[row] + model.loss_distance[path[row]] - 1, path[row]));
    end
    settle();

    // acknowledge the head, then each long vector and open its row again once the vector has joined the buffer
    rtx_hold = 0;
    wupd_hold = 0;
    rtx_ready_per_mille = 1000;
    wupd_ready_per_mille = 1000;
    since = edge_number;
    for (int row = first_row; row <= last_row; row++) begin
      bit [23:0] last;
      last = planned_next[row] - 1;
      ack_id = send_ack(row, start[row], start[row], sack_bits(start[row], last, last), -1);
      ack_ids.push_back(ack_id);
      if (row != head_row && row < first_small)
        reopen_ids[ack_id] = open_row(row, start[row] + 500, path[row], ack_id, reopen_gap);
      if (row >= first_small) small_ids.push_back(ack_id);
    end

    // count the small vectors that joined the buffer beside the head
    // A vector joins six edges after its handshake. With both outputs ready the descriptor queue stays empty, and the
    // head keeps its entry until its last pick, two edges before its last descriptor is taken. A small vector
    // accepted 12 edges or more before that has shared the buffer of eight vectors with the head, so at most seven can.
    low_before = ack_ready_low;
    head_done = -1;
    for (int waited = 0; waited < 2000 && (head_done < 0 || !accepted(small_ids[small_ids.size() - 1])); waited++) begin
      wait_edges(1);
      if (head_done < 0 && descriptors_seen(head_row, start[head_row] + 24'(lost[head_row] - 1), since) > 0)
        head_done = edge_number;
    end
    low = ack_ready_low - low_before;
    beside_head = 0;
    foreach (small_ids[index])
      if (accepted(small_ids[index]) && head_done >= 0 && accept_edge[small_ids[index]] <= head_done - 12)
        beside_head++;
    note($sformatf("head done at edge %0d, %0d of %0d small vectors accepted beside it, ack_ready low in %0d cycles",
                   head_done, beside_head, small_rows, low));
    if (beside_head > 7)
      fail($sformatf("cancelled backlog: %0d small vectors accepted while the head held its entry, room for 7",
                     beside_head));
    drain();
    check_cancelled_backlog_count(since, head_done, ack_ids, reopen_ids, small_ids);

    // every live descriptor once, none of a cancelled vector
    for (int offset = 0; offset < lost[head_row]; offset++)
      expect_descriptors("cancelled backlog", head_row, start[head_row] + 24'(offset), since, 1);
    for (int row = first_small; row <= last_row; row++)
      expect_descriptors("cancelled backlog", row, start[row], since, 1);
    foreach (descriptor_log[index])
      if (descriptor_log[index].edge_number >= since && descriptor_log[index].word[6:0] > head_row &&
          descriptor_log[index].word[6:0] < first_small)
        fail({"cancelled backlog: cancelled ", describe_descriptor(descriptor_log[index].word)});

    // close the windows
    for (int row = first_row; row <= last_row; row++) void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
  endtask

  // a new packet and the acknowledgment that covers it, accepted at one edge
  // The older packets use a path whose tag differs from the new one in one bit, so that a stale copy of that bit can
  // move the maximum onto them.
  task automatic case_tag_forward(int row, bit [6:0] slot, bit [2:0] path, bit [2:0] older);
    int since;
    int send_id;
    int ack_id;
    bit [23:0] target;
    bit [23:0] start;
    note($sformatf("tag of path %0d at slot %0d forwarded to an acknowledgment of its edge, older path %0d, row %0d",
                   path, slot, older, row));
    target = {17'(20 + row), slot};
    start = target - 20;
    void'(open_row(row, start, older));
    void'(send_burst(row, 19, older));
    settle();
    since = edge_number;
    send_id = send_new(row, path, -1);
    ack_id = send_ack(row, start, start, sack_bits(start, target, target), -1);
    settle();
    expect_spacing("tag forward", send_id, ack_id, 0);
    drain();
    for (int offset = 0; offset < 20; offset++) expect_descriptors("tag forward", row, start + offset, since, 0);
    void'(send_ack(row, target + 1, target + 1, '0));
    drain();
  endtask

  // two paths whose tags differ in one bit, each acknowledged in turn beyond the other's packets
  task automatic case_paths_one_tag_bit_apart(int row, bit [2:0] first_path, bit [2:0] second_path);
    int since;
    bit [23:0] start;
    note($sformatf("paths %0d and %0d on one connection, row %0d", first_path, second_path, row));
    start = 24'(500000 + 1000 * row);
    since = edge_number;

    // send ten packets of the second path between the open and thirty of the first
    void'(open_row(row, start, first_path));
    void'(send_burst(row, 10, second_path));
    void'(send_burst(row, 30, first_path));
    settle();

    // acknowledge the first path to its end, which declares only its own open packet lost
    void'(send_ack(row, start, start, sack_bits(start, start + 11, start + 40)));
    drain();
    expect_descriptors("paths one tag bit apart", row, start, since, 1);
    for (int offset = 1; offset <= 10; offset++)
      expect_descriptors("paths one tag bit apart", row, start + offset, since, 0);

    // acknowledge the last of ten more on the second path, which declares its packets 8 and more below it
    void'(send_burst(row, 10, second_path));
    settle();
    void'(send_ack(row, start, start, sack_bits(start, start + 50, start + 50)));
    drain();
    for (int offset = 1; offset <= 10; offset++)
      expect_descriptors("paths one tag bit apart", row, start + offset, since, 1);
    expect_descriptors("paths one tag bit apart", row, start + 42, since, 1);
    expect_descriptors("paths one tag bit apart", row, start + 43, since, 0);
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
  endtask

  // every path's own loss distance, first against the maxima of one acknowledgment and then against the stored ones
  // Path p sends every PATHS-th packet, and only its last packet is SACKed. A distance of PATHS * m declares the
  // packets m or more steps below that one, and PATHS * m + 1 those m + 1 or more steps below, so each path loses
  // its own number of packets.
  task automatic case_loss_distance_each_path(int row);
    int since;
    int steps;
    int expected;
    bit [23:0] start;
    bit [127:0] bitmap;
    note($sformatf("each path's own loss distance, %0d paths, row %0d", PATHS, row));
    start = 24'(600000 + 1000 * row);
    steps = PATHS + 3;

    // write a distance that reaches PATHS + 1 - p steps down, and read each back
    for (int path = 0; path < PATHS; path++)
      write_register(loss_distance_address(path), PATHS * (PATHS + 1 - path - path % 2) + path % 2);
    for (int path = 0; path < PATHS; path++) check_register(loss_distance_address(path));

    // the address after the last distance is unmapped
    check_register(loss_distance_address(PATHS));
    write_register(loss_distance_address(PATHS), 32'h0000_0001);
    for (int path = 0; path < PATHS; path++) check_register(loss_distance_address(path));

    // send the paths in turn and SACK the last packet of each
    void'(open_row(row, start, 0));
    for (int offset = 1; offset < PATHS * steps; offset++) void'(send_new(row, path_of(offset)));
    settle();
    since = edge_number;
    bitmap = sack_bits(start, start + PATHS * (steps - 1), start + PATHS * steps - 1);
    void'(send_ack(row, start, start, bitmap));
    drain();
    expected = 0;
    for (int path = 0; path < PATHS; path++) expected += 2 + path;
    if (descriptors_since(row, since) != expected)
      fail($sformatf("loss distance of each path: %0d descriptors, expected %0d", descriptors_since(row, since),
                     expected));

    // move the base one step and reach one step further, with no SACK, so that only the stored maxima declare
    for (int path = 0; path < PATHS; path++)
      write_register(loss_distance_address(path),
                     (PATHS - path - path % 2 == 0) ? 0 : PATHS * (PATHS - path - path % 2) + path % 2);
    since = edge_number;
    void'(send_ack(row, start + PATHS, start + PATHS, '0));
    drain();
    if (descriptors_since(row, since) != PATHS)
      fail($sformatf("loss distance of each path: %0d descriptors from the stored maxima, expected %0d",
                     descriptors_since(row, since), PATHS));
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
    set_loss_distances(8);
  endtask

  // the last response stays on reg_rdata and reg_err between accesses, and a register reset clears it
  task automatic case_response_held_between_accesses();
    bit [31:0] value;
    note("response held between accesses, then cleared by a register reset");
    read_register(ADDRESS_WINDOW_LIMIT, value);
    repeat (6) begin
      @(posedge reg_clk);
      #(reg_period / 10.0);
      if (reg_ack !== 1'b0 || reg_rdata !== value || reg_err !== 1'b0)
        fail($sformatf("idle response changed: reg_ack %b reg_rdata 0x%08h reg_err %b, last read 0x%08h",
                       reg_ack, reg_rdata, reg_err, value));
    end
    check_register(16'h0040);
    repeat (4) begin
      @(posedge reg_clk);
      #(reg_period / 10.0);
      if (reg_rdata !== 32'h0 || reg_err !== 1'b1)
        fail($sformatf("idle response after an unmapped read: reg_rdata 0x%08h reg_err %b", reg_rdata, reg_err));
    end
    read_register(ADDRESS_WINDOW_LIMIT, value);
    @(posedge reg_clk);
    #(reg_period * 0.3);
    pulse_reg_reset(4 * reg_period);
    register_abort = 0;
    repeat (6) begin
      @(posedge reg_clk);
      #(reg_period / 10.0);
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_err !== 1'b0)
        fail($sformatf("response after a register reset: reg_ack %b reg_rdata 0x%08h reg_err %b",
                       reg_ack, reg_rdata, reg_err));
    end
  endtask

  // accesses raised in each of the first four reg_clk cycles after a register reset ends
  task automatic case_access_after_register_reset();
    for (int delay = 0; delay < 4; delay++) begin
      note($sformatf("register reset, then a read raised %0d reg_clk cycles after it ends", delay));
      @(posedge reg_clk);
      #(reg_period * 0.3);
      pulse_reg_reset(4 * reg_period);
      repeat (delay) @(posedge reg_clk);
      check_register(loss_distance_address(delay % PATHS));
    end
  endtask

  // a read cut by a register reset whose request stays high afterwards gets no response until it falls
  task automatic case_request_held_across_register_reset();
    int rises;
    note("register reset during a read whose request stays high after it");
    @(posedge reg_clk);
    #(reg_period / 10.0);
    register_busy = 1;
    register_rises = 0;
    reg_we = 0;
    reg_addr = loss_distance_address(0);
    reg_req = 1;
    #(reg_period / 5.0);
    pulse_reg_reset(4 * reg_period);
    repeat (12) @(posedge reg_clk);
    rises = register_rises;
    reg_req = 0;
    register_busy = 0;
    if (rises != 0) fail($sformatf("reg_ack rose %0d times for a request held high across the register reset", rises));
    repeat (2) @(posedge reg_clk);
    check_register(loss_distance_address(0));
  endtask

  // a new packet that overflows the window and an acknowledgment of the same connection at one edge
  task automatic case_overflow_with_ack(int row);
    int since;
    int send_id;
    int ack_id;
    bit [23:0] start;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    note($sformatf("overflow and acknowledgment at one edge, row %0d", row));
    start = 24'(60000 + 500 * row);
    void'(open_row(row, start, 0));
    void'(send_burst(row, 127, 0));
    settle();
    read_register(counter_address(ACK_DROPPED), dropped_before);
    since = edge_number;
    send_id = send_new(row, 0, -1);
    ack_id = send_ack(row, start + 10, start + 10, sack_bits(start + 10, start + 20, start + 40), -1);
    settle();
    expect_spacing("overflow with acknowledgment", send_id, ack_id, 0);
    read_register(counter_address(ACK_DROPPED), dropped_after);
    if (dropped_after - dropped_before != 1)
      fail($sformatf("overflow with acknowledgment: ACK_DROPPED rose by %0d, expected 1",
                     dropped_after - dropped_before));
    drain();
    if (updates_seen(row, since) != 0) fail("overflow with acknowledgment: the closed connection produced an update");
    void'(open_row(row, start + 1000, 1));
    void'(send_burst(row, 3, 1));
    void'(send_ack(row, start + 1004, start + 1004, '0));
    drain();
  endtask

  // eight retransmission marks fill their table while acknowledgments of other rows take every issue slot
  task automatic case_pending_mark_entries(int row, int first_busy_row);
    int since;
    int send_id;
    bit [23:0] start;
    note($sformatf("eight pending retransmission marks, row %0d", row));
    start = 24'hA5A500;
    for (int index = 0; index < 4; index++) begin
      void'(open_row(first_busy_row + index, 24'(30000 + 1000 * index), upper_path(0)));
      void'(send_burst(first_busy_row + index, 10, upper_path(index)));
    end
    void'(open_row(row, start, upper_path(0)));
    void'(send_burst(row, 40, upper_path(0)));
    settle();
    since = edge_number;
    for (int cycle = 0; cycle < 40; cycle++) begin
      int busy_row;
      busy_row = first_busy_row + cycle % 4;
      void'(push_ack(ack_word(connection(busy_row), model.base[busy_row], model.base[busy_row], '0), -1));
    end
    for (int index = 0; index < 8; index++) void'(retransmit(row, start + 4 + 24'(index), upper_path(0), -1));
    settle();

    // the full table must drain through idle issue slots, with no acknowledgment of its row
    send_id = send_new(first_busy_row, upper_path(0), -1);
    wait_accepted(send_id, 100);
    void'(send_ack(row, start + 4, start + 4, sack_bits(start + 4, start + 12, start + 40)));
    drain();
    for (int index = 0; index < 8; index++)
      expect_descriptors("pending marks", row, start + 4 + 24'(index), since, 0);
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    for (int index = 0; index < 4; index++)
      void'(send_ack(first_busy_row + index, planned_next[first_busy_row + index],
                     planned_next[first_busy_row + index], '0));
    drain();
  endtask

  // every connection opened and moved twice, acknowledged in rising and then in falling row order
  // Each row then sees the base moves of other rows between its own records and its acknowledgment.
  task automatic case_every_row();
    int since;
    note("every connection opened and its base moved twice");
    since = edge_number;
    for (int row = 0; row < ROWS; row++) begin
      void'(open_row(row, 24'(4099 * row + 77), path_of(row)));
      void'(send_burst(row, 2, path_of(row + 1)));
    end
    for (int row = 0; row < ROWS; row++) void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
    for (int row = ROWS - 1; row >= 0; row--) void'(send_new(row, path_of(row + 2)));
    for (int row = ROWS - 1; row >= 0; row--) void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
    for (int row = 0; row < ROWS; row++)
      if (updates_seen(row, since) != 2) fail($sformatf("every row: row %0d gave %0d window updates, expected 2", row,
                                                        updates_seen(row, since)));
  endtask

  // an acknowledgment of the open packet accepted at the open's edge, then another after the pipeline has emptied
  // The stages ahead of the second still hold the registers of the first, which must not be taken for a copy in flight.
  task automatic case_acknowledgment_with_open(int row);
    int open_id;
    int ack_id;
    int since;
    bit [23:0] start;
    word_t update;
    note($sformatf("acknowledgment of the open packet at the open's edge, then one after an idle pipeline, row %0d",
                   row));
    start = 24'(300000 + 1000 * row);
    open_id = open_row(row, start, upper_path(0), -1);
    ack_id = send_ack(row, start + 1, start + 1, '0, -1);
    settle();
    expect_spacing("acknowledgment with open", open_id, ack_id, 0);

    // send ten more and acknowledge them all
    void'(send_burst(row, 10, upper_path(1)));
    settle();
    since = edge_number;
    void'(send_ack(row, planned_next[row], planned_next[row], '0));
    drain();
    update = last_update(row);
    if (updates_seen(row, since) != 1 || update[33:10] != planned_next[row])
      fail($sformatf("acknowledgment with open: %0d window updates, last base %0d, expected one to %0d",
                     updates_seen(row, since), update[33:10], planned_next[row]));
  endtask

  // runs

  task automatic run_workload();
    int window_start;
    int sends_before;
    int acks_before;
    int send_low_before;
    int ack_low_before;
    int window;
    note("phase: loss distance 3 on every path");
    for (int path = 0; path < PATHS; path++) write_register(loss_distance_address(path), 3);
    engine.first_row = 0;
    engine.row_count = 64;
    engine.active_target = 8;
    engine.open_interval = 64;
    engine.path_count = PATHS;
    engine.loss_per_mille = 20;
    engine.window_cap = 100;
    note("phase: traffic starts, eight connections, opens every 64 cycles");
    start_engine();
    wait_edges(300);
    note("phase: measured window of 3000 cycles");
    window_start = edge_number;
    sends_before = sends_accepted;
    acks_before = acks_accepted;
    send_low_before = send_ready_low;
    ack_low_before = ack_ready_low;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_edges(3000);
    window = edge_number - window_start;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE ack_per_cycle %0.3f", real'(acks_accepted - acks_before) / window);
    $display("FIGURE send_per_cycle %0.3f", real'(sends_accepted - sends_before) / window);
    if (send_ready_low != send_low_before)
      fail($sformatf("send_ready low in %0d cycles", send_ready_low - send_low_before));
    if (ack_ready_low != ack_low_before) fail($sformatf("ack_ready low in %0d cycles", ack_ready_low - ack_low_before));
    note($sformatf("%0d opens, %0d new packets, %0d retransmissions, %0d dropped on the network", engine.opens,
                   engine.new_packets, engine.retransmissions, engine.dropped));
    if (engine.retransmissions == 0) fail("the workload had no retransmission");
    note("phase: drain");
    stop_engine();
  endtask

  task automatic run_same_conn();
    int window_start;
    int acks_before;
    int sends_before;
    int low_before;
    int retransmissions_before;
    note("phase: one connection on two paths, loss distance 3");
    for (int path = 0; path < 2; path++) write_register(loss_distance_address(path), 3);
    engine.first_row = 77;
    engine.row_count = 1;
    engine.active_target = 1;
    engine.path_count = 2;
    engine.path_delay[0] = 6;
    engine.path_delay[1] = 10;
    engine.loss_per_mille = 30;
    engine.window_cap = 110;
    engine.timer_edges = 300;
    start_engine();
    wait_edges(100);
    note("phase: measured window of 1200 cycles");
    window_start = edge_number;
    acks_before = acks_accepted;
    sends_before = sends_accepted;
    low_before = ack_ready_low;
    retransmissions_before = engine.retransmissions;
    wait_edges(1200);
    $display("FIGURE same_conn_ack_per_cycle %0.3f", real'(acks_accepted - acks_before) / (edge_number - window_start));
    $display("FIGURE same_conn_send_per_cycle %0.3f",
             real'(sends_accepted - sends_before) / (edge_number - window_start));
    if (ack_ready_low != low_before) fail($sformatf("ack_ready low in %0d cycles", ack_ready_low - low_before));
    if (engine.retransmissions == retransmissions_before) fail("no retransmission in the measured window");
    note($sformatf("%0d retransmissions, %0d dropped on the network", engine.retransmissions, engine.dropped));
    stop_engine();
  endtask

  task automatic run_latency();
    note("phase: single losses on an idle block");
    case_single_loss_latency(1, 1000, upper_path(0), 0);
    case_single_loss_latency(2, 24'h00FFC0, path_of(5), 1);
    case_single_loss_latency(3, 24'hFFFFFB, path_of(7), 0);
    case_single_loss_latency(4, 24'h123440, upper_path(2), 1);
    case_single_loss_latency(5, 24'h7FFFF8, 3, 0);
    case_single_loss_latency(6, 24'h00007E, 1, 1);
    $display("FIGURE ack_to_rtx_cycles %0d", worst_latency);
    note("phase: base move pairs at spacings 1 to 4");
    for (int spacing = 1; spacing <= 4; spacing++) begin
      case_base_move_pair(10 + spacing, spacing, 0);
      case_base_move_pair(20 + spacing, spacing, 1);
      case_full_window_pair(30 + spacing, spacing, 1);
    end
    case_full_window_pair(35, 1, 0);
    note("phase: a loss walk through every slot of each path");
    for (int path = 0; path < PATHS; path++) begin
      case_loss_walk(50 + 2 * path, 3'(path), 1);
      case_loss_walk(51 + 2 * path, 3'(path), 0);
    end
    note("phase: loss vectors that end in neighbouring slots");
    case_adjacent_losses(36, 24'h02A07F, 111);
    case_adjacent_losses(37, 24'h031000, 40);
    case_adjacent_losses(40, 24'h06207F, 115);
    note("phase: full windows with the base acknowledged");
    case_full_window_base_sack(38, 24'h044022);
    case_full_window_base_sack(39, 24'h05507A);
    note("phase: acknowledgments repeated at spacings 1 and 2");
    case_repeated_ack(41, 24'h0A0050, 40, 12, 20, 1);
    case_repeated_ack(42, 24'h0B006E, 127, 110, 118, 1);
    case_repeated_ack(43, 24'h0C0050, 40, 12, 20, 2);
    case_repeated_ack(44, 24'h0D006E, 127, 110, 118, 2);
    note("phase: loss boundary of every path at every slot");
    case_loss_boundary_sweep(45);
    note("phase: one acknowledgment moves the maxima of all paths");
    case_all_maxima_one_ack(70, 24'h0E1075);
  endtask

  task automatic run_reorder();
    note("phase: the cases of the second review, and a late original before its resend");
    case_timer_retransmission_mark(1);
    case_late_original_after_loss(2);
    case_late_original_before_resend(18);
    case_reopen_stalled_update(3);
    case_two_reopens_queued_update(4, 5, 6);
    case_window_limit_lowered(7);
    for (int spacing = 1; spacing <= 4; spacing++) case_overtaking_acknowledgment(7 + spacing, spacing);
    note("phase: lost retransmission and stale descriptor");
    case_lost_retransmission(12);
    case_stale_descriptor(13);
    note("phase: path tags forwarded to an acknowledgment of the same edge");
    case_tag_forward(14, 51, upper_path(1), upper_path(0));
    case_tag_forward(15, 51, upper_path(2), upper_path(3));
    case_tag_forward(16, 100, upper_path(1), upper_path(0));
    case_tag_forward(17, 100, upper_path(2), upper_path(3));
    if (PATHS > 4) begin
      case_tag_forward(26, 51, 5, 1);
      case_tag_forward(27, 100, 6, 2);
    end
    note("phase: paths whose tags differ in one bit");
    case_paths_one_tag_bit_apart(28, upper_path(0), upper_path(1));
    case_paths_one_tag_bit_apart(29, upper_path(3), upper_path(1));
    if (PATHS > 4) begin
      case_paths_one_tag_bit_apart(30, 0, 4);
      case_paths_one_tag_bit_apart(31, 3'(PATHS - 1), 3'(PATHS - 5));
    end
    note("phase: random SACK patterns, loss distances 1, 2, 3, 5, 8, 0, 16 and 100");
    write_register(loss_distance_address(0), 1);
    write_register(loss_distance_address(1), 2);
    write_register(loss_distance_address(2), 3);
    write_register(loss_distance_address(3), 5);
    write_register(loss_distance_address(5), 0);
    write_register(loss_distance_address(6), 16);
    write_register(loss_distance_address(7), 100);
    case_random_sack_patterns(20, 6, 400, 0);
  endtask

  task automatic run_wrap_window();
    note("phase: PSN wrap");
    case_random_sack_patterns(40, 3, 150, 1);
    note("phase: full window, overflow and the five-edge rule");
    case_full_window(1);
    case_overflow_with_ack(2);
    for (int spacing = 3; spacing <= 6; spacing++) case_five_edge_rule(1 + spacing, spacing, 0);
    write_register(ADDRESS_WINDOW_LIMIT, 100);
    for (int spacing = 4; spacing <= 5; spacing++) case_five_edge_rule(6 + spacing, spacing, 1);
    write_register(ADDRESS_WINDOW_LIMIT, 128);
    note("phase: closed connections and malformed records");
    case_closed_and_malformed(14, 15);
    note("phase: window limit lowered");
    case_window_limit_lowered(16);
    note("phase: another slice");
    case_other_slice(17);
  endtask

  task automatic run_backpressure();
    note("phase: both outputs held, distinct connections");
    case_stalled_outputs(0, 64, 0);
    note("phase: window updates held, two base moves per connection");
    case_stalled_outputs(64, 32, 1);
    note("phase: every connection");
    case_every_row();
    note("phase: one connection fills the descriptor queue");
    case_full_descriptor_queue(3);
    note("phase: cancelled vectors past the range of the backlog count");
    case_cancelled_backlog(0, 2000, 16, 8);
    case_reopen_with_full_queue(5);
    note("phase: losses waiting in the scanner at the credit limit, both outputs ready");
    case_loss_backlog(100, 10, 0);
    case_loss_backlog(101, 11, 1);
    note("phase: the same on paths 6 and 7, and one acknowledgment declaring losses on paths 4 to 7");
    case_loss_backlog(102, 10, 0, 6);
    case_loss_backlog(103, 11, 1, 6);
    case_multipath_backlog(104, 3, 5, 0);
    case_multipath_backlog(105, 3, 4, 1);
    note("phase: every vector place of the scanner, with each tag bit both ways");
    case_stored_loss_vectors(110, 0, 0);
    case_stored_loss_vectors(110, 0, 1);
    case_stored_loss_vectors(110, 64, 0);
    case_stored_loss_vectors(110, 64, 1);
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [15:0] unmapped[$];
    int ack_id;
    int sends_before;
    int sends_during;
    note("phase: reset values");
    check_all_registers();

    note("phase: register bits");
    for (int pattern = 0; pattern < 3; pattern++) begin
      bit [31:0] data;
      data = (pattern == 0) ? 32'hFFFFFFFF : (pattern == 1) ? 32'hA5A5A5A4 : 32'h5A5A5A5B;
      write_register(ADDRESS_CTRL, data);
      write_register(ADDRESS_SLICE, data);
      write_register(ADDRESS_WINDOW_LIMIT, data);
      for (int path = 0; path < PATHS; path++) write_register(loss_distance_address(path), data ^ path);
      for (int number = 0; number < COUNTERS; number++) write_register(counter_address(number), data + number);
      check_all_registers();
    end
    write_register(ADDRESS_CTRL, 1);
    write_register(ADDRESS_SLICE, 0);
    write_register(ADDRESS_WINDOW_LIMIT, 128);
    set_loss_distances(8);

    note("phase: loss distance of each path");
    case_loss_distance_each_path(20);

    case_response_held_between_accesses();

    note("phase: unmapped and unaligned addresses");
    unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h000C, 16'h0010, 16'h001C, 16'h0022, 16'h0040, 16'h00FC,
                 16'h0101, 16'h0138, 16'h0200, 16'h1000, 16'h8004, 16'hFFFC};
    foreach (unmapped[index]) begin
      check_register(unmapped[index]);
      write_register(unmapped[index], 32'hFFFFFFFF);
    end
    check_all_registers();

    note("phase: counters wrap at 2^32");
    write_register(counter_address(SENT), 32'hFFFFFFFE);
    write_register(counter_address(OPENED), 32'hFFFFFFFF);
    void'(open_row(9, 100, 0));
    void'(send_burst(9, 3, 0));
    settle();
    check_register(counter_address(SENT));
    check_register(counter_address(OPENED));

    note("phase: a new value applies from the first record after reg_ack");
    void'(send_ack(9, 100, 100, sack_bits(100, 102, 103)));
    settle();
    ack_id = push_ack(ack_word(connection(9), 100, 100, sack_bits(100, 102, 103)), -1, 0, writes_applied + 1);
    write_register(loss_distance_address(0), 2);
    wait_accepted(ack_id);
    drain();
    expect_descriptors("new loss distance", 9, 100, 0, 1);
    write_register(loss_distance_address(0), 8);
    void'(send_ack(9, 104, 104, '0));
    drain();

    note("phase: counter write against increments");
    engine.first_row = 32;
    engine.row_count = 32;
    engine.active_target = 8;
    engine.path_count = 4;
    engine.loss_per_mille = 10;
    start_engine();
    wait_edges(200);
    sends_before = sends_accepted;
    write_register(counter_address(SENT), 32'h00100000);
    sends_during = sends_accepted - sends_before + 8;
    stop_engine();
    read_register(counter_address(SENT), value);

    // the write lands between the request and reg_ack, so the increments in between may count or not
    if (value < model.counter[SENT] || value > model.counter[SENT] + sends_during)
      fail($sformatf("SENT is 0x%08h after a write during traffic, expected 0x%08h to 0x%08h", value,
                     model.counter[SENT], model.counter[SENT] + sends_during));
    model.counter[SENT] = value;

    note("phase: ENABLE 0 stops both input ports and the outputs drain");
    start_engine();
    wait_edges(100);
    rtx_hold = 1;
    rtx_release_id = -1;
    wupd_hold = 1;
    wupd_release_id = -1;
    write_register(ADDRESS_CTRL, 0);
    wait_edges(40);
    rtx_hold = 0;
    wupd_hold = 0;
    wait_edges(100);
    if (model.descriptors.size() > 0 || model.updates.size() > 0) fail("outputs did not drain while ENABLE was 0");
    write_register(ADDRESS_CTRL, 1);
    wait_edges(100);
    stop_engine();

    note("phase: accesses at eight phases of reg_clk against core_clk");
    for (int step = 0; step < 8; step++) begin
      reg_stretch = core_period / 8.0 + 0.013;
      @(posedge reg_clk);
      write_register(loss_distance_address(path_of(step)), 8'(step + 3));
      check_register(loss_distance_address(path_of(step)));
      check_register(counter_address(SENT));
      write_register(loss_distance_address(path_of(step)), 8);
    end
  endtask

  task automatic run_core_reset();
    ack_word_t old_acks[$];
    int old_rows[$];
    int rise_edge;
    int open_id;
    bit [31:0] value;
    note("phase: traffic, then a core reset of four cycles");
    for (int path = 0; path < 4; path++) write_register(loss_distance_address(path), 3);
    engine.first_row = 0;
    engine.row_count = 16;
    engine.active_target = 8;
    engine.open_interval = 64;
    engine.path_count = 4;
    engine.loss_per_mille = 20;
    start_engine();
    wait_edges(500);
    foreach (engine.active_rows[index]) begin
      old_rows.push_back(engine.active_rows[index]);
      old_acks.push_back(engine.build_ack(engine.active_rows[index]));
    end
    engine_generating = 0;
    #(core_period * 0.37);
    pulse_core_reset(4 * core_period);
    note("phase: opens of the same connections while their old acknowledgments arrive");
    engine_running = 0;
    rise_edge = edge_number;
    open_id = -1;
    foreach (old_rows[index]) begin
      bit [23:0] cumulative;
      int id;
      cumulative = old_acks[index][33:10];
      id = open_row(old_rows[index], (index % 2) ? cumulative + 2 : cumulative - 3, 0);
      if (open_id < 0) open_id = id;
      void'(push_ack(old_acks[index], id, 1));
      void'(send_burst(old_rows[index], 6, 1));
    end
    check_register(loss_distance_address(0));
    wait_accepted(open_id);
    if (accept_edge[open_id] != rise_edge + 4)
      fail($sformatf("the first open after the core reset was taken %0d edges after it ended, expected 4",
                     accept_edge[open_id] - rise_edge));
    settle();
    foreach (old_rows[index]) void'(send_ack(old_rows[index], planned_next[old_rows[index]],
                                             planned_next[old_rows[index]], '0));
    drain();

    note("phase: a register read waits for the core reset to end");
    #(core_period * 0.3);
    core_rst_n = 0;
    fork
      begin
        @(posedge reg_clk);
        check_register(loss_distance_address(0));
      end
      begin
        #(2 * reg_period);
        core_rst_n = 1;
      end
    join
    wait_core_running();

    note("phase: the core reset moved across each core cycle of a read and of a write");
    for (int offset = 0; offset < 42; offset++) begin
      write_register(loss_distance_address(0), 16);
      fork
        read_register(loss_distance_address(0), value);
        begin
          wait (reg_req === 1'b1);
          wait_edges(offset);
          #(core_period * 0.4);
          pulse_core_reset(4 * core_period);
        end
      join
      if (value != 16 && value != 8)
        fail($sformatf("read across a core reset at offset %0d gave 0x%08h, expected 16 or 8", offset, value));
      wait_core_running();
      apply_writes = 0;
      fork
        write_register(loss_distance_address(1), 33);
        begin
          wait (reg_req === 1'b1);
          wait_edges(offset);
          #(core_period * 0.4);
          pulse_core_reset(4 * core_period);
        end
      join
      apply_writes = 1;
      wait_core_running();
      read_register(loss_distance_address(1), value);
      if (value != 33 && value != 8)
        fail($sformatf("write across a core reset at offset %0d left 0x%08h, expected 33 or 8", offset, value));
      model.write_register(loss_distance_address(1), value);
    end
    note("phase: traffic after the resets");
    void'(open_row(3, 400, 0));
    void'(send_burst(3, 20, 0));
    void'(send_ack(3, 405, 405, sack_bits(405, 410, 420)));
    void'(send_ack(3, 421, 421, '0));
    drain();
  endtask

  task automatic run_reg_reset();
    bit [31:0] value;
    int low_before;
    note("phase: traffic while the register port is reset, on every path but the last");
    engine.first_row = 0;
    engine.row_count = 32;
    engine.active_target = 8;
    engine.open_interval = 100;
    engine.path_count = PATHS - 1;
    engine.loss_per_mille = 10;
    start_engine();
    wait_edges(200);
    low_before = send_ready_low + ack_ready_low;
    for (int offset = 0; offset < 8; offset++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [15:0] target;
      bit [31:0] data;
      bit error;
      bit responded;
      target = offset[0] ? counter_address(REJECT_FORMAT) : loss_distance_address(PATHS - 1);
      old_value = model.read_register(target);
      new_value = offset[0] ? 32'h00010000 + offset : 32'(20 + offset);
      note($sformatf("phase: register reset %0d reg_clk cycles into a write", offset));
      fork
        register_access(1, target, new_value, data, error, responded);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge reg_clk);
          #(reg_period * 0.3);
          pulse_reg_reset(4 * reg_period);
        end
      join
      read_register(target, value);
      if (value != old_value && value != new_value)
        fail($sformatf("write cut by the register reset left 0x%08h, expected 0x%08h or 0x%08h", value, old_value,
                       new_value));
      model.write_register(target, value);

      note($sformatf("phase: register reset %0d reg_clk cycles into a read", offset));
      fork
        register_access(0, loss_distance_address(PATHS - 1), 0, data, error, responded);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge reg_clk);
          #(reg_period * 0.3);
          pulse_reg_reset(4 * reg_period);
        end
      join
      check_register(loss_distance_address(PATHS - 1));
    end
    if (send_ready_low + ack_ready_low != low_before) fail("the core stalled while the register port was reset");
    stop_engine();
    note("phase: accesses right after a register reset");
    case_access_after_register_reset();
    case_request_held_across_register_reset();
  endtask

  task automatic run_both_resets();
    bit register_noise;
    note("phase: random inputs from a random start");
    random_inputs = 1;
    register_noise = 1;
    fork
      while (register_noise) begin
        @(posedge reg_clk);
        #(reg_period / 10.0);
        if (register_noise) begin
          reg_req = 1'(random_below(2));
          reg_we = 1'(random_below(2));
          reg_addr = 16'(random_word());
          reg_wdata = random_word();
        end
      end
    join_none
    wait_edges(random_range(16, 64));
    #(core_period * random_range(15, 85) / 100.0);

    note("phase: both resets at their minimum lengths");
    register_noise = 0;
    fork
      begin
        pulse_core_reset(4 * core_period);
        void'(open_row(1, 24'(random_word()), 0));
        void'(send_burst(1, 4, 0));
      end
      begin
        pulse_reg_reset(4 * reg_period);
        register_armed = 1;
        check_register(ADDRESS_CTRL);
      end
      begin
        reg_req = 0;
        wait_edges(2);
        random_inputs = 0;
      end
    join
    wait_core_running();
    check_all_registers();

    note("phase: traffic after the resets");
    for (int path = 0; path < 4; path++) write_register(loss_distance_address(path), 3);
    engine.first_row = 16;
    engine.row_count = 32;
    engine.active_target = 8;
    engine.open_interval = 80;
    engine.path_count = 4;
    engine.loss_per_mille = 20;
    start_engine();
    wait_edges(1200);
    stop_engine();
    void'(send_ack(1, planned_next[1], planned_next[1], '0));
  endtask

  task automatic run_random();
    note($sformatf("phase: random traffic, seed %0d", seed));
    for (int path = 0; path < PATHS; path++) write_register(loss_distance_address(path), random_range(0, 6));
    write_register(ADDRESS_WINDOW_LIMIT, random_range(60, 140));
    engine.first_row = 0;
    engine.row_count = 12;
    engine.active_target = 8;
    engine.open_interval = 150;
    engine.path_count = PATHS;
    engine.jitter = 6;
    engine.loss_per_mille = 30;
    engine.retransmission_loss_per_mille = 10;
    engine.timer_edges = 250;
    engine.send_per_mille = 800;
    engine.ack_per_mille = 700;
    engine.sack_offset_low = -8;
    engine.sack_offset_high = 8;
    engine.reorder_per_mille = 50;
    engine.window_cap = 110;
    rtx_ready_per_mille = 800;
    wupd_ready_per_mille = 700;
    start_engine();
    for (int stage = 0; stage < 8; stage++) begin
      wait_edges(400);

      // later sessions start just below the PSN wrap
      if (stage == 4) engine.start_near_wrap = 1;
      case (random_below(4))
        0: begin
          note("phase: descriptor output held for 100 cycles");
          rtx_hold = 1;
          rtx_release_id = -1;
          wait_edges(100);
          rtx_hold = 0;
        end
        1: begin
          note("phase: window update output held for 100 cycles");
          wupd_hold = 1;
          wupd_release_id = -1;
          wait_edges(100);
          wupd_hold = 0;
        end
        2: begin
          note("phase: loss distances changed between acknowledgments");
          engine_generating = 0;
          settle();
          for (int path = 0; path < PATHS; path++)
            write_register(loss_distance_address(path), random_range(0, 10));
          engine_generating = 1;
        end
        default: ;
      endcase
    end
    stop_engine();
    note($sformatf("%0d opens, %0d retransmissions of which %0d by timer, %0d stale descriptors, %0d packets dropped",
                   engine.opens, engine.retransmissions, engine.timer_retransmissions, engine.stale_descriptors,
                   engine.dropped));
  endtask

  // the case of one acknowledgment that moves every maximum, alone, for a run by hand
  task automatic run_all_maxima();
    note("phase: one acknowledgment moves the maxima of all paths");
    case_all_maxima_one_ack(70, 24'h0E1075);
  endtask

  task automatic run_sessions();
    note("phase: reopens with stalled and queued words");
    case_reopen_stalled_update(1);
    case_two_reopens_queued_update(2, 3, 4);
    case_reopen_discards_descriptors(5, 6, 1);
    case_reopen_discards_descriptors(7, 8, 2);
    note("phase: acknowledgments in flight across an open");
    for (int spacing = 0; spacing <= 10; spacing++) case_acknowledgment_across_open(20 + spacing, spacing);
    note("phase: session number wrap");
    case_session_wrap(40);
    note("phase: full pending tables");
    case_pending_tables_full(50, 70);
    note("phase: eight pending retransmission marks");
    case_pending_mark_entries(80, 90);
    case_acknowledgment_with_open(100);
  endtask

  // Start one run by its name and wait for its end
  // Each run stands in a process of its own below, so that Verilator makes each a function of its own instead of
  // one function that holds every run: the bench then builds in a fraction of the time. The processes wait on a
  // level, since a run that starts without a power-on reset is requested at time zero.
  typedef enum {
    RUN_WORKLOAD, RUN_SAME_CONN, RUN_LATENCY, RUN_REORDER, RUN_WRAP_WINDOW, RUN_BACKPRESSURE, RUN_REGISTERS,
    RUN_CORE_RESET, RUN_REG_RESET, RUN_BOTH_RESETS, RUN_RANDOM, RUN_SESSIONS, RUN_ALL_MAXIMA
  } run_kind_t;

  run_kind_t run_kind;
  int run_count = 0;
  int runs_ended = 0;

  task automatic run_named(string name);
    case (name)
      "workload": run_kind = RUN_WORKLOAD;
      "same_conn": run_kind = RUN_SAME_CONN;
      "latency": run_kind = RUN_LATENCY;
      "reorder": run_kind = RUN_REORDER;
      "wrap_window": run_kind = RUN_WRAP_WINDOW;
      "backpressure": run_kind = RUN_BACKPRESSURE;
      "registers": run_kind = RUN_REGISTERS;
      "core_reset": run_kind = RUN_CORE_RESET;
      "reg_reset": run_kind = RUN_REG_RESET;
      "both_resets": run_kind = RUN_BOTH_RESETS;
      "random": run_kind = RUN_RANDOM;
      "sessions": run_kind = RUN_SESSIONS;
      "all_maxima": run_kind = RUN_ALL_MAXIMA;
      default: begin
        fail({"unknown test ", name});
        return;
      end
    endcase
    run_count++;
    wait (runs_ended == run_count);
  endtask

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_WORKLOAD);
    run_workload();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_SAME_CONN);
    run_same_conn();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_LATENCY);
    run_latency();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_REORDER);
    run_reorder();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_WRAP_WINDOW);
    run_wrap_window();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_BACKPRESSURE);
    run_backpressure();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_REGISTERS);
    run_registers();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_CORE_RESET);
    run_core_reset();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_REG_RESET);
    run_reg_reset();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_BOTH_RESETS);
    run_both_resets();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_RANDOM);
    run_random();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_SESSIONS);
    run_sessions();
    runs_ended = run_count;
  end

  initial forever begin
    wait (runs_ended != run_count && run_kind == RUN_ALL_MAXIMA);
    run_all_maxima();
    runs_ended = run_count;
  end

  // watchdog, clocks and the run
  initial begin
    real period_argument;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", period_argument)) core_period = period_argument;
    random_seed(seed);
    reg_phase = 0.1 + random_below(1000) * core_period / 1000.0;

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(reg_phase);
        forever begin
          reg_clk = 1;
          #(reg_period / 2.0);
          reg_clk = 0;
          #(reg_period / 2.0 + reg_stretch);
          reg_stretch = 0.0;
        end
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    note($sformatf("core_clk %0.3f ns, reg_clk %0.1f ns at %0.3f ns", core_period, reg_period, reg_phase));
    if (test_name != "both_resets") power_on_reset();
    run_named(test_name);

    // Follow with a second run from a fresh reset, so that short runs share one simulation
    if ($value$plusargs("also=%s", also_name)) begin
      note({"phase: the run ", also_name, " follows from a power-on reset"});
      drain();
      test_name = {test_name, "+", also_name};
      power_on_reset();
      run_named(also_name);
    end
    finish_run();
  end

endmodule
