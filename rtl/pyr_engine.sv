// Pyramid engine, from the pixel input through the filter to the output packer
module pyr_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration and status
  input  logic         cfg_enable,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  input  logic [575:0] cfg_vcoef,
  input  logic [575:0] cfg_hcoef,
  output logic         busy,
  output logic         frame_done,
  output logic         err_tlast_early,
  output logic         err_tlast_missing,
  output logic         err_tuser_mid,
  output logic         err_discarded,
  output logic         input_held,

  // Pixel input
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  // Pyramid output
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [2:0]   m_axis_tuser,
  output logic         m_axis_tlast
);

  // Input writer
  logic        frame_start;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic        input_done;
  logic [10:0] write_row;
  logic [7:0]  write_word;
  logic        write_blocked;
  logic [3:0]  port_busy;
  logic        write_valid;
  logic [1:0]  write_slot;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  pyr_input_writer u_input_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .frame_done        (frame_done),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .busy              (busy),
    .frame_start       (frame_start),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .input_done        (input_done),
    .write_row         (write_row),
    .write_word        (write_word),
    .write_blocked     (write_blocked),
    .port_busy         (port_busy),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_address     (write_address),
    .write_data        (write_data),
    .err_tlast_early   (err_tlast_early),
    .err_tlast_missing (err_tlast_missing),
    .err_tuser_mid     (err_tuser_mid),
    .err_discarded     (err_discarded),
    .input_held        (input_held)
  );

  // Write-back outputs
  logic        store_valid;
  logic        store_group;
  logic [1:0]  store_slot;
  logic [8:0]  store_address;
  logic [31:0] store_data;
  logic        store_done;
  logic [2:0]  store_level;
  logic [7:0]  store_words;

  // Source reads
  logic         read_valid;
  logic         read_group;
  logic [8:0]   read_address;
  logic [3:0]   read_enables;
  logic         read_first;
  logic [43:0]  row_coefficients;
  logic [127:0] operand;

  pyr_line_buffer u_line_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .writer_valid   (write_valid),
    .writer_slot    (write_slot),
    .writer_address (write_address),
    .writer_data    (write_data),
    .store_valid    (store_valid),
    .store_group    (store_group),
    .store_slot     (store_slot),
    .store_address  (store_address),
    .store_data     (store_data),
    .port_busy      (port_busy),
    .read_valid     (read_valid),
    .read_group     (read_group),
    .read_address   (read_address),
    .read_enables   (read_enables),
    .operand        (operand)
  );

  // Rows between the arbiter and the lane sequencer
  logic        row_room;
  logic        row_valid;
  logic [2:0]  row_level;
  logic [1:0]  row_slot;
  logic        row_last;
  logic [10:0] row_source_width;
  logic [10:0] row_width;
  logic [8:0]  row_words;
  logic [9:0]  row_first_word;
  logic [2:0]  column_free;
  logic        group_issued;

  pyr_row_arbiter #(
    .LANES (LANES)
  ) u_row_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_vcoef        (cfg_vcoef),
    .frame_start      (frame_start),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .write_row        (write_row),
    .write_word       (write_word),
    .input_done       (input_done),
    .write_blocked    (write_blocked),
    .store_done       (store_done),
    .store_level      (store_level),
    .store_words      (store_words),
    .read_valid       (read_valid),
    .read_group       (read_group),
    .read_address     (read_address),
    .read_enables     (read_enables),
    .read_first       (read_first),
    .row_coefficients (row_coefficients),
    .row_room         (row_room),
    .row_valid        (row_valid),
    .row_level        (row_level),
    .row_slot         (row_slot),
    .row_last         (row_last),
    .row_source_width (row_source_width),
    .row_width        (row_width),
    .row_words        (row_words),
    .row_first_word   (row_first_word),
    .column_free      (column_free),
    .group_issued     (group_issued)
  );

  // Vertical filter and lane sequencer
  logic                beat_credit;
  logic [119:0]        window;
  logic [LANES-1:0]    lane_valid;
  logic [LANES*16-1:0] lane_taps;
  logic [LANES-1:0]    phase_valid;
  logic [LANES*4-1:0]  lane_phase;
  logic                tag_valid;
  logic [LANES-1:0]    tag_lanes;
  logic [2:0]          tag_level;
  logic [1:0]          tag_slot;
  logic                tag_row_end;
  logic                tag_frame_end;

  pyr_vertical_filter #(
    .LANES (LANES)
  ) u_vertical_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .operand          (operand),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .row_coefficients (row_coefficients),
    .row_valid        (row_valid),
    .row_level        (row_level),
    .row_slot         (row_slot),
    .row_last         (row_last),
    .row_source_width (row_source_width),
    .row_width        (row_width),
    .row_words        (row_words),
    .row_first_word   (row_first_word),
    .row_room         (row_room),
    .column_free      (column_free),
    .group_issued     (group_issued),
    .beat_credit      (beat_credit),
    .window           (window),
    .lane_valid       (lane_valid),
    .lane_taps        (lane_taps),
    .phase_valid      (phase_valid),
    .lane_phase       (lane_phase),
    .tag_valid        (tag_valid),
    .tag_lanes        (tag_lanes),
    .tag_level        (tag_level),
    .tag_slot         (tag_slot),
    .tag_row_end      (tag_row_end),
    .tag_frame_end    (tag_frame_end)
  );

  // Horizontal lanes
  logic [LANES*8-1:0] pixels;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pyr_horizontal_lane #(
      .LANE (lane)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .cfg_hcoef (cfg_hcoef),
      .window    (window),
      .valid     (lane_valid[lane]),
      .taps      (lane_taps[lane*16 +: 16]),
      .phase_valid (phase_valid[lane]),
      .phase     (lane_phase[lane*4 +: 4]),
      .pixel     (pixels[lane*8 +: 8])
    );
  end

  pyr_write_back #(
    .LANES (LANES)
  ) u_write_back (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pixels        (pixels),
    .tag_valid     (tag_valid),
    .tag_lanes     (tag_lanes),
    .tag_level     (tag_level),
    .tag_slot      (tag_slot),
    .tag_row_end   (tag_row_end),
    .store_valid   (store_valid),
    .store_group   (store_group),
    .store_slot    (store_slot),
    .store_address (store_address),
    .store_data    (store_data),
    .store_done    (store_done),
    .store_level   (store_level),
    .store_words   (store_words)
  );

  pyr_output_packer #(
    .LANES (LANES)
  ) u_output_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pixels        (pixels),
    .tag_valid     (tag_valid),
    .tag_lanes     (tag_lanes),
    .tag_level     (tag_level),
    .tag_row_end   (tag_row_end),
    .tag_frame_end (tag_frame_end),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .beat_credit   (beat_credit),
    .frame_done    (frame_done)
  );

endmodule
