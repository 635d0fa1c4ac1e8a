// Formal top of the writer proof, with every input free but the clock and the first reset
module pyr_writer_top (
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
  input  [3:0]  port_busy,
  input         store_done,
  input  [2:0]  store_level,
  input  [7:0]  store_words,
  input         row_room,
  input  [2:0]  column_free,
  input         group_issued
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

  pyr_writer_check check (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .apb_rst_async_n (apb_rst_async_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .frame_done      (frame_done),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .port_busy       (port_busy),
    .store_done      (store_done),
    .store_level     (store_level),
    .store_words     (store_words),
    .row_room        (row_room),
    .column_free     (column_free),
    .group_issued    (group_issued)
  );

endmodule
