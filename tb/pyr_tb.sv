// Self-checking top-level testbench of the pyramid engine
module pyr_tb;

  // Register map
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
  localparam logic [11:0] FRAME_SIZE_ADDRESS  = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h00C;
  localparam logic [11:0] FRAME_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] STALL_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] VCOEF_ADDRESS       = 12'h100;
  localparam logic [11:0] HCOEF_ADDRESS       = 12'h200;

  localparam logic [31:0] ID_VALUE            = 32'h5059_5201;
  localparam logic [31:0] FRAME_SIZE_RESET    = 32'h0400_0400;

  // STATUS bits
  localparam int BUSY          = 0;
  localparam int FRAME_DONE    = 1;
  localparam int TLAST_EARLY   = 2;
  localparam int TLAST_MISSING = 3;
  localparam int TUSER_MID     = 4;
  localparam int INPUT_OVERRUN = 5;
  localparam int DISCARDED     = 6;

  // Stepping B rounds half to even and sets INPUT_OVERRUN, which the checks of STATUS leave to smoke
`ifdef PYR_STEPPING_B
  localparam bit    STEPPING_B = 1'b1;
  localparam string EXPECTED   = "_even";
`else
  localparam bit    STEPPING_B = 1'b0;
  localparam string EXPECTED   = "";
