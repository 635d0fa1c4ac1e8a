// Row-demand arbiter. It keeps the row and slot bookkeeping of every level, picks the next
// output row that the shared filter makes, prepares that row's vertical coefficient set and
// reads its source words. Level 1 goes first, then the rows that level 1's next row waits
// for, then rows that end before the input writer needs level 1 again.
module pyr_row_arbiter #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [575:0] cfg_vcoef,

  // Frame and input writer
  input  logic         frame_start,
  input  logic [10:0]  frame_width,
  input  logic [10:0]  frame_height,
  input  logic [10:0]  write_row,
  input  logic [7:0]   write_word,
  input  logic         input_done,
  output logic         write_blocked,

  // Write-back progress
  input  logic         store_done,
  input  logic [2:0]   store_level,
  input  logic [7:0]   store_words,

  // Source reads, loaded into the line buffer's read registers
  output logic         read_valid,
  output logic         read_group,
  output logic [8:0]   read_address,
  output logic [3:0]   read_enables,
  output logic         read_first,
  output logic [43:0]  row_coefficients,

  // Row handed to the lanes when its reads start
  input  logic         row_room,
  output logic         row_valid,
  output logic [2:0]   row_level,
  output logic [1:0]   row_slot,
  output logic         row_last,
  output logic [10:0]  row_source_width,
  output logic [10:0]  row_width,
  output logic [8:0]   row_words,
  output logic [9:0]   row_first_word,

  // Column buffer and lane progress
  input  logic [2:0]   column_free,
  input  logic         group_issued
);

  localparam int LEVELS = 6;
  localparam logic [26:0] STEP = 27'd82575;
  localparam int BUFFER_WORDS = 8;

  // Cycles that a level-1 row may start after the writer first needs it; the skid
  // buffer holds the input meanwhile
  localparam logic signed [14:0] SLACK = 15'sd16;
  localparam logic signed [14:0] FAR = 15'sd8191;

  // Level sizes
  logic [10:0] widths [LEVELS+1];
  logic [10:0] heights [LEVELS+1];
  logic [2:0]  size_step;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic [24:0] width_product;
  logic [24:0] height_product;

  // The count of i with i x 82575 < n x 65536, exact for n up to 1024
  assign width_product = widths[size_step] * 25'd13003 + 25'd16600;
  assign height_product = heights[size_step] * 25'd13003 + 25'd16600;
  assign next_width = width_product[24:14];
  assign next_height = height_product[24:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_step <= 3'd6;
      for (int level = 0; level <= LEVELS; level++) begin
        widths[level] <= 11'd0;
        heights[level] <= 11'd0;
      end
    end else if (frame_start) begin
      size_step <= 3'd0;
      widths[0] <= frame_width;
      heights[0] <= frame_height;
    end else if (size_step != 3'd6) begin
      size_step <= size_step + 3'd1;
      widths[size_step+1] <= next_width;
      heights[size_step+1] <= next_height;
    end
  end

  // Lane cycles of a row and source words, by level
  logic [10:0] cost [LEVELS+1];
  logic [8:0]  source_words [LEVELS+1];

  always_comb begin
    cost[0] = 11'd0;
    source_words[0] = 9'd0;
    for (int level = 1; level <= LEVELS; level++) begin
      source_words[level] = 9'((widths[level-1] + 11'd3) >> 2);
      if (LANES == 1)
        cost[level] = widths[level];
      else if (LANES == 2)
        cost[level] = (widths[level] + 11'd1) >> 1;
      else
        cost[level] = 11'(((22'(widths[level]) + 22'd2) * 22'd683) >> 11);
    end
  end

  // Per-level row state
  logic [10:0] next_row [LEVELS+1];
  logic [26:0] position [LEVELS+1];
  logic [10:0] done [LEVELS+1];
  logic [10:0] top [LEVELS+1];
  logic [10:0] bottom [LEVELS+1];
  logic        rows_left [LEVELS+2];

  logic        grant_valid;
  logic [2:0]  grant_level;

  logic [LEVELS:1] level_clock;
  logic [LEVELS:1] level_enable;

  // Each level's state is clocked only when its row advances or a row completes
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    logic        row_advance;
    logic        row_complete;
    logic [10:0] row_count;
    logic [26:0] row_position;
    logic [10:0] rows_done;
    logic [10:0] middle;

    assign row_advance = grant_valid && grant_level == 3'(level);
    assign row_complete = store_done && store_level == 3'(level);
    assign level_enable[level] = frame_start || row_advance || row_complete;

    pyr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (level_enable[level]),
      .test_enable (scan_en),
      .gated_clk   (level_clock[level])
    );

    always_ff @(posedge level_clock[level] or negedge rst_n) begin
      if (!rst_n) begin
        row_count <= 11'd0;
        row_position <= 27'd0;
        rows_done <= 11'd0;
      end else if (frame_start) begin
        row_count <= 11'd0;
        row_position <= 27'd0;
        rows_done <= 11'd0;
      end else begin
        if (row_advance) begin
          row_count <= row_count + 11'd1;
          row_position <= row_position + STEP;
        end
        if (row_complete)
          rows_done <= rows_done + 11'd1;
      end
    end

    assign next_row[level] = row_count;
    assign position[level] = row_position;
    assign done[level] = rows_done;

    // Top and bottom source rows of the next row, clamped to the source
    assign middle = row_position[26:16];
    assign top[level] = (middle == 11'd0) ? 11'd0 : middle - 11'd1;
    assign bottom[level] = (middle + 11'd2 >= heights[level-1]) ? heights[level-1] - 11'd1 : middle + 11'd2;
    assign rows_left[level] = row_count < heights[level];
  end

  assign next_row[0] = 11'd0;
  assign position[0] = 27'd0;
  assign done[0] = write_row;
  assign top[0] = 11'd0;
  assign bottom[0] = 11'd0;
  assign rows_left[0] = 1'b0;
  assign rows_left[LEVELS+1] = 1'b0;

  // Readiness. A row of levels 2 to 6 may start once its bottom source row is granted,
  // since its reads of that row wait behind the write-back word by word.
  logic [LEVELS:1] source_ready;
  logic [LEVELS:1] slot_free;

  always_comb begin
    source_ready[1] = rows_left[1] && write_row > bottom[1];
    for (int level = 2; level <= LEVELS; level++)
      source_ready[level] = rows_left[level] && done[level-1] >= bottom[level]
                            && next_row[level-1] > bottom[level];
    for (int level = 1; level < LEVELS; level++)
      slot_free[level] = next_row[level] < 11'd4 || !rows_left[level+1]
                         || top[level+1] + 11'd4 > next_row[level];
    slot_free[LEVELS] = 1'b1;
  end

  // Cycles until the writer needs level 1's next row, at one pixel a cycle
  logic [10:0]        rows_ahead;
  logic signed [14:0] deadline;
  logic [12:0]        rows_cycles;

  assign rows_ahead = bottom[1] - write_row;

  always_comb begin
    case (rows_ahead[1:0])
      2'd0:    rows_cycles = 13'(frame_width);
      2'd1:    rows_cycles = 13'(frame_width) << 1;
      default: rows_cycles = (13'(frame_width) << 1) + 13'(frame_width);
    endcase
    if (!rows_left[1] || input_done || (bottom[1] >= write_row && rows_ahead > 11'd2))
      deadline = FAR;
    else if (bottom[1] < write_row)
      deadline = 15'sd0;
    else
      deadline = $signed({2'b00, rows_cycles}) - $signed({5'b00000, write_word, 2'b00});
  end

  // Flags are registered, a cycle old when the grant is decided
  logic [LEVELS:1]    ready_q;
  logic [LEVELS:1]    source_ready_q;
  logic [LEVELS:1]    slot_free_q;
  logic signed [14:0] budget_q;
  logic [11:0]        backlog;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      source_ready_q <= '0;
      slot_free_q <= '0;
      budget_q <= 15'sd0;
    end else begin
      ready_q <= source_ready & slot_free;
      source_ready_q <= source_ready;
      slot_free_q <= slot_free;
      budget_q <= deadline + SLACK - $signed({3'b000, backlog});
    end
  end

  // Grant decision
  logic        prep_valid;
  logic        pending_valid;
  logic        read_active;
  logic [7:0]  read_left;
  logic        frame_active;
  logic        may_decide;
  logic [2:0]  chain_head;
  logic [2:0]  choice;
  logic signed [14:0] room;
  logic [LEVELS:2] fitting;
  logic [LEVELS:2] blocking;

  assign may_decide = frame_active && !grant_valid && !prep_valid && !pending_valid
                      && (!read_active || read_left < 8'd4);

  always_comb begin
    chain_head = 3'd6;
    for (int level = LEVELS - 1; level >= 1; level--)
      if (slot_free_q[level])
        chain_head = 3'(level);

    room = budget_q;
    if (chain_head != 3'd1)
      room = budget_q - $signed({4'b0000, cost[chain_head]});

    for (int level = 2; level <= LEVELS; level++) begin
      fitting[level] = ready_q[level] && $signed({4'b0000, cost[level]}) <= room;
      blocking[level] = fitting[level] && source_ready_q[level-1] && !slot_free_q[level-1];
    end

    choice = 3'd0;
    if (ready_q[1])
      choice = 3'd1;
    else if (chain_head != 3'd1 && source_ready_q[chain_head])
      choice = chain_head;
    else if (blocking != '0) begin
      for (int level = LEVELS; level >= 2; level--)
        if (blocking[level])
          choice = 3'(level);
    end else begin
      for (int level = LEVELS; level >= 2; level--)
        if (fitting[level])
          choice = 3'(level);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_level <= 3'd0;
    end else begin
      grant_valid <= may_decide && choice != 3'd0;
      if (may_decide)
        grant_level <= choice;
    end
  end

  // Frame in progress, from its start until every level is granted
  logic all_granted;

  always_comb begin
    all_granted = 1'b1;
    for (int level = 1; level <= LEVELS; level++)
      if (rows_left[level])
        all_granted = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_active <= 1'b0;
    else if (frame_start)
      frame_active <= 1'b1;
    else if (size_step == 3'd6 && all_granted)
      frame_active <= 1'b0;
  end

  // Row set, first stage: tap rows, slot enables and the phase's coefficients
  logic [10:0] granted_middle;
  logic [3:0]  granted_phase;
  logic [10:0] granted_row;
  logic [10:0] source_height;
  logic        clamp_top;
  logic        clamp_one;
  logic        clamp_two;
  logic [3:0]  presence;
  logic [1:0]  rotation;
  logic [3:0]  granted_enables;
  logic [35:0] phase_coefficients;

  assign granted_middle = position[grant_level][26:16];
  assign granted_phase = position[grant_level][15:12];
  assign granted_row = next_row[grant_level];
  assign source_height = heights[grant_level - 3'd1];
  assign clamp_top = granted_middle == 11'd0;
  assign clamp_one = granted_middle + 11'd1 >= source_height;
  assign clamp_two = granted_middle + 11'd2 >= source_height;
  assign presence = {!clamp_two, !clamp_one, 1'b1, !clamp_top};
  assign rotation = granted_middle[1:0] - 2'd1;
  assign phase_coefficients = cfg_vcoef[granted_phase*36 +: 36];

  // Tap t of the window at rows m-1 to m+2 lives in slot (m - 1 + t) mod 4
  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      granted_enables[slot] = presence[2'(slot) - rotation];
  end

  logic [2:0]  prep_level;
  logic [10:0] prep_row;
  logic [35:0] prep_coefficients;
  logic [2:0]  prep_clamps;
  logic [1:0]  prep_rotation;
  logic [3:0]  prep_enables;
  logic [10:0] prep_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      prep_level <= 3'd0;
      prep_enables <= 4'd0;
    end else begin
      prep_valid <= grant_valid;
      if (grant_valid) begin
        prep_level <= grant_level;
        prep_enables <= granted_enables;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      prep_row <= granted_row;
      prep_coefficients <= phase_coefficients;
      prep_clamps <= {clamp_two, clamp_one, clamp_top};
      prep_rotation <= rotation;
      prep_bottom <= bottom[grant_level];
    end
  end

  // Row set, second stage: taps that clamp onto one row add their coefficients
  logic signed [10:0] tap_coefficient [4];
  logic signed [10:0] window_coefficient [4];
  logic [43:0]        slot_coefficients;

  always_comb begin
    for (int tap = 0; tap < 4; tap++)
      tap_coefficient[tap] = 11'(signed'(prep_coefficients[tap*9 +: 9]));
    window_coefficient[0] = prep_clamps[0] ? 11'sd0 : tap_coefficient[0];
    window_coefficient[1] = tap_coefficient[1];
    if (prep_clamps[0])
      window_coefficient[1] = tap_coefficient[0] + tap_coefficient[1];
    else if (prep_clamps[1])
      window_coefficient[1] = tap_coefficient[1] + tap_coefficient[2] + tap_coefficient[3];
    window_coefficient[2] = prep_clamps[1] ? 11'sd0
                          : prep_clamps[2] ? tap_coefficient[2] + tap_coefficient[3] : tap_coefficient[2];
    window_coefficient[3] = prep_clamps[2] ? 11'sd0 : tap_coefficient[3];
    for (int slot = 0; slot < 4; slot++)
      slot_coefficients[slot*11 +: 11] = window_coefficient[2'(slot) - prep_rotation];
  end

  // Pending row, waiting for the reads of the current one to end
  logic [2:0]  pending_level;
  logic [10:0] pending_row;
  logic [3:0]  pending_enables;
  logic [43:0] pending_coefficients;
  logic [10:0] pending_bottom;
  logic        read_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_level <= 3'd0;
      pending_enables <= 4'd0;
    end else begin
      if (prep_valid) begin
        pending_valid <= 1'b1;
        pending_level <= prep_level;
        pending_enables <= prep_enables;
      end else if (read_start) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_valid) begin
      pending_row <= prep_row;
      pending_coefficients <= slot_coefficients;
      pending_bottom <= prep_bottom;
    end
  end

  // Source group and base address of each level's store
  function automatic logic [8:0] level_base(input logic [2:0] level);
    case (level)
      3'd1:    level_base = 9'd256;
      3'd3:    level_base = 9'd162;
      3'd4:    level_base = 9'd291;
      3'd5:    level_base = 9'd393;
      default: level_base = 9'd0;
    endcase
  endfunction

  // Reads of the current row
  logic [2:0]  read_level;
  logic        read_source_group;
  logic [8:0]  read_next;
  logic [7:0]  read_word;
  logic [3:0]  read_slots;
  logic [10:0] read_bottom;
  logic [3:0]  outstanding;
  logic [9:0]  issued_words;
  logic        readable;
  logic        gap_ok;
  logic        issue;
  logic [2:0]  source_level;

  assign source_level = read_level - 3'd1;

  // A row that reads its bottom source row behind the write-back stays a word behind it
  assign readable = read_level == 3'd1 || done[source_level] > read_bottom
                    || (store_level == source_level && store_words > read_word);

  // The next row's reads follow the current row's last read without a gap
  assign read_start = pending_valid && row_room && (!read_active || (issue && read_left == 8'd0));
  assign issue = read_active && outstanding < 4'(BUFFER_WORDS) && readable && gap_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_level <= 3'd0;
      read_source_group <= 1'b0;
      read_next <= 9'd0;
      read_word <= 8'd0;
      read_left <= 8'd0;
      read_slots <= 4'd0;
      read_bottom <= 11'd0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_level <= pending_level;
      read_source_group <= pending_level >= 3'd3;
      read_next <= level_base(pending_level - 3'd1);
      read_word <= 8'd0;
      read_left <= 8'(source_words[pending_level] - 9'd1);
      read_slots <= pending_enables;
      read_bottom <= pending_bottom;
    end else if (issue) begin
      read_next <= read_next + 9'd1;
      read_word <= read_word + 8'd1;
      read_left <= read_left - 8'd1;
      if (read_left == 8'd0)
        read_active <= 1'b0;
    end
  end

  // At one lane the vertical filter takes a word every other cycle
  if (LANES == 1) begin : g_read_gap
    logic issued_last;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        issued_last <= 1'b0;
      else
        issued_last <= issue;
    end
    assign gap_ok = !issued_last;
  end else begin : g_no_gap
    assign gap_ok = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      issued_words <= 10'd0;
    end else begin
      outstanding <= outstanding + 4'(issue) - 4'(column_free);
      issued_words <= issued_words + 10'(issue);
    end
  end

  assign read_valid = issue;
  assign read_group = read_source_group;
  assign read_address = read_next;
  assign read_enables = read_slots;
  assign read_first = issue && read_word == 8'd0;

  // Row set held for the vertical filter from the row's first read until it is captured
  always_ff @(posedge clk) begin
    if (read_start)
      row_coefficients <= pending_coefficients;
  end

  // Row handed to the lanes
  assign row_valid = read_start;
  assign row_level = pending_level;
  assign row_slot = pending_row[1:0];
  assign row_last = pending_row == heights[pending_level] - 11'd1;
  assign row_source_width = widths[pending_level - 3'd1];
  assign row_width = widths[pending_level];
  assign row_words = source_words[pending_level];
  assign row_first_word = issued_words + 10'(issue);

  // Lane cycles granted but not yet issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      backlog <= 12'd0;
    else if (frame_start)
      backlog <= 12'd0;
    else
      backlog <= backlog + (grant_valid ? 12'(cost[grant_level]) : 12'd0) - 12'(group_issued);
  end

  // Writer guard: level 0's row r overwrites row r - 4 in slot r mod 4
  logic [1:0] write_slot;
  logic       guard_next;
  logic       guard_prep;
  logic       guard_pending;
  logic       guard_read;

  assign write_slot = write_row[1:0];
  assign guard_next = write_row >= 11'd4 && rows_left[1] && top[1] + 11'd4 <= write_row;
  assign guard_prep = prep_valid && prep_level == 3'd1 && prep_enables[write_slot];
  assign guard_pending = pending_valid && pending_level == 3'd1 && pending_enables[write_slot];
  assign guard_read = read_active && read_level == 3'd1 && read_slots[write_slot] && write_word >= read_word;
  assign write_blocked = guard_next || guard_prep || guard_pending || guard_read;

endmodule
