// Row-demand arbiter. We keep the row and slot bookkeeping of every level, pick the next
// output row for the filter, prepare its vertical coefficient set and read its source
// words. Level 1 goes first, then the rows that level 1's next row waits for, then rows that
// end before the input writer needs level 1 again.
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

  // A level-1 row may start this many cycles after the writer first needs it, while the
  // skid buffer holds the input
  localparam logic signed [14:0] SLACK = 15'sd10;
  localparam logic signed [14:0] FAR = 15'sd8191;

  // Level sizes, one level a cycle after the start, and each level's lane cycles a cycle
  // after its width. Arrays indexed by a level number cover all eight values of its bits.
  logic [10:0] widths [8];
  logic [10:0] heights [8];
  logic [10:0] cost [8];
  logic [2:0]  size_step;
  logic [10:0] last_width;
  logic [10:0] last_height;
  logic [24:0] width_product;
  logic [24:0] height_product;
  logic [10:0] next_width;
  logic [10:0] next_height;
  logic [10:0] last_cost;

  // The count of i with i x 82575 < n x 65536, exact for n up to 1024
  assign width_product = last_width * 25'd13003 + 25'd16600;
  assign height_product = last_height * 25'd13003 + 25'd16600;
  assign next_width = width_product[24:14];
  assign next_height = height_product[24:14];

  if (LANES == 1) begin : g_cost_one
    assign last_cost = last_width;
  end else if (LANES == 2) begin : g_cost_two
    assign last_cost = (last_width + 11'd1) >> 1;
  end else begin : g_cost_three
    logic [21:0] third;
    assign third = (22'(last_width) + 22'd2) * 22'd683;
    assign last_cost = third[21:11];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_step <= 3'd7;
      last_width <= 11'd0;
      last_height <= 11'd0;
    end else if (frame_start) begin
      size_step <= 3'd0;
      last_width <= frame_width;
      last_height <= frame_height;
    end else if (size_step != 3'd7) begin
      size_step <= size_step + 3'd1;
      last_width <= next_width;
      last_height <= next_height;
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_size
    logic        size_clock;
    logic        cost_clock;
    logic [10:0] level_width;
    logic [10:0] level_height;
    logic [10:0] level_cost;

    pyr_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (size_step == 3'(level - 1)),
      .test_enable (scan_en),
      .gated_clk   (size_clock)
    );

    pyr_clock_gate u_cost_gate (
      .clk         (clk),
      .enable      (size_step == 3'(level)),
      .test_enable (scan_en),
      .gated_clk   (cost_clock)
    );

    always_ff @(posedge size_clock or negedge rst_n) begin
      if (!rst_n) begin
        level_width <= 11'd0;
        level_height <= 11'd0;
      end else begin
        level_width <= next_width;
        level_height <= next_height;
      end
    end

    always_ff @(posedge cost_clock or negedge rst_n) begin
      if (!rst_n)
        level_cost <= 11'd0;
      else
        level_cost <= last_cost;
    end

    assign widths[level] = level_width;
    assign heights[level] = level_height;
    assign cost[level] = level_cost;
  end

  assign widths[0] = frame_width;
  assign heights[0] = frame_height;
  assign cost[0] = 11'd0;
  assign widths[7] = 11'd0;
  assign heights[7] = 11'd0;
  assign cost[7] = 11'd0;

  // Grant and the granted level's state
  logic        grant_valid;
  logic [2:0]  grant_level;
  logic        staged_valid;
  logic [2:0]  staged_level;
  logic [10:0] next_row [8];
  logic [26:0] position [8];
  logic [10:0] done [8];
  logic [10:0] top_limit [8];
  logic [10:0] bottom [8];
  logic        finished [8];
  logic [2:0]  clamps [8];

  logic [10:0] granted_row;
  logic [26:0] granted_position;
  logic [10:0] source_height;
  logic        granted_last;

  assign granted_row = next_row[grant_level];
  assign granted_position = position[grant_level];
  assign source_height = heights[grant_level - 3'd1];
  assign granted_last = granted_row == heights[grant_level] - 11'd1;

  // The granted level's next row is worked out over the two cycles after the grant, and
  // the level takes it before the next grant can be decided.
  logic        advance_clock;
  logic [10:0] advanced_row;
  logic [26:0] advanced_position;
  logic [10:0] advanced_height;
  logic        advanced_last;
  logic [10:0] advanced_middle;
  logic [10:0] advanced_top_limit;
  logic [10:0] advanced_bottom;

  pyr_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (advance_clock)
  );

  always_ff @(posedge advance_clock) begin
    advanced_row <= granted_row + 11'd1;
    advanced_position <= granted_position + STEP;
    advanced_height <= source_height;
    advanced_last <= granted_last;
  end

  // Source rows m - 1 to m + 2, clamped. The top is kept as top + 4, which is the first
  // source row that may overwrite it.
  assign advanced_middle = advanced_position[26:16];
  assign advanced_top_limit = (advanced_middle == 11'd0) ? 11'd4 : advanced_middle + 11'd3;
  assign advanced_bottom = (advanced_middle + 11'd2 >= advanced_height) ? advanced_height - 11'd1
                                                                        : advanced_middle + 11'd2;

  // Which taps of the next row clamp, at the top or at the bottom of the source
  logic [2:0] advanced_clamps;

  assign advanced_clamps = {advanced_middle + 11'd2 >= advanced_height,
                            advanced_middle + 11'd1 >= advanced_height,
                            advanced_middle == 11'd0};

  // Each level's row state is clocked only when its row advances, and its count of
  // finished rows only when one of its rows is stored.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    logic        row_advance;
    logic        row_complete;
    logic        row_clock;
    logic        done_clock;
    logic [10:0] row_count;
    logic [26:0] row_position;
    logic [10:0] row_top_limit;
    logic [10:0] row_bottom;
    logic        rows_granted;
    logic [2:0]  row_clamps;
    logic [10:0] rows_done;

    assign row_advance = staged_valid && staged_level == 3'(level);
    assign row_complete = store_done && store_level == 3'(level);

    pyr_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (frame_start || row_advance),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    pyr_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (frame_start || row_complete),
      .test_enable (scan_en),
      .gated_clk   (done_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) begin
        row_count <= 11'd0;
        row_position <= 27'd0;
        row_top_limit <= 11'd4;
        row_bottom <= 11'd2;
        rows_granted <= 1'b0;
        row_clamps <= 3'b001;
      end else if (frame_start) begin
        row_count <= 11'd0;
        row_position <= 27'd0;
        row_top_limit <= 11'd4;
        row_bottom <= 11'd2;
        rows_granted <= 1'b0;
        row_clamps <= 3'b001;
      end else begin
        row_count <= advanced_row;
        row_position <= advanced_position;
        row_top_limit <= advanced_top_limit;
        row_bottom <= advanced_bottom;
        rows_granted <= advanced_last;
        row_clamps <= advanced_clamps;
      end
    end

    always_ff @(posedge done_clock or negedge rst_n) begin
      if (!rst_n)
        rows_done <= 11'd0;
      else if (frame_start)
        rows_done <= 11'd0;
      else
        rows_done <= rows_done + 11'd1;
    end

    assign next_row[level] = row_count;
    assign position[level] = row_position;
    assign top_limit[level] = row_top_limit;
    assign bottom[level] = row_bottom;
    assign finished[level] = rows_granted;
    assign clamps[level] = row_clamps;
    assign done[level] = rows_done;
  end

  assign next_row[0] = 11'd0;
  assign next_row[7] = 11'd0;
  assign position[0] = 27'd0;
  assign position[7] = 27'd0;
  assign done[0] = write_row;
  assign done[7] = 11'd0;
  assign top_limit[0] = 11'd0;
  assign top_limit[7] = 11'd0;
  assign bottom[0] = 11'd0;
  assign bottom[7] = 11'd0;
  assign finished[0] = 1'b1;
  assign finished[7] = 1'b1;
  assign clamps[0] = 3'd0;
  assign clamps[7] = 3'd0;

  // Readiness. A row of levels 2 to 6 may start once its bottom source row is granted,
  // since its reads of that row wait behind the write-back word by word.
  logic [LEVELS:1] source_ready;
  logic [LEVELS:1] slot_free;

  always_comb begin
    source_ready[1] = !finished[1] && write_row > bottom[1];
    for (int level = 2; level <= LEVELS; level++)
      source_ready[level] = !finished[level] && done[level-1] >= bottom[level]
                            && next_row[level-1] > bottom[level];
    for (int level = 1; level <= LEVELS; level++)
      slot_free[level] = finished[level+1] || top_limit[level+1] > next_row[level];
  end

  // Cycles until the writer needs level 1's next row, at one pixel a cycle
  logic [10:0]        rows_ahead;
  logic [12:0]        rows_cycles;
  logic signed [14:0] deadline;

  assign rows_ahead = bottom[1] - write_row;

  always_comb begin
    case (rows_ahead[1:0])
      2'd0:    rows_cycles = 13'(frame_width);
      2'd1:    rows_cycles = 13'(frame_width) << 1;
      default: rows_cycles = (13'(frame_width) << 1) + 13'(frame_width);
    endcase
    if (finished[1] || input_done || (bottom[1] >= write_row && rows_ahead > 11'd2))
      deadline = FAR;
    else if (bottom[1] < write_row)
      deadline = 15'sd0;
    else
      deadline = $signed({2'b00, rows_cycles}) - $signed({5'b00000, write_word, 2'b00});
  end

  // The deadline is registered, so the grant sees it two cycles late
  logic signed [14:0] deadline_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      deadline_q <= FAR;
    else
      deadline_q <= deadline;
  end

  // Policy terms. Rows that level 1's next row waits for form a chain up the levels, and
  // the chain's head goes first. Other rows must fit before the writer's deadline, and one
  // that frees a slot for the level below goes ahead of the others.
  logic [11:0]        backlog;
  logic [2:0]         chain_head;
  logic signed [14:0] room;
  logic [LEVELS:2]    fitting;
  logic [LEVELS:2]    blocking;

  always_comb begin
    chain_head = 3'd6;
    for (int level = LEVELS - 1; level >= 1; level--)
      if (slot_free[level])
        chain_head = 3'(level);

    room = deadline_q + SLACK - $signed({3'b000, backlog});
    if (chain_head != 3'd1)
      room = room - $signed({4'b0000, cost[chain_head]});

    for (int level = 2; level <= LEVELS; level++) begin
      fitting[level] = source_ready[level] && slot_free[level] && $signed({4'b0000, cost[level]}) <= room;
      blocking[level] = fitting[level] && source_ready[level-1] && !slot_free[level-1];
    end
  end

  // The terms are registered a cycle before the grant, from state that no grant in flight
  // can change by then
  logic            first_ready;
  logic            chain_ready;
  logic [2:0]      chain_level;
  logic [LEVELS:2] fitting_q;
  logic [LEVELS:2] blocking_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_ready <= 1'b0;
      chain_ready <= 1'b0;
      chain_level <= 3'd1;
      fitting_q <= '0;
      blocking_q <= '0;
    end else begin
      first_ready <= source_ready[1] && slot_free[1];
      chain_ready <= chain_head != 3'd1 && source_ready[chain_head];
      chain_level <= chain_head;
      fitting_q <= fitting;
      blocking_q <= blocking;
    end
  end

  // Grant decision
  logic       pending_valid;
  logic       read_active;
  logic [7:0] read_left;
  logic       frame_active;
  logic       may_decide;
  logic [2:0] choice;

  assign may_decide = frame_active && !grant_valid && !staged_valid && !pending_valid
                      && (!read_active || read_left < 8'd4);

  always_comb begin
    choice = 3'd0;
    if (first_ready)
      choice = 3'd1;
    else if (chain_ready)
      choice = chain_level;
    else if (blocking_q != '0) begin
      for (int level = LEVELS; level >= 2; level--)
        if (blocking_q[level])
          choice = 3'(level);
    end else begin
      for (int level = LEVELS; level >= 2; level--)
        if (fitting_q[level])
          choice = 3'(level);
    end
  end

  // The granted level's phase is picked with the grant, since a 16-way table select follows.
  logic [3:0] choice_phase;
  logic [3:0] granted_phase;

  always_comb begin
    choice_phase = 4'd0;
    for (int level = 1; level <= LEVELS; level++)
      if (choice == 3'(level))
        choice_phase = position[level][15:12];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_level <= 3'd1;
      granted_phase <= 4'd0;
    end else begin
      grant_valid <= may_decide && choice != 3'd0;
      if (may_decide && choice != 3'd0) begin
        grant_level <= choice;
        granted_phase <= choice_phase;
      end
    end
  end

  // Frame in progress, from its start until every level is granted
  logic all_granted;

  always_comb begin
    all_granted = 1'b1;
    for (int level = 1; level <= LEVELS; level++)
      if (!finished[level])
        all_granted = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_active <= 1'b0;
    else if (frame_start)
      frame_active <= 1'b1;
    else if (size_step == 3'd7 && all_granted)
      frame_active <= 1'b0;
  end

  // Row set, first stage
  logic        clamp_top;
  logic        clamp_one;
  logic        clamp_two;
  logic [3:0]  presence;
  logic [1:0]  rotation;
  logic [3:0]  granted_enables;
  logic [35:0] vertical_table [16];

  assign {clamp_two, clamp_one, clamp_top} = clamps[grant_level];
  assign presence = {!clamp_two, !clamp_one, 1'b1, !clamp_top};
  assign rotation = granted_position[17:16] - 2'd1;

  always_comb begin
    for (int phase = 0; phase < 16; phase++)
      vertical_table[phase] = cfg_vcoef[phase*36 +: 36];
  end

  // Tap t of the window at rows m - 1 to m + 2 lives in slot (m - 1 + t) mod 4
  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      granted_enables[slot] = presence[2'(slot) - rotation];
  end

  logic        staged_clock;
  logic [1:0]  staged_slot;
  logic [35:0] staged_coefficients;
  logic [2:0]  staged_clamps;
  logic [1:0]  staged_rotation;
  logic [3:0]  staged_enables;
  logic [10:0] staged_bottom;
  logic        staged_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      staged_valid <= 1'b0;
    else
      staged_valid <= grant_valid;
  end

  pyr_clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock or negedge rst_n) begin
    if (!rst_n) begin
      staged_level <= 3'd1;
      staged_enables <= 4'd0;
    end else begin
      staged_level <= grant_level;
      staged_enables <= granted_enables;
    end
  end

  always_ff @(posedge staged_clock) begin
    staged_slot <= granted_row[1:0];
    staged_coefficients <= vertical_table[granted_phase];
    staged_clamps <= {clamp_two, clamp_one, clamp_top};
    staged_rotation <= rotation;
    staged_bottom <= bottom[grant_level];
    staged_last <= granted_last;
  end

  // Taps that clamp onto one row add their coefficients
  logic signed [10:0] tap_coefficient [4];
  logic signed [10:0] window_coefficient [4];
  logic [43:0]        slot_coefficients;

  always_comb begin
    for (int tap = 0; tap < 4; tap++)
      tap_coefficient[tap] = 11'(signed'(staged_coefficients[tap*9 +: 9]));
    window_coefficient[0] = staged_clamps[0] ? 11'sd0 : tap_coefficient[0];
    window_coefficient[1] = tap_coefficient[1];
    if (staged_clamps[0])
      window_coefficient[1] = tap_coefficient[0] + tap_coefficient[1];
    else if (staged_clamps[1])
      window_coefficient[1] = tap_coefficient[1] + tap_coefficient[2] + tap_coefficient[3];
    window_coefficient[2] = staged_clamps[1] ? 11'sd0
                          : staged_clamps[2] ? tap_coefficient[2] + tap_coefficient[3] : tap_coefficient[2];
    window_coefficient[3] = staged_clamps[2] ? 11'sd0 : tap_coefficient[3];
    for (int slot = 0; slot < 4; slot++)
      slot_coefficients[slot*11 +: 11] = window_coefficient[2'(slot) - staged_rotation];
  end

  // Pending row, waiting for the reads of the current one to end
  logic        pending_clock;
  logic [2:0]  pending_level;
  logic [1:0]  pending_slot;
  logic [3:0]  pending_enables;
  logic [43:0] pending_coefficients;
  logic [10:0] pending_bottom;
  logic        pending_last;
  logic        read_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (staged_valid)
      pending_valid <= 1'b1;
    else if (read_start)
      pending_valid <= 1'b0;
  end

  pyr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (staged_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_level <= 3'd1;
      pending_enables <= 4'd0;
    end else begin
      pending_level <= staged_level;
      pending_enables <= staged_enables;
    end
  end

  always_ff @(posedge pending_clock) begin
    pending_slot <= staged_slot;
    pending_coefficients <= slot_coefficients;
    pending_bottom <= staged_bottom;
    pending_last <= staged_last;
  end

  // Base address of each level's store
  function automatic logic [8:0] level_base(input logic [2:0] level);
    case (level)
      3'd1:    level_base = 9'd256;
      3'd3:    level_base = 9'd162;
      3'd4:    level_base = 9'd291;
      3'd5:    level_base = 9'd393;
      default: level_base = 9'd0;
    endcase
  endfunction

  // Source words of the pending row, four pixels each
  logic [10:0] pending_source_width;
  logic [8:0]  pending_words;

  assign pending_source_width = widths[pending_level - 3'd1];
  assign pending_words = 9'((pending_source_width + 11'd3) >> 2);

  // Reads of the current row
  logic        read_clock;
  logic [2:0]  read_level;
  logic        read_source_group;
  logic [3:0]  read_slots;
  logic [10:0] read_bottom;
  logic [8:0]  read_next;
  logic [7:0]  read_word;
  logic [3:0]  outstanding;
  logic [9:0]  issued_words;
  logic [2:0]  source_level;
  logic        readable;
  logic        gap_ok;
  logic        issue;

  assign source_level = read_level - 3'd1;

  // Finished rows of the stores that the write-back fills; level 1 never waits on them
  logic [10:0] stored_rows [8];

  always_comb begin
    for (int level = 0; level < 8; level++)
      stored_rows[level] = (level == 0) ? 11'd0 : done[level];
  end

  // A row that reads its bottom source row behind the write-back stays a word behind it
  assign readable = read_level == 3'd1 || stored_rows[source_level] > read_bottom
                    || (store_level == source_level && store_words > read_word);

  // The next row's reads follow the current row's last read without a gap
  assign read_start = pending_valid && row_room && (!read_active || (issue && read_left == 8'd0));
  assign issue = read_active && outstanding < 4'(BUFFER_WORDS) && readable && gap_ok;

  pyr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_level <= 3'd1;
      read_source_group <= 1'b0;
      read_slots <= 4'd0;
      read_bottom <= 11'd0;
    end else begin
      read_level <= pending_level;
      read_source_group <= pending_level >= 3'd3;
      read_slots <= pending_enables;
      read_bottom <= pending_bottom;
    end
  end

  // Row set held for the vertical filter from the row's first read until it is captured
  always_ff @(posedge read_clock)
    row_coefficients <= pending_coefficients;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_next <= 9'd0;
      read_word <= 8'd0;
      read_left <= 8'd0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_next <= level_base(pending_level - 3'd1);
      read_word <= 8'd0;
      read_left <= 8'(pending_words - 9'd1);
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

  // Row handed to the lanes
  assign row_valid = read_start;
  assign row_level = pending_level;
  assign row_slot = pending_slot;
  assign row_last = pending_last;
  assign row_source_width = pending_source_width;
  assign row_width = widths[pending_level];
  assign row_words = pending_words;
  assign row_first_word = issue ? issued_words + 10'd1 : issued_words;

  // Lane cycles granted but not yet issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      backlog <= 12'd0;
    else if (frame_start)
      backlog <= 12'd0;
    else
      backlog <= backlog + (grant_valid ? 12'(cost[grant_level]) : 12'd0) - 12'(group_issued);
  end

  // Level-0 row r overwrites row r - 4 in slot r mod 4, so the writer waits for the
  // level-1 rows that still read it.
  logic [1:0] write_slot;
  logic       guard_next;
  logic       guard_prep;
  logic       guard_pending;
  logic       guard_read;

  assign write_slot = write_row[1:0];
  assign guard_next = !finished[1] && top_limit[1] <= write_row;
  assign guard_prep = staged_valid && staged_level == 3'd1 && staged_enables[write_slot];
  assign guard_pending = pending_valid && pending_level == 3'd1 && pending_enables[write_slot];
  assign guard_read = read_active && read_level == 3'd1 && read_slots[write_slot] && write_word >= read_word;
  assign write_blocked = guard_next || guard_prep || guard_pending || guard_read;

endmodule
