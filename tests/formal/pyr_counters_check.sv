// Checkers bound into pyr_core_regs and pyr_input_writer: FRAME_COUNT wraps, STALL_COUNT saturates
module pyr_counters_check (
  input logic        clk,
  input logic        rst_n,
  input logic        frame_done,
  input logic        input_held,
  input logic        acknowledge,
  input logic [11:0] request_address,
  input logic        request_write,
  input logic [31:0] response_rdata,
  input logic [4:0]  event_flag,
  input logic [15:0] frame_count,
  input logic [23:0] stall_count
);

  // Values before the last clk_core edge
  logic        history;
  logic        done_before;
  logic        held_before;
  logic        flag_before;
  logic        acknowledge_before;
  logic        write_before;
  logic [9:0]  word_before;
  logic [15:0] frame_before;
  logic [23:0] stall_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history <= 1'b0;
    else
      history <= 1'b1;
  end

  always_ff @(posedge clk) begin
    done_before <= frame_done;
    held_before <= input_held;
    flag_before <= event_flag[0];
    acknowledge_before <= acknowledge;
    write_before <= request_write;
    word_before <= request_address[11:2];
    frame_before <= frame_count;
    stall_before <= stall_count;
  end

  // An access is carried out at the edge where the acknowledge rises
  logic carried_out;
  logic stall_clear;
  logic [23:0] stall_expected;

  assign carried_out = history && acknowledge && !acknowledge_before;
  assign stall_clear = carried_out && write_before && word_before == 10'h005;

  always_comb begin
    if (stall_clear)
      stall_expected = 24'd0;
    else if (held_before && stall_before != 24'hFF_FFFF)
      stall_expected = stall_before + 24'd1;
    else
      stall_expected = stall_before;
  end

  // Reset values, also while the reset is low
  always_comb begin
    if (!history) begin
      frame_reset : assert (frame_count == 16'd0);
      stall_reset : assert (stall_count == 24'd0);
    end
  end

  // FRAME_COUNT adds every finished frame modulo 2^16, the edge that sets FRAME_DONE
  always_comb begin
    if (history) begin
      frame_counted : assert (frame_count == frame_before + 16'(done_before));
      if (done_before)
        frame_flag_set : assert (event_flag[0]);
      if (event_flag[0] && !flag_before)
        frame_flag_counted : assert (done_before);
    end
  end

  // STALL_COUNT counts held cycles up to all ones, and a carried-out write clears it
  always_comb begin
    if (history)
      stall_counted : assert (stall_count == stall_expected);
  end

  // Read values of both counters, taken before the edge
  always_comb begin
    if (carried_out && !write_before && word_before == 10'h004)
      frame_read : assert (response_rdata == {16'd0, frame_before});
    if (carried_out && !write_before && word_before == 10'h005)
      stall_read : assert (response_rdata == {8'd0, stall_before});
  end

endmodule

// input_held is the port's valid-and-not-ready of the cycle before, and never counts a cycle in reset
module pyr_stall_input_check (
  input logic clk,
  input logic rst_n,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic input_held
);

  logic port_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_held <= 1'b0;
    else
      port_held <= s_axis_tvalid && !s_axis_tready;
  end

  always_comb
    held_from_port : assert (input_held == port_held);

endmodule

bind pyr_core_regs pyr_counters_check u_counters_check (.*);
bind pyr_input_writer pyr_stall_input_check u_stall_input_check (.*);
