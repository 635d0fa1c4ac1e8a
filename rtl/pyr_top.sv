// Pyramid engine: six resampled levels of each input frame, plus the fabric feedthrough.
// Three asynchronous clocks. clk_core runs the engine and the register file, pclk the APB
// front end, clk_fab the feedthrough alone.
module pyr_top #(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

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
  output logic         m_axis_tlast,

  // APB3
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Feedthrough, west side
  input  logic [127:0] ftw_data,
  input  logic [15:0]  ftw_strb,
  input  logic         ftw_last,
  input  logic         ftw_valid,
  output logic         ftw_credit,

  // Feedthrough, east side
  output logic [127:0] fte_data,
  output logic [15:0]  fte_strb,
  output logic         fte_last,
  output logic         fte_valid,
  input  logic         fte_credit,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int SPARE_CLUSTERS = 220;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Local resets
  logic core_rst_n;
  logic apb_rst_n;

  pyr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  pyr_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // Register access handshake between pclk and clk_core
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  pyr_apb_regs u_apb_regs (
    .clk             (pclk),
    .rst_n           (apb_rst_n),
    .core_rst_async_n(rst_core_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  // Engine configuration and status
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

  pyr_core_regs u_core_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .apb_rst_async_n  (presetn),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .cfg_enable       (cfg_enable),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_vcoef        (cfg_vcoef),
    .cfg_hcoef        (cfg_hcoef),
    .busy             (busy),
    .frame_done       (frame_done),
    .err_tlast_early  (err_tlast_early),
    .err_tlast_missing(err_tlast_missing),
    .err_tuser_mid    (err_tuser_mid),
    .err_discarded    (err_discarded),
    .input_held       (input_held)
  );

  pyr_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_vcoef        (cfg_vcoef),
    .cfg_hcoef        (cfg_hcoef),
    .busy             (busy),
    .frame_done       (frame_done),
    .err_tlast_early  (err_tlast_early),
    .err_tlast_missing(err_tlast_missing),
    .err_tuser_mid    (err_tuser_mid),
    .err_discarded    (err_discarded),
    .input_held       (input_held),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast)
  );

  pyr_feedthrough u_feedthrough (
    .clk         (clk_fab),
    .rst_n       (rst_fab_n),
    .west_data   (ftw_data),
    .west_strb   (ftw_strb),
    .west_last   (ftw_last),
    .west_valid  (ftw_valid),
    .west_credit (ftw_credit),
    .east_data   (fte_data),
    .east_strb   (fte_strb),
    .east_last   (fte_last),
    .east_valid  (fte_valid),
    .east_credit (fte_credit)
  );

  // Spare cells for metal-only changes, placed on a grid by the floorplan
  for (genvar index = 0; index < SPARE_CLUSTERS; index++) begin : g_spare
    pyr_spare_cluster u_spare (
      .clk   (clk_core),
      .rst_n (core_rst_n)
    );
  end

endmodule
