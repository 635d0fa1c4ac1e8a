// Ports of the horizontal lane and the line-buffer SRAM. The engine proof reads these instead of
// the RTL and makes every output of the two a free input, since no control signal depends on pixels.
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
endmodule

module pyr_sram_2p512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);
endmodule
