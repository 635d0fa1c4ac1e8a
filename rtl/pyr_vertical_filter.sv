// Vertical filter and lane sequencer. Each word read from the four slots becomes four
// intermediate columns (two at one lane) through the row's folded coefficient set, and the
// columns wait in an 8-word column buffer. The sequencer issues one group of output pixels
// a cycle to the lanes, loads the 12-column tap window that they need, and frees the buffer
// words that no later pixel of the row uses.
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
  output logic [LANES-1:0]     phase_valid,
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
  localparam int WIDTH = 19;
  localparam int PRODUCTS = 17;

  // Each signed partial product enters with its sign bit inverted, and one constant takes
  // the place of all the sign extensions, together with the rounding constant 16
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(16 - 4 * ((1 << 12) + (1 << 14) + (1 << 16) + (1 << 18)));
  localparam logic [26:0] STEP = 27'd82575;
  localparam int BEATS = 4;

  // Read pipeline
  logic read_access;
  logic first_access;
  logic read_capture;
  logic first_capture;
  logic read_held;
  logic first_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      first_access <= 1'b0;
      read_capture <= 1'b0;
      first_capture <= 1'b0;
      read_held <= 1'b0;
      first_held <= 1'b0;
    end else begin
      read_access <= read_valid;
      first_access <= read_first;
      read_capture <= read_access;
      first_capture <= first_access;
      read_held <= read_capture;
      first_held <= first_capture;
    end
  end

  // Source words and the row set are registered once more here, beside the column sums. The
  // capture registers stand in the SRAM channels, and the wire from a channel to the filter
  // leaves no room for the sums in the same cycle.
  logic [127:0] operand_held;
  logic [43:0]  coefficients_held;

  always_ff @(posedge clk) begin
    operand_held <= operand;
    coefficients_held <= row_coefficients;
  end

  // Active coefficient set, loaded with the row's first captured word. Three times each
  // coefficient is made here once a row, so a radix-4 digit of a pixel selects 0, c, 2c or 3c.
  logic signed [10:0] coefficient [4];
  logic signed [12:0] coefficient_triple [4];
  logic               set_clock;

  pyr_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (first_held),
    .test_enable (scan_en),
    .gated_clk   (set_clock)
  );

  always_ff @(posedge set_clock) begin
    for (int slot = 0; slot < 4; slot++) begin
      coefficient[slot] <= coefficients_held[slot*11 +: 11];
      coefficient_triple[slot] <= 13'(signed'(coefficients_held[slot*11 +: 11]))
                                  + (13'(signed'(coefficients_held[slot*11 +: 11])) <<< 1);
    end
  end

  // At one lane a word takes two cycles, low half first
  logic column_valid;
  logic column_half;

  if (HALVES == 2) begin : g_two_halves
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_valid <= 1'b0;
        column_half <= 1'b0;
      end else begin
        column_valid <= read_held || (column_valid && !column_half);
        column_half <= column_valid && !column_half;
      end
    end
  end else begin : g_one_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        column_valid <= 1'b0;
      else
        column_valid <= read_held;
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

  // Column sums
  logic [WIDTH-1:0] column_sum [COLUMNS];
  logic [WIDTH-1:0] column_carry [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [WIDTH-1:0] products [PRODUCTS];
    logic [2*WIDTH-1:0] reduced;

    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [7:0] pixel;
        pixel = operand_held[slot*32 + (column + COLUMNS * column_half)*8 +: 8];
        for (int digit = 0; digit < 4; digit++) begin
          logic signed [12:0] multiple;
          case (pixel[2*digit +: 2])
            2'd0:    multiple = 13'sd0;
            2'd1:    multiple = 13'(coefficient[slot]);
            2'd2:    multiple = 13'(coefficient[slot]) <<< 1;
            default: multiple = coefficient_triple[slot];
          endcase
          products[slot*4+digit] = WIDTH'({~multiple[12], multiple[11:0]}) << (2 * digit);
        end
      end
      products[16] = OFFSET;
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

  // Column buffer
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

  logic word_written;

  assign word_written = sum_valid && sum_half == 1'(HALVES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      written_words <= 10'd0;
    else if (word_written)
      written_words <= written_words + 10'd1;
  end

  // Lane sequencer rows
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

  // What a group of pixels needs: its lanes, the first and last source word, whether it
  // ends the row, and the beats it completes in the packer's queue
  typedef struct packed {
    logic [LANES-1:0] lanes;
    logic [8:0]       base_word;
    logic [8:0]       end_word;
    logic             row_end;
    logic [1:0]       beats;
  } group_plan_t;

  function automatic group_plan_t plan_group(input logic [10:0] pixel, input logic [10:0] lane_whole [LANES],
                                             input logic [10:0] width, input logic [10:0] source_last);
    group_plan_t plan;
    logic [10:0] low;
    logic [10:0] high;
    logic [10:0] top_whole;
    top_whole = lane_whole[0];
    for (int lane = 0; lane < LANES; lane++) begin
      plan.lanes[lane] = pixel + 11'(lane) < width;
      if (plan.lanes[lane])
        top_whole = lane_whole[lane];
    end
    low = (lane_whole[0] == 11'd0) ? 11'd0 : lane_whole[0] - 11'd1;
    high = (top_whole + 11'd2 > source_last) ? source_last : top_whole + 11'd2;
    plan.base_word = low[10:2];
    plan.end_word = high[10:2];
    plan.row_end = pixel + 11'(LANES) >= width;
    plan.beats = 2'd0;
    for (int lane = 0; lane < LANES; lane++)
      if (plan.lanes[lane] && 3'(pixel + 11'(lane)) == 3'd7)
        plan.beats = plan.beats + 2'd1;
    if (plan.row_end && 3'(width - 11'd1) != 3'd7)
      plan.beats = plan.beats + 2'd1;
    return plan;
  endfunction

  // The current group's plan is registered, made a cycle ahead from the next positions
  logic        load_active;
  group_plan_t plan;
  logic [10:0] whole [LANES];
  logic [9:0]  available;
  logic [2:0]  credits;
  logic        advance;
  logic [1:0]  beats;
  logic        row_end;
  logic [LANES-1:0] pixel_valid;
  logic [8:0]  base_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      whole[lane] = lane_position[lane][26:16];
    advance = active && !available[9] && {1'b0, plan.end_word} < available && credits >= 3'(plan.beats);
  end

  // Words of the active row in the column buffer. The counts wrap, and a row's first word
  // may not be written yet, which reads as negative.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      available <= 10'd0;
    else if (load_active)
      available <= written_words + 10'(word_written) - waiting_first;
    else
      available <= available + 10'(word_written);
  end

  assign beats = plan.beats;
  assign row_end = plan.row_end;
  assign pixel_valid = plan.lanes;
  assign base_word = plan.base_word;

  // A row enters the lanes from the waiting register, at the earliest a cycle after its
  // reads start, which is long before its first word is written.
  logic active_clock;
  logic waiting_clock;

  assign load_active = (!active || (advance && row_end)) && waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (load_active)
        active <= 1'b1;
      else if (advance && row_end)
        active <= 1'b0;
      if (load_active)
        waiting <= 1'b0;
      else if (row_valid)
        waiting <= 1'b1;
    end
  end

  // Row parameters
  pyr_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (waiting_clock)
  );

  always_ff @(posedge waiting_clock or negedge rst_n) begin
    if (!rst_n) begin
      waiting_level <= 3'd1;
      waiting_slot <= 2'd0;
      waiting_last <= 1'b0;
      waiting_source_width <= 11'd0;
      waiting_width <= 11'd0;
      waiting_words <= 9'd0;
      waiting_first <= 10'd0;
    end else begin
      waiting_level <= row_level;
      waiting_slot <= row_slot;
      waiting_last <= row_last;
      waiting_source_width <= row_source_width;
      waiting_width <= row_width;
      waiting_words <= row_words;
      waiting_first <= row_first_word;
    end
  end

  pyr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_active),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_level <= 3'd1;
      active_slot <= 2'd0;
      active_last <= 1'b0;
      active_source_last <= 11'd0;
      active_width <= 11'd0;
      active_words <= 9'd0;
      active_first <= 10'd0;
    end else begin
      active_level <= waiting_level;
      active_slot <= waiting_slot;
      active_last <= waiting_last;
      active_source_last <= waiting_source_width - 11'd1;
      active_width <= waiting_width;
      active_words <= waiting_words;
      active_first <= waiting_first;
    end
  end

  // Group position in the row, and the plan of the next group, both for the row in the
  // lanes and for a row that starts
  logic [10:0] next_pixel;
  logic [26:0] next_position [LANES];
  logic [10:0] next_whole [LANES];
  logic [10:0] start_whole [LANES];
  logic [10:0] incoming_width;
  logic [10:0] incoming_source_last;
  group_plan_t next_plan;
  group_plan_t start_plan;

  assign incoming_width = waiting_width;
  assign incoming_source_last = waiting_source_width - 11'd1;

  always_comb begin
    next_pixel = pixel_index + 11'(LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      next_position[lane] = lane_position[lane] + 27'(LANES) * STEP;
      next_whole[lane] = next_position[lane][26:16];
      start_whole[lane] = 11'((lane * STEP) >> 16);
    end
    next_plan = plan_group(next_pixel, next_whole, active_width, active_source_last);
    start_plan = plan_group(11'd0, start_whole, incoming_width, incoming_source_last);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_index <= 11'd0;
      freed <= 9'd0;
      plan <= '0;
      for (int lane = 0; lane < LANES; lane++)
        lane_position[lane] <= 27'd0;
    end else if (load_active) begin
      pixel_index <= 11'd0;
      freed <= 9'd0;
      plan <= start_plan;
      for (int lane = 0; lane < LANES; lane++)
        lane_position[lane] <= 27'(lane) * STEP;
    end else if (advance) begin
      pixel_index <= next_pixel;
      freed <= base_word;
      plan <= next_plan;
      for (int lane = 0; lane < LANES; lane++)
        lane_position[lane] <= next_position[lane];
    end
  end

  // Words below the group's base are free, and at a row end all of the row's words are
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

  // Tap columns relative to the window base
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
      issue_level <= active_level;
      issue_slot <= active_slot;
      issue_row_end <= advance && row_end;
      issue_frame_end <= advance && row_end && active_last && active_level == 3'd6;
    end
  end

  logic issue_clock;

  pyr_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_pointer <= 3'(active_first + 10'(base_word));
    issue_taps <= taps;
    for (int lane = 0; lane < LANES; lane++)
      issue_phase[lane*4 +: 4] <= lane_position[lane][15:12];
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
  end

  // The lanes select their coefficients a cycle ahead of their taps
  assign phase_valid = issue_lanes;
  assign lane_phase = issue_phase;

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
