// Send recorder

module send_recorder #(
  parameter  int PATHS = 8,
  localparam int TAG_BITS = (PATHS > 4) ? 3 : 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                enable,
  input  logic [2:0]          slice,
  input  logic [7:0]          window_limit,

  input  logic                send_valid,
  input  logic [39:0]         send_data,
  output logic                send_ready,

  input  logic                issue_ack,
  input  logic                issue_pending,
  input  logic [6:0]          issue_row,
  output logic                issue_open,
  output logic                issue_blocked,
  output logic [2:0]          issue_session,
  output logic [7:0]          issue_offset,
  output logic [7:0]          take_open,
  output logic [7:0]          take_mark,
  output logic                tag_forward_valid,
  output logic [6:0]          tag_forward_slot,
  output logic [TAG_BITS-1:0] tag_forward_tag,

  output logic                pending_valid,
  output logic [6:0]          pending_row,
  output logic                pending_full,
  output logic [8*24-1:0]     open_psn,
  output logic [8*24-1:0]     mark_psn,

  input  logic                decrement_valid,
  input  logic [6:0]          decrement_row,
  input  logic [7:0]          decrement_count,

  output logic                cancel_valid,
  output logic [6:0]          cancel_row,

  output logic                tag_write_enable,
  output logic [6:0]          tag_write_row,
  output logic [6:0]          tag_write_slot,
  output logic [TAG_BITS-1:0] tag_write_tag,

  output logic                ev_sent,
  output logic                ev_retransmitted,
  output logic                ev_opened,
  output logic                ev_reject_slice,
  output logic                ev_reject_format,
  output logic                ev_reject_closed,
  output logic                ev_over_limit,
  output logic                ev_overflow
);

  logic                out_of_reset;
  logic                accept;
  logic                record_valid;
  logic                record_clk;
  logic [39:0]         record;

  logic [6:0]          record_row;
  logic [2:0]          record_slice;
  logic [23:0]         record_psn;
  logic [2:0]          record_path;
  logic                record_retransmit;
  logic                record_open_flag;
  logic                record_reserved;
  logic                slice_ok;
  logic                format_ok;
  logic                checked;

  logic [127:0][7:0]   row_offset;
  logic [127:0]        row_open;
  logic [127:0][2:0]   row_session;
  logic [127:0]        row_enable;
  logic [127:0]        row_take_record;

  logic [7:0]          record_offset;
  logic                record_is_open;
  logic [2:0]          record_session;
  logic [7:0]          limit;

  logic                rec_open;
  logic                rec_new_any;
  logic                rec_overflow;
  logic                rec_new;
  logic                rec_mark;
  logic                rec_closed;
  logic                rec_over_limit;
  logic                rec_writes_row;

  logic                record_decrement;
  logic [7:0]          record_offset_moved;
  logic [7:0]          record_offset_next;
  logic                record_open_next;
  logic [2:0]          record_session_next;
  logic [7:0]          decrement_offset;
  logic [7:0]          decrement_offset_next;

  logic [7:0]          lookup_offset;
  logic                lookup_open;
  logic [2:0]          lookup_session;
  logic                same_row;
  logic                ack_takes;
  logic                pending_takes;
  logic                fresh_open;
  logic                fresh_mark;

  logic [7:0]          open_valid;
  logic [7:0]          open_claimed;
  logic [7:0][6:0]     open_row;
  logic [7:0]          mark_valid;
  logic [7:0]          mark_claimed;
  logic [7:0][6:0]     mark_row;

  logic [7:0]          open_ready;
  logic [7:0]          mark_ready;
  logic [7:0]          open_row_match;
  logic [7:0]          mark_row_match;
  logic [7:0]          open_remove;
  logic [7:0]          mark_remove;
  logic [7:0]          open_free;
  logic [7:0]          mark_free;
  logic [7:0]          open_alloc;
  logic [7:0]          mark_alloc;
  logic [7:0]          open_write;
  logic [7:0]          mark_write;
  logic [7:0]          open_first;
  logic [7:0]          mark_first;
  logic [3:0]          open_count;
  logic [3:0]          mark_count;
  logic                open_room;
  logic                mark_room;
  logic                prefer_mark;

  // Lowest set bit as a one-hot vector
  function automatic logic [7:0] lowest_entry(input logic [7:0] bits);
    lowest_entry = bits & (~bits + 8'd1);
  endfunction

  // Count the entries of a table
  function automatic logic [3:0] entry_count(input logic [7:0] bits);
    entry_count = '0;
    for (int k = 0; k < 8; k++) begin
      entry_count = entry_count + 4'(bits[k]);
    end
  endfunction

  // Register the record at the pins
  assign accept = send_valid & send_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= accept;
    end
  end

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= send_data;
  end

  // Split the record
  assign record_row = record[6:0];
  assign record_slice = record[9:7];
  assign record_psn = record[33:10];
  assign record_path = record[36:34];
  assign record_retransmit = record[37];
  assign record_open_flag = record[38];
  assign record_reserved = record[39];

  // Check slice and format
  assign slice_ok = record_slice == slice;
  assign format_ok = ~record_reserved & ~(record_retransmit & record_open_flag) & (32'(record_path) < PATHS);
  assign checked = record_valid & slice_ok & format_ok;

  // Look up the record's connection
  assign record_offset = row_offset[record_row];
  assign record_is_open = row_open[record_row];
  assign record_session = row_session[record_row];
  assign limit = (window_limit > 8'd128) ? 8'd128 : window_limit;

  // Classify the record
  assign rec_open = checked & record_open_flag;
  assign rec_closed = checked & ~record_open_flag & ~record_is_open;
  assign rec_new_any = checked & ~record_open_flag & ~record_retransmit & record_is_open;
  assign rec_overflow = rec_new_any & (record_offset == 8'd128);
  assign rec_new = rec_new_any & ~rec_overflow;
  assign rec_over_limit = rec_new & (record_offset >= limit);
  assign rec_mark = checked & record_retransmit & record_is_open;
  assign rec_writes_row = rec_open | rec_new | rec_overflow;

  // Next state of the record's row, with a base move of the same edge
  assign record_decrement = decrement_valid & (decrement_row == record_row);
  assign record_offset_moved = record_decrement ? record_offset - decrement_count : record_offset;
  assign record_offset_next = rec_open ? 8'd1 : record_offset_moved + 8'(rec_new);
  assign record_open_next = rec_open | (record_is_open & ~rec_overflow);
  assign record_session_next = record_session + 3'(rec_open);

  // Next offset of the row that a base move reaches
  assign decrement_offset = row_offset[decrement_row];
  assign decrement_offset_next = decrement_offset - decrement_count;

  // Per-connection offset, open bit and session
  for (genvar r = 0; r < 128; r++) begin : g_row
    logic       gated_clk;
    logic [7:0] offset_q;
    logic       open_q;
    logic [2:0] session_q;

    assign row_take_record[r] = rec_writes_row & (record_row == 7'(r));
    assign row_enable[r] = rst | row_take_record[r] | (decrement_valid & (decrement_row == 7'(r)));

    clock_gate u_row_gate (
      .clk        (clk),
      .enable     (row_enable[r]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (row_take_record[r]) begin
        offset_q <= record_offset_next;
      end else begin
        offset_q <= decrement_offset_next;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        open_q <= 1'b0;
        session_q <= '0;
      end else if (row_take_record[r]) begin
        open_q <= record_open_next;
        session_q <= record_session_next;
      end
    end

    assign row_offset[r] = offset_q;
    assign row_open[r] = open_q;
    assign row_session[r] = session_q;
  end

  // Announce an accepted open to every unit that holds work of its row
  assign cancel_valid = rec_open;
  assign cancel_row = record_row;

  // Write the path tag of every well-formed record of this slice
  assign tag_write_enable = checked;
  assign tag_write_row = record_row;
  assign tag_write_slot = record_psn[6:0];
  assign tag_write_tag = record_path[TAG_BITS-1:0];

  // Present the issuing connection, with the record of the same edge applied
  assign lookup_offset = row_offset[issue_row];
  assign lookup_open = row_open[issue_row];
  assign lookup_session = row_session[issue_row];
  assign same_row = record_valid & (record_row == issue_row);

  always_comb begin
    issue_open = lookup_open;
    issue_session = lookup_session;
    issue_offset = lookup_offset;
    if (same_row & rec_open) begin
      issue_open = 1'b1;
      issue_session = lookup_session + 3'd1;
      issue_offset = 8'd1;
    end else if (same_row & rec_overflow) begin
      issue_open = 1'b0;
    end else if (same_row & rec_new) begin
      issue_offset = lookup_offset + 8'd1;
    end
  end

  assign tag_forward_valid = tag_write_enable & same_row;
  assign tag_forward_slot = tag_write_slot;
  assign tag_forward_tag = tag_write_tag;

  // Find the pending entries of the issuing row
  assign open_ready = open_valid & ~open_claimed;
  assign mark_ready = mark_valid & ~mark_claimed;

  for (genvar k = 0; k < 8; k++) begin : g_match
    assign open_row_match[k] = open_ready[k] & (open_row[k] == issue_row);
    assign mark_row_match[k] = mark_ready[k] & (mark_row[k] == issue_row);
    assign open_remove[k] = rec_open & open_ready[k] & (open_row[k] == record_row);
    assign mark_remove[k] = rec_open & mark_ready[k] & (mark_row[k] == record_row);
  end

  // Drop a pending issue of a row that an open of the same edge supersedes
  assign ack_takes = issue_ack & issue_open;
  assign issue_blocked = issue_pending & same_row & rec_open;
  assign pending_takes = issue_pending & ~issue_blocked;
  assign fresh_open = ack_takes & same_row & rec_open;
  assign fresh_mark = ack_takes & same_row & rec_mark;

  // Allocate entries for the record, reusing entries that free at this edge
  assign open_free = ~open_valid | open_claimed | open_remove;
  assign mark_free = ~mark_valid | mark_claimed | mark_remove;
  assign open_alloc = lowest_entry(open_free);
  assign mark_alloc = lowest_entry(mark_free);
  assign open_write = rec_open ? open_alloc : 8'd0;
  assign mark_write = rec_mark ? mark_alloc : 8'd0;

  // Take the entries along with the issued operation
  always_comb begin
    take_open = '0;
    take_mark = '0;
    if (fresh_open) begin
      take_open = open_alloc;
    end else if (ack_takes | pending_takes) begin
      take_open = open_row_match;
      take_mark = mark_row_match;
    end
    if (fresh_mark) begin
      take_mark = take_mark | mark_alloc;
    end
  end

  // Pending open table
  for (genvar k = 0; k < 8; k++) begin : g_open_entry
    logic        gated_clk;
    logic [6:0]  row_q;
    logic [23:0] psn_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        open_valid[k] <= 1'b0;
        open_claimed[k] <= 1'b0;
      end else if (open_write[k]) begin
        open_valid[k] <= 1'b1;
        open_claimed[k] <= take_open[k];
      end else if (open_claimed[k] | open_remove[k]) begin
        open_valid[k] <= 1'b0;
        open_claimed[k] <= 1'b0;
      end else if (take_open[k]) begin
        open_claimed[k] <= 1'b1;
      end
    end

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (open_write[k]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= record_row;
      psn_q <= record_psn;
    end

    assign open_row[k] = row_q;
    assign open_psn[24*k +: 24] = psn_q;
  end

  // Pending retransmission marks
  for (genvar k = 0; k < 8; k++) begin : g_mark_entry
    logic        gated_clk;
    logic [6:0]  row_q;
    logic [23:0] psn_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        mark_valid[k] <= 1'b0;
        mark_claimed[k] <= 1'b0;
      end else if (mark_write[k]) begin
        mark_valid[k] <= 1'b1;
        mark_claimed[k] <= take_mark[k];
      end else if (mark_claimed[k] | mark_remove[k]) begin
        mark_valid[k] <= 1'b0;
        mark_claimed[k] <= 1'b0;
      end else if (take_mark[k]) begin
        mark_claimed[k] <= 1'b1;
      end
    end

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (mark_write[k]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= record_row;
      psn_q <= record_psn;
    end

    assign mark_row[k] = row_q;
    assign mark_psn[24*k +: 24] = psn_q;
  end

  // Offer a pending row to an idle issue slot, from a full table first
  assign open_first = lowest_entry(open_ready);
  assign mark_first = lowest_entry(mark_ready);
  assign prefer_mark = (&mark_ready) | ~(|open_ready);
  assign pending_valid = (|open_ready) | (|mark_ready);
  assign pending_full = (&open_ready) | (&mark_ready);

  always_comb begin
    pending_row = '0;
    for (int k = 0; k < 8; k++) begin
      if (prefer_mark & mark_first[k]) begin
        pending_row = pending_row | mark_row[k];
      end
      if (~prefer_mark & open_first[k]) begin
        pending_row = pending_row | open_row[k];
      end
    end
  end

  // Hold the port while a table could not take the next record
  assign open_count = entry_count(open_ready);
  assign mark_count = entry_count(mark_ready);
  assign open_room = (open_count + 4'(record_valid & record_open_flag)) <= 4'd7;
  assign mark_room = (mark_count + 4'(record_valid & record_retransmit)) <= 4'd7;
  // Rise at the first edge after the reset ends and fall as soon as it is asserted
  always_ff @(posedge clk) begin
    if (rst) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign send_ready = out_of_reset & ~rst & enable & open_room & mark_room;

  // Register the events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_sent <= 1'b0;
      ev_retransmitted <= 1'b0;
      ev_opened <= 1'b0;
      ev_reject_slice <= 1'b0;
      ev_reject_format <= 1'b0;
      ev_reject_closed <= 1'b0;
      ev_over_limit <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_sent <= rec_new;
      ev_retransmitted <= rec_mark;
      ev_opened <= rec_open;
      ev_reject_slice <= record_valid & ~slice_ok;
      ev_reject_format <= record_valid & slice_ok & ~format_ok;
      ev_reject_closed <= rec_closed;
      ev_over_limit <= rec_over_limit;
      ev_overflow <= rec_overflow;
    end
  end

  // Invariants
  // Each waits until its inputs are known, so a start before any reset is not judged.
  offset_in_range : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown({rec_writes_row, record_offset_next}) || !rec_writes_row || (record_offset_next <= 8'd128));

  decrement_in_range : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown({decrement_valid, row_open[decrement_row], decrement_count, decrement_offset}) || !(decrement_valid & row_open[decrement_row]) || (decrement_count <= decrement_offset));

  open_entry_free : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown({rec_open, open_free}) || !rec_open || (|open_free));

  mark_entry_free : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown({rec_mark, mark_free}) || !rec_mark || (|mark_free));

  single_open_taken : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown(take_open) || (take_open & (take_open - 8'd1)) == 8'd0);

endmodule
