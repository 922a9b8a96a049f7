// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;
  logic level;

  // Sample the pin through two flops
  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    level <= meta;
  end

  // Drive the active-high reset from the second flop
  // No third flop is added, so the reset acts at the third edge after the pin changes.
  assign rst = ~level;

endmodule
