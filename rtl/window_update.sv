// Window-update queue

module window_update (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [2:0]  slice,
  input  logic        update_valid,
  input  logic [6:0]  update_row,
  input  logic [23:0] update_base,
  input  logic [2:0]  update_session,
  input  logic [2:0]  update_flags,
  input  logic        cancel_valid,
  input  logic [6:0]  cancel_row,
  output logic        wupd_valid,
  output logic [39:0] wupd_data,
  input  logic        wupd_ready,
  output logic [4:0]  queue_free,
  output logic        ev_update
);

  localparam int DEPTH = 16;

  // Oldest live entry at or after the read pointer
  function automatic logic [DEPTH-1:0] first_entry(input logic [DEPTH-1:0] valid, input logic [3:0] start);
    logic [DEPTH-1:0] upper;
    upper = valid & ~((DEPTH'(1) << start) - DEPTH'(1));
    if (|upper) begin
      return upper & ~(upper - DEPTH'(1));
    end
    return valid & ~(valid - DEPTH'(1));
  endfunction

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] entry_append;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;
  logic [39:0]      entry_word [DEPTH];
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [4:0]       write_next;
  logic [4:0]       read_next;
  logic [4:0]       span;
  logic [4:0]       span_next;
  logic [DEPTH-1:0] head_select;
  logic [3:0]       head_index;
  logic [3:0]       head_distance;
  logic [39:0]      head_word;
  logic             head_hit;
  logic             queue_busy;
  logic             queue_room;
  logic             pop;
  logic             pins_free;
  logic [39:0]      update_word;
  logic             update_hit;
  logic             update_live;
  logic             merge;
  logic             bypass;
  logic             append;

  assign update_word = {update_flags, update_session, update_base, slice, update_row};

  // Find the oldest queued update
  assign queue_busy = |entry_valid;
  assign head_select = first_entry(entry_valid, read_pointer[3:0]);

  always_comb begin
    head_index = '0;
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_index = head_index | ({4{head_select[i]}} & 4'(i));
      head_word = head_word | ({40{head_select[i]}} & entry_word[i]);
    end
  end

  assign head_hit = cancel_valid & (head_word[6:0] == cancel_row);
  assign pins_free = ~wupd_valid | wupd_ready;
  assign pop = pins_free & queue_busy;
  assign head_distance = head_index - read_pointer[3:0];

  // Merge into a queued entry of the same row
  // An entry that moves to the pins at this edge is on offer from then on, so it takes no merge.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_match[i] = entry_valid[i] & (entry_word[i][6:0] == update_row) & ~(pop & head_select[i]);
    end
  end

  assign update_hit = cancel_valid & (update_row == cancel_row);
  assign update_live = update_valid & ~update_hit;
  assign merge = update_live & (|entry_match);
  assign bypass = update_live & ~merge & ~queue_busy & pins_free;
  assign span = write_pointer - read_pointer;
  assign queue_room = ~queue_busy | (span != 5'(DEPTH));
  assign append = update_live & ~merge & ~bypass & queue_room;

  // Advance the pointers
  // The read pointer skips entries dropped by a cancel, and closes up when no live entry is left.
  assign write_next = write_pointer + 5'(append);
  assign read_next = queue_busy ? (read_pointer + 5'(head_distance) + 5'(pop)) : write_pointer;
  assign span_next = write_next - read_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_free <= 5'(DEPTH);
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      queue_free <= 5'(DEPTH) - span_next;
    end
  end

  // Track live entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_append[i]) begin
        entry_valid[i] <= 1'b1;
      end else if ((cancel_valid & (entry_word[i][6:0] == cancel_row)) | (pop & head_select[i])) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // Write entries behind their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [39:0] word;

    assign entry_append[i] = append & (write_pointer[3:0] == 4'(i));
    assign entry_load[i] = entry_append[i] | (merge & entry_match[i]);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[i]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= update_word;
    end

    assign entry_word[i] = word;
  end

  // Load the pins from the queue, or straight from the input while the queue is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      wupd_valid <= 1'b0;
      wupd_data <= '0;
    end else if (pins_free) begin
      if (queue_busy) begin
        wupd_valid <= ~head_hit;
        wupd_data <= head_word;
      end else begin
        wupd_valid <= bypass;
        wupd_data <= update_word;
      end
    end
  end

  // Count updates taken
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_update <= 1'b0;
    end else begin
      ev_update <= wupd_valid & wupd_ready;
    end
  end

endmodule