`endif
  localparam logic [31:0] STATUS_MASK = STEPPING_B ? 32'h0000_005F : 32'h0000_007F;

  // Run tags of tests/cases/frames.hex
  localparam int SMOKE         = 1;
  localparam int SIZES         = 2;
  localparam int BACKPRESSURE  = 3;
  localparam int BACK_TO_BACK  = 4;
  localparam int COEFFICIENTS  = 5;
  localparam int MARKERS       = 6;
  localparam int CORE_RESET    = 7;
  localparam int APB_RESET     = 8;
  localparam int RESET_MINIMUM = 9;
  localparam int REGISTERS     = 10;
  localparam int WORKLOAD      = 11;

  localparam real PCLK_PERIOD = 20.0;
  localparam real SLOW_CORE_PERIOD = 40.0;
  localparam real FAB_PERIOD  = 10.0;
  localparam int  STEP        = 82575;
  localparam int  APB_TIMEOUT = 64;

  // Design ports
  logic         clk_core      = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         pclk          = 1'b0;
  logic         presetn       = 1'b1;
  logic         clk_fab       = 1'b0;
  logic         rst_fab_n     = 1'b1;
  logic [31:0]  s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tuser  = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [2:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic [11:0]  apb_paddr     = '0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [127:0] ftw_data      = '0;
  logic [15:0]  ftw_strb      = '0;
  logic         ftw_last      = 1'b0;
  logic         ftw_valid     = 1'b0;
  logic         ftw_credit;
  logic [127:0] fte_data;
  logic [15:0]  fte_strb;
  logic         fte_last;
  logic         fte_valid;
  logic         fte_credit    = 1'b0;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [11:0]  scan_in       = '0;
  logic [11:0]  scan_out;

  pyr_top dut (.*);

  // Expected data
  logic [95:0] frame_table [0:63];
  logic [7:0]  pixel_memory [0:262143];
  logic [31:0] signature_memory [0:4095];
  logic [8:0]  coefficient_memory [0:255];

  string test_name = "";
  real   core_period = 8.333;
  real   nominal_period = 8.333;
  real   reset_minimum = 160.0;
  real   watchdog_ns = 100000.0;
  bit    failed = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // Random streams, one for each process
  function automatic int unsigned shuffle(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int unsigned run_seed      = 1;
  int unsigned main_random   = 32'h1234_5678;
  int unsigned source_random = 32'h0BAD_CAFE;
  int unsigned sink_random   = 32'h5EED_0001;
  int unsigned fab_random    = 32'hFAB0_0FAB;
  int unsigned bus_random    = 32'hA9B0_0C1D;

  // Seed every stream from the main process. A stream that only its own process touches is
  // made local by Verilator and loses its initial value.
  task automatic seed_streams();
    void'($value$plusargs("seed=%d", run_seed));
    main_random = main_random ^ (run_seed * 32'h9E37_79B9);
    source_random = source_random ^ (run_seed * 32'h85EB_CA6B);
    sink_random = sink_random ^ (run_seed * 32'hC2B2_AE35);
    fab_random = fab_random ^ (run_seed * 32'h27D4_EB2F);
    bus_random = bus_random ^ (run_seed * 32'h1656_67B1);
  endtask

  function automatic int pick(input int low, input int high);
    return low + int'(shuffle(main_random) % (high - low + 1));
  endfunction

  // Test image, as in tests/make_cases.py
  function automatic logic [7:0] image_pixel(input int x, input int y, input int seed);
    logic [31:0] value;
    value = 32'(x) * 32'h9E37_79B1 + 32'(y) * 32'h85EB_CA77 + 32'(seed) * 32'hC2B2_AE3D;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    if (seed[0])
      return 8'(32'(x) * 3 + 32'(y) * 5 + 32'(seed) * 17 + (value >> 29));
    return value[31:24];
  endfunction

  function automatic int next_size(input int size);
    return (size * 65536 + STEP - 1) / STEP;
  endfunction

  function automatic int frame_tag(input int index);
    return int'(frame_table[index][95:88]);
  endfunction

  function automatic int frame_coefficients(input int index);
    return int'(frame_table[index][83:80]);
  endfunction

  // A short frame lacks its last row, which the first row of the next frame fills
  function automatic bit frame_short(input int index);
    return frame_table[index][84];
  endfunction

  function automatic int frame_seed(input int index);
    return int'(frame_table[index][79:64]);
  endfunction

  function automatic int frame_width(input int index);
    return int'(frame_table[index][63:48]);
  endfunction

  function automatic int frame_height(input int index);
    return int'(frame_table[index][47:32]);
  endfunction

  function automatic int frame_offset(input int index);
    return int'(frame_table[index][31:0]);
  endfunction

  function automatic logic [31:0] size_word(input int index);
    return {5'd0, 11'(frame_height(index)), 5'd0, 11'(frame_width(index))};
  endfunction

  function automatic int find_frame(input int tag, input int number);
    for (int index = 0; index < 64; index++) begin
      if (frame_tag(index) == 0)
        break;
      if (frame_tag(index) == tag) begin
        if (number == 0)
          return index;
        number--;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] sign_extend(input logic [8:0] value);
    return {{23{value[8]}}, value};
  endfunction

  // Clocks, with odd phase offsets
  initial begin
    #1.3;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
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

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    end
  end

  // Core reset tracking

  longint core_cycle = 0;
  real    core_edge_time = 0.0;
  int     core_edges_in_reset = 0;
  int     core_edges_since_release = 3;
  bit     core_reset_seen = 1'b0;
  real    core_reset_start [0:255];
  real    core_reset_end [0:255];
  int     core_resets = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (!rst_core_n) begin
      if (core_edges_in_reset < 3)
        core_edges_in_reset++;
      core_edges_since_release = 0;
    end else begin
      core_edges_in_reset = 0;
      if (core_edges_since_release < 3)
        core_edges_since_release++;
    end
  end

  // Output checker

  // Expected frames
  int     queue_width [0:63][0:6];
  int     queue_height [0:63][0:6];
  int     queue_base [0:63][0:6];
  bit     queue_signature [0:63];
  bit     queue_aborted [0:63];
  int     queue_levels_done [0:63];
  longint queue_first_cycle [0:63];
  longint queue_last_cycle [0:63];
  int     queue_count = 0;

  int          level_frame [1:6];
  int          level_row [1:6];
  int          level_column [1:6];
  logic [31:0] level_signature [1:6];
  int          open_level = 0;
  longint      output_beats = 0;

  initial begin
    for (int level = 1; level <= 6; level++) begin
      level_frame[level] = 0;
      level_row[level] = 0;
      level_column[level] = 0;
      level_signature[level] = 32'h811C_9DC5;
    end
  end

  // Ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_NEVER  = 3;

  int  sink_mode = READY_ALWAYS;
  int  sink_percent = 50;
  int  sink_low_cycles = 2000;
  int  sink_high_cycles = 300;
  int  sink_count = 0;
  bit  sink_state = 1'b1;

  // A frame's last beat can be held at the output until a given clk_core cycle
  bit          frame_end_hold = 1'b0;
  bit          frame_end_waiting = 1'b0;
  longint      frame_end_release = 0;

  bit          hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  logic [7:0]  hold_keep = '0;
  logic [2:0]  hold_user = '0;
  logic        hold_last = 1'b0;

  function automatic int push_frame(input int index);
    int slot;
    int base;
    int width;
    int height;
    slot = queue_count;
    if (slot >= 64)
      return -1;
    queue_signature[slot] = (frame_tag(index) == WORKLOAD);
    queue_aborted[slot] = 1'b0;
    queue_levels_done[slot] = 0;
    queue_first_cycle[slot] = 0;
    queue_last_cycle[slot] = 0;
    width = frame_width(index);
    height = frame_height(index);
    base = frame_offset(index);
    queue_width[slot][0] = width;
    queue_height[slot][0] = height;
    queue_base[slot][0] = 0;
    for (int level = 1; level <= 6; level++) begin
      width = next_size(width);
      height = next_size(height);
      queue_width[slot][level] = width;
      queue_height[slot][level] = height;
      queue_base[slot][level] = base;
      base += queue_signature[slot] ? height : width * height;
    end
    queue_count++;
    return slot;
  endfunction

  // A core reset loses every frame in progress
  function automatic void abort_frames();
    for (int slot = 0; slot < queue_count; slot++)
      if (queue_levels_done[slot] < 6)
        queue_aborted[slot] = 1'b1;
    for (int level = 1; level <= 6; level++) begin
      level_frame[level] = queue_count;
      level_row[level] = 0;
      level_column[level] = 0;
      level_signature[level] = 32'h811C_9DC5;
    end
    open_level = 0;
  endfunction

  function automatic bit frame_end_beat();
    int slot;
    slot = level_frame[6];
    return m_axis_tuser == 3'd6 && m_axis_tlast && slot < queue_count
           && level_row[6] == queue_height[slot][6] - 1;
  endfunction

  task automatic take_beat();
    int level;
    int slot;
    int width;
    int count;
    int column;
    int row;
    logic [7:0] keep;
    logic [7:0] pixel;
    logic [7:0] expected;

    level = int'(m_axis_tuser);
    if (level < 1 || level > 6) begin
      fail($sformatf("output beat with TUSER %0d, not a level from 1 to 6", level));
      return;
    end
    if (open_level != 0 && level != open_level) begin
      fail($sformatf("a beat of level %0d came inside a row of level %0d", level, open_level));
      return;
    end
    slot = level_frame[level];
    if (slot >= queue_count) begin
      fail($sformatf("output beat of level %0d with no frame expected", level));
      return;
    end

    width = queue_width[slot][level];
    column = level_column[level];
    row = level_row[level];
    count = (width - column < 8) ? width - column : 8;
    keep = (count == 8) ? 8'hFF : 8'((1 << count) - 1);
    if (m_axis_tkeep != keep) begin
      fail($sformatf("level %0d row %0d pixel %0d (width %0d): TKEEP %h, expected %h",
                     level, row, column, width, m_axis_tkeep, keep));
      return;
    end
    if (m_axis_tlast != (column + count == width)) begin
      fail($sformatf("level %0d row %0d pixel %0d (width %0d): TLAST %0d, expected %0d",
                     level, row, column, width, m_axis_tlast, column + count == width));
      return;
    end

    for (int byte_index = 0; byte_index < count; byte_index++) begin
      pixel = m_axis_tdata[8 * byte_index +: 8];
      if (queue_signature[slot]) begin
        level_signature[level] = (level_signature[level] ^ {24'd0, pixel}) * 32'h0100_0193;
      end else begin
        expected = pixel_memory[queue_base[slot][level] + row * width + column + byte_index];
        if (pixel != expected) begin
          fail($sformatf("level %0d row %0d pixel %0d of frame %0d x %0d: got %0d, expected %0d",
                         level, row, column + byte_index, queue_width[slot][0], queue_height[slot][0],
                         pixel, expected));
          return;
        end
      end
    end

    output_beats++;
    column += count;
    if (column < width) begin
      level_column[level] = column;
      open_level = level;
      return;
    end

    // Row end
    if (queue_signature[slot] && level_signature[level] != signature_memory[queue_base[slot][level] + row]) begin
      fail($sformatf("level %0d row %0d of frame %0d x %0d: signature %h, expected %h",
                     level, row, queue_width[slot][0], queue_height[slot][0],
                     level_signature[level], signature_memory[queue_base[slot][level] + row]));
      return;
    end
    level_signature[level] = 32'h811C_9DC5;
    level_column[level] = 0;
    open_level = 0;
    row++;
    if (row < queue_height[slot][level]) begin
      level_row[level] = row;
      return;
    end

    // Level complete
    level_row[level] = 0;
    level_frame[level] = slot + 1;
    queue_levels_done[slot]++;
    if (level == 6)
      queue_last_cycle[slot] = core_cycle + 1;
  endtask

  always @(negedge clk_core) begin
    // Ports closed in reset, and for two edges after it unless scan_mode bypasses the synchronizer
    if ((!rst_core_n && core_edges_in_reset > 0) || (rst_core_n && !scan_mode && core_edges_since_release < 3)) begin
      if (m_axis_tvalid)
        fail("m_axis_tvalid high while the core is in reset");
      if (s_axis_tready)
        fail("s_axis_tready high while the core is in reset");
    end

    // Output stream rules
    if (hold_pending && !core_reset_seen) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid dropped before the beat was taken");
      else if (m_axis_tdata != hold_data || m_axis_tkeep != hold_keep || m_axis_tuser != hold_user
               || m_axis_tlast != hold_last)
        fail($sformatf("output beat changed while TVALID high and TREADY low: data %h keep %h user %0d last %0d, was %h %h %0d %0d",
                       m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast,
                       hold_data, hold_keep, hold_user, hold_last));
    end
    core_reset_seen = !rst_core_n;

    // Next ready
    case (sink_mode)
      READY_ALWAYS: m_axis_tready = 1'b1;
      READY_RANDOM: m_axis_tready = (shuffle(sink_random) % 100) < sink_percent;
      READY_BURSTS: begin
        sink_count++;
        if (sink_count >= (sink_state ? sink_high_cycles : sink_low_cycles)) begin
          sink_state = !sink_state;
          sink_count = 0;
        end
        m_axis_tready = sink_state;
      end
      default: m_axis_tready = 1'b0;
    endcase
    frame_end_waiting = frame_end_hold && m_axis_tvalid && rst_core_n && frame_end_beat()
                        && core_cycle < frame_end_release;
    if (frame_end_waiting)
      m_axis_tready = 1'b0;

    if (m_axis_tvalid && m_axis_tready && rst_core_n)
      take_beat();
    hold_pending = m_axis_tvalid && !m_axis_tready && rst_core_n;
    hold_data = m_axis_tdata;
    hold_keep = m_axis_tkeep;
    hold_user = m_axis_tuser;
    hold_last = m_axis_tlast;
  end

  // Pixel source

  localparam int MARK_NONE     = 0;
  localparam int MARK_EARLY    = 1;
  localparam int MARK_MISSING  = 2;
  localparam int MARK_TUSER    = 3;

  localparam int GAP_RANDOM    = -1;

  longint source_beats = 0;
  longint source_refused = 0;
  bit     source_abort_on_reset = 1'b0;
  bit     source_aborted = 1'b0;
  bit     source_busy = 1'b0;
  int     source_slot = -1;
  longint source_last_accept = 0;
  real    source_edge_time = -1.0;

  function automatic int choose_gap(input int policy);
    int draw;
    if (policy >= 0)
      return policy;
    draw = int'(shuffle(source_random) % 16);
    return draw < 8 ? 0 : draw - 7;
  endfunction

  // Drives one beat from a negedge and returns at the negedge after it was taken
  task automatic send_beat(input logic [31:0] data, input logic user, input logic last, input int gap);
    for (int cycle = 0; cycle < gap && !source_aborted; cycle++) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk_core);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    while (!s_axis_tready || !rst_core_n || source_aborted) begin
      if (source_aborted) begin
        s_axis_tvalid = 1'b0;
        source_edge_time = $realtime;
        return;
      end
      if (rst_core_n)
        source_refused++;
      @(negedge clk_core);
    end
    source_beats++;
    source_last_accept = core_cycle + 1;
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    source_edge_time = $realtime;
  endtask

  // Back-to-back frames continue from the negedge where the last beat left off
  task automatic source_align();
    if (source_edge_time != $realtime)
      @(negedge clk_core);
  endtask

  function automatic logic [31:0] beat_data(input int x, input int y, input int seed);
    return {image_pixel(x + 3, y, seed), image_pixel(x + 2, y, seed),
            image_pixel(x + 1, y, seed), image_pixel(x, y, seed)};
  endfunction

  // Rows of a test image
  task automatic send_image(input int width, input int rows, input int seed, input int gap_policy, input int markers);
    int beats;
    logic user;
    logic last;
    beats = width / 4;
    for (int y = 0; y < rows; y++) begin
      for (int beat = 0; beat < beats; beat++) begin
        user = (y == 0 && beat == 0);
        last = (beat == beats - 1);
        if (markers == MARK_EARLY && y == 2 && beat == 3)
          last = 1'b1;
        if (markers == MARK_MISSING && y == 5 && beat == beats - 1)
          last = 1'b0;
        if (markers == MARK_TUSER && y == 7 && beat == 2)
          user = 1'b1;
        send_beat(beat_data(4 * beat, y, seed), user, last, choose_gap(gap_policy));
        if (source_aborted)
          return;
        if (y == 0 && beat == 0 && source_slot >= 0)
          queue_first_cycle[source_slot] = source_last_accept;
      end
    end
  endtask

  // One checked frame
  task automatic send_frame(input int index, input int gap_policy, input int markers);
    source_busy = 1'b1;
    source_aborted = 1'b0;
    source_slot = push_frame(index);
    if (source_slot < 0) begin
      fail("bench: more than 64 frames in one run");
      return;
    end
    source_align();
    if (frame_short(index)) begin
      send_image(frame_width(index), frame_height(index) - 1, frame_seed(index), gap_policy, markers);
      source_slot = -1;
      if (!source_aborted)
        send_image(frame_width(index), frame_height(index), frame_seed(index) + 1, gap_policy, MARK_NONE);
    end else begin
      send_image(frame_width(index), frame_height(index), frame_seed(index), gap_policy, markers);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    source_busy = 1'b0;
  endtask

  // Loose beats, outside any frame
  task automatic send_loose_beats(input int count, input int gap_policy);
    source_busy = 1'b1;
    source_aborted = 1'b0;
    source_align();
    for (int beat = 0; beat < count && !source_aborted; beat++)
      send_beat(shuffle(source_random), 1'b0, beat % 3 == 2, choose_gap(gap_policy));
    s_axis_tvalid = 1'b0;
    source_busy = 1'b0;
  endtask

  // Frame in its own process
  task automatic fork_frame(input int index, input int gap_policy, input int markers);
    int pushed;
    pushed = queue_count;
    fork
      send_frame(index, gap_policy, markers);
    join_none
    wait (queue_count > pushed);
  endtask

  // Returns once the input has taken no beat for the given number of cycles
  task automatic wait_input_stopped(input int quiet_cycles);
    longint beats;
    int quiet;
    quiet = 0;
    beats = source_beats;
    while (quiet < quiet_cycles) begin
      @(negedge clk_core);
      quiet = (source_beats == beats) ? quiet + 1 : 0;
      beats = source_beats;
    end
  endtask

  task automatic wait_source();
    while (source_busy)
      @(negedge clk_core);
  endtask

  function automatic bit frames_complete();
    for (int slot = 0; slot < queue_count; slot++)
      if (!queue_aborted[slot] && queue_levels_done[slot] < 6)
        return 1'b0;
    return open_level == 0;
  endfunction

  task automatic wait_frames(input int timeout_cycles);
    int cycles;
    cycles = 0;
    while (!frames_complete()) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > timeout_cycles) begin
        for (int slot = 0; slot < queue_count; slot++)
          if (!queue_aborted[slot] && queue_levels_done[slot] < 6)
            for (int level = 1; level <= 6; level++)
              if (level_frame[level] <= slot) begin
                fail($sformatf("frame %0d x %0d incomplete after %0d cycles: level %0d at row %0d of %0d",
                               queue_width[slot][0], queue_height[slot][0], timeout_cycles, level,
                               level_frame[level] == slot ? level_row[level] : 0, queue_height[slot][level]));
                return;
              end
        fail("output incomplete");
        return;
      end
    end
  endtask

  // APB master

  real  apb_start_time = 0.0;
  real  apb_end_time = 0.0;
  int   apb_waits = 0;
  bit   apb_aborted = 1'b0;

  // The master is reset with the front end, so PSEL and PENABLE fall at once
  always @(negedge presetn)
    abort_access();

  // Idle bus. While PSEL is low, between accesses and through presetn, the master drives
  // random address, direction and data, which APB allows. This runs 5 ns after each falling
  // edge, so that an access set up on that edge already holds PSEL high.
  always @(negedge pclk) begin
    #5.0;
    if (!apb_psel) begin
      apb_paddr = 12'(shuffle(bus_random));
      apb_pwdata = shuffle(bus_random);
      apb_pwrite = shuffle(bus_random) > 32'h7FFF_FFFF;
    end
  end

  function automatic void abort_access();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_aborted = 1'b1;
    apb_end_time = $realtime;
  endfunction

  // One access, driven on falling edges
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    rdata = '0;
    error = 1'b1;
    @(negedge pclk);
    apb_aborted = !presetn;
    if (apb_aborted)
      return;
    apb_start_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    if (apb_aborted || !presetn) begin
      abort_access();
      return;
    end
    apb_penable = 1'b1;
    apb_waits = 0;
    #0.001;
    while (!apb_pready) begin
      @(negedge pclk or negedge presetn);
      if (apb_aborted || !presetn) begin
        abort_access();
        return;
      end
      #0.001;
      apb_waits++;
      if (apb_waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %h: no PREADY within %0d pclk cycles", write ? "write" : "read",
                       address, APB_TIMEOUT));
        rdata = '0;
        error = 1'b1;
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_end_time = $realtime;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %s (%h) completed with PSLVERR", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h (mask %h)", what, address, data & mask, expected & mask, mask));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error_expected,
                              input string what);
    logic error;
    apb_write(address, data, error);
    if (error != error_expected)
      fail($sformatf("write of %h to %s (%h) completed %s, expected %s", data, what, address,
                     error ? "with PSLVERR" : "normally", error_expected ? "PSLVERR" : "a normal completion"));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h completed with PSLVERR", address));
  endtask

  // PREADY low in APB reset
  bit presetn_seen_low = 1'b0;
  always @(negedge pclk) begin
    if (presetn_seen_low && !presetn && apb_pready)
      fail("apb_pready high while presetn is low");
    presetn_seen_low = !presetn;
  end

  task automatic check_status(input logic [31:0] expected, input string what);
    read_expect(STATUS_ADDRESS, expected, STATUS_MASK, $sformatf("STATUS %s", what));
  endtask

  // Wait for BUSY to fall
  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 32; attempt++) begin
      read_value(STATUS_ADDRESS, status);
      if (!status[BUSY])
        return;
    end
    fail("STATUS.BUSY still set after every frame was sent");
  endtask

  task automatic check_stall_count(input string what);
    read_expect(STALL_COUNT_ADDRESS, 32'(source_refused), 32'h00FF_FFFF, $sformatf("STALL_COUNT %s", what));
  endtask

  task automatic check_coefficients(input int table_number, input string what);
    for (int entry = 0; entry < 64; entry++) begin
      read_expect(VCOEF_ADDRESS + 12'(4 * entry), sign_extend(coefficient_memory[128 * table_number + entry]),
                  32'hFFFF_FFFF, $sformatf("VCOEF[%0d] %s", entry, what));
      read_expect(HCOEF_ADDRESS + 12'(4 * entry), sign_extend(coefficient_memory[128 * table_number + 64 + entry]),
                  32'hFFFF_FFFF, $sformatf("HCOEF[%0d] %s", entry, what));
    end
  endtask

  task automatic load_coefficients(input int table_number);
    for (int entry = 0; entry < 64; entry++) begin
      write_expect(VCOEF_ADDRESS + 12'(4 * entry), sign_extend(coefficient_memory[128 * table_number + entry]),
                   1'b0, $sformatf("VCOEF[%0d]", entry));
      write_expect(HCOEF_ADDRESS + 12'(4 * entry), sign_extend(coefficient_memory[128 * table_number + 64 + entry]),
                   1'b0, $sformatf("HCOEF[%0d]", entry));
    end
  endtask

  task automatic check_reset_values(input bit all_coefficients);
    read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_expect(CTRL_ADDRESS, 32'd0, 32'h0000_0001, "CTRL after reset");
    read_expect(FRAME_SIZE_ADDRESS, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "FRAME_SIZE after reset");
    check_status(32'd0, "after reset");
    read_expect(FRAME_COUNT_ADDRESS, 32'd0, 32'h0000_FFFF, "FRAME_COUNT after reset");
    read_expect(STALL_COUNT_ADDRESS, 32'd0, 32'h00FF_FFFF, "STALL_COUNT after reset");
    if (all_coefficients) begin
      check_coefficients(0, "after reset");
    end else begin
      read_expect(VCOEF_ADDRESS + 12'd36, sign_extend(coefficient_memory[9]), 32'hFFFF_FFFF, "VCOEF[9] after reset");
      read_expect(HCOEF_ADDRESS + 12'd248, sign_extend(coefficient_memory[64 + 62]), 32'hFFFF_FFFF, "HCOEF[62] after reset");
    end
  endtask

  task automatic start_frames(input int index);
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");
    write_expect(CTRL_ADDRESS, 32'd1, 1'b0, "CTRL");
  endtask

  // Feedthrough driver and checker, on clk_fab

  localparam int FAB_QUIET   = 0;
  localparam int FAB_RANDOM  = 1;
  localparam int FAB_CREDITS = 2;
  localparam int FAB_DRAIN   = 3;
  localparam int CREDITS     = 6;

  int           fab_mode = FAB_RANDOM;
  int           fab_cycle = 0;
  logic [127:0] fab_data [0:1];
  logic [15:0]  fab_strb [0:1];
  logic         fab_last [0:1];
  logic         fab_valid [0:1];
  logic         fab_credit [0:1];
  logic         fab_reset [0:1];
  int           fab_reset_request = 0;
  bit           fab_first_after_release = 1'b0;
  int           west_credits = CREDITS;
  int           east_owed = 0;
  longint       fab_beats = 0;
  longint       fab_credits = 0;

  initial begin
    for (int stage = 0; stage < 2; stage++) begin
      fab_data[stage] = '0;
      fab_strb[stage] = '0;
      fab_last[stage] = 1'b0;
      fab_valid[stage] = 1'b0;
      fab_credit[stage] = 1'b0;
      fab_reset[stage] = 1'b0;
    end
  end

  always @(negedge clk_fab) begin
    logic expected_valid;
    logic expected_credit;

    // Outputs two cycles late
    if (fab_cycle >= 2) begin
      expected_valid = fab_valid[1] && fab_reset[1] && fab_reset[0];
      expected_credit = fab_credit[1] && fab_reset[1] && fab_reset[0];
      if (fte_data !== fab_data[1] || fte_strb !== fab_strb[1] || fte_last !== fab_last[1])
        fail($sformatf("feedthrough data out %h strb %h last %0d, expected %h %h %0d from two clk_fab cycles before",
                       fte_data, fte_strb, fte_last, fab_data[1], fab_strb[1], fab_last[1]));
      if (fte_valid !== expected_valid)
        fail($sformatf("fte_valid %0d, expected %0d (two clk_fab cycles after ftw_valid)", fte_valid, expected_valid));
      if (ftw_credit !== expected_credit)
        fail($sformatf("ftw_credit %0d, expected %0d (two clk_fab cycles after fte_credit)", ftw_credit, expected_credit));
    end
    fab_cycle++;

    // Neighbours' credit loop
    if ((fab_mode == FAB_CREDITS || fab_mode == FAB_DRAIN) && rst_fab_n) begin
      if (ftw_credit)
        west_credits++;
      if (fte_valid)
        east_owed++;
      if (west_credits > CREDITS)
        fail($sformatf("the west side holds %0d credits, more than the %0d it started with", west_credits, CREDITS));
    end

    // Fabric reset
    if (fab_reset_request > 0) begin
      rst_fab_n = 1'b0;
      fab_reset_request--;
      west_credits = CREDITS;
      east_owed = 0;
      fab_first_after_release = (fab_reset_request == 0);
    end else begin
      rst_fab_n = 1'b1;
    end

    // Next inputs
    ftw_data = {shuffle(fab_random), shuffle(fab_random), shuffle(fab_random), shuffle(fab_random)};
    {ftw_strb, ftw_last} = 17'(shuffle(fab_random));
    case (fab_mode)
      FAB_RANDOM: begin
        {ftw_valid, fte_credit} = 2'(shuffle(fab_random));
      end
      FAB_CREDITS, FAB_DRAIN: begin
        ftw_valid = 1'b0;
        fte_credit = 1'b0;
        if (fab_mode == FAB_CREDITS && rst_fab_n && west_credits > 0 && shuffle(fab_random) % 4 != 0) begin
          ftw_valid = 1'b1;
          west_credits--;
        end
        if (rst_fab_n && east_owed > 0 && shuffle(fab_random) % 3 != 0) begin
          fte_credit = 1'b1;
          east_owed--;
        end
      end
      default: begin
        ftw_valid = 1'b0;
        fte_credit = 1'b0;
      end
    endcase

    // A beat and a credit enter in the first cycle after each fabric reset
    if (rst_fab_n && fab_first_after_release) begin
      if (fab_mode == FAB_CREDITS && !ftw_valid) begin
        ftw_valid = 1'b1;
        west_credits--;
      end else if (fab_mode != FAB_CREDITS) begin
        ftw_valid = 1'b1;
        fte_credit = 1'b1;
      end
      fab_first_after_release = 1'b0;
    end
    fab_beats += ftw_valid;
    fab_credits += fte_credit;

    fab_data[1] = fab_data[0];
    fab_strb[1] = fab_strb[0];
    fab_last[1] = fab_last[0];
    fab_valid[1] = fab_valid[0];
    fab_credit[1] = fab_credit[0];
    fab_reset[1] = fab_reset[0];
    fab_data[0] = ftw_data;
    fab_strb[0] = ftw_strb;
    fab_last[0] = ftw_last;
    fab_valid[0] = ftw_valid;
    fab_credit[0] = fte_credit;
    fab_reset[0] = rst_fab_n;
  end

  // Credit loop from empty
  task automatic start_credit_loop();
    fab_mode = FAB_QUIET;
    repeat (3) @(negedge clk_fab);
    west_credits = CREDITS;
    east_owed = 0;
    fab_mode = FAB_CREDITS;
  endtask

  // Credit loop drained
  task automatic check_credit_loop();
    fab_mode = FAB_DRAIN;
    for (int cycle = 0; cycle < 40 && (west_credits != CREDITS || east_owed != 0); cycle++)
      @(negedge clk_fab);
    if (west_credits != CREDITS || east_owed != 0)
      fail($sformatf("credit loop: the west side holds %0d of %0d credits, the east side owes %0d",
                     west_credits, CREDITS, east_owed));
    fab_mode = FAB_QUIET;
  endtask

  task automatic fab_reset_pulse(input int cycles);
    fab_reset_request = cycles;
    while (fab_reset_request > 0 || !rst_fab_n)
      @(negedge clk_fab);
  endtask

  // Resets

  task automatic core_reset_pulse(input real length);
    rst_core_n = 1'b0;
    core_reset_seen = 1'b1;
    core_reset_start[core_resets] = $realtime;
    core_reset_end[core_resets] = 1.0e12;
    abort_frames();
    source_refused = 0;
    if (source_abort_on_reset && source_busy)
      source_aborted = 1'b1;
    #(length);
    rst_core_n = 1'b1;
    core_reset_end[core_resets] = $realtime;
    if (core_resets < 255)
      core_resets++;
  endtask

  real apb_reset_start [0:255];
  real apb_reset_end [0:255];
  int  apb_resets = 0;

  task automatic apb_reset_pulse(input real length);
    presetn = 1'b0;
    apb_reset_start[apb_resets] = $realtime;
    apb_reset_end[apb_resets] = 1.0e12;
    #(length);
    presetn = 1'b1;
    apb_reset_end[apb_resets] = $realtime;
    if (apb_resets < 255)
      apb_resets++;
  endtask

  // The minimum reset length follows the slower of pclk and clk_core
  task automatic set_core_period(input real period);
    @(negedge clk_core);
    core_period = period;
    reset_minimum = (8.0 * PCLK_PERIOD > 8.0 * core_period) ? 8.0 * PCLK_PERIOD : 8.0 * core_period;
    repeat (4) @(negedge clk_core);
  endtask

  // Power-on reset at minimum length
  task automatic power_on_reset();
    #0.5;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    core_reset_seen = 1'b1;
    fab_reset_request = 2;
    #(reset_minimum);
    rst_core_n = 1'b1;
    presetn = 1'b1;

    // The APB side sees the core released within four pclk cycles
    repeat (6) @(negedge pclk);
  endtask

  // Recorded APB traffic

  localparam int RECORDS = 2048;

  real         record_start [0:RECORDS-1];
  real         record_end [0:RECORDS-1];
  bit          record_write [0:RECORDS-1];
  logic [11:0] record_address [0:RECORDS-1];
  logic [31:0] record_data [0:RECORDS-1];
  bit          record_error [0:RECORDS-1];
  int          record_waits [0:RECORDS-1];
  int          records = 0;
  bit          traffic_on = 1'b0;
  bit          traffic_running = 1'b0;

  task automatic apb_traffic(input bit with_writes);
    logic [31:0] data;
    logic [31:0] wdata;
    logic error;
    int step;
    step = 0;
    traffic_running = 1'b1;
    while (traffic_on && records < RECORDS) begin
      case (step % 4)
        0: begin
          wdata = {5'd0, 11'(32 + 4 * pick(0, 200)), 5'd0, 11'(32 + 4 * pick(0, 200))};
          if (with_writes) begin
            apb_write(FRAME_SIZE_ADDRESS, wdata, error);
            record_write[records] = 1'b1;
            record_address[records] = FRAME_SIZE_ADDRESS;
            record_data[records] = wdata;
          end else begin
            apb_read(STATUS_ADDRESS, data, error);
            record_write[records] = 1'b0;
            record_address[records] = STATUS_ADDRESS;
            record_data[records] = data;
          end
        end
        1, 3: begin
          apb_read(FRAME_SIZE_ADDRESS, data, error);
          record_write[records] = 1'b0;
          record_address[records] = FRAME_SIZE_ADDRESS;
          record_data[records] = data;
        end
        default: begin
          apb_read(ID_ADDRESS, data, error);
          record_write[records] = 1'b0;
          record_address[records] = ID_ADDRESS;
          record_data[records] = data;
        end
      endcase
      record_start[records] = apb_start_time;
      record_end[records] = apb_end_time;
      record_error[records] = error;
      record_waits[records] = apb_waits;
      records++;
      step++;
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running)
      @(negedge pclk);
  endtask

  function automatic bit inside_core_reset(input real time_ns, input real after);
    for (int reset = 0; reset < core_resets; reset++)
      if (time_ns >= core_reset_start[reset] && time_ns <= core_reset_end[reset] + after)
        return 1'b1;
    return 1'b0;
  endfunction

  // Recorded accesses against core resets
  task automatic check_records(input logic [31:0] frame_size_before);
    logic [31:0] frame_size;
    logic [31:0] before_reset;
    logic [31:0] expected;
    real seen;
    real start;
    real finish;
    real previous;
    bit  excused;
    frame_size = frame_size_before;
    before_reset = frame_size_before;
    previous = 0.0;
    for (int index = 0; index < records; index++) begin
      start = record_start[index];
      finish = record_end[index];
      excused = 1'b0;
      for (int reset = 0; reset < core_resets; reset++) begin
        seen = core_reset_start[reset] + 4.0 * PCLK_PERIOD;

        // Started while the APB side sees the reset; the setup phase is sampled half a cycle after start
        if (start >= seen && start + PCLK_PERIOD <= core_reset_end[reset]) begin
          if (!record_error[index])
            fail($sformatf("APB access to %h starting %0.1f ns into a core reset completed without PSLVERR",
                           record_address[index], start - core_reset_start[reset]));
          else if (record_waits[index] > 3)
            fail($sformatf("APB access to %h during a core reset took %0d wait states, not at once",
                           record_address[index], record_waits[index]));
        end

        // Pending when seen
        if (start < seen && finish > seen) begin
          if (!record_error[index])
            fail($sformatf("APB access to %h pending at a core reset completed normally %0.1f ns after it",
                           record_address[index], finish - core_reset_start[reset]));
          else if (finish > seen + 4.0 * PCLK_PERIOD)
            fail($sformatf("APB access to %h pending at a core reset ended %0.1f ns after it, not at once",
                           record_address[index], finish - core_reset_start[reset]));
        end

        if (start >= core_reset_start[reset] - 12.0 * PCLK_PERIOD && start <= core_reset_end[reset] + 4.0 * PCLK_PERIOD)
          excused = 1'b1;
        if (core_reset_start[reset] > previous && core_reset_start[reset] <= finish) begin
          before_reset = frame_size;
          frame_size = FRAME_SIZE_RESET;
        end
      end
      previous = finish;
      if (record_error[index] && !excused)
        fail($sformatf("APB access to %h at %0.1f ns, clear of every core reset, completed with PSLVERR",
                       record_address[index], start));

      // Register contents. An access that ends normally inside a core reset was carried out before it.
      if (!record_error[index]) begin
        expected = inside_core_reset(finish, 0.0) ? before_reset : frame_size;
        if (record_write[index] && !inside_core_reset(finish, 0.0))
          frame_size = record_data[index];
        else if (!record_write[index] && record_address[index] == ID_ADDRESS && record_data[index] !== ID_VALUE)
          fail($sformatf("ID read %h at %0.1f ns, during reset traffic", record_data[index], finish));
        else if (!record_write[index] && record_address[index] == FRAME_SIZE_ADDRESS
                 && record_data[index] !== expected)
          fail($sformatf("FRAME_SIZE read %h at %0.1f ns, expected %h", record_data[index], finish, expected));
      end
    end
  endtask

  // Runs

  task automatic run_smoke();
    int index;
    watchdog_ns = 300000.0;
    index = find_frame(SMOKE, 0);
    check_reset_values(1'b1);
    read_expect(ID_ADDRESS | 12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with PADDR[1:0] set");
    start_frames(index);
    send_frame(index, 0, MARK_NONE);
    wait_frames(200000);
    wait_idle();
    check_status(32'h1 << FRAME_DONE, "after one frame");
    read_expect(STATUS_ADDRESS, 32'(STEPPING_B) << INPUT_OVERRUN, 32'h1 << INPUT_OVERRUN,
                "STATUS.INPUT_OVERRUN after the input was held off");
    read_expect(FRAME_COUNT_ADDRESS, 32'd1, 32'h0000_FFFF, "FRAME_COUNT after one frame");
    if (source_refused == 0)
      fail("the input was never held off at four pixels a cycle");
    check_stall_count("after one frame");
    write_expect(STATUS_ADDRESS, (32'h1 << FRAME_DONE) | (32'h1 << INPUT_OVERRUN), 1'b0, "STATUS");
    read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_007F, "STATUS after FRAME_DONE and INPUT_OVERRUN were cleared");
  endtask

  task automatic run_sizes();
    int index;
    int frames;
    int gap;
    longint refused;
    watchdog_ns = 4000000.0;
    frames = 0;
    write_expect(CTRL_ADDRESS, 32'd1, 1'b0, "CTRL");
    for (int number = 0; number < 64; number++) begin
      index = find_frame(SIZES, number);
      if (index < 0)
        break;
      write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");
      read_expect(FRAME_SIZE_ADDRESS, size_word(index), 32'hFFFF_FFFF, "FRAME_SIZE");
      gap = (number % 3 == 0) ? 3 : (number % 3 == 1) ? 0 : GAP_RANDOM;
      sink_mode = (gap == 3 || number % 2 == 0) ? READY_ALWAYS : READY_RANDOM;
      sink_percent = 80;
      refused = source_refused;
      send_frame(index, gap, MARK_NONE);

      // The frames sent here at one pixel a cycle are taken without wait
      if (gap == 3 && source_refused != refused)
        fail($sformatf("input held off for %0d cycles at one pixel a cycle, frame %0d x %0d",
                       source_refused - refused, frame_width(index), frame_height(index)));
      wait_frames(400000);
      frames++;
      wait_idle();
      check_status(32'h1 << FRAME_DONE, "after a frame");
      write_expect(STATUS_ADDRESS, 32'h1 << FRAME_DONE, 1'b0, "STATUS");
    end
    read_expect(FRAME_COUNT_ADDRESS, 32'(frames), 32'h0000_FFFF, "FRAME_COUNT");
    check_stall_count("after every size");
  endtask

  task automatic run_backpressure();
    int index;
    longint beats;
    watchdog_ns = 3000000.0;
    write_expect(CTRL_ADDRESS, 32'd1, 1'b0, "CTRL");

    // Output stopped from the frame start. Level 1's first row reads level-0 rows 0 to 2
    // alone, so the four level-0 slots still take four whole rows before the input waits.
    index = find_frame(BACKPRESSURE, 1);
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");
    sink_mode = READY_NEVER;
    beats = source_beats;
    fork_frame(index, 0, MARK_NONE);
    wait_input_stopped(400);
    if (source_beats - beats < frame_width(index))
      fail($sformatf("the input took %0d beats of a %0d-pixel-wide frame with the output stopped from its start, fewer than four rows",
                     source_beats - beats, frame_width(index)));
    sink_mode = READY_ALWAYS;
    wait_source();
    wait_frames(400000);

    // Random ready
    index = find_frame(BACKPRESSURE, 0);
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");
    sink_mode = READY_RANDOM;
    sink_percent = 30;
    send_frame(index, GAP_RANDOM, MARK_NONE);
    wait_frames(400000);

    // Long holds
    index = find_frame(BACKPRESSURE, 1);
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");
    sink_mode = READY_BURSTS;
    sink_low_cycles = 3000;
    sink_high_cycles = 150;
    beats = source_beats;
    fork_frame(index, GAP_RANDOM, MARK_NONE);

    // Without m_axis_tready the input must stop too
    wait (source_beats > beats + 100);
    sink_mode = READY_NEVER;
    repeat (6000) @(negedge clk_core);
    beats = source_beats;
    repeat (200) @(negedge clk_core);
    if (source_beats != beats)
      fail($sformatf("input still accepted %0d beats after 6000 cycles without m_axis_tready", source_beats - beats));
    sink_mode = READY_BURSTS;
    wait_source();
    wait_frames(1000000);
    wait_idle();
    if (source_refused == 0)
      fail("back-pressure never reached the input");
    check_stall_count("after back-pressure");
    read_expect(FRAME_COUNT_ADDRESS, 32'd3, 32'h0000_FFFF, "FRAME_COUNT");
    write_expect(STALL_COUNT_ADDRESS, 32'hFFFF_FFFF, 1'b0, "STALL_COUNT");
    read_expect(STALL_COUNT_ADDRESS, 32'd0, 32'h00FF_FFFF, "STALL_COUNT after a write");
  endtask

  task automatic run_back_to_back();
    int first;
    int second;
    watchdog_ns = 1500000.0;
    first = find_frame(BACK_TO_BACK, 0);
    second = find_frame(BACK_TO_BACK, 1);
    start_frames(first);
    fork
      begin
        send_frame(first, 1, MARK_NONE);
        send_frame(second, 0, MARK_NONE);
      end
    join_none
    wait (queue_count > 0);

    // Size change during the first frame
    wait (source_beats > 200);
    write_expect(FRAME_SIZE_ADDRESS, size_word(second), 1'b0, "FRAME_SIZE");
    if (source_beats >= frame_width(first) / 4 * frame_height(first))
      fail("bench: the size change came after the first frame");
    wait_source();
    wait_frames(600000);
    wait_idle();
    read_expect(FRAME_COUNT_ADDRESS, 32'd2, 32'h0000_FFFF, "FRAME_COUNT after two frames");
    check_status(32'h1 << FRAME_DONE, "after two frames");
    check_stall_count("after two frames");
  endtask

  task automatic run_coefficients();
    int index;
    logic [31:0] earlier;
    watchdog_ns = 1500000.0;
    index = find_frame(COEFFICIENTS, 0);

    load_coefficients(frame_coefficients(index));
    check_coefficients(frame_coefficients(index), "after the table write");
    start_frames(index);
    fork_frame(index, 0, MARK_NONE);

    // Refused while BUSY
    wait (level_row[1] >= 2);
    check_status(32'h1 << BUSY, "during a frame");
    read_value(VCOEF_ADDRESS + 12'd20, earlier);
    write_expect(VCOEF_ADDRESS + 12'd20, ~earlier, 1'b1, "VCOEF[5] while BUSY");
    read_expect(VCOEF_ADDRESS + 12'd20, earlier, 32'hFFFF_FFFF, "VCOEF[5] after a refused write");
    read_value(HCOEF_ADDRESS + 12'd164, earlier);
    write_expect(HCOEF_ADDRESS + 12'd164, earlier + 32'd1, 1'b1, "HCOEF[41] while BUSY");
    read_expect(HCOEF_ADDRESS + 12'd164, earlier, 32'hFFFF_FFFF, "HCOEF[41] after a refused write");
    wait_source();
    wait_frames(400000);
    wait_idle();
    check_coefficients(frame_coefficients(index), "after the frame");

    // Accepted again when idle
    write_expect(VCOEF_ADDRESS + 12'd20, 32'h0000_0155, 1'b0, "VCOEF[5] when idle");
    read_expect(VCOEF_ADDRESS + 12'd20, 32'h0000_0155 | 32'hFFFF_FE00, 32'hFFFF_FFFF, "VCOEF[5]");
    write_expect(HCOEF_ADDRESS + 12'd164, 32'h0000_00AA, 1'b0, "HCOEF[41] when idle");
    read_expect(HCOEF_ADDRESS + 12'd164, 32'h0000_00AA, 32'hFFFF_FFFF, "HCOEF[41]");
  endtask

  task automatic run_markers();
    int index;
    int earliest;
    int latest;
    int middle;
    bit seen;
    bit kept;
    longint beats;
    watchdog_ns = 1500000.0;
    index = find_frame(MARKERS, 0);

    // Beats outside a frame
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");
    send_loose_beats(7, GAP_RANDOM);
    repeat (20) @(negedge clk_core);
    check_status(32'h1 << DISCARDED, "after loose beats");
    write_expect(STATUS_ADDRESS, 32'h0000_0000, 1'b0, "STATUS");
    check_status(32'h1 << DISCARDED, "after writing zero");
    write_expect(STATUS_ADDRESS, 32'h1 << DISCARDED, 1'b0, "STATUS");
    check_status(32'd0, "after clearing DISCARDED");

    // A TUSER beat waits while ENABLE is 0
    beats = source_beats;
    fork_frame(index, GAP_RANDOM, MARK_EARLY);
    repeat (300) @(negedge clk_core);
    if (source_beats - beats > 32)
      fail($sformatf("%0d beats accepted while CTRL.ENABLE is 0", source_beats - beats));
    read_expect(STATUS_ADDRESS, 32'd0, STATUS_MASK & ~(32'h1 << BUSY), "STATUS while a frame waits for ENABLE");
    write_expect(CTRL_ADDRESS, 32'd1, 1'b0, "CTRL");

    // Early TLAST
    wait_source();
    wait_frames(300000);
    wait_idle();
    check_status((32'h1 << FRAME_DONE) | (32'h1 << TLAST_EARLY), "after an early TLAST");
    write_expect(STATUS_ADDRESS, 32'h1 << FRAME_DONE, 1'b0, "STATUS");
    check_status(32'h1 << TLAST_EARLY, "after clearing FRAME_DONE");
    write_expect(STATUS_ADDRESS, 32'h1 << TLAST_EARLY, 1'b0, "STATUS");
    check_status(32'd0, "after clearing TLAST_EARLY");

    // Missing TLAST
    send_frame(index, GAP_RANDOM, MARK_MISSING);
    wait_frames(300000);
    wait_idle();
    check_status((32'h1 << FRAME_DONE) | (32'h1 << TLAST_MISSING), "after a missing TLAST");
    write_expect(STATUS_ADDRESS, 32'h1 << TLAST_MISSING, 1'b0, "STATUS");
    check_status(32'h1 << FRAME_DONE, "after clearing TLAST_MISSING");

    // TUSER mid-frame, then loose beats
    send_frame(index, GAP_RANDOM, MARK_TUSER);
    send_loose_beats(5, 0);
    wait_frames(300000);
    wait_idle();
    check_status((32'h1 << FRAME_DONE) | (32'h1 << TUSER_MID) | (32'h1 << DISCARDED),
                 "after TUSER mid-frame and loose beats");
    write_expect(STATUS_ADDRESS, 32'hFFFF_FFFF, 1'b0, "STATUS");
    check_status(32'd0, "after clearing every bit");
    read_expect(FRAME_COUNT_ADDRESS, 32'd3, 32'h0000_FFFF, "FRAME_COUNT");

    // A short frame takes the first row of the next, whose other rows are dropped
    write_expect(FRAME_SIZE_ADDRESS, size_word(find_frame(MARKERS, 1)), 1'b0, "FRAME_SIZE");
    send_frame(find_frame(MARKERS, 1), GAP_RANDOM, MARK_NONE);
    wait_frames(300000);
    wait_idle();
    check_status((32'h1 << FRAME_DONE) | (32'h1 << TUSER_MID) | (32'h1 << DISCARDED), "after a short frame");
    write_expect(STATUS_ADDRESS, 32'h0000_007E, 1'b0, "STATUS");
    read_expect(FRAME_COUNT_ADDRESS, 32'd4, 32'h0000_FFFF, "FRAME_COUNT");
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");

    // Clearing ENABLE lets the frame in progress finish
    beats = source_beats;
    fork_frame(index, 0, MARK_NONE);
    wait (source_beats > beats + 40);
    write_expect(CTRL_ADDRESS, 32'd0, 1'b0, "CTRL");
    wait_source();
    wait_frames(300000);
    wait_idle();
    read_expect(FRAME_COUNT_ADDRESS, 32'd5, 32'h0000_FFFF, "FRAME_COUNT");

    // Frame end and write-one clear in one cycle. Reads and writes of the register file take
    // the same clk_core cycles from the bus, and FRAME_COUNT counts a frame in the cycle that
    // sets FRAME_DONE. So the first delay at which a FRAME_COUNT read misses the frame puts
    // the frame end into the cycle in which a STATUS write is carried out.
    write_expect(CTRL_ADDRESS, 32'd1, 1'b0, "CTRL");
    earliest = 0;
    latest = 16;
    frame_end_trial(index, earliest, 1'b0, seen);
    if (!seen)
      fail($sformatf("bench: a FRAME_COUNT read missed a frame that ended %0d cycles after it started", earliest));
    frame_end_trial(index, latest, 1'b0, seen);
    if (seen)
      fail($sformatf("bench: a FRAME_COUNT read saw a frame that ended %0d cycles after it started", latest));
    while (latest - earliest > 1) begin
      middle = (earliest + latest) / 2;
      frame_end_trial(index, middle, 1'b0, seen);
      if (seen)
        earliest = middle;
      else
        latest = middle;
    end
    $display("Frame end: a FRAME_COUNT read misses a frame that ends %0d clk_core cycles after it starts", latest);
    frame_end_trial(index, latest - 1, 1'b1, kept);
    if (kept)
      fail($sformatf("bench: FRAME_DONE outlived a clear that a FRAME_COUNT read places after it (delay %0d)", latest - 1));
    frame_end_trial(index, latest, 1'b1, kept);
    if (!kept)
      fail($sformatf("FRAME_DONE set in the cycle of its write-one clear reads 0 (delay %0d)", latest));
  endtask

  // Whether the next falling pclk edge lies at least 1.5 ns from every rising clk_core edge
  function automatic bit clear_of_core_edges();
    real phase;
    phase = $realtime + PCLK_PERIOD - core_edge_time;
    while (phase >= core_period)
      phase -= core_period;
    return phase > 1.5 && phase < core_period - 1.5;
  endfunction

  // One frame whose end meets an access to the core. Its last beat is held at the output and
  // let go the given number of clk_core cycles after the access starts. The result is whether
  // a FRAME_COUNT read saw the frame, or whether FRAME_DONE outlived a write-one clear.
  task automatic frame_end_trial(input int index, input int delay, input bit clear, output bit result);
    logic [31:0] frames;
    logic [31:0] data;
    logic error;
    read_value(FRAME_COUNT_ADDRESS, frames);
    write_expect(STATUS_ADDRESS, 32'h1 << FRAME_DONE, 1'b0, "STATUS");
    frame_end_release = 64'h7FFF_FFFF_FFFF_FFFF;
    frame_end_hold = 1'b1;
    fork_frame(index, 0, MARK_NONE);
    wait (frame_end_waiting);

    do
      @(negedge pclk);
    while (!clear_of_core_edges());
    fork
      if (clear)
        apb_write(STATUS_ADDRESS, 32'h1 << FRAME_DONE, error);
      else
        apb_read(FRAME_COUNT_ADDRESS, data, error);
      begin
        @(negedge pclk);
        frame_end_release = core_cycle + delay;
      end
    join
    if (error)
      fail($sformatf("%s at a frame end completed with PSLVERR", clear ? "STATUS clear" : "FRAME_COUNT read"));
    wait_source();
    wait_frames(100000);
    frame_end_hold = 1'b0;

    if (clear) begin
      read_value(STATUS_ADDRESS, data);
      result = data[FRAME_DONE];
    end else begin
      result = data[15:0] != frames[15:0];
    end
    read_expect(FRAME_COUNT_ADDRESS, frames + 32'd1, 32'h0000_FFFF, "FRAME_COUNT after a frame-end trial");
  endtask

  task automatic run_core_reset();
    int index;
    int after;
    int errors;
    longint beats;
    watchdog_ns = 1500000.0;

    // Core reset in mid-frame, with APB writes and reads going on
    index = find_frame(CORE_RESET, 0);
    after = find_frame(CORE_RESET, 1);
    start_frames(index);
    fork_frame(index, 0, MARK_NONE);
    beats = frame_width(index) * frame_height(index) / 8;
    wait (source_beats > beats);
    records = 0;
    traffic_on = 1'b1;
    fork
      apb_traffic(1'b1);
    join_none
    #(173.0);
    core_reset_pulse(reset_minimum + 57.3);

    // The held beat is taken in the first cycles that the input is ready again
    beats = source_beats;
    repeat (8) @(negedge clk_core);
    if (!source_busy || source_beats == beats)
      fail("no input beat accepted in the first cycles after the core reset");
    wait_source();
    stop_traffic();

    // Beats after the reset were dropped until the next TUSER
    check_status(32'h1 << DISCARDED, "after a core reset and the rest of the frame");
    read_expect(FRAME_COUNT_ADDRESS, 32'd0, 32'h0000_FFFF, "FRAME_COUNT after a core reset");

    // More core resets at other phases
    traffic_on = 1'b1;
    fork
      apb_traffic(1'b1);
    join_none
    for (int pulse = 0; pulse < 8; pulse++) begin
      #(300.0 + 37.1 * pulse);
      core_reset_pulse(reset_minimum + 11.3 * pulse);
    end
    #(600.0);
    stop_traffic();
    check_records(size_word(index));
    errors = 0;
    for (int record = 0; record < records; record++)
      errors += record_error[record];
    if (errors < 9)
      fail($sformatf("bench: only %0d of %0d accesses met a core reset", errors, records));

    // Reset values, then a whole frame
    core_reset_pulse(reset_minimum);
    repeat (5) @(negedge pclk);
    check_reset_values(1'b1);
    start_frames(after);
    send_frame(after, 0, MARK_NONE);
    wait_frames(300000);
    wait_idle();
    read_expect(FRAME_COUNT_ADDRESS, 32'd1, 32'h0000_FFFF, "FRAME_COUNT after a core reset and a frame");
  endtask

  task automatic run_apb_reset();
    int index;
    int carried;
    int dropped;
    bit aborted;
    int writes;
    real spacing;
    logic [11:0] base;
    logic [31:0] target;
    logic [31:0] old;
    logic [31:0] data;
    logic [31:0] later;
    logic error;
    watchdog_ns = 1500000.0;

    // APB reset at every offset of a coefficient write: the write is whole, with its own data,
    // or not at all. The second pass runs clk_core slower than pclk, so that the core carries
    // out a request some pclk cycles after presetn, while the idle bus already shows other data.
    for (int pass = 0; pass < 2; pass++) begin
      base = (pass == 0) ? HCOEF_ADDRESS : VCOEF_ADDRESS;
      spacing = (pass == 0) ? 8.7 : 13.7;
      writes = (pass == 0) ? 24 : 32;
      carried = 0;
      dropped = 0;
      if (pass == 1)
        set_core_period(SLOW_CORE_PERIOD);
      for (int offset = 0; offset < writes; offset++) begin
        target = sign_extend((offset % 2 == 0) ? 9'h155 : 9'h0AA);
        old = sign_extend(coefficient_memory[(pass == 0 ? 64 : 0) + offset]);
        fork
          begin
            apb_write(base + 12'(4 * offset), target, error);
            aborted = apb_aborted;
          end
          begin
            @(negedge pclk);
            #(spacing * offset + 3.1);
            apb_reset_pulse(reset_minimum + 3.3 * (offset % 3));
          end
        join
        if (!aborted && error)
          fail($sformatf("coefficient write ended before presetn (offset %0d) with PSLVERR", offset));
        read_value(base + 12'(4 * offset), data);
        if (data !== target && (data !== old || !aborted))
          fail($sformatf("%s[%0d] reads %h after presetn %0.1f ns into its write of %h, from %h (%s, clk_core at %0.1f ns)",
                         pass == 0 ? "HCOEF" : "VCOEF", offset, data, spacing * offset + 3.1, target, old,
                         aborted ? "ended by the reset" : "completed", core_period));
        if (aborted && data === target)
          carried++;
        else if (aborted)
          dropped++;

        // Never carried out again
        later = sign_extend(9'(offset * (pass == 0 ? 37 : 53) + 5));
        write_expect(base + 12'(4 * offset), later, 1'b0, $sformatf("coefficient at %h", base + 12'(4 * offset)));
        repeat (24) @(negedge pclk);
        read_expect(base + 12'(4 * offset), later, 32'hFFFF_FFFF,
                    $sformatf("coefficient at %h some cycles after a write that followed presetn", base + 12'(4 * offset)));
      end
      $display("presetn sweep at clk_core %0.1f ns: %0d writes carried out, %0d dropped, %0d completed before the reset",
               core_period, carried, dropped, writes - carried - dropped);
      if (carried == 0 || dropped == 0)
        fail($sformatf("bench: of the writes that presetn ended with clk_core at %0.1f ns, %0d were carried out and %0d not",
                       core_period, carried, dropped));
    end
    set_core_period(nominal_period);

    // No other coefficient changed
    for (int entry = 0; entry < 64; entry++) begin
      read_expect(HCOEF_ADDRESS + 12'(4 * entry),
                  entry < 24 ? sign_extend(9'(entry * 37 + 5)) : sign_extend(coefficient_memory[64 + entry]),
                  32'hFFFF_FFFF, $sformatf("HCOEF[%0d] after the presetn passes", entry));
      read_expect(VCOEF_ADDRESS + 12'(4 * entry),
                  entry < 32 ? sign_extend(9'(entry * 53 + 5)) : sign_extend(coefficient_memory[entry]),
                  32'hFFFF_FFFF, $sformatf("VCOEF[%0d] after the presetn passes", entry));
    end
    load_coefficients(0);

    // APB resets while a frame runs, which the engine must not notice
    index = find_frame(APB_RESET, 0);
    start_frames(index);
    fork_frame(index, 3, MARK_NONE);
    for (int offset = 0; offset < 16; offset++) begin
      read_value(FRAME_SIZE_ADDRESS, old);
      target = (old == 32'h02A8_0154) ? 32'h0154_02A8 : 32'h02A8_0154;
      fork
        apb_write(FRAME_SIZE_ADDRESS, target, error);
        begin
          @(negedge pclk);
          #(11.3 * offset + 1.1);
          apb_reset_pulse(reset_minimum + 2.1 * (offset % 4));
        end
      join

      // An access in the first cycle after presetn ends waits for the front end
      apb_read(FRAME_SIZE_ADDRESS, data, error);
      if (error || apb_aborted)
        fail($sformatf("read in the first cycle after presetn (offset %0d) %s", offset,
                       apb_aborted ? "was ended" : "completed with PSLVERR"));
      else if (apb_end_time < apb_reset_end[apb_resets - 1] + 2.0 * PCLK_PERIOD)
        fail($sformatf("read in the first cycle after presetn ended %0.1f ns after it, before the front end left reset",
                       apb_end_time - apb_reset_end[apb_resets - 1]));
      else if (data !== target && data !== old)
        fail($sformatf("FRAME_SIZE reads %h after presetn ended its write of %h, from %h", data, target, old));

      // A read that presetn ends, then ID in the first cycle after the reset
      fork
        apb_read(ID_ADDRESS, data, error);
        begin
          @(negedge pclk);
          #(9.1 * offset + 1.7);
          apb_reset_pulse(reset_minimum + 0.7 * offset);
        end
      join
      if (!apb_aborted && (error || data !== ID_VALUE))
        fail($sformatf("ID read that ended before presetn gave %h%s", data, error ? " with PSLVERR" : ""));
      read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after presetn");
    end
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");
    wait_source();
    wait_frames(300000);
    wait_idle();
    read_expect(FRAME_COUNT_ADDRESS, 32'd1, 32'h0000_FFFF, "FRAME_COUNT across APB resets");
    check_status(32'h1 << FRAME_DONE, "across APB resets");
    check_stall_count("across APB resets");
  endtask

  // One access meeting a reset combination
  task automatic reset_during_access(input int combination, input real offset, input bit read);
    logic [31:0] target;
    logic [31:0] old;
    logic [31:0] expected;
    logic [31:0] data;
    logic error;
    bit aborted;
    real reset_time;
    target = {5'd0, 11'(32 + 4 * pick(0, 248)), 5'd0, 11'(32 + 4 * pick(0, 248))};
    read_value(FRAME_SIZE_ADDRESS, old);
    reset_time = 0.0;
    fork
      if (read)
        apb_read(ID_ADDRESS, data, error);
      else
        apb_write(FRAME_SIZE_ADDRESS, target, error);
      begin
        @(negedge pclk);
        #(offset);
        reset_time = $realtime;
        case (combination)
          0: core_reset_pulse(reset_minimum);
          1: apb_reset_pulse(reset_minimum);
          2: fork
               core_reset_pulse(reset_minimum);
               apb_reset_pulse(reset_minimum);
               fab_reset_pulse(2);
             join
          default: fork
               core_reset_pulse(reset_minimum);
               begin
                 #(offset * 0.37 + 2.9);
                 apb_reset_pulse(reset_minimum);
               end
             join
        endcase
      end
    join
    aborted = apb_aborted;

    // A read either fails or returns the right value, whenever it was carried out
    if (read && !error && data !== ID_VALUE)
      fail($sformatf("ID read across reset combination %0d at %0.1f ns completed normally with %h",
                     combination, offset, data));
    if (read)
      target = (combination == 1) ? old : FRAME_SIZE_RESET;

    // What the write must have left. A core reset clears whatever was carried out before it, and
    // an access that presetn ended is carried out whole or not at all.
    if (combination == 1) begin
      if (!aborted && error)
        fail($sformatf("access ended before presetn at %0.1f ns completed with PSLVERR", offset));
      expected = aborted ? old : target;
    end else if (combination == 0) begin
      expected = (!error && apb_end_time > core_reset_end[core_resets - 1]) ? target : FRAME_SIZE_RESET;
      if (!error && apb_end_time > reset_time + 4.0 * PCLK_PERIOD)
        fail($sformatf("access pending at a core reset (%0.1f ns into it) completed normally %0.1f ns after the reset",
                       offset, apb_end_time - reset_time));
    end else begin
      expected = FRAME_SIZE_RESET;
    end
    repeat (5) @(negedge pclk);
    read_value(FRAME_SIZE_ADDRESS, data);
    if (data !== expected && !(combination == 1 && aborted && data === target))
      fail($sformatf("FRAME_SIZE reads %h after reset combination %0d at %0.1f ns into an access of %h (%s), expected %h",
                     data, combination, offset, target,
                     aborted ? "ended by presetn" : error ? "PSLVERR" : "completed", expected));
    if (combination != 1) begin
      read_expect(CTRL_ADDRESS, 32'd0, 32'h0000_0001, "CTRL after a minimum core reset");
      read_expect(STALL_COUNT_ADDRESS, 32'd0, 32'h00FF_FFFF, "STALL_COUNT after a minimum core reset");
    end
  endtask

  task automatic run_reset_minimum();
    int index;
    int functional_edges;
    int test_edges;
    real functional_wait;
    real test_wait;
    watchdog_ns = 3000000.0;
    index = find_frame(RESET_MINIMUM, 0);
    for (int combination = 0; combination < 4; combination++) begin
      source_abort_on_reset = 1'b1;
      for (int step = 0; step < 20; step++) begin
        // Random start state
        if (step % 4 == 0) begin
          wait_source();
          wait_frames(100000);
          start_frames(index);
          fork_frame(index, GAP_RANDOM, MARK_NONE);
          repeat (pick(0, 1500)) @(negedge clk_core);
        end
        reset_during_access(combination, 9.7 * step + 0.3 * combination, step % 2 == 1);
      end
      wait_source();
      wait_frames(100000);
      if (combination != 1) begin
        core_reset_pulse(reset_minimum);
        repeat (5) @(negedge pclk);
        check_reset_values(1'b0);
      end

      // A whole frame after the resets
      source_abort_on_reset = 1'b0;
      start_frames(index);
      send_frame(index, 0, MARK_NONE);
      wait_frames(100000);
      wait_idle();
    end

    // Test mode with scan_en low: the reset pins act directly
    measure_release(functional_edges, functional_wait);
    scan_mode = 1'b1;
    measure_release(test_edges, test_wait);
    scan_mode = 1'b0;
    $display("Reset release: s_axis_tready after %0d clk_core edges, first access done after %0.1f ns (functional); %0d edges, %0.1f ns (test mode)",
             functional_edges, functional_wait, test_edges, test_wait);
    if (test_edges > functional_edges - 2)
      fail($sformatf("s_axis_tready rose %0d clk_core edges after rst_core_n in test mode and %0d in functional mode, not two fewer",
                     test_edges, functional_edges));
    if (test_wait > functional_wait - PCLK_PERIOD + 0.1)
      fail($sformatf("an access in the first cycle after presetn ended %0.1f ns after it in test mode and %0.1f ns in functional mode, not a pclk cycle sooner",
                     test_wait, functional_wait));
  endtask

  // Edges from the rise of rst_core_n to s_axis_tready, and the time from the rise of presetn
  // to the end of an access in the first cycle after it. Both resets start 1 ns after a rising
  // edge of their own clock, so each release keeps one phase in both modes.
  task automatic measure_release(output int core_edges, output real apb_wait);
    logic [31:0] data;
    logic error;
    longint released;

    @(posedge clk_core);
    #1.0;
    core_reset_pulse(reset_minimum);
    released = core_cycle;
    while (!s_axis_tready && core_cycle < released + 20)
      @(negedge clk_core);
    core_edges = int'(core_cycle - released);
    if (!s_axis_tready)
      fail($sformatf("s_axis_tready still low 20 clk_core cycles after rst_core_n rose (scan_mode %0d)", scan_mode));

    repeat (6) @(negedge pclk);
    @(posedge pclk);
    #1.0;
    apb_reset_pulse(reset_minimum);
    apb_read(ID_ADDRESS, data, error);
    apb_wait = apb_end_time - apb_reset_end[apb_resets - 1];
    if (error || apb_aborted || data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after presetn gave %h%s (scan_mode %0d)", data,
                     error ? " with PSLVERR" : "", scan_mode));
  endtask

  task automatic run_feedthrough();
    watchdog_ns = 400000.0;
    fab_mode = FAB_RANDOM;
    repeat (2000) @(negedge clk_fab);
    for (int pulse = 0; pulse < 10; pulse++) begin
      repeat (pick(3, 60)) @(negedge clk_fab);
      fab_reset_pulse(2 + pulse % 3);
    end

    // Feedthrough across other resets
    fork
      core_reset_pulse(reset_minimum);
      apb_reset_pulse(reset_minimum * 1.5);
    join
    repeat (500) @(negedge clk_fab);

    // Credit loop across fabric resets
    start_credit_loop();
    for (int pulse = 0; pulse < 12; pulse++) begin
      repeat (pick(10, 300)) @(negedge clk_fab);
      fab_reset_pulse(pick(2, 4));
    end
    repeat (300) @(negedge clk_fab);
    check_credit_loop();
    if (fab_beats < 1000 || fab_credits < 1000)
      fail("bench: too little feedthrough traffic");
  endtask

  // Illegal sizes and unmapped addresses
  logic [31:0] bad_sizes [0:13] = '{
    32'h0020_001C, 32'h0020_0022, 32'h0020_0404, 32'h0020_0000, 32'h001F_0020,
    32'h0401_0020, 32'h0000_0400, 32'h0020_0021, 32'h07FF_07FC, 32'h0020_0023,
    32'h0020_0820, 32'h0020_8020, 32'h0820_0020, 32'h8020_0020
  };

  logic [11:0] unmapped [0:13] = '{
    12'h018, 12'h01C, 12'h020, 12'h0C0, 12'h0FC, 12'h300, 12'h3FC, 12'h400, 12'h500, 12'h600,
    12'h800, 12'hA00, 12'hB04, 12'hFFC
  };

  task automatic run_registers();
    int index;
    logic [31:0] data;
    logic [31:0] count;
    longint earlier;
    watchdog_ns = 600000.0;
    index = find_frame(REGISTERS, 0);
    check_reset_values(1'b1);

    // Read-only registers
    write_expect(ID_ADDRESS, 32'h0000_0000, 1'b0, "ID");
    read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_expect(FRAME_COUNT_ADDRESS, 32'h0000_FFFF, 1'b0, "FRAME_COUNT");
    read_expect(FRAME_COUNT_ADDRESS, 32'd0, 32'h0000_FFFF, "FRAME_COUNT after a write");
    for (int low = 1; low < 4; low++)
      read_expect(ID_ADDRESS | 12'(low), ID_VALUE, 32'hFFFF_FFFF, "ID with PADDR[1:0] set");

    // CTRL
    write_expect(CTRL_ADDRESS, 32'd1, 1'b0, "CTRL");
    read_expect(CTRL_ADDRESS, 32'd1, 32'h0000_0001, "CTRL");
    write_expect(CTRL_ADDRESS | 12'h002, 32'd0, 1'b0, "CTRL with PADDR[1:0] set");
    read_expect(CTRL_ADDRESS, 32'd0, 32'h0000_0001, "CTRL");

    // FRAME_SIZE range check
    write_expect(FRAME_SIZE_ADDRESS, 32'h0020_0020, 1'b0, "FRAME_SIZE 32 x 32");
    read_expect(FRAME_SIZE_ADDRESS, 32'h0020_0020, 32'hFFFF_FFFF, "FRAME_SIZE");
    write_expect(FRAME_SIZE_ADDRESS, 32'h0400_0400, 1'b0, "FRAME_SIZE 1024 x 1024");
    read_expect(FRAME_SIZE_ADDRESS, 32'h0400_0400, 32'hFFFF_FFFF, "FRAME_SIZE");
    write_expect(FRAME_SIZE_ADDRESS, 32'h0021_0024, 1'b0, "FRAME_SIZE 36 x 33");
    read_expect(FRAME_SIZE_ADDRESS, 32'h0021_0024, 32'hFFFF_FFFF, "FRAME_SIZE");
    write_expect(FRAME_SIZE_ADDRESS, 32'h03FF_03FC, 1'b0, "FRAME_SIZE 1020 x 1023");
    read_expect(FRAME_SIZE_ADDRESS, 32'h03FF_03FC, 32'hFFFF_FFFF, "FRAME_SIZE");
    foreach (bad_sizes[entry]) begin
      write_expect(FRAME_SIZE_ADDRESS, bad_sizes[entry], 1'b1, $sformatf("FRAME_SIZE %h", bad_sizes[entry]));
      read_expect(FRAME_SIZE_ADDRESS, 32'h03FF_03FC, 32'hFFFF_FFFF, $sformatf("FRAME_SIZE after writing %h", bad_sizes[entry]));
    end

    // Coefficient sign extension
    write_expect(VCOEF_ADDRESS, 32'h0000_0100, 1'b0, "VCOEF[0]");
    read_expect(VCOEF_ADDRESS, 32'hFFFF_FF00, 32'hFFFF_FFFF, "VCOEF[0]");
    write_expect(VCOEF_ADDRESS + 12'h0FC, 32'hFFFF_F0FF, 1'b0, "VCOEF[63]");
    read_expect(VCOEF_ADDRESS + 12'h0FC, 32'h0000_00FF, 32'hFFFF_FFFF, "VCOEF[63]");
    write_expect(HCOEF_ADDRESS, 32'h0000_01FF, 1'b0, "HCOEF[0]");
    read_expect(HCOEF_ADDRESS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "HCOEF[0]");
    write_expect(HCOEF_ADDRESS + 12'h0FC, 32'h0000_0055, 1'b0, "HCOEF[63]");
    read_expect(HCOEF_ADDRESS + 12'h0FC, 32'h0000_0055, 32'hFFFF_FFFF, "HCOEF[63]");
    read_expect(VCOEF_ADDRESS + 12'h004, sign_extend(coefficient_memory[1]), 32'hFFFF_FFFF, "VCOEF[1]");
    read_expect(HCOEF_ADDRESS + 12'h0F8, sign_extend(coefficient_memory[64 + 62]), 32'hFFFF_FFFF, "HCOEF[62]");

    // Unmapped addresses
    foreach (unmapped[entry]) begin
      logic error;
      apb_read(unmapped[entry], data, error);
      if (!error || data !== 32'd0)
        fail($sformatf("read of unmapped %h gave %h, %s", unmapped[entry], data, error ? "PSLVERR" : "no PSLVERR"));
      write_expect(unmapped[entry], 32'h0000_0004, 1'b1, $sformatf("unmapped %h", unmapped[entry]));
    end
    read_expect(CTRL_ADDRESS, 32'd0, 32'h0000_0001, "CTRL after unmapped writes");
    read_expect(FRAME_SIZE_ADDRESS, 32'h03FF_03FC, 32'hFFFF_FFFF, "FRAME_SIZE after unmapped writes");
    read_expect(VCOEF_ADDRESS, 32'hFFFF_FF00, 32'hFFFF_FFFF, "VCOEF[0] after unmapped writes");
    read_expect(HCOEF_ADDRESS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "HCOEF[0] after unmapped writes");
    read_expect(HCOEF_ADDRESS + 12'h0FC, 32'h0000_0055, 32'hFFFF_FFFF, "HCOEF[63] after unmapped writes");
    check_status(32'd0, "after unmapped writes");
    load_coefficients(0);

    // STALL_COUNT and its clear
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");
    fork_frame(index, 0, MARK_NONE);
    repeat (400) @(negedge clk_core);
    earlier = source_refused;
    read_value(STALL_COUNT_ADDRESS, count);
    if (earlier < 200 || count < earlier || count > source_refused)
      fail($sformatf("STALL_COUNT %0d while the bench counted %0d to %0d refused cycles", count, earlier, source_refused));
    earlier = source_refused;
    write_expect(STALL_COUNT_ADDRESS, 32'd0, 1'b0, "STALL_COUNT");
    read_value(STALL_COUNT_ADDRESS, count);
    if (count > source_refused - earlier)
      fail($sformatf("STALL_COUNT %0d after a clearing write, with %0d refused cycles since it started",
                     count, source_refused - earlier));
    write_expect(CTRL_ADDRESS, 32'd1, 1'b0, "CTRL");
    wait_source();
    wait_frames(200000);
    wait_idle();
    source_refused = 0;
    write_expect(STALL_COUNT_ADDRESS, 32'd0, 1'b0, "STALL_COUNT");
    read_expect(STALL_COUNT_ADDRESS, 32'd0, 32'h00FF_FFFF, "STALL_COUNT after a clearing write");
    read_expect(FRAME_COUNT_ADDRESS, 32'd1, 32'h0000_FFFF, "FRAME_COUNT after one frame");
  endtask

  task automatic run_workload();
    int index;
    longint cycles;
    watchdog_ns = 14000000.0;
    index = find_frame(WORKLOAD, 0);
    start_frames(index);
    fork_frame(index, 3, MARK_NONE);

    // Register reads alongside
    while (source_busy || !frames_complete()) begin
      repeat (200) @(negedge pclk);
      read_expect(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID during the workload");
      if (source_busy)
        check_status(32'h1 << BUSY, "during the workload");
      read_expect(VCOEF_ADDRESS + 12'd64, sign_extend(coefficient_memory[16]), 32'hFFFF_FFFF, "VCOEF[16] during the workload");
      if ($realtime > watchdog_ns - 20000.0)
        break;
    end
    wait_source();
    wait_frames(400000);
    wait_idle();
    cycles = queue_last_cycle[0] - queue_first_cycle[0];
    $display("FIGURE frame_cycles %0d", cycles);
    if (source_refused != 0)
      fail($sformatf("the input was refused for %0d cycles at one pixel a cycle", source_refused));
    check_stall_count("after the workload");
    read_expect(FRAME_COUNT_ADDRESS, 32'd1, 32'h0000_FFFF, "FRAME_COUNT after the workload");
    read_expect(STATUS_ADDRESS, 32'h1 << FRAME_DONE, 32'h0000_007F, "STATUS after the workload");
  endtask

`ifdef PYR_COUNTER_PRESET
  // Counter ends. FRAME_COUNT would need 65,536 frames and STALL_COUNT 16.7 million held
  // cycles, so this run presets both counters inside the design near their ends. Only the
  // RTL has these names, so the run has its own define and never runs on a netlist.
  task automatic preset_frame_count(input logic [15:0] value);
    @(negedge clk_core);
    dut.u_core_regs.frame_count = value;
  endtask

  task automatic preset_stall_count(input logic [23:0] value);
    @(negedge clk_core);
    dut.u_core_regs.stall_count = value;
  endtask

  // First step of STALL_COUNT that is not a count
  bit          stall_watch = 1'b0;
  bit          stall_stepped = 1'b0;
  logic [23:0] stall_previous = '0;
  logic [23:0] stall_next = '0;
  bit          stall_step_held = 1'b0;

  always @(negedge clk_core) begin
    if (stall_watch && !stall_stepped && dut.u_core_regs.stall_count != stall_previous + 24'd1) begin
      stall_stepped = 1'b1;
      stall_next = dut.u_core_regs.stall_count;
      stall_step_held = s_axis_tvalid && !s_axis_tready;
    end
    stall_previous = dut.u_core_regs.stall_count;
  end

  task automatic run_counters();
    int index;
    logic [31:0] count;
    longint beats;
    longint refused_start;
    longint refused_read;
    watchdog_ns = 300000.0;
    index = find_frame(REGISTERS, 0);
    write_expect(FRAME_SIZE_ADDRESS, size_word(index), 1'b0, "FRAME_SIZE");

    // The frame waits for ENABLE, so the input is held once the skid buffer is full
    fork_frame(index, 0, MARK_NONE);
    while (source_refused < 20)
      @(negedge clk_core);
    beats = source_beats;

    // STALL_COUNT saturates at all ones
    preset_stall_count(24'hFF_FFF0);
    repeat (40) @(negedge clk_core);
    read_expect(STALL_COUNT_ADDRESS, 32'h00FF_FFFF, 32'hFFFF_FFFF, "STALL_COUNT 40 held cycles after a preset of FFFFF0");
    repeat (200) @(negedge clk_core);
    read_expect(STALL_COUNT_ADDRESS, 32'h00FF_FFFF, 32'hFFFF_FFFF, "STALL_COUNT 200 held cycles after saturating");

    // A clearing write carried out in a held cycle, away from saturation: the write wins
    preset_stall_count(24'h80_0000);
    @(negedge clk_core);
    stall_watch = 1'b1;
    refused_start = source_refused;
    write_expect(STALL_COUNT_ADDRESS, 32'hFFFF_FFFF, 1'b0, "STALL_COUNT");
    read_value(STALL_COUNT_ADDRESS, count);
    refused_read = source_refused;
    stall_watch = 1'b0;
    if (source_beats != beats)
      fail("bench: the input took a beat while it should have been held");
    if (!stall_stepped)
      fail("STALL_COUNT kept counting through a clearing write in held cycles");
    else if (!stall_step_held || stall_next != 24'd0)
      fail($sformatf("STALL_COUNT went to %0d at the clearing write in a %s cycle, expected 0 in a held cycle",
                     stall_next, stall_step_held ? "held" : "free"));
    if (count == 0 || count > refused_read - refused_start)
      fail($sformatf("STALL_COUNT %0d after a clearing write, with %0d held cycles since the write started",
                     count, refused_read - refused_start));

    // FRAME_COUNT wraps from all ones to zero
    preset_frame_count(16'hFFFE);
    read_expect(FRAME_COUNT_ADDRESS, 32'h0000_FFFE, 32'hFFFF_FFFF, "FRAME_COUNT after a preset of FFFE");
    write_expect(CTRL_ADDRESS, 32'd1, 1'b0, "CTRL");
    wait_source();
    wait_frames(200000);
    wait_idle();
    read_expect(FRAME_COUNT_ADDRESS, 32'h0000_FFFF, 32'hFFFF_FFFF, "FRAME_COUNT after one frame from FFFE");
    check_status(32'h1 << FRAME_DONE, "after the first frame");
    write_expect(STATUS_ADDRESS, 32'h1 << FRAME_DONE, 1'b0, "STATUS");
    send_frame(index, 0, MARK_NONE);
    wait_frames(200000);
    wait_idle();
    read_expect(FRAME_COUNT_ADDRESS, 32'h0000_0000, 32'hFFFF_FFFF, "FRAME_COUNT after a frame from FFFF");
    check_status(32'h1 << FRAME_DONE, "after the frame that wraps FRAME_COUNT");
  endtask
`endif

  // Main

  task automatic load_cases();
    int previous;
    int size;
    int width;
    int height;
    $readmemh("tests/cases/frames.hex", frame_table);
    $readmemh({"tests/cases/pixels", EXPECTED, ".hex"}, pixel_memory);
    $readmemh({"tests/cases/signatures", EXPECTED, ".hex"}, signature_memory);
    $readmemh("tests/cases/coefficients.hex", coefficient_memory);

    // Level sizes against the generator
    previous = -1;
    for (int index = 0; index < 64; index++) begin
      if (frame_tag(index) == WORKLOAD)
        continue;
      if (previous >= 0) begin
        size = 0;
        width = frame_width(previous);
        height = frame_height(previous);
        for (int level = 1; level <= 6; level++) begin
          width = next_size(width);
          height = next_size(height);
          size += width * height;
        end
        if (frame_offset(index) != frame_offset(previous) + size)
          fail($sformatf("tests/cases/frames.hex entry %0d starts at %0d, the bench expects %0d",
                         index, frame_offset(index), frame_offset(previous) + size));
      end
      if (frame_tag(index) == 0)
        break;
      previous = index;
    end
    if (find_frame(SMOKE, 0) < 0 || find_frame(WORKLOAD, 0) < 0)
      fail("tests/cases/frames.hex lacks a frame of some run");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    nominal_period = core_period;
    void'($value$plusargs("test=%s", test_name));
    seed_streams();
    reset_minimum = (8.0 * PCLK_PERIOD > 8.0 * core_period) ? 8.0 * PCLK_PERIOD : 8.0 * core_period;
    load_cases();
    power_on_reset();

    case (test_name)
      "smoke":        run_smoke();
      "sizes":        run_sizes();
      "backpressure": run_backpressure();
      "back_to_back": run_back_to_back();
      "coefficients": run_coefficients();
      "markers":      run_markers();
      "core_reset":    run_core_reset();
      "apb_reset":     run_apb_reset();
      "reset_minimum": run_reset_minimum();
      "feedthrough":  run_feedthrough();
      "registers":    run_registers();
      "workload":     run_workload();
`ifdef PYR_COUNTER_PRESET
      "counters":     run_counters();
`endif
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase

    // Nothing left over
    repeat (50) @(negedge clk_core);
    if (!frames_complete())
      fail("output incomplete at the end of the run");
    if (open_level != 0)
      fail($sformatf("a row of level %0d was left open", open_level));
    if (!failed) begin
      $display("Run %s: %0d output beats, %0d input beats, %0d refused input cycles, %0d feedthrough beats",
               test_name, output_beats, source_beats, source_refused, fab_beats);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
