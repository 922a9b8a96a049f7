// Transmit multipath scoreboard

// Paths per connection: four in the released block, eight in the derivative
`ifndef SCOREBOARD_PATHS
`define SCOREBOARD_PATHS 4
`endif

module tx_scoreboard #(
  parameter int PATHS = `SCOREBOARD_PATHS
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         send_valid,
  input  logic [39:0]  send_data,
  output logic         send_ready,

  input  logic         ack_valid,
  input  logic [185:0] ack_data,
  output logic         ack_ready,

  output logic         rtx_valid,
  output logic [39:0]  rtx_data,
  input  logic         rtx_ready,

  output logic         wupd_valid,
  output logic [39:0]  wupd_data,
  input  logic         wupd_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_BITS = (PATHS > 4) ? 3 : 2;
  localparam int MAX_BITS = 8 * PATHS;
  localparam int BASE_BITS = 24 + MAX_BITS;

  // Resets
  logic                    core_rst;
  logic                    reg_rst;
  logic                    reg_rst_core;

  // Register crossing
  logic                    xreq;
  logic                    xwe;
  logic [15:0]             xaddr;
  logic [31:0]             xwdata;
  logic                    xack;
  logic [31:0]             xrdata;
  logic                    xerr;

  // Register values
  logic                    enable;
  logic [2:0]              slice;
  logic [7:0]              window_limit;
  logic [MAX_BITS-1:0]     loss_distance;

  // Events
  logic                    ev_sent;
  logic                    ev_retransmitted;
  logic                    ev_opened;
  logic                    ev_acked;
  logic [7:0]              ev_lost_count;
  logic                    ev_descriptor;
  logic                    ev_update;
  logic                    ev_reject_slice;
  logic                    ev_reject_format;
  logic                    ev_reject_closed;
  logic                    ev_over_limit;
  logic                    ev_overflow;
  logic                    ev_ack_slice;
  logic                    ev_ack_dropped;

  // Issue
  logic                    issue_ack;
  logic                    issue_pending;
  logic [6:0]              issue_row;
  logic                    issue_open;
  logic                    issue_blocked;
  logic [2:0]              issue_session;
  logic [7:0]              issue_offset;
  logic [7:0]              take_open;
  logic [7:0]              take_mark;
  logic                    tag_forward_valid;
  logic [6:0]              tag_forward_slot;
  logic [TAG_BITS-1:0]     tag_forward_tag;
  logic                    pending_valid;
  logic [6:0]              pending_row;
  logic                    pending_full;
  logic [8*24-1:0]         open_psn;
  logic [8*24-1:0]         mark_psn;
  logic                    cancel_valid;
  logic [6:0]              cancel_row;
  logic                    decrement_valid;
  logic [6:0]              decrement_row;
  logic [7:0]              decrement_count;

  // Memories
  logic                    read_enable;
  logic [6:0]              read_row;
  logic [127:0]            read_acked;
  logic [127:0]            read_lost;
  logic [TAG_BITS*128-1:0] read_tags;
  logic [BASE_BITS-1:0]    read_base;
  logic                    state_write_enable;
  logic [6:0]              state_write_row;
  logic [127:0]            acked_write_data;
  logic [BASE_BITS-1:0]    base_write_data;
  logic                    lost_write_enable;
  logic [6:0]              lost_write_row;
  logic [127:0]            lost_write_data;
  logic                    tag_write_enable;
  logic [6:0]              tag_write_row;
  logic [6:0]              tag_write_slot;
  logic [TAG_BITS-1:0]     tag_write_tag;

  // A3
  logic                    a3_valid;
  logic                    a3_ack;
  logic                    a3_cancel;
  logic [6:0]              a3_row;
  logic [2:0]              a3_session;
  logic [23:0]             a3_base_meet;
  logic [23:0]             a3_base;
  logic [7:0]              a3_count;
  logic [7:0]              a3_move;
  logic [127:0]            a3_window;
  logic [127:0]            a3_sack;
  logic [127:0]            a3_lost;
  logic [127:0]            a3_acked;
  logic [MAX_BITS-1:0]     a3_max;
  logic [7*PATHS-1:0]      a3_candidate_slot;
  logic [PATHS-1:0]        a3_candidate_found;
  logic [TAG_BITS*128-1:0] a3_tags;
  logic                    a3_loop;
  logic                    a3_lost_far;

  // A4
  logic                    a4_valid;
  logic                    a4_ack;
  logic                    a4_cancel;
  logic [6:0]              a4_row;
  logic [2:0]              a4_session;
  logic [23:0]             a4_base_meet;
  logic [23:0]             a4_base;
  logic [7:0]              a4_count;
  logic [7:0]              a4_move;
  logic [127:0]            a4_acked;
  logic [MAX_BITS-1:0]     a4_max;
  logic [127:0]            a4_lost;
  logic [TAG_BITS*128-1:0] a4_tags;
  logic                    a4_lost_near;
  logic                    a4_lost_far;

  // A5 and A6
  logic                    a5_valid;
  logic [6:0]              a5_row;
  logic [2:0]              a5_session;
  logic [23:0]             a5_base_meet;
  logic [23:0]             a5_base;
  logic [127:0]            a5_acked;
  logic [127:0]            a5_lost;
  logic [MAX_BITS-1:0]     a5_max;
  logic                    a6_valid;
  logic [2:0]              a6_session;
  logic [127:0]            a6_lost;

  // Loss vectors and window updates
  logic                    loss_valid;
  logic [6:0]              loss_row;
  logic [23:0]             loss_base;
  logic [2:0]              loss_session;
  logic [127:0]            loss_vector;
  logic [127:0]            loss_tag0;
  logic [127:0]            loss_tag1;
  logic [127:0]            loss_tag2;
  logic                    update_valid;
  logic [6:0]              update_row;
  logic [23:0]             update_base;
  logic [2:0]              update_session;
  logic [2:0]              update_flags;
  logic [4:0]              buffer_free;
  logic                    backlog_short;
  logic [4:0]              queue_free;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Synchronize the resets
  reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .rst        (core_rst)
  );

  reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n_async(reg_rst_n),
    .rst        (reg_rst)
  );

  reset_sync u_reg_rst_core_sync (
    .clk        (core_clk),
    .rst_n_async(reg_rst_n),
    .rst        (reg_rst_core)
  );

  // Register port and bank
  reg_port u_reg (
    .reg_clk  (reg_clk),
    .rst      (reg_rst),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err  (reg_err),
    .xreq     (xreq),
    .xwe      (xwe),
    .xaddr    (xaddr),
    .xwdata   (xwdata),
    .xack     (xack),
    .xrdata   (xrdata),
    .xerr     (xerr)
  );

  reg_bank #(
    .PATHS(PATHS)
  ) u_bank (
    .clk             (core_clk),
    .rst             (core_rst),
    .xrst            (reg_rst_core),
    .xreq            (xreq),
    .xwe             (xwe),
    .xaddr           (xaddr),
    .xwdata          (xwdata),
    .xack            (xack),
    .xrdata          (xrdata),
    .xerr            (xerr),
    .enable          (enable),
    .slice           (slice),
    .window_limit    (window_limit),
    .loss_distance   (loss_distance),
    .ev_sent         (ev_sent),
    .ev_retransmitted(ev_retransmitted),
    .ev_opened       (ev_opened),
    .ev_acked        (ev_acked),
    .ev_lost_count   (ev_lost_count),
    .ev_descriptor   (ev_descriptor),
    .ev_update       (ev_update),
    .ev_reject_slice (ev_reject_slice),
    .ev_reject_format(ev_reject_format),
    .ev_reject_closed(ev_reject_closed),
    .ev_over_limit   (ev_over_limit),
    .ev_overflow     (ev_overflow),
    .ev_ack_slice    (ev_ack_slice),
    .ev_ack_dropped  (ev_ack_dropped)
  );

  // Send records
  send_recorder #(
    .PATHS(PATHS)
  ) u_send (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .enable           (enable),
    .slice            (slice),
    .window_limit     (window_limit),
    .send_valid       (send_valid),
    .send_data        (send_data),
    .send_ready       (send_ready),
    .issue_ack        (issue_ack),
    .issue_pending    (issue_pending),
    .issue_row        (issue_row),
    .issue_open       (issue_open),
    .issue_blocked    (issue_blocked),
    .issue_session    (issue_session),
    .issue_offset     (issue_offset),
    .take_open        (take_open),
    .take_mark        (take_mark),
    .tag_forward_valid(tag_forward_valid),
    .tag_forward_slot (tag_forward_slot),
    .tag_forward_tag  (tag_forward_tag),
    .pending_valid    (pending_valid),
    .pending_row      (pending_row),
    .pending_full     (pending_full),
    .open_psn         (open_psn),
    .mark_psn         (mark_psn),
    .decrement_valid  (decrement_valid),
    .decrement_row    (decrement_row),
    .decrement_count  (decrement_count),
    .cancel_valid     (cancel_valid),
    .cancel_row       (cancel_row),
    .tag_write_enable (tag_write_enable),
    .tag_write_row    (tag_write_row),
    .tag_write_slot   (tag_write_slot),
    .tag_write_tag    (tag_write_tag),
    .ev_sent          (ev_sent),
    .ev_retransmitted (ev_retransmitted),
    .ev_opened        (ev_opened),
    .ev_reject_slice  (ev_reject_slice),
    .ev_reject_format (ev_reject_format),
    .ev_reject_closed (ev_reject_closed),
    .ev_over_limit    (ev_over_limit),
    .ev_overflow      (ev_overflow)
  );

  // Acknowledge pipeline, A0 to A3
  ack_aligner #(
    .PATHS(PATHS)
  ) u_align (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .enable            (enable),
    .slice             (slice),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .ack_ready         (ack_ready),
    .buffer_free       (buffer_free),
    .backlog_short     (backlog_short),
    .queue_free        (queue_free),
    .issue_ack         (issue_ack),
    .issue_pending     (issue_pending),
    .issue_row         (issue_row),
    .issue_open        (issue_open),
    .issue_blocked     (issue_blocked),
    .issue_session     (issue_session),
    .issue_offset      (issue_offset),
    .take_open         (take_open),
    .take_mark         (take_mark),
    .tag_forward_valid (tag_forward_valid),
    .tag_forward_slot  (tag_forward_slot),
    .tag_forward_tag   (tag_forward_tag),
    .pending_valid     (pending_valid),
    .pending_row       (pending_row),
    .pending_full      (pending_full),
    .open_psn          (open_psn),
    .mark_psn          (mark_psn),
    .cancel_valid      (cancel_valid),
    .cancel_row        (cancel_row),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .read_acked        (read_acked),
    .read_lost         (read_lost),
    .read_tags         (read_tags),
    .read_base         (read_base),
    .a4_valid          (a4_valid),
    .a4_ack            (a4_ack),
    .a4_row            (a4_row),
    .a4_session        (a4_session),
    .a4_base_meet      (a4_base_meet),
    .a4_base           (a4_base),
    .a4_acked          (a4_acked),
    .a4_lost           (a4_lost),
    .a4_max            (a4_max),
    .a4_update         (decrement_valid),
    .a5_valid          (a5_valid),
    .a5_loss           (loss_valid),
    .a5_update         (update_valid),
    .a5_row            (a5_row),
    .a5_session        (a5_session),
    .a5_base_meet      (a5_base_meet),
    .a5_base           (a5_base),
    .a5_acked          (a5_acked),
    .a5_lost           (a5_lost),
    .a5_max            (a5_max),
    .a6_valid          (a6_valid),
    .a6_session        (a6_session),
    .a6_lost           (a6_lost),
    .a3_valid          (a3_valid),
    .a3_ack            (a3_ack),
    .a3_cancel         (a3_cancel),
    .a3_row            (a3_row),
    .a3_session        (a3_session),
    .a3_base_meet      (a3_base_meet),
    .a3_base           (a3_base),
    .a3_count          (a3_count),
    .a3_move           (a3_move),
    .a3_window         (a3_window),
    .a3_sack           (a3_sack),
    .a3_lost           (a3_lost),
    .a3_acked          (a3_acked),
    .a3_max            (a3_max),
    .a3_candidate_slot (a3_candidate_slot),
    .a3_candidate_found(a3_candidate_found),
    .a3_tags           (a3_tags),
    .a3_loop           (a3_loop),
    .a3_lost_far       (a3_lost_far),
    .ev_ack_slice      (ev_ack_slice),
    .ev_acked          (ev_acked),
    .ev_ack_dropped    (ev_ack_dropped)
  );

  // Merge loop, A4
  ack_merge #(
    .PATHS(PATHS)
  ) u_merge (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .cancel_valid      (cancel_valid),
    .cancel_row        (cancel_row),
    .a3_valid          (a3_valid),
    .a3_ack            (a3_ack),
    .a3_cancel         (a3_cancel),
    .a3_row            (a3_row),
    .a3_session        (a3_session),
    .a3_base_meet      (a3_base_meet),
    .a3_base           (a3_base),
    .a3_count          (a3_count),
    .a3_move           (a3_move),
    .a3_window         (a3_window),
    .a3_sack           (a3_sack),
    .a3_lost           (a3_lost),
    .a3_acked          (a3_acked),
    .a3_max            (a3_max),
    .a3_candidate_slot (a3_candidate_slot),
    .a3_candidate_found(a3_candidate_found),
    .a3_tags           (a3_tags),
    .a3_loop           (a3_loop),
    .a3_lost_far       (a3_lost_far),
    .a4_valid          (a4_valid),
    .a4_ack            (a4_ack),
    .a4_cancel         (a4_cancel),
    .a4_row            (a4_row),
    .a4_session        (a4_session),
    .a4_base_meet      (a4_base_meet),
    .a4_base           (a4_base),
    .a4_count          (a4_count),
    .a4_move           (a4_move),
    .a4_acked          (a4_acked),
    .a4_max            (a4_max),
    .a4_lost           (a4_lost),
    .a4_tags           (a4_tags),
    .a4_lost_near      (a4_lost_near),
    .a4_lost_far       (a4_lost_far),
    .state_write_enable(state_write_enable),
    .state_write_row   (state_write_row),
    .acked_write_data  (acked_write_data),
    .base_write_data   (base_write_data),
    .decrement_valid   (decrement_valid),
    .decrement_row     (decrement_row),
    .decrement_count   (decrement_count)
  );

  // Loss detection, A5
  path_tracker #(
    .PATHS(PATHS)
  ) u_track (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .cancel_valid     (cancel_valid),
    .cancel_row       (cancel_row),
    .loss_distance    (loss_distance),
    .window_limit     (window_limit),
    .a4_valid         (a4_valid),
    .a4_ack           (a4_ack),
    .a4_cancel        (a4_cancel),
    .a4_row           (a4_row),
    .a4_session       (a4_session),
    .a4_base_meet     (a4_base_meet),
    .a4_base          (a4_base),
    .a4_count         (a4_count),
    .a4_move          (a4_move),
    .a4_acked         (a4_acked),
    .a4_max           (a4_max),
    .a4_lost          (a4_lost),
    .a4_tags          (a4_tags),
    .a4_lost_near     (a4_lost_near),
    .a4_lost_far      (a4_lost_far),
    .a5_valid         (a5_valid),
    .a5_row           (a5_row),
    .a5_session       (a5_session),
    .a5_base_meet     (a5_base_meet),
    .a5_base          (a5_base),
    .a5_acked         (a5_acked),
    .a5_lost          (a5_lost),
    .a5_max           (a5_max),
    .a6_valid         (a6_valid),
    .a6_session       (a6_session),
    .a6_lost          (a6_lost),
    .lost_write_enable(lost_write_enable),
    .lost_write_row   (lost_write_row),
    .lost_write_data  (lost_write_data),
    .loss_valid       (loss_valid),
    .loss_row         (loss_row),
    .loss_base        (loss_base),
    .loss_session     (loss_session),
    .loss_vector      (loss_vector),
    .loss_tag0        (loss_tag0),
    .loss_tag1        (loss_tag1),
    .loss_tag2        (loss_tag2),
    .update_valid     (update_valid),
    .update_row       (update_row),
    .update_base      (update_base),
    .update_session   (update_session),
    .update_flags     (update_flags),
    .ev_lost_count    (ev_lost_count)
  );

  // Retransmit scanner, A6 and A7
  rtx_scanner #(
    .TAG_PLANES(TAG_BITS)
  ) u_scan (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .slice        (slice),
    .loss_valid   (loss_valid),
    .loss_row     (loss_row),
    .loss_base    (loss_base),
    .loss_session (loss_session),
    .loss_vector  (loss_vector),
    .loss_tag0    (loss_tag0),
    .loss_tag1    (loss_tag1),
    .loss_tag2    (loss_tag2),
    .cancel_valid (cancel_valid),
    .cancel_row   (cancel_row),
    .rtx_valid    (rtx_valid),
    .rtx_data     (rtx_data),
    .rtx_ready    (rtx_ready),
    .buffer_free  (buffer_free),
    .backlog_short(backlog_short),
    .ev_descriptor(ev_descriptor)
  );

  // Window updates
  window_update u_wupd (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .slice         (slice),
    .update_valid  (update_valid),
    .update_row    (update_row),
    .update_base   (update_base),
    .update_session(update_session),
    .update_flags  (update_flags),
    .cancel_valid  (cancel_valid),
    .cancel_row    (cancel_row),
    .wupd_valid    (wupd_valid),
    .wupd_data     (wupd_data),
    .wupd_ready    (wupd_ready),
    .queue_free    (queue_free),
    .ev_update     (ev_update)
  );

  // State memories
  state_memory #(
    .PATHS(PATHS)
  ) u_state (
    .clk               (core_clk),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .read_acked        (read_acked),
    .read_lost         (read_lost),
    .read_tags         (read_tags),
    .read_base         (read_base),
    .state_write_enable(state_write_enable),
    .state_write_row   (state_write_row),
    .acked_write_data  (acked_write_data),
    .base_write_data   (base_write_data),
    .lost_write_enable (lost_write_enable),
    .lost_write_row    (lost_write_row),
    .lost_write_data   (lost_write_data),
    .tag_write_enable  (tag_write_enable),
    .tag_write_row     (tag_write_row),
    .tag_write_slot    (tag_write_slot),
    .tag_write_tag     (tag_write_tag)
  );

endmodule
