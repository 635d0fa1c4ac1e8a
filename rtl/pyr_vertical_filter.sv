// Vertical filter and lane sequencer. Each read word of the four slots becomes four
// intermediate columns (two at one lane) with the row's folded coefficient set, and the
// columns wait in an 8-word column buffer. The sequencer then issues one group of output
// pixels a cycle to the lanes, loads the 12-column tap window they need, and frees the
// buffer words that no later pixel of the row uses.
module pyr_vertical_filter #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Source words and the row set
  input  logic [127:0]         operand,
  input  logic                 read_valid,
  input  logic                 read_first,
  input  logic [43:0]          row_coefficients,

  // Rows from the arbiter
  input  logic                 row_valid,
  input  logic [2:0]           row_level,
  input  logic [1:0]           row_slot,
  input  logic                 row_last,
  input  logic [10:0]          row_source_width,
  input  logic [10:0]          row_width,
  input  logic [8:0]           row_words,
  input  logic [9:0]           row_first_word,
  output logic                 row_room,
  output logic [2:0]           column_free,
  output logic                 group_issued,

  // Output beats taken from the packer's queue
  input  logic                 beat_credit,

  // Lane inputs
  output logic [119:0]         window,
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES*16-1:0]  lane_taps,
  output logic [LANES*4-1:0]   lane_phase,

  // Row tag, aligned with the lane outputs
  output logic                 tag_valid,
  output logic [LANES-1:0]     tag_lanes,
  output logic [2:0]           tag_level,
  output logic [1:0]           tag_slot,
  output logic                 tag_row_end,
  output logic                 tag_frame_end
);

  localparam int COLUMNS = (LANES == 1) ? 2 : 4;
  localparam int HALVES = 4 / COLUMNS;
  localparam int WIDTH = 20;
  localparam int PRODUCTS = 17;
  localparam logic [26:0] STEP = 27'd82575;
  localparam int BEATS = 4;

  // Read pipeline: SRAM access, then capture
  logic read_access;
  logic first_access;
  logic read_capture;
  logic first_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      first_access <= 1'b0;
      read_capture <= 1'b0;
      first_capture <= 1'b0;
    end else begin
      read_access <= read_valid;
      first_access <= read_first;
      read_capture <= read_access;
      first_capture <= first_access;
    end
  end

  // Active coefficient set, loaded with the row's first captured word. Three times each
  // coefficient is made here once a row, so a radix-4 digit of a pixel selects 0, c, 2c or 3c.
  logic signed [10:0] coefficient [4];
  logic signed [12:0] coefficient_triple [4];

  always_ff @(posedge clk) begin
    if (first_capture) begin
      for (int slot = 0; slot < 4; slot++) begin
        coefficient[slot] <= row_coefficients[slot*11 +: 11];
        coefficient_triple[slot] <= 13'(signed'(row_coefficients[slot*11 +: 11]))
                                    + (13'(signed'(row_coefficients[slot*11 +: 11])) <<< 1);
      end
    end
  end

  // Column stage valid; at one lane each word takes two cycles, low half first
  logic column_valid;
  logic column_half;

  if (HALVES == 2) begin : g_two_halves
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_valid <= 1'b0;
        column_half <= 1'b0;
      end else begin
        column_valid <= read_capture || (column_valid && !column_half);
        column_half <= column_valid && !column_half;
      end
    end
  end else begin : g_one_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        column_valid <= 1'b0;
      else
        column_valid <= read_capture;
    end
    assign column_half = 1'b0;
  end

  // Carry-save reduction of signed operands to two
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] operands [PRODUCTS]);
    logic [WIDTH-1:0] rows [PRODUCTS];
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    int count;
    int groups;
    rows = operands;
    count = PRODUCTS;
    while (count > 2) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        a = rows[3*group];
        b = rows[3*group+1];
        c = rows[3*group+2];
        rows[2*group] = a ^ b ^ c;
        rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int rest = 0; rest < count - 3 * groups; rest++)
        rows[2*groups+rest] = rows[3*groups+rest];
      count = count - groups;
    end
    return {rows[1], rows[0]};
  endfunction

  // Column sums: 16 partial products of the four slots and the rounding constant
  logic [WIDTH-1:0] column_sum [COLUMNS];
  logic [WIDTH-1:0] column_carry [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [WIDTH-1:0] products [PRODUCTS];
    logic [2*WIDTH-1:0] reduced;

    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [7:0] pixel;
        pixel = operand[slot*32 + (column + COLUMNS * column_half)*8 +: 8];
        for (int digit = 0; digit < 4; digit++) begin
          logic signed [12:0] multiple;
          case (pixel[2*digit +: 2])
            2'd0:    multiple = 13'sd0;
            2'd1:    multiple = 13'(coefficient[slot]);
            2'd2:    multiple = 13'(coefficient[slot]) <<< 1;
            default: multiple = coefficient_triple[slot];
          endcase
          products[slot*4+digit] = WIDTH'(multiple) << (2 * digit);
        end
      end
      products[16] = WIDTH'(16);
    end

    assign reduced = compress(products);

    always_ff @(posedge clk) begin
      column_sum[column] <= reduced[WIDTH-1:0];
      column_carry[column] <= reduced[2*WIDTH-1:WIDTH];
    end
  end

  logic sum_valid;
  logic sum_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_half <= 1'b0;
    end else begin
      sum_valid <= column_valid;
      sum_half <= column_half;
    end
  end

  // Column buffer: eight words of four 10-bit intermediate columns
  logic [39:0] buffer [8];
  logic [9:0]  written_words;
  logic [9:0]  intermediate [COLUMNS];

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      logic signed [WIDTH-1:0] total;
      total = $signed(column_sum[column] + column_carry[column]);
      if (total < 0)
        intermediate[column] = 10'd0;
      else if (total >= $signed(WIDTH'(1024 * 32)))
        intermediate[column] = 10'd1023;
      else
        intermediate[column] = total[14:5];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_buffer
    for (genvar half = 0; half < HALVES; half++) begin : g_half
      logic                  part_clock;
      logic [COLUMNS*10-1:0] part;

      pyr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (sum_valid && written_words[2:0] == 3'(index) && sum_half == half[0]),
        .test_enable (scan_en),
        .gated_clk   (part_clock)
      );

      always_ff @(posedge part_clock) begin
        for (int column = 0; column < COLUMNS; column++)
          part[column*10 +: 10] <= intermediate[column];
      end

      assign buffer[index][half*COLUMNS*10 +: COLUMNS*10] = part;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      written_words <= 10'd0;
    else if (sum_valid && sum_half == 1'(HALVES - 1))
      written_words <= written_words + 10'd1;
  end

  // Lane sequencer: the row in the lanes and the one whose reads have started
  logic        active;
  logic [2:0]  active_level;
  logic [1:0]  active_slot;
  logic        active_last;
  logic [10:0] active_source_last;
  logic [10:0] active_width;
  logic [8:0]  active_words;
  logic [9:0]  active_first;
  logic [10:0] pixel_index;
  logic [26:0] lane_position [LANES];
  logic [8:0]  freed;

  logic        waiting;
  logic [2:0]  waiting_level;
  logic [1:0]  waiting_slot;
  logic        waiting_last;
  logic [10:0] waiting_source_width;
  logic [10:0] waiting_width;
  logic [8:0]  waiting_words;
  logic [9:0]  waiting_first;

  assign row_room = !waiting;

  // Source columns that this group's pixels need
  logic [10:0] whole [LANES];
  logic [LANES-1:0] pixel_valid;
  logic [10:0] low_column;
  logic [10:0] last_whole;
  logic [10:0] high_column;
  logic [8:0]  base_word;
  logic [8:0]  end_word;
  logic [9:0]  available;
  logic        row_end;
  logic [1:0]  beats;
  logic [2:0]  credits;
  logic        advance;

  always_comb begin
    last_whole = 11'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      whole[lane] = lane_position[lane][26:16];
      pixel_valid[lane] = pixel_index + 11'(lane) < active_width;
      if (pixel_valid[lane])
        last_whole = whole[lane];
    end
    low_column = (whole[0] == 11'd0) ? 11'd0 : whole[0] - 11'd1;
    high_column = (last_whole + 11'd2 > active_source_last) ? active_source_last : last_whole + 11'd2;
    base_word = low_column[10:2];
    end_word = high_column[10:2];
    // The counts wrap, and a row's first word may not be written yet, which reads as negative
    available = written_words - active_first;
    row_end = pixel_index + 11'(LANES) >= active_width;

    // A group that ends a beat, or a row, needs a free place in the packer's queue
    beats = 2'd0;
    for (int lane = 0; lane < LANES; lane++)
      if (pixel_valid[lane] && 3'(pixel_index + 11'(lane)) == 3'd7)
        beats = beats + 2'd1;
    if (row_end && 3'(active_width - 11'd1) != 3'd7)
      beats = beats + 2'd1;

    advance = active && !available[9] && {1'b0, end_word} < available && credits >= 3'(beats);
  end

  logic load_active;

  assign load_active = (!active || (advance && row_end)) && (waiting || row_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      active_level <= 3'd0;
      active_slot <= 2'd0;
      active_last <= 1'b0;
      active_source_last <= 11'd0;
      active_width <= 11'd0;
      active_words <= 9'd0;
      active_first <= 10'd0;
      pixel_index <= 11'd0;
      freed <= 9'd0;
      for (int lane = 0; lane < LANES; lane++)
        lane_position[lane] <= 27'd0;
      waiting_level <= 3'd0;
      waiting_slot <= 2'd0;
      waiting_last <= 1'b0;
      waiting_source_width <= 11'd0;
      waiting_width <= 11'd0;
      waiting_words <= 9'd0;
      waiting_first <= 10'd0;
    end else begin
      if (load_active) begin
        active <= 1'b1;
        active_level <= waiting ? waiting_level : row_level;
        active_slot <= waiting ? waiting_slot : row_slot;
        active_last <= waiting ? waiting_last : row_last;
        active_source_last <= (waiting ? waiting_source_width : row_source_width) - 11'd1;
        active_width <= waiting ? waiting_width : row_width;
        active_words <= waiting ? waiting_words : row_words;
        active_first <= waiting ? waiting_first : row_first_word;
        pixel_index <= 11'd0;
        freed <= 9'd0;
        for (int lane = 0; lane < LANES; lane++)
          lane_position[lane] <= 27'(lane) * STEP;
        waiting <= 1'b0;
      end else begin
        if (advance && row_end)
          active <= 1'b0;
        if (advance) begin
          pixel_index <= pixel_index + 11'(LANES);
          freed <= base_word;
          for (int lane = 0; lane < LANES; lane++)
            lane_position[lane] <= lane_position[lane] + 27'(LANES) * STEP;
        end
        if (row_valid) begin
          waiting <= 1'b1;
          waiting_level <= row_level;
          waiting_slot <= row_slot;
          waiting_last <= row_last;
          waiting_source_width <= row_source_width;
          waiting_width <= row_width;
          waiting_words <= row_words;
          waiting_first <= row_first_word;
        end
      end
    end
  end

  // Words below the group's base are no longer needed; at a row end all of the row's are
  always_comb begin
    column_free = 3'd0;
    if (advance)
      column_free = row_end ? 3'(active_words - freed) : 3'(base_word - freed);
  end

  assign group_issued = advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= 3'(BEATS);
    else
      credits <= credits - (advance ? 3'(beats) : 3'd0) + 3'(beat_credit);
  end

  // Tap columns relative to the window base; edge taps repeat the edge column
  logic [LANES*16-1:0] taps;
  logic [10:0]         window_base;

  assign window_base = {base_word, 2'b00};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 4; tap++) begin
        logic [11:0] column;
        column = {1'b0, whole[lane]} + 12'(tap) - 12'd1;
        if (whole[lane] == 11'd0 && tap == 0)
          column = 12'd0;
        if (column > {1'b0, active_source_last})
          column = {1'b0, active_source_last};
        taps[(lane*4+tap)*4 +: 4] = 4'(column[10:0] - window_base);
      end
    end
  end

  // Sequencer outputs
  logic                 issue_valid;
  logic [2:0]           issue_pointer;
  logic [LANES-1:0]     issue_lanes;
  logic [LANES*16-1:0]  issue_taps;
  logic [LANES*4-1:0]   issue_phase;
  logic [2:0]           issue_level;
  logic [1:0]           issue_slot;
  logic                 issue_row_end;
  logic                 issue_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_lanes <= '0;
      issue_level <= 3'd0;
      issue_slot <= 2'd0;
      issue_row_end <= 1'b0;
      issue_frame_end <= 1'b0;
    end else begin
      issue_valid <= advance;
      issue_lanes <= advance ? pixel_valid : '0;
      if (advance) begin
        issue_level <= active_level;
        issue_slot <= active_slot;
      end
      issue_row_end <= advance && row_end;
      issue_frame_end <= advance && row_end && active_last && active_level == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_pointer <= 3'(active_first + base_word);
      issue_taps <= taps;
      for (int lane = 0; lane < LANES; lane++)
        issue_phase[lane*4 +: 4] <= lane_position[lane][15:12];
    end
  end

  // Tap window
  logic window_clock;

  pyr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int word = 0; word < 3; word++)
      window[word*40 +: 40] <= buffer[issue_pointer + 3'(word)];
    lane_taps <= issue_taps;
    lane_phase <= issue_phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= issue_lanes;
  end

  // Row tag, delayed to meet the lane outputs four cycles after the window
  localparam int TAG_BITS = LANES + 8;
  localparam int TAG_STAGES = 5;

  logic [TAG_BITS-1:0] tag [TAG_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TAG_STAGES; stage++)
        tag[stage] <= '0;
    end else begin
      tag[0] <= {issue_valid, issue_lanes, issue_level, issue_slot, issue_row_end, issue_frame_end};
      for (int stage = 1; stage < TAG_STAGES; stage++)
        tag[stage] <= tag[stage-1];
    end
  end

  assign {tag_valid, tag_lanes, tag_level, tag_slot, tag_row_end, tag_frame_end} = tag[TAG_STAGES-1];

endmodule
