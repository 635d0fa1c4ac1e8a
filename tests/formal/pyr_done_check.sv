// Register file and engine as wired in pyr_top, and the frame-end path up to frame_done
module pyr_done_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_rst_async_n,
  input  logic        request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        m_axis_tready
);

  logic         cfg_enable;
  logic [10:0]  cfg_width;
  logic [10:0]  cfg_height;
  logic [575:0] cfg_vcoef;
  logic [575:0] cfg_hcoef;
  logic         busy;
  logic         frame_done;
  logic         err_tlast_early;
  logic         err_tlast_missing;
  logic         err_tuser_mid;
  logic         err_discarded;
  logic         input_held;

  pyr_core_regs regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .apb_rst_async_n   (apb_rst_async_n),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (),
    .response_rdata    (),
    .response_error    (),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_vcoef         (cfg_vcoef),
    .cfg_hcoef         (cfg_hcoef),
    .busy              (busy),
    .frame_done        (frame_done),
    .err_tlast_early   (err_tlast_early),
    .err_tlast_missing (err_tlast_missing),
    .err_tuser_mid     (err_tuser_mid),
    .err_discarded     (err_discarded),
    .input_held        (input_held)
  );

  pyr_engine #(
    .LANES (2)
  ) engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_vcoef         (cfg_vcoef),
    .cfg_hcoef         (cfg_hcoef),
    .busy              (busy),
    .frame_done        (frame_done),
    .err_tlast_early   (err_tlast_early),
    .err_tlast_missing (err_tlast_missing),
    .err_tuser_mid     (err_tuser_mid),
    .err_discarded     (err_discarded),
    .input_held        (input_held),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .m_axis_tdata      (),
    .m_axis_tkeep      (),
    .m_axis_tvalid     (),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tuser      (),
    .m_axis_tlast      ()
  );

  // Names inside the engine
  logic        frame_start;
  logic        busy_now;
  logic [10:0] write_row;
  logic [7:0]  write_word;
  logic [2:0]  size_step;
  logic        frame_active;
  logic        grant_valid;
  logic [2:0]  grant_level;
  logic        staged_valid;
  logic [2:0]  staged_level;
  logic        pending_valid;
  logic [2:0]  pending_level;
  logic        all_finished;
  logic        arbiter_idle;

  assign frame_start = engine.frame_start;
  assign busy_now = engine.u_input_writer.busy;
  assign write_row = engine.u_input_writer.write_row;
  assign write_word = engine.u_input_writer.write_word;
  assign size_step = engine.u_row_arbiter.size_step;
  assign frame_active = engine.u_row_arbiter.frame_active;
  assign grant_valid = engine.u_row_arbiter.grant_valid;
  assign grant_level = engine.u_row_arbiter.grant_level;
  assign staged_valid = engine.u_row_arbiter.staged_valid;
  assign staged_level = engine.u_row_arbiter.staged_level;
  assign pending_valid = engine.u_row_arbiter.pending_valid;
  assign pending_level = engine.u_row_arbiter.pending_level;
  assign all_finished = engine.u_row_arbiter.all_granted;
  assign arbiter_idle = !frame_active && !grant_valid && !staged_valid;

  // Target
  always_comb begin
    if (frame_done)
      done_after_grants : assert (arbiter_idle && !frame_start);
  end

  // Level size after the 1.26 step, as the arbiter works it out
  function automatic logic [10:0] scaled(input logic [10:0] size);
    logic [24:0] product;
    product = size * 25'd13003 + 25'd16600;
    return product[24:14];
  endfunction

  // Smallest size of the level that each size step works out, for a 32-pixel side
  logic [10:0] least_size;

  always_comb begin
    case (size_step)
      3'd0:    least_size = 11'd32;
      3'd1:    least_size = 11'd26;
      3'd2:    least_size = 11'd21;
      3'd3:    least_size = 11'd17;
      3'd4:    least_size = 11'd14;
      3'd5:    least_size = 11'd12;
      3'd6:    least_size = 11'd10;
      default: least_size = 11'd8;
    endcase
  end

  // Frame size and busy
  always_comb begin
    cfg_height_legal : assert (cfg_height >= 11'd32 && cfg_height <= 11'd1024);
    cfg_width_legal : assert (cfg_width >= 11'd32 && cfg_width <= 11'd1024 && cfg_width[1:0] == 2'd0);
    if (busy_now) begin
      height_held : assert (engine.frame_height >= 11'd32 && engine.frame_height <= 11'd1024);
      width_held : assert (engine.frame_width >= 11'd32 && engine.frame_width <= 11'd1024);
      words_held : assert (engine.u_input_writer.row_words == {1'b0, engine.frame_width[10:2]});
    end
    if (frame_start) begin
      start_busy : assert (busy_now);
      start_row : assert (write_row == 11'd0 && write_word == 8'd0);
      start_ready : assert (engine.u_row_arbiter.source_ready == '0);
    end
    if (frame_active)
      active_busy : assert (busy_now);
    if (!busy_now) begin
      idle_between_frames : assert (arbiter_idle && !pending_valid);
      idle_ready : assert (engine.u_row_arbiter.source_ready == '0);
    end
    if (engine.u_input_writer.in_frame)
      input_busy : assert (busy_now);
    if (busy_now)
      input_rows : assert (write_row <= engine.frame_height
                           && engine.u_input_writer.in_frame == (write_row < engine.frame_height));
    if (engine.u_row_arbiter.heights[1] == 11'd0) begin
      unsized_row : assert (write_row == 11'd0);
      if (busy_now)
        unsized_start : assert (frame_start || size_step == 3'd0);
    end
  end

  // The arbiter proof's two assumptions
  always_comb begin
    if (frame_start || frame_active)
      frame_height_range : assert (engine.frame_height >= 11'd32 && engine.frame_height <= 11'd1024);
    if (frame_start)
      frame_start_idle : assert (arbiter_idle);
  end

  // Sizing takes seven cycles, and no row is granted or stored in the arbiter before it ends
  logic first_ready;
  logic chain_ready;
  logic [2:0] chain_level;
  logic [6:2] fitting_q;
  logic [6:2] blocking_q;

  assign first_ready = engine.u_row_arbiter.first_ready;
  assign chain_ready = engine.u_row_arbiter.chain_ready;
  assign chain_level = engine.u_row_arbiter.chain_level;
  assign fitting_q = engine.u_row_arbiter.fitting_q;
  assign blocking_q = engine.u_row_arbiter.blocking_q;

  always_comb begin
    if (size_step != 3'd7) begin
      sizing_busy : assert (busy_now && frame_active);
      sizing_rows : assert (write_row == 11'd0 && {3'd0, write_word} <= {8'd0, size_step} + 11'd1);
    end
    if (size_step != 3'd7 || frame_start)
      sizing_quiet : assert (!grant_valid && !staged_valid && !pending_valid && !first_ready && !chain_ready
                             && fitting_q == '0 && blocking_q == '0);
  end

  // Arbiter row state
  localparam logic [26:0] STEP = 27'd82575;

  logic [10:0] advanced_row;
  logic [26:0] advanced_position;
  logic [10:0] advanced_height;
  logic        advanced_last;
  logic [10:0] last_height;
  logic [10:0] last_width;

  assign advanced_row = engine.u_row_arbiter.advanced_row;
  assign advanced_position = engine.u_row_arbiter.advanced_position;
  assign advanced_height = engine.u_row_arbiter.advanced_height;
  assign advanced_last = engine.u_row_arbiter.advanced_last;
  assign last_height = engine.u_row_arbiter.last_height;
  assign last_width = engine.u_row_arbiter.last_width;

  always_comb begin
    levels_named : assert (grant_level >= 3'd1 && grant_level <= 3'd6 && staged_level >= 3'd1
                           && staged_level <= 3'd6 && pending_level >= 3'd1 && pending_level <= 3'd6
                           && chain_level >= 3'd1 && chain_level <= 3'd6);
    one_grant : assert (!(grant_valid && staged_valid));
    if (grant_valid || staged_valid)
      grant_in_frame : assert (frame_active);
    if (grant_valid)
      grant_open : assert (!engine.u_row_arbiter.finished[grant_level]
                           && engine.u_row_arbiter.next_row[grant_level] < engine.u_row_arbiter.heights[grant_level]);
    if (staged_valid) begin
      staged_open : assert (!engine.u_row_arbiter.finished[staged_level]
                            && engine.u_row_arbiter.next_row[staged_level] < engine.u_row_arbiter.heights[staged_level]);
      advanced_next : assert (advanced_row == engine.u_row_arbiter.next_row[staged_level] + 11'd1);
      advanced_step : assert (advanced_position == 27'(advanced_row) * STEP);
      advanced_end : assert (advanced_last == (advanced_row == engine.u_row_arbiter.heights[staged_level]));
      advanced_source : assert (advanced_height == engine.u_row_arbiter.heights[staged_level - 3'd1]);
      staged_end : assert (engine.u_row_arbiter.staged_last == advanced_last);
    end
    if (pending_valid)
      pending_width : assert (engine.u_row_arbiter.widths[pending_level] != 11'd0);
    if (!frame_active)
      between_frames : assert (all_finished
                               || (engine.u_row_arbiter.heights[1] == 11'd0 && engine.u_row_arbiter.heights[2] == 11'd0
                                   && engine.u_row_arbiter.heights[3] == 11'd0 && engine.u_row_arbiter.heights[4] == 11'd0
                                   && engine.u_row_arbiter.heights[5] == 11'd0 && engine.u_row_arbiter.heights[6] == 11'd0));
    if (size_step != 3'd7 || last_height != 11'd0)
      last_height_bound : assert (last_height >= least_size && last_height <= 11'd1024);
    if (size_step != 3'd7 || last_width != 11'd0)
      last_width_bound : assert (last_width >= least_size && last_width <= 11'd1024);
    if (size_step >= 3'd1 && size_step <= 3'd6) begin
      last_height_level : assert (last_height == engine.u_row_arbiter.heights[size_step]);
    end
    if (size_step >= 3'd1 && busy_now && !frame_start) begin
      first_height : assert (engine.u_row_arbiter.heights[1] == scaled(engine.frame_height));
    end
  end

  for (genvar level = 1; level <= 6; level++) begin : g_level
    logic [10:0] next_row;
    logic [10:0] height;
    logic [10:0] width;
    logic        finished;

    assign next_row = engine.u_row_arbiter.next_row[level];
    assign height = engine.u_row_arbiter.heights[level];
    assign width = engine.u_row_arbiter.widths[level];
    assign finished = engine.u_row_arbiter.finished[level];

    always_comb begin
      position_step : assert (engine.u_row_arbiter.position[level] == 27'(next_row) * STEP);
      height_values : assert (height == 11'd0 || (height >= 11'd10 && height <= 11'd813));
      width_values : assert (width == 11'd0 || (width >= 11'd10 && width <= 11'd813));
      if (size_step != 3'd7)
        sizing_level : assert (next_row == 11'd0 && !finished && engine.u_row_arbiter.bottom[level] == 11'd2);
      if (frame_active && size_step == 3'd7)
        size_loaded : assert (height != 11'd0);
      if (frame_active && size_step >= 3'(level))
        width_loaded : assert (width != 11'd0);
      if (height == 11'd0)
        level_unused : assert (next_row == 11'd0 && !finished);
      if (size_step == 3'd7 && !finished && height != 11'd0)
        count_below : assert (next_row < height);
      if (finished)
        count_done : assert (next_row == height);
    end
  end

  // A level's last row is granted only once its source level has finished, because its
  // bottom source row is the source's last. Level 1's source is the input.
  for (genvar level = 1; level <= 6; level++) begin : g_order
    logic [10:0] next_row;
    logic [10:0] height;
    logic [10:0] source_height;
    logic        source_finished;
    logic        term_ready;
    logic        settled;

    assign next_row = engine.u_row_arbiter.next_row[level];
    assign height = engine.u_row_arbiter.heights[level];
    assign source_height = engine.u_row_arbiter.heights[level-1];

    if (level == 1) begin : g_input
      assign source_finished = !engine.u_input_writer.in_frame;
      assign term_ready = first_ready;
      assign settled = busy_now && !frame_start;
    end else begin : g_level
      assign source_finished = engine.u_row_arbiter.finished[level-1];
      assign term_ready = fitting_q[level] || blocking_q[level] || (chain_ready && chain_level == 3'(level));
      assign settled = 1'b1;
    end

    always_comb begin
      if (level >= 2 && size_step >= 3'(level)) begin
        height_chain : assert (height == scaled(source_height) || (height == 11'd0 && source_height == 11'd0));
      end
      if (settled && size_step == 3'd7 && height != 11'd0 && next_row == height - 11'd1)
        last_bottom : assert (engine.u_row_arbiter.bottom[level] == source_height - 11'd1);
      if (settled && size_step == 3'd7 && term_ready && !pending_valid && height != 11'd0 && next_row == height - 11'd1)
        last_term : assert (source_finished);
      if (settled && grant_valid && grant_level == 3'(level) && engine.u_row_arbiter.granted_last)
        last_grant : assert (source_finished);
      if (settled && staged_valid && staged_level == 3'(level) && advanced_last)
        last_staged : assert (source_finished);
      if (settled && engine.u_row_arbiter.finished[level])
        finish_order : assert (source_finished);
    end
  end

  // Lane sequencer rows and group plans
  logic        waiting;
  logic        active;
  logic [10:0] active_width;
  logic [10:0] pixel_index;
  logic [1:0]  plan_lanes;
  logic        plan_row_end;
  logic [1:0]  plan_beats;
  logic [3:0]  plan_filled;

  assign waiting = engine.u_vertical_filter.waiting;
  assign active = engine.u_vertical_filter.active;
  assign active_width = engine.u_vertical_filter.active_width;
  assign pixel_index = engine.u_vertical_filter.pixel_index;
  assign plan_lanes = engine.u_vertical_filter.plan.lanes;
  assign plan_row_end = engine.u_vertical_filter.plan.row_end;
  assign plan_beats = engine.u_vertical_filter.plan.beats;
  assign plan_filled = 4'(pixel_index[2:0]) + 4'(plan_lanes[0]) + 4'(plan_lanes[1]);

  always_comb begin
    if (waiting)
      waiting_width : assert (engine.u_vertical_filter.waiting_width >= 11'd10
                              && engine.u_vertical_filter.waiting_width <= 11'd813);
    if (active) begin
      active_size : assert (active_width >= 11'd10 && active_width <= 11'd813);
      pixel_even : assert (!pixel_index[0] && pixel_index < active_width);
      plan_lanes_match : assert (plan_lanes == {pixel_index + 11'd1 < active_width, pixel_index < active_width});
      plan_end_match : assert (plan_row_end == (pixel_index + 11'd2 >= active_width));
      plan_beats_match : assert (plan_beats == 2'(plan_filled >= 4'd8 || plan_row_end));
    end
  end

  // Groups between the sequencer and the packer, oldest first. Folding their pixels onto the
  // packer's position gives the sequencer's, and the beats they complete plus the queue and
  // the credits make the queue's depth.
  localparam int STAGES = 6;

  logic [STAGES-1:0] stage_valid;
  logic [1:0]        stage_lanes [STAGES];
  logic [STAGES-1:0] stage_row_end;
  logic [STAGES-1:0] stage_frame_end;
  logic [2:0]        folded [STAGES+1];
  logic [3:0]        stage_filled [STAGES];
  logic [3:0]        in_flight;

  always_comb begin
    for (int stage = 0; stage < 5; stage++) begin
      stage_valid[stage] = engine.u_vertical_filter.tag[4-stage][9];
      stage_lanes[stage] = engine.u_vertical_filter.tag[4-stage][8:7];
      stage_row_end[stage] = engine.u_vertical_filter.tag[4-stage][1];
      stage_frame_end[stage] = engine.u_vertical_filter.tag[4-stage][0];
    end
    stage_valid[5] = engine.u_vertical_filter.issue_valid;
    stage_lanes[5] = engine.u_vertical_filter.issue_lanes;
    stage_row_end[5] = engine.u_vertical_filter.issue_row_end;
    stage_frame_end[5] = engine.u_vertical_filter.issue_frame_end;

    folded[0] = engine.u_output_packer.position;
    in_flight = 4'd0;
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_filled[stage] = 4'(folded[stage]) + 4'(stage_lanes[stage][0]) + 4'(stage_lanes[stage][1]);
      if (!stage_valid[stage])
        folded[stage+1] = folded[stage];
      else if (stage_row_end[stage])
        folded[stage+1] = 3'd0;
      else
        folded[stage+1] = stage_filled[stage][2:0];
      if (stage_valid[stage] && (stage_filled[stage] >= 4'd8 || stage_row_end[stage]))
        in_flight = in_flight + 4'd1;
    end
  end

  logic [2:0] queue_count;
  logic [1:0] queue_read;
  logic [1:0] queue_write;

  assign queue_count = engine.u_output_packer.queue_count;
  assign queue_read = engine.u_output_packer.queue_read;
  assign queue_write = engine.u_output_packer.queue_write;

  always_comb begin
    folded_position : assert (folded[STAGES] == (active ? pixel_index[2:0] : 3'd0));
    credits_held : assert (4'(engine.u_vertical_filter.credits) + 4'(queue_count) + in_flight == 4'd4);
    queue_depth : assert (queue_count <= 3'd4 && queue_write == queue_read + queue_count[1:0]);
  end

  // Frame-end token, from the grant of the last level-6 row to frame_done
  logic       token_grant;
  logic       token_staged;
  logic       token_pending;
  logic       token_waiting;
  logic       token_active;
  logic [3:0] queue_tokens;
  logic       token_skid;
  logic       token_out;

  assign token_grant = grant_valid && grant_level == 3'd6 && engine.u_row_arbiter.granted_last;
  assign token_staged = staged_valid && staged_level == 3'd6 && engine.u_row_arbiter.staged_last;
  assign token_pending = pending_valid && pending_level == 3'd6 && engine.u_row_arbiter.pending_last;
  assign token_waiting = waiting && engine.u_vertical_filter.waiting_level == 3'd6
                         && engine.u_vertical_filter.waiting_last;
  assign token_active = active && engine.u_vertical_filter.active_level == 3'd6
                        && engine.u_vertical_filter.active_last;
  assign token_skid = engine.u_output_packer.skid_valid && engine.u_output_packer.skid[76];
  assign token_out = engine.u_output_packer.m_axis_tvalid && engine.u_output_packer.out_frame_end;

  always_comb begin
    queue_tokens = 4'd0;
    for (int index = 0; index < 4; index++) begin
      logic [1:0] age;
      age = 2'(index) - queue_read;
      if ({1'b0, age} < queue_count && engine.u_output_packer.queue[index][76])
        queue_tokens = queue_tokens + 4'd1;
    end
  end

  // Stages in order: grant, staged, pending, waiting, active, six pipeline stages from the
  // newest, queue, skid, output register, frame_done
  localparam int TOKENS = 15;

  logic [TOKENS-1:0] token;

  always_comb begin
    token[0] = token_grant;
    token[1] = token_staged;
    token[2] = token_pending;
    token[3] = token_waiting;
    token[4] = token_active;
    for (int stage = 0; stage < STAGES; stage++)
      token[5+stage] = stage_frame_end[STAGES-1-stage];
    token[11] = queue_tokens != 4'd0;
    token[12] = token_skid;
    token[13] = token_out;
    token[14] = frame_done;
  end

  always_comb begin
    queue_one_token : assert (queue_tokens <= 4'd1);
    if (!busy_now)
      idle_no_token : assert (token == '0);
  end

  for (genvar stage = 0; stage < TOKENS; stage++) begin : g_token
    always_comb begin
      if (token[stage]) begin
        token_busy : assert (busy_now && !frame_start && size_step == 3'd7 && !engine.u_input_writer.in_frame);
        token_sources : assert (engine.u_row_arbiter.finished[1] && engine.u_row_arbiter.finished[2]
                                && engine.u_row_arbiter.finished[3] && engine.u_row_arbiter.finished[4]
                                && engine.u_row_arbiter.finished[5]);
        if (stage >= 1)
          token_alone : assert ((token & TOKENS'((1 << stage) - 1)) == '0);
        if (stage >= 2)
          token_granted : assert (all_finished && !grant_valid && !staged_valid);
        if (stage >= 3)
          token_closed : assert (!pending_valid && !frame_active);
        if (stage >= 4)
          token_taken : assert (!waiting);
        if (stage >= 5)
          token_issued : assert (!active);
      end
    end
  end

endmodule
