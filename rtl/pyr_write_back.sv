// Write-back of levels 1 to 5, packing the lanes' pixels into words for the level's own store
module pyr_write_back #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Lane outputs and their row tag
  input  logic [LANES*8-1:0] pixels,
  input  logic               tag_valid,
  input  logic [LANES-1:0]   tag_lanes,
  input  logic [2:0]         tag_level,
  input  logic [1:0]         tag_slot,
  input  logic               tag_row_end,

  // Word for the line buffer, which always takes it
  output logic               store_valid,
  output logic               store_group,
  output logic [1:0]         store_slot,
  output logic [8:0]         store_address,
  output logic [31:0]        store_data,

  // Progress of the row being stored
  output logic               store_done,
  output logic [2:0]         store_level,
  output logic [7:0]         store_words
);

  function automatic logic [8:0] level_base(input logic [2:0] level);
    case (level)
      3'd1:    level_base = 9'd256;
      3'd3:    level_base = 9'd162;
      3'd4:    level_base = 9'd291;
      3'd5:    level_base = 9'd393;
      default: level_base = 9'd0;
    endcase
  endfunction

  logic        stored;
  logic [1:0]  position;
  logic [7:0]  word_index;
  logic [31:0] current;
  logic        spill_valid;
  logic [2:0]  spill_level;
  logic [1:0]  spill_slot;

  logic [2:0]  filled;
  logic [31:0] word;
  logic [31:0] carry;
  logic        complete;
  logic        spill;

  assign stored = tag_valid && tag_level != 3'd6;

  // Place this cycle's pixels; bytes past the word's end start the next word. After a
  // row end the word under assembly is the spilled one, so a new row starts from zero.
  always_comb begin
    filled = 3'(position);
    for (int lane = 0; lane < LANES; lane++)
      if (tag_lanes[lane])
        filled = filled + 3'd1;
    word = spill_valid ? 32'd0 : current;
    carry = 32'd0;
    // Byte slots by constant index, as in the output packer
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (stored && tag_lanes[lane] && 3'(position) + 3'(lane) == 3'(slot))
          word[slot*8 +: 8] = pixels[lane*8 +: 8];
        if (stored && tag_lanes[lane] && 3'(position) + 3'(lane) == 3'(slot + 4))
          carry[slot*8 +: 8] = pixels[lane*8 +: 8];
      end
    end
    complete = stored && (filled >= 3'd4 || tag_row_end);
    spill = complete && tag_row_end && filled > 3'd4;
  end

  // Only three lanes can end a row with two words to store, the second a cycle later
  if (LANES > 2) begin : g_spill
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        spill_valid <= 1'b0;
      else
        spill_valid <= spill;
    end
  end else begin : g_no_spill
    assign spill_valid = 1'b0;
  end

  // Word data, clocked only while pixels arrive or a spilled word leaves
  logic data_clock;

  pyr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stored || spill_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (spill_valid)
      store_data <= current;
    else if (complete)
      store_data <= word;
    current <= complete ? carry : word;
  end

  // Word requests and the row position
  logic store_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 2'd0;
      word_index <= 8'd0;
      spill_level <= 3'd0;
      spill_slot <= 2'd0;
      store_valid <= 1'b0;
      store_last <= 1'b0;
      store_group <= 1'b0;
      store_slot <= 2'd0;
      store_address <= 9'd0;
      store_level <= 3'd0;
    end else begin
      store_valid <= complete || spill_valid;
      if (spill_valid) begin
        store_last <= 1'b1;
        store_group <= spill_level >= 3'd2;
        store_slot <= spill_slot;
        store_address <= level_base(spill_level) + 9'(word_index);
        store_level <= spill_level;
      end else if (complete) begin
        store_last <= tag_row_end && !spill;
        store_group <= tag_level >= 3'd2;
        store_slot <= tag_slot;
        store_address <= level_base(tag_level) + 9'(word_index);
        store_level <= tag_level;
      end
      if (stored) begin
        position <= tag_row_end ? 2'd0 : filled[1:0];
        spill_level <= tag_level;
        spill_slot <= tag_slot;
      end
      if (spill_valid)
        word_index <= 8'd0;
      else if (complete)
        word_index <= (tag_row_end && !spill) ? 8'd0 : word_index + 8'd1;
    end
  end

  // Words of the row in production that are in the SRAM write registers. The next level
  // may read each of them from the following cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_words <= 8'd0;
    else if (store_valid)
      store_words <= store_last ? 8'd0 : store_words + 8'd1;
  end

  assign store_done = store_valid && store_last;

endmodule
