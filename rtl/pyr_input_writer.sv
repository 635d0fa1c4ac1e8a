// Input writer. Beats of the pixel stream enter an 8-beat skid buffer behind a registered
// ready, and the oldest beat is written as one word of a level-0 row into group A. A frame
// starts on a TUSER beat once the previous frame has left every level, takes exactly
// W x H pixels by count, and the markers are only checked against that count.
module pyr_input_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        frame_done,

  // Pixel input
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // Frame
  output logic        busy,
  output logic        frame_start,
  output logic [10:0] frame_width,
  output logic [10:0] frame_height,
  output logic        input_done,
  output logic [10:0] write_row,
  output logic [7:0]  write_word,

  // Level-0 writes into group A
  input  logic        write_blocked,
  input  logic [3:0]  port_busy,
  output logic        write_valid,
  output logic [1:0]  write_slot,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,

  // Status
  output logic        err_tlast_early,
  output logic        err_tlast_missing,
  output logic        err_tuser_mid,
  output logic        err_discarded,
  output logic        input_held
);

  localparam int DEPTH = 8;

  // Port capture, with no logic in front of the flops
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_user;
  logic        in_last;
  logic        ready_before;
  logic        captured;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid;
      ready_before <= s_axis_tready;
    end
  end

  assign captured = in_valid && ready_before;
  assign input_held = in_valid && !ready_before;

  // Skid buffer
  logic [33:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;
  logic [3:0]  count_next;
  logic [DEPTH-1:0] entry_clock;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    pyr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (captured && write_pointer == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [33:0] beat;

    always_ff @(posedge entry_clock[index])
      beat <= {in_user, in_last, in_data};

    assign entry[index] = beat;
  end

  assign count_next = count + 4'(captured) - 4'(pop);

  // Ready stays high only if the beat that may be taken now and one more still fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      s_axis_tready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(captured);
      read_pointer <= read_pointer + 3'(pop);
      count <= count_next;
      s_axis_tready <= count_next + 4'(s_axis_tready) < 4'(DEPTH);
    end
  end

  // Oldest beat
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_user;
  logic        head_last;

  assign head_valid = count != 4'd0;
  assign {head_user, head_last, head_data} = entry[read_pointer];

  // Frame state
  logic        in_frame;
  logic [8:0]  row_words;
  logic        last_word;
  logic        last_row;
  logic        take;
  logic        discard;
  logic        start;

  assign last_word = {1'b0, write_word} == row_words - 9'd1;
  assign last_row = write_row == frame_height - 11'd1;
  assign start = !in_frame && !busy && head_valid && head_user && cfg_enable;
  assign discard = !in_frame && head_valid && !head_user;
  assign take = in_frame && head_valid && !write_blocked && !port_busy[write_row[1:0]];
  assign pop = take || discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      busy <= 1'b0;
      frame_width <= 11'd0;
      frame_height <= 11'd0;
      row_words <= 9'd0;
      write_row <= 11'd0;
      write_word <= 8'd0;
      input_done <= 1'b0;
    end else begin
      if (start) begin
        in_frame <= 1'b1;
        busy <= 1'b1;
        frame_width <= cfg_width;
        frame_height <= cfg_height;
        row_words <= cfg_width[10:2];
        write_row <= 11'd0;
        write_word <= 8'd0;
        input_done <= 1'b0;
      end else begin
        if (frame_done)
          busy <= 1'b0;
        if (take) begin
          if (last_word) begin
            write_word <= 8'd0;
            write_row <= write_row + 11'd1;
            if (last_row) begin
              in_frame <= 1'b0;
              input_done <= 1'b1;
            end
          end else begin
            write_word <= write_word + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_start <= 1'b0;
    else
      frame_start <= start;
  end

  // Level-0 row r lives in slot r mod 4 of group A at the word index
  assign write_valid = take;
  assign write_slot = write_row[1:0];
  assign write_address = write_word;
  assign write_data = head_data;

  // Marker checks against the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_tlast_early <= 1'b0;
      err_tlast_missing <= 1'b0;
      err_tuser_mid <= 1'b0;
      err_discarded <= 1'b0;
    end else begin
      err_tlast_early <= take && head_last && !last_word;
      err_tlast_missing <= take && !head_last && last_word;
      err_tuser_mid <= take && head_user && (write_row != 11'd0 || write_word != 8'd0);
      err_discarded <= discard;
    end
  end

endmodule
