// Horizontal lane. It makes one output pixel a cycle from four taps of the tap window. The
// phase's coefficients are selected a cycle ahead, then the stages are tap select, partial
// products reduced to two rows, the whole sum with nine fraction bits, and rounding with
// clamping to 8 bits.
module pyr_horizontal_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [575:0] cfg_hcoef,
  input  logic [119:0] window,
  input  logic         valid,
  input  logic [15:0]  taps,
  input  logic         phase_valid,
  input  logic [3:0]   phase,
  output logic [7:0]   pixel
);

  localparam int WIDTH = 21;
  localparam int PRODUCTS = 21;

  // Each signed partial product enters with its sign bit inverted, and one constant takes
  // the place of all the sign extensions
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(-4 * ((1 << 10) + (1 << 12) + (1 << 14) + (1 << 16) + (1 << 18)));

  // Highest window column that tap 0 of this lane can use
  localparam int REACH = (LANE == 0) ? 3 : (LANE == 1) ? 5 : 6;

  // Stage valids and clock gates
  logic [2:0] stage_valid;
  logic [3:0] stage_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= 3'd0;
    else
      stage_valid <= {stage_valid[1:0], valid};
  end

  pyr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock[0])
  );

  for (genvar stage = 1; stage < 4; stage++) begin : g_stage_gate
    pyr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Coefficient select, a cycle ahead of the taps
  logic [35:0] horizontal_table [16];
  logic [35:0] phase_coefficients;
  logic        coefficient_clock;

  always_comb begin
    for (int entry = 0; entry < 16; entry++)
      horizontal_table[entry] = cfg_hcoef[entry*36 +: 36];
  end

  pyr_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (phase_valid),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock)
    phase_coefficients <= horizontal_table[phase];

  // Tap select, and three times each coefficient for the radix-4 products
  logic [9:0]         column_value [12];
  logic [9:0]         tap_value [4];
  logic signed [8:0]  tap_coefficient [4];
  logic signed [10:0] tap_triple [4];

  always_comb begin
    for (int column = 0; column < 12; column++)
      column_value[column] = window[column*10 +: 10];
  end

  // Each tap selects among the window columns that it can reach
  always_ff @(posedge stage_clock[0]) begin
    for (int tap = 0; tap < 4; tap++) begin
      logic [9:0] value;
      logic signed [8:0] weight;
      value = 10'd0;
      for (int column = 0; column <= REACH + tap; column++)
        value = value | (taps[tap*4 +: 4] == 4'(column) ? column_value[column] : 10'd0);
      tap_value[tap] <= value;
      weight = phase_coefficients[tap*9 +: 9];
      tap_coefficient[tap] <= weight;
      tap_triple[tap] <= 11'(weight) + (11'(weight) <<< 1);
    end
  end

  // Carry-save reduction of signed operands to two
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] operands [PRODUCTS]);
    logic [WIDTH-1:0] rows [PRODUCTS];
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    int count;
    int groups;
    rows = operands;
    count = PRODUCTS;
    while (count > 2) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        a = rows[3*group];
        b = rows[3*group+1];
        c = rows[3*group+2];
        rows[2*group] = a ^ b ^ c;
        rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int rest = 0; rest < count - 3 * groups; rest++)
        rows[2*groups+rest] = rows[3*groups+rest];
      count = count - groups;
    end
    return {rows[1], rows[0]};
  endfunction

  // Each 2-bit digit of a tap picks 0, c, 2c or 3c
  logic [WIDTH-1:0]   products [PRODUCTS];
  logic [2*WIDTH-1:0] reduced;
  logic [WIDTH-1:0]   partial_sum;
  logic [WIDTH-1:0]   partial_carry;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      for (int digit = 0; digit < 5; digit++) begin
        logic signed [10:0] multiple;
        case (tap_value[tap][2*digit +: 2])
          2'd0:    multiple = 11'sd0;
          2'd1:    multiple = 11'(tap_coefficient[tap]);
          2'd2:    multiple = 11'(tap_coefficient[tap]) <<< 1;
          default: multiple = tap_triple[tap];
        endcase
        products[tap*5+digit] = WIDTH'({~multiple[10], multiple[9:0]}) << (2 * digit);
      end
    end
    products[20] = OFFSET;
  end

  assign reduced = compress(products);

  always_ff @(posedge stage_clock[1]) begin
    partial_sum <= reduced[WIDTH-1:0];
    partial_carry <= reduced[2*WIDTH-1:WIDTH];
  end

  // Whole sum, nine fraction bits
  logic [WIDTH-1:0] total;

  always_ff @(posedge stage_clock[2])
    total <= partial_sum + partial_carry;

  // Rounding terms in kept cells. Stepping B moves the tie-high input of the OR to a
  // tie-low net by a metal change, which turns half-up into half-to-even.
  logic guard;
  logic last;
  logic sticky_low;
  logic sticky_high;
  logic sticky;
  logic round_tie;
  logic round_any;
  logic increment;

  (* keep *) sg13g2_buf_1 u_guard (.A(total[8]), .X(guard));
  (* keep *) sg13g2_buf_1 u_last (.A(total[9]), .X(last));
  (* keep *) sg13g2_or4_1 u_sticky_low (.A(total[0]), .B(total[1]), .C(total[2]), .D(total[3]), .X(sticky_low));
  (* keep *) sg13g2_or4_1 u_sticky_high (.A(total[4]), .B(total[5]), .C(total[6]), .D(total[7]), .X(sticky_high));
  (* keep *) sg13g2_or2_1 u_sticky (.A(sticky_low), .B(sticky_high), .X(sticky));
  (* keep *) sg13g2_tiehi u_round_tie (.L_HI(round_tie));
  (* keep *) sg13g2_or3_1 u_round_any (.A(last), .B(sticky), .C(round_tie), .X(round_any));
  (* keep *) sg13g2_and2_1 u_increment (.A(guard), .B(round_any), .X(increment));

  // Round and clamp
  logic signed [12:0] rounded;

  assign rounded = 13'(signed'(total[WIDTH-1:9])) + 13'(increment);

  always_ff @(posedge stage_clock[3]) begin
    if (rounded < 0)
      pixel <= 8'd0;
    else if (rounded > 13'sd255)
      pixel <= 8'd255;
    else
      pixel <= rounded[7:0];
  end

endmodule
