// Register bank and event counters

module reg_bank #(
  parameter int PATHS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               xrst,
  input  logic               xreq,
  input  logic               xwe,
  input  logic [15:0]        xaddr,
  input  logic [31:0]        xwdata,
  output logic               xack,
  output logic [31:0]        xrdata,
  output logic               xerr,
  output logic               enable,
  output logic [2:0]         slice,
  output logic [7:0]         window_limit,
  output logic [PATHS*8-1:0] loss_distance,
  input  logic               ev_sent,
  input  logic               ev_retransmitted,
  input  logic               ev_opened,
  input  logic               ev_acked,
  input  logic [7:0]         ev_lost_count,
  input  logic               ev_descriptor,
  input  logic               ev_update,
  input  logic               ev_reject_slice,
  input  logic               ev_reject_format,
  input  logic               ev_reject_closed,
  input  logic               ev_over_limit,
  input  logic               ev_overflow,
  input  logic               ev_ack_slice,
  input  logic               ev_ack_dropped
);

  localparam int COUNTERS = 14;
  localparam int LOST = 4;

  logic                request_seen;
  logic                pending;
  logic                capture;
  logic                execute;
  logic                access_we;
  logic [15:0]         access_addr;
  logic [31:0]         access_wdata;

  logic                select_ctrl;
  logic                select_slice;
  logic                select_limit;
  logic [PATHS-1:0]    select_distance;
  logic [COUNTERS-1:0] select_counter;
  logic                address_ok;
  logic                write_strobe;
  logic [31:0]         read_value;

  logic                ctrl_enable;
  logic [2:0]          slice_number;
  logic [7:0]          limit_value;
  logic [7:0]          distance [PATHS];
  logic [31:0]         count [COUNTERS];
  logic [COUNTERS-2:0] pulse_seen;
  logic [7:0]          lost_seen;

  // Synchronize the request level
  sync_cell u_request_sync (
    .clk(clk),
    .rst(xrst),
    .d  (xreq),
    .q  (request_seen)
  );

  // Capture the held request once its level is seen
  // The crossing flops run on the register-port reset, so a core reset cannot drop an access or its read value.
  assign capture = request_seen & ~pending & ~xack;
  assign execute = pending & ~rst;

  always_ff @(posedge clk) begin
    if (xrst) begin
      pending <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (execute) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_we <= xwe;
      access_addr <= xaddr;
      access_wdata <= xwdata;
    end
  end

  // Decode the address
  always_comb begin
    select_ctrl = access_addr == 16'h0000;
    select_slice = access_addr == 16'h0004;
    select_limit = access_addr == 16'h0008;
    for (int p = 0; p < PATHS; p++) begin
      select_distance[p] = access_addr == 16'(16'h0020 + 4 * p);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      select_counter[k] = access_addr == 16'(16'h0100 + 4 * k);
    end
  end

  assign address_ok = select_ctrl | select_slice | select_limit | (|select_distance) | (|select_counter);
  assign write_strobe = execute & access_we & address_ok;

  // Read the selected register
  always_comb begin
    read_value = '0;
    read_value[0] = select_ctrl & ctrl_enable;
    read_value[2:0] = read_value[2:0] | ({3{select_slice}} & slice_number);
    read_value[7:0] = read_value[7:0] | ({8{select_limit}} & limit_value);
    for (int p = 0; p < PATHS; p++) begin
      read_value[7:0] = read_value[7:0] | ({8{select_distance[p]}} & distance[p]);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      read_value = read_value | ({32{select_counter[k]}} & count[k]);
    end
  end

  // Answer the access and hold the answer until the request falls
  always_ff @(posedge clk) begin
    if (xrst) begin
      xack <= 1'b0;
    end else if (execute) begin
      xack <= 1'b1;
    end else if (~request_seen) begin
      xack <= 1'b0;
    end
  end

  // Load the read data with the acknowledge
  // These flops have no reset, because a reset could change them while the register clock samples them.
  always_ff @(posedge clk) begin
    if (execute) begin
      xrdata <= (access_we | ~address_ok) ? 32'd0 : read_value;
      xerr <= ~address_ok;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b1;
      slice_number <= '0;
      limit_value <= 8'd128;
    end else begin
      if (write_strobe & select_ctrl) begin
        ctrl_enable <= access_wdata[0];
      end
      if (write_strobe & select_slice) begin
        slice_number <= access_wdata[2:0];
      end
      if (write_strobe & select_limit) begin
        limit_value <= access_wdata[7:0];
      end
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_distance
    always_ff @(posedge clk) begin
      if (rst) begin
        distance[p] <= 8'd8;
      end else if (write_strobe & select_distance[p]) begin
        distance[p] <= access_wdata[7:0];
      end
    end

    assign loss_distance[8*p +: 8] = distance[p];
  end

  assign enable = ctrl_enable;
  assign slice = slice_number;

  // Clamp the window limit at 128
  assign window_limit = (limit_value > 8'd128) ? 8'd128 : limit_value;

  // Register the events
  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_seen <= '0;
      lost_seen <= '0;
    end else begin
      pulse_seen <= {ev_ack_dropped, ev_ack_slice, ev_overflow, ev_over_limit, ev_reject_closed, ev_reject_format,
                     ev_reject_slice, ev_update, ev_descriptor, ev_acked, ev_opened, ev_retransmitted, ev_sent};
      lost_seen <= ev_lost_count;
    end
  end

  // Count events, a write taking precedence over the increment of its cycle
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [7:0] step;

    if (k == LOST) begin : g_lost
      assign step = lost_seen;
    end else begin : g_pulse
      assign step = 8'(pulse_seen[(k < LOST) ? k : k - 1]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count[k] <= '0;
      end else if (write_strobe & select_counter[k]) begin
        count[k] <= access_wdata;
      end else begin
        count[k] <= count[k] + 32'(step);
      end
    end
  end

endmodule
