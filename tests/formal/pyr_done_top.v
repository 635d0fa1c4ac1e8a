// Formal top of the register file and the engine, with every input free but the clock and the first reset
module pyr_done_top (
  input         rst_n,
  input         scan_en,
  input         apb_rst_async_n,
  input         request,
  input  [11:0] request_address,
  input         request_write,
  input  [31:0] request_wdata,
  input  [31:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tuser,
  input         s_axis_tlast,
  input         m_axis_tready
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

  pyr_done_check check (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .apb_rst_async_n (apb_rst_async_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
