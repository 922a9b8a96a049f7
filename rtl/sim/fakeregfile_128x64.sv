// Two-port register file model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        collision;
  logic [63:0] unknown;

  // Write the bits under the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the row being written returns unknown data under the write mask
  assign collision = wen_in & (waddr_in == raddr_in);
  assign unknown = {64{1'bx}};

  // Register the read data
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | (unknown & wmask_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
