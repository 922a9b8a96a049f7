// Register port, register clock side

module reg_port (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        xreq,
  output logic        xwe,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerr
);

  logic ack_seen;
  logic armed;
  logic start;
  logic finish;

  // Synchronize the acknowledge level
  sync_cell u_ack_sync (
    .clk(reg_clk),
    .rst(rst),
    .d  (xack),
    .q  (ack_seen)
  );

  // Start an access once the previous handshake has fully returned to idle
  assign start = armed & reg_req & ~xreq & ~reg_ack & ~ack_seen;
  assign finish = xreq & ack_seen;

  // Arm on a low request
  // A request that is still high from an access cut short by a reset gets no response, so the port waits for it
  // to fall. During the reset the flag only sets, which lets an access raised in the reset's last cycles start.
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      armed <= armed | ~reg_req;
    end else if (start) begin
      armed <= 1'b0;
    end else if (~reg_req) begin
      armed <= 1'b1;
    end
  end

  // Launch the request with its held address, data and direction
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      xreq <= 1'b0;
    end else if (start) begin
      xreq <= 1'b1;
    end else if (finish) begin
      xreq <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      xwe <= reg_we;
      xaddr <= reg_addr;
      xwdata <= reg_wdata;
    end
  end

  // Return the response and hold it until the request falls
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
      reg_rdata <= xrdata;
      reg_err <= xerr;
    end else if (~reg_req) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
