// Per-path loss detection

module path_tracker #(
  parameter  int PATHS = 8,
  localparam int TAG_BITS = (PATHS > 4) ? 3 : 2,
  localparam int MAX_BITS = 8 * PATHS
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic                      cancel_valid,
  input  logic [6:0]                cancel_row,
  input  logic [MAX_BITS-1:0]       loss_distance,
  input  logic [7:0]                window_limit,

  input  logic                      a4_valid,
  input  logic                      a4_ack,
  input  logic                      a4_cancel,
  input  logic [6:0]                a4_row,
  input  logic [2:0]                a4_session,
  input  logic [23:0]               a4_base_meet,
  input  logic [23:0]               a4_base,
  input  logic [7:0]                a4_count,
  input  logic [7:0]                a4_move,
  input  logic [127:0]              a4_acked,
  input  logic [MAX_BITS-1:0]       a4_max,
  input  logic [127:0]              a4_lost,
  input  logic [TAG_BITS*128-1:0]   a4_tags,
  input  logic                      a4_lost_near,
  input  logic                      a4_lost_far,

  output logic                      a5_valid,
  output logic [6:0]                a5_row,
  output logic [2:0]                a5_session,
  output logic [23:0]               a5_base_meet,
  output logic [23:0]               a5_base,
  output logic [127:0]              a5_acked,
  output logic [127:0]              a5_lost,
  output logic [MAX_BITS-1:0]       a5_max,

  output logic                      a6_valid,
  output logic [2:0]                a6_session,
  output logic [127:0]              a6_lost,

  output logic                      lost_write_enable,
  output logic [6:0]                lost_write_row,
  output logic [127:0]              lost_write_data,

  output logic                      loss_valid,
  output logic [6:0]                loss_row,
  output logic [23:0]               loss_base,
  output logic [2:0]                loss_session,
  output logic [127:0]              loss_vector,
  output logic [127:0]              loss_tag0,
  output logic [127:0]              loss_tag1,
  output logic [127:0]              loss_tag2,

  output logic                      update_valid,
  output logic [6:0]                update_row,
  output logic [23:0]               update_base,
  output logic [2:0]                update_session,
  output logic [2:0]                update_flags,

  output logic [7:0]                ev_lost_count
);

  logic [127:0]          forward_lost;
  logic [127:0]          window;
  logic [127:0]          lost_mid;
  logic [127:0]          from_base;
  logic [127:0]          reach [PATHS];
  logic [127:0]          covered;
  logic [127:0]          newly_lost;
  logic [127:0]          lost_new;
  logic [127:0]          tag_plane [TAG_BITS];

  logic                  a5_clk;
  logic                  a5_ack;
  logic                  a5_cancel;
  logic                  a5_moved;
  logic [7:0]            a5_count;
  logic [127:0]          a5_newly;
  logic [TAG_BITS*128-1:0] a5_tags;
  logic                  a6_clk;
  logic [7:0]            limit;
  logic [7:0]            lost_count;

  // Slots at or above a boundary
  function automatic logic [127:0] slots_from(input logic [6:0] first);
    logic [7:0]  group_above;
    logic [7:0]  group_equal;
    logic [15:0] low_from;
    for (int g = 0; g < 8; g++) begin
      group_above[g] = 3'(g) > first[6:4];
      group_equal[g] = 3'(g) == first[6:4];
    end
    for (int k = 0; k < 16; k++) begin
      low_from[k] = 4'(k) >= first[3:0];
    end
    for (int j = 0; j < 128; j++) begin
      slots_from[j] = group_above[j / 16] | (group_equal[j / 16] & low_from[j % 16]);
    end
  endfunction

  // Slots of a run of length 0 to 128 starting at first
  function automatic logic [127:0] slot_run(input logic [127:0] from_first, input logic [6:0] first, input logic [7:0] length);
    logic [7:0] last;
    last = {1'b0, first} + {1'b0, length[6:0]};
    if (length[7]) begin
      slot_run = '1;
    end else if (last[7]) begin
      slot_run = from_first | ~slots_from(last[6:0]);
    end else begin
      slot_run = from_first & ~slots_from(last[6:0]);
    end
  endfunction

  // Count the set bits, sixteen at a time
  function automatic logic [7:0] bit_count(input logic [127:0] bits);
    logic [4:0] group [8];
    for (int g = 0; g < 8; g++) begin
      group[g] = '0;
      for (int k = 0; k < 16; k++) begin
        group[g] = group[g] + 5'(bits[16*g + k]);
      end
    end
    bit_count = ((8'(group[0]) + 8'(group[1])) + (8'(group[2]) + 8'(group[3])))
              + ((8'(group[4]) + 8'(group[5])) + (8'(group[6]) + 8'(group[7])));
  endfunction

  // Take the lost bits of the previous operations on the connection, one or two ahead
  always_comb begin
    if (a4_lost_near) begin
      forward_lost = a5_lost;
    end else if (a4_lost_far) begin
      forward_lost = a6_lost;
    end else begin
      forward_lost = '0;
    end
  end

  assign from_base = slots_from(a4_base[6:0]);
  assign window = slot_run(from_base, a4_base[6:0], a4_count);
  assign lost_mid = (forward_lost & window) | a4_lost;

  // Per path, the slots at least the loss distance below the path maximum
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic       max_valid;
    logic [6:0] max_offset;
    logic [7:0] distance;
    logic [7:0] needed;
    logic       in_reach;
    logic [6:0] length;

    assign max_valid = a4_max[8*p + 7];
    assign max_offset = a4_max[8*p +: 7];
    assign distance = loss_distance[8*p +: 8];
    assign needed = (distance == 8'd0) ? 8'd1 : distance;
    assign in_reach = max_valid & ({1'b0, max_offset} >= needed);
    assign length = max_offset - needed[6:0] + 7'd1;
    assign reach[p] = in_reach ? slot_run(from_base, a4_base[6:0], {1'b0, length}) : '0;
  end

  for (genvar b = 0; b < TAG_BITS; b++) begin : g_plane
    assign tag_plane[b] = a4_tags[128*b +: 128];
  end

  // Select each slot's reach by its path tag
  always_comb begin
    for (int j = 0; j < 128; j++) begin
      logic [TAG_BITS-1:0] tag;
      for (int b = 0; b < TAG_BITS; b++) begin
        tag[b] = tag_plane[b][j];
      end
      covered[j] = 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        covered[j] = covered[j] | ((tag == TAG_BITS'(p)) & reach[p][j]);
      end
    end
  end

  // Declare the unacknowledged, unlost slots in reach lost
  assign newly_lost = a4_ack ? covered & ~a4_acked & ~lost_mid : '0;
  assign lost_new = lost_mid | newly_lost;

  // A5 register
  always_ff @(posedge clk) begin
    if (rst) begin
      a5_valid <= 1'b0;
      a5_ack <= 1'b0;
      a5_cancel <= 1'b0;
      a5_moved <= 1'b0;
    end else begin
      a5_valid <= a4_valid;
      a5_ack <= a4_valid & a4_ack;
      a5_cancel <= a4_cancel | (cancel_valid & (cancel_row == a4_row));
      a5_moved <= a4_move != 8'd0;
    end
  end

  clock_gate u_a5_gate (
    .clk        (clk),
    .enable     (a4_valid),
    .test_enable(test_enable),
    .gated_clk  (a5_clk)
  );

  always_ff @(posedge a5_clk) begin
    a5_row <= a4_row;
    a5_session <= a4_session;
    a5_base_meet <= a4_base_meet;
    a5_base <= a4_base;
    a5_count <= a4_count;
    a5_acked <= a4_acked;
    a5_max <= a4_max;
    a5_lost <= lost_new;
    a5_newly <= newly_lost;
    a5_tags <= a4_tags;
  end

  // Write back lost bits
  assign lost_write_enable = a5_valid;
  assign lost_write_row = a5_row;
  assign lost_write_data = a5_lost;

  // Loss vector to the scanner, dropped once an open has superseded the operation
  assign loss_valid = a5_valid & a5_ack & ~a5_cancel & (|a5_newly);
  assign loss_row = a5_row;
  assign loss_base = a5_base;
  assign loss_session = a5_session;
  assign loss_vector = a5_newly;
  assign loss_tag0 = a5_tags[127:0];
  assign loss_tag1 = a5_tags[255:128];

  if (TAG_BITS > 2) begin : g_tag2
    assign loss_tag2 = a5_tags[383:256];
  end else begin : g_no_tag2
    assign loss_tag2 = '0;
  end

  // Window update when the base moved
  assign limit = (window_limit > 8'd128) ? 8'd128 : window_limit;
  assign update_valid = a5_valid & a5_ack & ~a5_cancel & a5_moved;
  assign update_row = a5_row;
  assign update_base = a5_base;
  assign update_session = a5_session;
  assign update_flags = {a5_count >= limit, |(a5_lost & ~a5_acked), a5_count == 8'd0};

  // Count the losses of every acknowledgment, superseded ones included
  assign lost_count = a5_valid ? bit_count(a5_newly) : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      a6_valid <= 1'b0;
      ev_lost_count <= '0;
    end else begin
      a6_valid <= a5_valid;
      ev_lost_count <= lost_count;
    end
  end

  // A6 copy of the lost bits for operations five slots behind
  clock_gate u_a6_gate (
    .clk        (clk),
    .enable     (a5_valid),
    .test_enable(test_enable),
    .gated_clk  (a6_clk)
  );

  always_ff @(posedge a6_clk) begin
    a6_session <= a5_session;
    a6_lost <= a5_lost;
  end

  // Invariants
  // Each waits until its inputs are known, so a start before any reset is not judged.
  loss_in_window : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown({a4_valid, newly_lost, window}) || !a4_valid || ((newly_lost & ~window) == '0));

  loss_vector_present : assert property (@(posedge clk)
    disable iff (rst !== 1'b0)
    $isunknown({loss_valid, a5_newly}) || !loss_valid || (a5_newly != '0));

endmodule
