// Formal top of the register file and the input writer, with every input free but the clock and the first reset
module pyr_counters_top (
  input         rst_n,
  input         scan_en,
  input         apb_rst_async_n,
  input         request,
  input  [11:0] request_address,
  input         request_write,
  input  [31:0] request_wdata,
  input         frame_done,
  input  [31:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tuser,
  input         s_axis_tlast,
  input         write_blocked,
  input  [3:0]  port_busy
);

  // One clk_core edge every second step, because the clock gates' latches need both phases
  reg clk = 1'b0;
  always @($global_clock)
    clk <= !clk;

  reg started = 1'b0;
  always @($global_clock)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
    assume (!scan_en);
  end

  wire        cfg_enable;
  wire [10:0] cfg_width;
  wire [10:0] cfg_height;
  wire        busy;
  wire        err_tlast_early;
  wire        err_tlast_missing;
  wire        err_tuser_mid;
  wire        err_discarded;
  wire        input_held;
  wire        s_axis_tready;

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
    .cfg_vcoef         (),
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
    .s_axis_tready     (s_axis_tready),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .busy              (busy),
    .frame_start       (),
    .frame_width       (),
    .frame_height      (),
    .input_done        (),
    .write_row         (),
    .write_word        (),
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

endmodule
