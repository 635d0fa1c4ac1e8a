// Four-state check that no control output of pyr_top is unknown after reset
`timescale 1ns/1ps
module pyr_xcheck_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real PCLK_PERIOD = 20.0;
  localparam real FAB_PERIOD  = 10.0;
  localparam integer WIDTH    = 32;
  localparam integer HEIGHT   = 32;

  // Output beats of levels 1 to 6 of a 32 x 32 frame
  localparam integer BEATS    = 26 * 4 + 21 * 3 + 17 * 3 + 14 * 2 + 12 * 2 + 10 * 2;

  reg          clk_core = 1'b0;
  reg          rst_core_n;
  reg          pclk = 1'b0;
  reg          presetn;
  reg          clk_fab = 1'b0;
  reg          rst_fab_n;
  reg  [31:0]  s_axis_tdata = 32'd0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  reg          s_axis_tuser = 1'b0;
  reg          s_axis_tlast = 1'b0;
  wire [63:0]  m_axis_tdata;
  wire [7:0]   m_axis_tkeep;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1'b1;
  wire [2:0]   m_axis_tuser;
  wire         m_axis_tlast;
  reg  [11:0]  apb_paddr = 12'd0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [31:0]  apb_pwdata = 32'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  reg  [127:0] ftw_data = 128'd0;
  reg  [15:0]  ftw_strb = 16'd0;
  reg          ftw_last = 1'b0;
  reg          ftw_valid = 1'b0;
  wire         ftw_credit;
  wire [127:0] fte_data;
  wire [15:0]  fte_strb;
  wire         fte_last;
  wire         fte_valid;
  reg          fte_credit = 1'b0;
  wire [11:0]  scan_out;

  pyr_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .ftw_data      (ftw_data),
    .ftw_strb      (ftw_strb),
    .ftw_last      (ftw_last),
    .ftw_valid     (ftw_valid),
    .ftw_credit    (ftw_credit),
    .fte_data      (fte_data),
    .fte_strb      (fte_strb),
    .fte_last      (fte_last),
    .fte_valid     (fte_valid),
    .fte_credit    (fte_credit),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #7.9;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // Checks, sampled at the falling edges from the second edge of every clock in reset
  reg     checking = 1'b0;
  integer unknowns = 0;
  integer wrong_values = 0;
  integer output_beats = 0;
  integer reads = 0;

  task report(input [8*24-1:0] name);
    begin
      if (unknowns < 10)
        $display("XCHECK FAIL %0s is unknown at %0.1f ns", name, $realtime);
      unknowns = unknowns + 1;
    end
  endtask

  // Before the first clock edge
  // The resets start unknown and fall at 0.1 ns, as an asserted reset does. The outputs below come from flops
  // that the resets clear asynchronously, so they must be low before any clock has ticked. Later samples would
  // miss a cut reset on a flop that loads 0 at its first edge.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    rst_fab_n = 1'b0;
    #0.9;
    if (s_axis_tready !== 1'b0)
      report("s_axis_tready at reset");
    if (apb_pready !== 1'b0)
      report("apb_pready at reset");
    if (fte_valid !== 1'b0)
      report("fte_valid at reset");
    if (ftw_credit !== 1'b0)
      report("ftw_credit at reset");
  end

  always @(negedge clk_core) begin
    if (checking) begin
      if (^s_axis_tready === 1'bx)
        report("s_axis_tready");
      if (^m_axis_tvalid === 1'bx)
        report("m_axis_tvalid");
      if (m_axis_tvalid === 1'b1) begin
        if (^{m_axis_tlast, m_axis_tuser, m_axis_tkeep} === 1'bx)
          report("m_axis_tlast/tuser/tkeep");
        else if (^(m_axis_tdata & {{8{m_axis_tkeep[7]}}, {8{m_axis_tkeep[6]}}, {8{m_axis_tkeep[5]}},
                                   {8{m_axis_tkeep[4]}}, {8{m_axis_tkeep[3]}}, {8{m_axis_tkeep[2]}},
                                   {8{m_axis_tkeep[1]}}, {8{m_axis_tkeep[0]}}}) === 1'bx)
          report("m_axis_tdata");
        if (m_axis_tready)
          output_beats = output_beats + 1;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if (^apb_pready === 1'bx)
        report("apb_pready");
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        if (^apb_pslverr === 1'bx)
          report("apb_pslverr");
        if (!apb_pwrite && ^apb_prdata === 1'bx)
          report("apb_prdata");
      end
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      if (^{fte_valid, ftw_credit} === 1'bx)
        report("fte_valid/ftw_credit");
      if (fte_valid === 1'b1 && ^{fte_last, fte_strb, fte_data} === 1'bx)
        report("fte_data/strb/last");
    end
    ftw_data = {4{$random}};
    ftw_strb = $random;
    ftw_last = $random;
    ftw_valid = rst_fab_n && ($random & 1);
    fte_credit = rst_fab_n && ($random & 1);
  end

  // Core reset alone in mid-traffic. From the first clk_core edge of the reset, both stream
  // handshakes must be low. A cut reset on m_axis_tvalid shows here, because with TREADY low
  // its register holds a beat that it has not handed over.
  integer core_reset_edges = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;
  end

  task expect_low_in_reset(input [8*24-1:0] name, input value);
    begin
      if (value !== 1'b0) begin
        if (wrong_values < 10)
          $display("XCHECK FAIL %0s is %b in core reset at %0.1f ns", name, value, $realtime);
        wrong_values = wrong_values + 1;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking && rst_core_n === 1'b0 && core_reset_edges > 0) begin
      expect_low_in_reset("m_axis_tvalid", m_axis_tvalid);
      expect_low_in_reset("s_axis_tready", s_axis_tready);
    end
  end

  // APB access, driven on the falling edge
  reg [31:0] read_data;

  task apb_access(input write, input [11:0] address, input [31:0] data);
    integer waits;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      #0.001;
      while (apb_pready !== 1'b1 && waits < 64) begin
        @(negedge pclk);
        #0.001;
        waits = waits + 1;
      end
      if (apb_pready !== 1'b1)
        report("no apb_pready");
      read_data = apb_prdata;
      reads = reads + 1;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Reset values of the control registers
  task expect_reset_value(input [11:0] address, input [31:0] value);
    begin
      apb_access(1'b0, address, 32'd0);
      if (read_data !== value) begin
        if (wrong_values < 10)
          $display("XCHECK FAIL register %h reads %h after reset, not %h", address, read_data, value);
        wrong_values = wrong_values + 1;
      end
    end
  endtask

  task check_reset_values;
    begin
      expect_reset_value(12'h000, 32'h5059_5201);
      expect_reset_value(12'h004, 32'h0000_0000);
      expect_reset_value(12'h008, 32'h0400_0400);
      expect_reset_value(12'h00C, 32'h0000_0000);
      expect_reset_value(12'h010, 32'h0000_0000);
      expect_reset_value(12'h014, 32'h0000_0000);
    end
  endtask

  // The first rows of the frame, or all of it
  task send_frame(input integer rows);
    integer x;
    integer y;
    begin
      for (y = 0; y < rows; y = y + 1)
        for (x = 0; x < WIDTH; x = x + 4) begin
          @(negedge clk_core);
          s_axis_tvalid = 1'b1;
          s_axis_tdata = {8'(x * 7 + y), 8'(x * 5 + y * 3), 8'(x + y * 11), 8'(x ^ y)};
          s_axis_tuser = (x == 0 && y == 0);
          s_axis_tlast = (x == WIDTH - 4);
          #0.001;
          while (s_axis_tready !== 1'b1)
            @(negedge clk_core);
        end
      @(negedge clk_core);
      s_axis_tvalid = 1'b0;
    end
  endtask

  // Watchdog
  initial begin
    #100000.0;
    $display("XCHECK FAIL watchdog: the run did not finish within 100 us");
    $finish;
  end

  integer cycle;

  initial begin
    // Every reset at its minimum length from an unknown start
    #60.0;
    checking = 1'b1;
    #100.0;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    #100.0;

    check_reset_values;

    // Four rows with the output held off, until a beat waits at the output
    apb_access(1'b1, 12'h008, {5'd0, 11'd32, 5'd0, 11'd32});
    apb_access(1'b1, 12'h004, 32'd1);
    m_axis_tready = 1'b0;
    send_frame(4);
    for (cycle = 0; cycle < 2000 && m_axis_tvalid !== 1'b1; cycle = cycle + 1)
      @(negedge clk_core);
    if (m_axis_tvalid !== 1'b1)
      $display("XCHECK FAIL no output beat within 2000 cycles of the first four rows");

    // Core reset alone at its minimum length, which loses the frame and clears the registers
    #2.0;
    rst_core_n = 1'b0;
    #160.0;
    rst_core_n = 1'b1;
    #200.0;
    m_axis_tready = 1'b1;
    check_reset_values;

    // The whole frame
    apb_access(1'b1, 12'h008, {5'd0, 11'd32, 5'd0, 11'd32});
    apb_access(1'b1, 12'h004, 32'd1);
    send_frame(HEIGHT);
    for (cycle = 0; cycle < 100 && output_beats < BEATS; cycle = cycle + 1)
      apb_access(1'b0, 12'h00C, 32'd0);
    repeat (100)
      @(negedge clk_core);

    if (output_beats != BEATS)
      $display("XCHECK FAIL %0d output beats came out of a %0d x %0d frame, not %0d", output_beats, WIDTH, HEIGHT, BEATS);
    else if (unknowns > 0)
      $display("XCHECK FAIL %0d unknown samples", unknowns);
    else if (wrong_values > 0)
      $display("XCHECK FAIL %0d samples away from their reset values", wrong_values);
    else
      $display("XCHECK PASS %0d output beats, %0d APB accesses", output_beats, reads);
    $finish;
  end

endmodule
