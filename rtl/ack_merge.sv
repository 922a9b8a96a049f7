// Acknowledgment merge loop

module ack_merge #(
  parameter  int PATHS = 8,
  localparam int TAG_BITS = (PATHS > 4) ? 3 : 2,
  localparam int MAX_BITS = 8 * PATHS,
  localparam int BASE_BITS = 24 + MAX_BITS
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic                      cancel_valid,
  input  logic [6:0]                cancel_row,

  input  logic                      a3_valid,
  input  logic                      a3_ack,
  input  logic                      a3_cancel,
  input  logic [6:0]                a3_row,
  input  logic [2:0]                a3_session,
  input  logic [23:0]               a3_base_meet,
  input  logic [23:0]               a3_base,
  input  logic [7:0]                a3_count,
  input  logic [7:0]                a3_move,
  input  logic [127:0]              a3_window,
  input  logic [127:0]              a3_sack,
  input  logic [127:0]              a3_lost,
  input  logic [127:0]              a3_acked,
  input  logic [MAX_BITS-1:0]       a3_max,
  input  logic [7*PATHS-1:0]        a3_candidate_slot,
  input  logic [PATHS-1:0]          a3_candidate_found,
  input  logic [TAG_BITS*128-1:0]   a3_tags,
  input  logic                      a3_loop,
  input  logic                      a3_lost_far,

  output logic                      a4_valid,
  output logic                      a4_ack,
  output logic                      a4_cancel,
  output logic [6:0]                a4_row,
  output logic [2:0]                a4_session,
  output logic [23:0]               a4_base_meet,
  output logic [23:0]               a4_base,
  output logic [7:0]                a4_count,
  output logic [7:0]                a4_move,
  output logic [127:0]              a4_acked,
  output logic [MAX_BITS-1:0]       a4_max,
  output logic [127:0]              a4_lost,
  output logic [TAG_BITS*128-1:0]   a4_tags,
  output logic                      a4_lost_near,
  output logic                      a4_lost_far,

  output logic                      state_write_enable,
  output logic [6:0]                state_write_row,
  output logic [127:0]              acked_write_data,
  output logic [BASE_BITS-1:0]      base_write_data,

  output logic                      decrement_valid,
  output logic [6:0]                decrement_row,
  output logic [7:0]                decrement_count
);

  logic                  a4_clk;
  logic [127:0]          acked_in;
  logic [127:0]          acked_new;
  logic [MAX_BITS-1:0]   max_in;
  logic [MAX_BITS-1:0]   max_new;

  // Take the previous result when it is on the same connection
  assign acked_in = a3_loop ? a4_acked : a3_acked;
  assign max_in = a3_loop ? a4_max : a3_max;

  // Free the slots below the new base and OR in the SACK bits
  assign acked_new = (acked_in & a3_window) | a3_sack;

  // Move each path maximum to the new base and raise it to the new candidate
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic       old_valid;
    logic [6:0] old_offset;
    logic       kept;
    logic [6:0] kept_offset;
    logic [6:0] candidate_offset;
    logic       candidate_ok;

    assign old_valid = max_in[8*p + 7];
    assign old_offset = max_in[8*p +: 7];
    assign kept = old_valid & ({1'b0, old_offset} >= a3_move);
    assign kept_offset = old_offset - a3_move[6:0];
    assign candidate_offset = a3_candidate_slot[7*p +: 7] - a3_base[6:0];
    assign candidate_ok = a3_ack & a3_candidate_found[p] & ({1'b0, candidate_offset} < a3_count);

    always_comb begin
      if (kept & candidate_ok) begin
        max_new[8*p +: 8] = {1'b1, (candidate_offset > kept_offset) ? candidate_offset : kept_offset};
      end else if (kept) begin
        max_new[8*p +: 8] = {1'b1, kept_offset};
      end else if (candidate_ok) begin
        max_new[8*p +: 8] = {1'b1, candidate_offset};
      end else begin
        max_new[8*p +: 8] = 8'd0;
      end
    end
  end

  // A4 register
  always_ff @(posedge clk) begin
    if (rst) begin
      a4_valid <= 1'b0;
      a4_ack <= 1'b0;
      a4_cancel <= 1'b0;
    end else begin
      a4_valid <= a3_valid;
      a4_ack <= a3_valid & a3_ack;
      a4_cancel <= a3_cancel | (cancel_valid & (cancel_row == a3_row));
    end
  end

  clock_gate u_a4_gate (
    .clk        (clk),
    .enable     (a3_valid),
    .test_enable(test_enable),
    .gated_clk  (a4_clk)
  );

  always_ff @(posedge a4_clk) begin
    a4_row <= a3_row;
    a4_session <= a3_session;
    a4_base_meet <= a3_base_meet;
    a4_base <= a3_base;
    a4_count <= a3_count;
    a4_move <= a3_move;
    a4_acked <= acked_new;
    a4_max <= max_new;
    a4_lost <= a3_lost;
    a4_tags <= a3_tags;
    a4_lost_near <= a3_loop;
    a4_lost_far <= a3_lost_far;
  end

  // Write back acked bits and the base row
  assign state_write_enable = a4_valid;
  assign state_write_row = a4_row;
  assign acked_write_data = a4_acked;
  assign base_write_data = {a4_max, a4_base};

  // Take the base move off the next-PSN offset, unless an open has superseded the operation
  assign decrement_valid = a4_valid & a4_ack & ~a4_cancel & (a4_move != 8'd0);
  assign decrement_row = a4_row;
  assign decrement_count = a4_move;

  // Invariants
  // Each waits until its inputs are known, so a start before any reset is not judged.
  loop_in_window : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown({a3_valid, a3_loop, a3_sack, a3_window}) || !(a3_valid & a3_loop) || (a4_valid & (a4_row == a3_row) & (a4_base == a3_base_meet)));

  sack_in_window : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown({a3_valid, a3_loop, a3_sack, a3_window}) || !a3_valid || ((a3_sack & ~a3_window) == '0));

endmodule
