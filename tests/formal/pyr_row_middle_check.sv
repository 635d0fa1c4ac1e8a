// Checker bound into pyr_row_arbiter: the next row of a level never has middle source row 4
module pyr_row_middle_check (
  input logic        rst_n,
  input logic        frame_start,
  input logic [10:0] frame_height,
  input logic        frame_active,
  input logic [2:0]  size_step,
  input logic [10:0] last_height,
  input logic        grant_valid,
  input logic [2:0]  grant_level,
  input logic [2:0]  chain_level,
  input logic        staged_valid,
  input logic [2:0]  staged_level,
  input logic [10:0] advanced_row,
  input logic [26:0] advanced_position,
  input logic [10:0] advanced_middle,
  input logic        advanced_last,
  input logic [10:0] advanced_bottom,
  input logic [10:0] next_row [8],
  input logic [26:0] position [8],
  input logic [10:0] heights [8],
  input logic [10:0] bottom [8],
  input logic        finished [8]
);

  localparam logic [26:0] STEP = 27'd82575;

  // Smallest height of the level that each size step works out, for a 32-row frame
  logic [10:0] least_height;

  always_comb begin
    case (size_step)
      3'd0:    least_height = 11'd32;
      3'd1:    least_height = 11'd26;
      3'd2:    least_height = 11'd21;
      3'd3:    least_height = 11'd17;
      3'd4:    least_height = 11'd14;
      3'd5:    least_height = 11'd12;
      3'd6:    least_height = 11'd10;
      default: least_height = 11'd8;
    endcase
  end

  // The input writer holds the frame's height from FRAME_SIZE, 32 to 1024, and starts a frame
  // only after every level of the previous frame has been granted and sent.
  always_comb begin
    if (frame_start || frame_active)
      frame_height_range : assume (frame_height >= 11'd32 && frame_height <= 11'd1024);
    if (frame_start)
      frame_start_idle : assume (!frame_active && !grant_valid && !staged_valid);
  end

  // A level that takes its next row from the advanced registers, which is where the top
  // limit's branch on the middle row is used
  always_comb begin
    if (rst_n && staged_valid && !frame_start)
      middle_not_four : assert (advanced_middle != 11'd4);
  end

  // Invariants that make the proof inductive
  always_comb begin
    levels_named : assert (grant_level >= 3'd1 && grant_level <= 3'd6 && staged_level >= 3'd1
                           && staged_level <= 3'd6 && chain_level >= 3'd1 && chain_level <= 3'd6);
    one_grant : assert (!(grant_valid && staged_valid));
    if (grant_valid || staged_valid)
      grant_in_frame : assert (frame_active);
    if (grant_valid)
      grant_open : assert (!finished[grant_level]
                           && (size_step != 3'd7 || next_row[grant_level] < heights[grant_level]));
    if (staged_valid) begin
      staged_open : assert (!finished[staged_level]
                            && (size_step != 3'd7 || next_row[staged_level] < heights[staged_level]));
      advanced_next : assert (advanced_row == next_row[staged_level] + 11'd1);
      advanced_bottom_below : assert (advanced_bottom >= 11'd2);
      advanced_step : assert (advanced_position == 27'(advanced_row) * STEP);
      if (size_step == 3'd7)
        advanced_end : assert (advanced_last == (advanced_row == heights[staged_level]));
    end
    if (size_step != 3'd7)
      sizing_in_frame : assert (frame_active);
    if (!frame_active)
      between_frames : assert ((finished[1] && finished[2] && finished[3] && finished[4] && finished[5]
                                && finished[6])
                               || (heights[1] == 11'd0 && heights[2] == 11'd0 && heights[3] == 11'd0
                                   && heights[4] == 11'd0 && heights[5] == 11'd0 && heights[6] == 11'd0));
    if (size_step != 3'd7 || last_height != 11'd0)
      last_height_bound : assert (last_height >= least_height && last_height <= 11'd1024);
  end

  for (genvar level = 1; level <= 6; level++) begin : g_level
    always_comb begin
      position_step : assert (position[level] == 27'(next_row[level]) * STEP);
      bottom_below : assert (bottom[level] >= 11'd2);
      height_values : assert (heights[level] == 11'd0
                              || (heights[level] >= 11'd10 && heights[level] <= 11'd813));
      if (size_step != 3'd7)
        sizing : assert (next_row[level] <= 11'(size_step) && !finished[level]
                         && (3'(level) > size_step || heights[level] != 11'd0));
      if (frame_active && size_step == 3'd7)
        height_loaded : assert (heights[level] != 11'd0);
      if (heights[level] == 11'd0)
        level_unused : assert (next_row[level] == 11'd0 && !finished[level]);
      if (size_step == 3'd7 && !finished[level] && heights[level] != 11'd0)
        count_below : assert (next_row[level] < heights[level]);
      if (finished[level])
        count_done : assert (next_row[level] == heights[level]);
    end
  end

endmodule

bind pyr_row_arbiter pyr_row_middle_check u_middle_check (.*);
