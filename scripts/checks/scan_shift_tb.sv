// Scan shift through all twelve chains of the final netlist
module scan_shift_tb;

  localparam int CHAINS = 12;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                cycles;
  string             sent [CHAINS];
  string             seen [CHAINS];

  // Every clock shifts at 25 MHz
  always #20 clock = ~clock;

  // Functional inputs held low, resets released, test mode on
  pyr_top dut (
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .pclk          (clock),
    .presetn       (1'b1),
    .clk_fab       (clock),
    .rst_fab_n     (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .apb_paddr     ('0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .ftw_data      ('0),
    .ftw_strb      ('0),
    .ftw_last      (1'b0),
    .ftw_valid     (1'b0),
    .ftw_credit    (),
    .fte_data      (),
    .fte_strb      (),
    .fte_last      (),
    .fte_valid     (),
    .fte_credit    (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Sample every chain's output, then drive its next input bit, on each falling edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = "";
      seen[chain] = "";
    end

    repeat (cycles) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        seen[chain] = {seen[chain], scan_out[chain] ? "1" : "0"};
        bit_in = 1'($urandom);
        scan_in[chain] = bit_in;
        sent[chain] = {sent[chain], bit_in ? "1" : "0"};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SENT %0d %s", chain, sent[chain]);
      $display("SEEN %0d %s", chain, seen[chain]);
    end
    $display("END");
    $finish;
  end

endmodule
