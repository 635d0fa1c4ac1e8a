// Register file, input writer and row arbiter wired as in pyr_engine, with the writer's side of
// the arbiter proof's frame assumptions as assertions
module pyr_writer_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_rst_async_n,
  input  logic        request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic        frame_done,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [3:0]  port_busy,
  input  logic        store_done,
  input  logic [2:0]  store_level,
  input  logic [7:0]  store_words,
  input  logic        row_room,
  input  logic [2:0]  column_free,
  input  logic        group_issued
);

  logic         cfg_enable;
  logic [10:0]  cfg_width;
  logic [10:0]  cfg_height;
  logic [575:0] cfg_vcoef;
  logic         busy;
  logic         err_tlast_early;
  logic         err_tlast_missing;
  logic         err_tuser_mid;
  logic         err_discarded;
  logic         input_held;
  logic         frame_start;
  logic [10:0]  frame_width;
  logic [10:0]  frame_height;
  logic         input_done;
  logic [10:0]  write_row;
  logic [7:0]   write_word;
  logic         write_blocked;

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
    .cfg_hcoef         (),
    .busy              (busy),
    .frame_done        (frame_done),
    .err_tlast_early   (err_tlast_early),
    .err_tlast_missing (err_tlast_missing),
    .err_tuser_mid     (err_tuser_mid),
    .err_discarded     (err_discarded),
    .input_held        (input_held)
  );

  pyr_input_writer writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .frame_done        (frame_done),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (),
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
    .write_valid       (),
    .write_slot        (),
    .write_address     (),
    .write_data        (),
    .err_tlast_early   (err_tlast_early),
    .err_tlast_missing (err_tlast_missing),
    .err_tuser_mid     (err_tuser_mid),
    .err_discarded     (err_discarded),
    .input_held        (input_held)
  );

  pyr_row_arbiter arbiter (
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
    .read_valid       (),
    .read_group       (),
    .read_address     (),
    .read_enables     (),
    .read_first       (),
    .row_coefficients (),
    .row_room         (row_room),
    .row_valid        (),
    .row_level        (),
    .row_slot         (),
    .row_last         (),
    .row_source_width (),
    .row_width        (),
    .row_words        (),
    .row_first_word   (),
    .column_free      (column_free),
    .group_issued     (group_issued)
  );

  logic arbiter_idle;

  assign arbiter_idle = !arbiter.frame_active && !arbiter.grant_valid && !arbiter.staged_valid;

  // The output packer raises frame_done one cycle after the last level-6 beat of a frame is
  // sent, and by then the arbiter has closed the frame. The done_after_grants task proves this
  // as an assertion on the register file and the whole engine from reset. That task assumes
  // nothing that this one proves, so using it here as an assumption is not circular.
  always_comb begin
    if (frame_done)
      done_after_grants : assume (arbiter_idle && !frame_start);
  end

  // The arbiter proof's two assumptions
  always_comb begin
    if (frame_start || arbiter.frame_active)
      frame_height_range : assert (frame_height >= 11'd32 && frame_height <= 11'd1024);
    if (frame_start)
      frame_start_idle : assert (arbiter_idle);
  end

  // Invariants that make the proof inductive
  always_comb begin
    size_legal : assert (cfg_height >= 11'd32 && cfg_height <= 11'd1024);
    height_held : assert (frame_height == 11'd0 || (frame_height >= 11'd32 && frame_height <= 11'd1024));
    if (frame_start)
      start_busy : assert (busy);
    if (!busy)
      idle_between_frames : assert (arbiter_idle);
  end

endmodule
