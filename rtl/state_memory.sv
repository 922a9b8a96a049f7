// Connection state memories

module state_memory #(
  parameter  int PATHS = 8,
  localparam int TAG_BITS = (PATHS > 4) ? 3 : 2,
  localparam int BASE_BITS = 24 + 8 * PATHS
) (
  input  logic                      clk,

  input  logic                      read_enable,
  input  logic [6:0]                read_row,
  output logic [127:0]              read_acked,
  output logic [127:0]              read_lost,
  output logic [TAG_BITS*128-1:0]   read_tags,
  output logic [BASE_BITS-1:0]      read_base,

  input  logic                      state_write_enable,
  input  logic [6:0]                state_write_row,
  input  logic [127:0]              acked_write_data,
  input  logic [BASE_BITS-1:0]      base_write_data,

  input  logic                      lost_write_enable,
  input  logic [6:0]                lost_write_row,
  input  logic [127:0]              lost_write_data,

  input  logic                      tag_write_enable,
  input  logic [6:0]                tag_write_row,
  input  logic [6:0]                tag_write_slot,
  input  logic [TAG_BITS-1:0]       tag_write_tag
);

  logic [63:0]  full_mask;
  logic [63:0]  slot_mask;
  logic         tag_write_lo;
  logic         tag_write_hi;
  logic [2:0]   tag_bits;
  logic [127:0] base_write_wide;
  logic [127:0] base_read_wide;
  logic [127:0] tag_read [3];

  // Write whole rows for acked, lost and base
  assign full_mask = '1;

  // Write one slot of each tag plane
  assign slot_mask = 64'b1 << tag_write_slot[5:0];
  assign tag_write_lo = tag_write_enable & ~tag_write_slot[6];
  assign tag_write_hi = tag_write_enable & tag_write_slot[6];
  assign tag_bits = 3'(tag_write_tag);

  // Pad the base row to two macro words
  assign base_write_wide = 128'(base_write_data);
  assign read_base = base_read_wide[BASE_BITS-1:0];

  // Build the third tag plane and the upper base half only where PATHS needs them
  if (TAG_BITS > 2) begin : g_tag2
    sram_2p_128x64 u_tag2_lo (
      .clk         (clk),
      .read_enable (read_enable),
      .read_row    (read_row),
      .read_data   (tag_read[2][63:0]),
      .write_enable(tag_write_lo),
      .write_row   (tag_write_row),
      .write_data  ({64{tag_bits[2]}}),
      .write_mask  (slot_mask)
    );

    sram_2p_128x64 u_tag2_hi (
      .clk         (clk),
      .read_enable (read_enable),
      .read_row    (read_row),
      .read_data   (tag_read[2][127:64]),
      .write_enable(tag_write_hi),
      .write_row   (tag_write_row),
      .write_data  ({64{tag_bits[2]}}),
      .write_mask  (slot_mask)
    );

    assign read_tags = {tag_read[2], tag_read[1], tag_read[0]};
  end else begin : g_no_tag2
    assign tag_read[2] = '0;
    assign read_tags = {tag_read[1], tag_read[0]};
  end

  if (BASE_BITS > 64) begin : g_base_hi
    sram_2p_128x64 u_base_hi (
      .clk         (clk),
      .read_enable (read_enable),
      .read_row    (read_row),
      .read_data   (base_read_wide[127:64]),
      .write_enable(state_write_enable),
      .write_row   (state_write_row),
      .write_data  (base_write_wide[127:64]),
      .write_mask  (full_mask)
    );
  end else begin : g_no_base_hi
    assign base_read_wide[127:64] = '0;
  end

  // Acknowledged bits
  sram_2p_128x64 u_acked_lo (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_acked[63:0]),
    .write_enable(state_write_enable),
    .write_row   (state_write_row),
    .write_data  (acked_write_data[63:0]),
    .write_mask  (full_mask)
  );

  sram_2p_128x64 u_acked_hi (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_acked[127:64]),
    .write_enable(state_write_enable),
    .write_row   (state_write_row),
    .write_data  (acked_write_data[127:64]),
    .write_mask  (full_mask)
  );

  // Lost bits
  sram_2p_128x64 u_lost_lo (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_lost[63:0]),
    .write_enable(lost_write_enable),
    .write_row   (lost_write_row),
    .write_data  (lost_write_data[63:0]),
    .write_mask  (full_mask)
  );

  sram_2p_128x64 u_lost_hi (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_lost[127:64]),
    .write_enable(lost_write_enable),
    .write_row   (lost_write_row),
    .write_data  (lost_write_data[127:64]),
    .write_mask  (full_mask)
  );

  // Path tag bit planes
  sram_2p_128x64 u_tag0_lo (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (tag_read[0][63:0]),
    .write_enable(tag_write_lo),
    .write_row   (tag_write_row),
    .write_data  ({64{tag_bits[0]}}),
    .write_mask  (slot_mask)
  );

  sram_2p_128x64 u_tag0_hi (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (tag_read[0][127:64]),
    .write_enable(tag_write_hi),
    .write_row   (tag_write_row),
    .write_data  ({64{tag_bits[0]}}),
    .write_mask  (slot_mask)
  );

  sram_2p_128x64 u_tag1_lo (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (tag_read[1][63:0]),
    .write_enable(tag_write_lo),
    .write_row   (tag_write_row),
    .write_data  ({64{tag_bits[1]}}),
    .write_mask  (slot_mask)
  );

  sram_2p_128x64 u_tag1_hi (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (tag_read[1][127:64]),
    .write_enable(tag_write_hi),
    .write_row   (tag_write_row),
    .write_data  ({64{tag_bits[1]}}),
    .write_mask  (slot_mask)
  );

  // Base PSN and path maxima
  sram_2p_128x64 u_base_lo (
    .clk         (clk),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (base_read_wide[63:0]),
    .write_enable(state_write_enable),
    .write_row   (state_write_row),
    .write_data  (base_write_wide[63:0]),
    .write_mask  (full_mask)
  );

endmodule
