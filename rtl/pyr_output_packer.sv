// Output packer with a four-beat queue and a registered skid buffer
module pyr_output_packer #(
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
  input  logic               tag_row_end,
  input  logic               tag_frame_end,

  // Pyramid output
  output logic [63:0]        m_axis_tdata,
  output logic [7:0]         m_axis_tkeep,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic [2:0]         m_axis_tuser,
  output logic               m_axis_tlast,

  // A beat left the queue, so the lane sequencer may issue another
  output logic               beat_credit,
  output logic               frame_done
);

  localparam int DEPTH = 4;
  localparam int BEAT_BITS = 77;

  // Beat assembly
  logic [2:0]  position;
  logic [63:0] current;
  logic        spill_valid;
  logic [2:0]  spill_level;
  logic        spill_frame_end;
  logic [2:0]  spill_count;
  logic [3:0]  filled;
  logic [63:0] beat;
  logic [63:0] carry;
  logic        complete;
  logic        spill;

  always_comb begin
    filled = 4'(position);
    for (int lane = 0; lane < LANES; lane++)
      if (tag_lanes[lane])
        filled = filled + 4'd1;
    beat = spill_valid ? 64'd0 : current;
    carry = 64'd0;
    // Byte slots by constant index; a computed part-select offset here is written out
    // by yosys in a form that Verilator misreads in the mutation runs
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (tag_valid && tag_lanes[lane] && 4'(position) + 4'(lane) == 4'(slot))
          beat[slot*8 +: 8] = pixels[lane*8 +: 8];
        if (tag_valid && tag_lanes[lane] && 4'(position) + 4'(lane) == 4'(slot + 8))
          carry[slot*8 +: 8] = pixels[lane*8 +: 8];
      end
    end
    complete = tag_valid && (filled >= 4'd8 || tag_row_end);
    spill = complete && tag_row_end && filled > 4'd8;
  end

  // Only three lanes can end a row with two beats, the second a cycle later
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

  logic data_clock;

  pyr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (tag_valid || spill_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock)
    current <= complete ? carry : beat;

  // Byte enables of a row's last beat
  function automatic logic [7:0] keep_mask(input logic [3:0] count);
    keep_mask = 8'hFF >> (4'd8 - count);
  endfunction

  logic                 push;
  logic [BEAT_BITS-1:0] push_beat;

  always_comb begin
    push = complete || spill_valid;
    if (spill_valid)
      push_beat = {spill_frame_end, 1'b1, spill_level, keep_mask(4'(spill_count)), current};
    else
      push_beat = {tag_frame_end && !spill, tag_row_end && !spill, tag_level,
                   (tag_row_end && !spill) ? keep_mask(filled) : 8'hFF, beat};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
      spill_count <= 3'd0;
      spill_level <= 3'd0;
      spill_frame_end <= 1'b0;
    end else begin
      if (tag_valid) begin
        position <= tag_row_end ? 3'd0 : filled[2:0];
        spill_count <= filled[2:0];
        spill_level <= tag_level;
        spill_frame_end <= tag_frame_end;
      end
    end
  end

  // Beat queue, with a lane-sequencer credit for each free place
  logic [BEAT_BITS-1:0] queue [DEPTH];
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic [2:0]           queue_count;
  logic                 pop;
  logic [DEPTH-1:0]     queue_clock;

  for (genvar index = 0; index < DEPTH; index++) begin : g_queue
    pyr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && queue_write == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[index])
    );

    logic [BEAT_BITS-1:0] entry;

    always_ff @(posedge queue_clock[index])
      entry <= push_beat;

    assign queue[index] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + 2'(push);
      queue_read <= queue_read + 2'(pop);
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  assign beat_credit = pop;

  // Registered skid buffer
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid;
  logic                 out_frame_end;
  logic                 take;
  logic                 load;
  logic [BEAT_BITS-1:0] head;

  assign head = queue[queue_read];
  assign pop = queue_count != 3'd0 && !skid_valid;
  assign take = m_axis_tvalid && m_axis_tready;
  assign load = !m_axis_tvalid || take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep <= 8'd0;
      m_axis_tuser <= 3'd0;
      m_axis_tlast <= 1'b0;
      out_frame_end <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        if (skid_valid) begin
          m_axis_tvalid <= 1'b1;
          {out_frame_end, m_axis_tlast, m_axis_tuser, m_axis_tkeep} <= skid[BEAT_BITS-1:64];
          skid_valid <= 1'b0;
        end else begin
          m_axis_tvalid <= pop;
          if (pop)
            {out_frame_end, m_axis_tlast, m_axis_tuser, m_axis_tkeep} <= head[BEAT_BITS-1:64];
        end
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Data registers, clocked only when they take a beat
  logic out_clock;
  logic skid_clock;

  pyr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load && (skid_valid || pop)),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  pyr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!load && pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge out_clock)
    m_axis_tdata <= skid_valid ? skid[63:0] : head[63:0];

  always_ff @(posedge skid_clock)
    skid <= head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_done <= 1'b0;
    else
      frame_done <= take && out_frame_end;
  end

endmodule
