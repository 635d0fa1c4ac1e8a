// Formal top of the row arbiter alone, with every input free but the clock and the first reset
module pyr_row_middle_top (
  input         rst_n,
  input         scan_en,
  input [575:0] cfg_vcoef,
  input         frame_start,
  input [10:0]  frame_width,
  input [10:0]  frame_height,
  input [10:0]  write_row,
  input [7:0]   write_word,
  input         input_done,
  input         store_done,
  input [2:0]   store_level,
  input [7:0]   store_words,
  input         row_room,
  input [2:0]   column_free,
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

  pyr_row_arbiter dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_vcoef        (cfg_vcoef),
    .frame_start      (frame_start),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .write_row        (write_row),
    .write_word       (write_word),
    .input_done       (input_done),
    .write_blocked    (),
    .store_done       (store_done),
    .store_level      (store_level),
    .store_words      (store_words),
    .read_valid       (),
    .read_group       (),
    .read_address     (),
    .read_enables     (),
    .read_first       (),
    .row_coefficients (),
    .row_room         (row_room),
    .row_valid        (),
    .row_level        (),
    .row_slot         (),
    .row_last         (),
    .row_source_width (),
    .row_width        (),
    .row_words        (),
    .row_first_word   (),
    .column_free      (column_free),
    .group_issued     (group_issued)
  );

endmodule
