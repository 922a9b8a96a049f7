// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam realtime HALF_PERIOD = 5ns;

  // The two clocks are asynchronous, so reg_clk runs a third of a period behind core_clk.
  localparam realtime REG_CLK_DELAY = 3.3ns;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int length_of [CHAINS];
  bit parity_of [CHAINS];
  bit on_reg_clk [CHAINS];
  int cycles_of [CHAINS];
  bit [CHAINS-1:0] active;
  bit [CHAINS-1:0] done;
  bit passed [CHAINS];
  string verdict [CHAINS];
  int longest;
  int core_edges;

  // Hold the functional inputs idle and the resets released
  tx_scoreboard dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .send_valid(1'b0),
    .send_data(40'd0),
    .send_ready(),
    .ack_valid(1'b0),
    .ack_data(186'd0),
    .ack_ready(),
    .rtx_valid(),
    .rtx_data(),
    .rtx_ready(1'b1),
    .wupd_valid(),
    .wupd_data(),
    .wupd_ready(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .reg_err()
  );

  // Run both clocks at the shift period
  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(REG_CLK_DELAY);
    forever #(HALF_PERIOD) reg_clk = ~reg_clk;
  end

  // Read the chain table: length, inversion, clock and cycles of each chain
  initial begin
    string path;
    int file;
    int fields [4];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    if (!$value$plusargs("active=%h", active)) begin
      active = '1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d %d", fields[0], fields[1], fields[2], fields[3]) != 4) begin
        $fatal(1, "scan shift: %s has no line for chain %0d", path, index);
      end
      if (fields[3] < 1 || fields[3] > MAX_CYCLES) begin
        $fatal(1, "scan shift: chain %0d asks for %0d cycles", index, fields[3]);
      end
      length_of[index] = fields[0];
      parity_of[index] = fields[1][0];
      on_reg_clk[index] = fields[2][0];
      cycles_of[index] = fields[3];
      if (active[index] && fields[3] > longest) begin
        longest = fields[3];
      end
    end
    $fclose(file);
  end

  for (genvar index = 0; index < CHAINS; index++) begin : chain
    wire clock = on_reg_clk[index] ? reg_clk : core_clk;
    bit [31:0] state;
    bit level;
    int run;
    bit shift_bit;
    bit driven [MAX_CYCLES + 2];
    logic observed [MAX_CYCLES + 1];
    int edges;

    assign scan_in[index] = shift_bit;

    // Give the next pattern bit: runs of 1 to 16 equal bits, their lengths from a 32-bit LFSR
    // (x^32 + x^22 + x^2 + x + 1). Runs toggle the flops a quarter as often as a plain random
    // sequence, which keeps the simulation short, and every length error still shows at the
    // first run boundary.
    function automatic bit next_bit();
      if (run == 0) begin
        for (int step = 0; step < 4; step++) begin
          state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        end
        run = state[3:0] + 1;
        level = ~level;
      end
      run = run - 1;
      return level;
    endfunction

    initial begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (index + 1));
      level = state[7];
      run = 0;
      edges = 0;
      driven[1] = next_bit();
      shift_bit = driven[1];
      #0;
      if (!active[index]) begin
        shift_bit = 1'b0;
        done[index] = 1'b1;
      end
    end

    // Record scan_out after each rising edge, and give the bit for the next one
    always @(negedge clock) begin
      if (active[index] && edges < cycles_of[index]) begin
        edges = edges + 1;
        observed[edges] = scan_out[index];
        driven[edges + 1] = next_bit();
        shift_bit = driven[edges + 1];
        if (edges == cycles_of[index]) begin
          judge();
          done[index] = 1'b1;
        end
      end
    end

    // After rising edge n the last flop holds the bit that the first one took at edge n - length + 1
    function automatic bit comes_back(int length, bit parity);
      for (int edge_count = length; edge_count <= cycles_of[index]; edge_count++) begin
        if (observed[edge_count] !== (driven[edge_count - length + 1] ^ parity)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function automatic void judge();
      int length = length_of[index];
      int cycles = cycles_of[index];
      bit parity = parity_of[index];
      string sense = parity ? "inverting" : "non-inverting";
      string seen = "pattern back after no length";
      int first_miss = 0;
      if (length > 0 && length < cycles) begin
        for (int edge_count = cycles; edge_count >= length; edge_count--) begin
          if (observed[edge_count] !== (driven[edge_count - length + 1] ^ parity)) begin
            first_miss = edge_count;
          end
        end
      end
      passed[index] = length > 0 && length < cycles && first_miss == 0;
      if (passed[index]) begin
        verdict[index] = $sformatf("PASS %5d flops, %s, %0d bits back after exactly %0d edges", length, sense,
                                   cycles - length + 1, length);
        return;
      end

      // Find the length that the pattern does come back after, for the report
      for (int trial = 1; trial <= cycles / 2; trial++) begin
        if (comes_back(trial, 1'b0)) begin
          seen = $sformatf("pattern back after %0d edges, true", trial);
          break;
        end
        if (comes_back(trial, 1'b1)) begin
          seen = $sformatf("pattern back after %0d edges, inverted", trial);
          break;
        end
      end
      verdict[index] = $sformatf("FAIL %5d flops expected, %s, first wrong bit at edge %0d, %s", length, sense,
                                 first_miss, seen);
    endfunction
  end

  // Report progress, then each chain of this run
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_edges % 256 == 0) begin
      $display("SHIFT cycle %0d of %0d", core_edges, longest);
      $fflush();
    end
  end

  initial begin
    int failures;
    failures = 0;
    core_edges = 0;
    #1;
    wait (&done);
    for (int index = 0; index < CHAINS; index++) begin
      if (active[index]) begin
        $display("CHAIN %2d %s", index, verdict[index]);
        failures += passed[index] ? 0 : 1;
      end
    end
    if (failures > 0) begin
      $fatal(1, "scan shift: %0d chains failed", failures);
    end
    $display("SHIFT PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1;
    #(2 * HALF_PERIOD * (longest + 16));
    $fatal(1, "scan shift: time-out after %0d cycles", longest + 16);
  end

endmodule
