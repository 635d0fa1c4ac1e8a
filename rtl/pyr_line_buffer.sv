// Line buffer of eight two-port SRAMs, group A for levels 0 and 1 and group B for levels 2 to 5
module pyr_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Level-0 writes from the input writer, group A
  input  logic         writer_valid,
  input  logic [1:0]   writer_slot,
  input  logic [7:0]   writer_address,
  input  logic [31:0]  writer_data,

  // Write-back of levels 1 to 5, ahead of the input writer on group A
  input  logic         store_valid,
  input  logic         store_group,
  input  logic [1:0]   store_slot,
  input  logic [8:0]   store_address,
  input  logic [31:0]  store_data,
  output logic [3:0]   port_busy,

  // Filter reads, one word of every enabled slot of a group at one address
  input  logic         read_valid,
  input  logic         read_group,
  input  logic [8:0]   read_address,
  input  logic [3:0]   read_enables,
  output logic [127:0] operand
);

  logic [3:0] store_select;

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      store_select[slot] = store_valid && store_slot == 2'(slot);
  end

  assign port_busy = store_group ? 4'd0 : store_select;

  // Write registers in front of port A, each clocked only for a write of its own SRAM
  logic [7:0]  write_enable;
  logic [8:0]  write_address [8];
  logic [31:0] write_data [8];
  logic [7:0]  write_next;
  logic [7:0]  store_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      store_next[slot] = store_select[slot] && !store_group;
      store_next[slot+4] = store_select[slot] && store_group;
      write_next[slot] = store_next[slot] || (writer_valid && writer_slot == 2'(slot));
      write_next[slot+4] = store_next[slot+4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 8'd0;
    else
      write_enable <= write_next;
  end

  for (genvar index = 0; index < 8; index++) begin : g_write
    logic        write_clock;
    logic [8:0]  address;
    logic [31:0] data;

    pyr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_next[index]),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      address <= store_next[index] ? store_address : {1'b0, writer_address};
      data <= store_next[index] ? store_data : writer_data;
    end

    assign write_address[index] = address;
    assign write_data[index] = data;
  end

  // Read registers in front of port B, one address a group
  logic [7:0] read_enable;
  logic [8:0] group_address [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 8'd0;
      group_address[0] <= 9'd0;
      group_address[1] <= 9'd0;
    end else begin
      read_enable <= read_valid ? (read_group ? {read_enables, 4'd0} : {4'd0, read_enables}) : 8'd0;
      if (read_valid)
        group_address[read_group] <= read_address;
    end
  end

  // SRAMs A0 to A3, then B0 to B3
  logic [31:0] read_data [8];

  for (genvar index = 0; index < 8; index++) begin : g_sram
    if (index < 4) begin : g_group_a
      pyr_sram_2p512x32 u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_enable[index]),
        .write_address (write_address[index]),
        .write_data    (write_data[index]),
        .read_enable   (read_enable[index]),
        .read_address  (group_address[0]),
        .read_data     (read_data[index])
      );
    end else begin : g_group_b
      pyr_sram_2p512x32 u_sram (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_enable  (write_enable[index]),
        .write_address (write_address[index]),
        .write_data    (write_data[index]),
        .read_enable   (read_enable[index]),
        .read_address  (group_address[1]),
        .read_data     (read_data[index])
      );
    end
  end

  // Read data goes straight into the capture registers, because it arrives 6.6 ns after
  // the clock at the slow corner.
  logic [31:0] capture [8];
  logic [7:0]  enable_delayed;
  logic [7:0]  captured;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++)
      capture[index] <= read_data[index];
  end

  // A slot that carries no tap reads as zero, and keeps its word while no read is made
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delayed <= 8'd0;
      captured <= 8'd0;
    end else begin
      enable_delayed <= read_enable;
      if (enable_delayed != 8'd0)
        captured <= enable_delayed;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      operand[slot*32 +: 32] = (capture[slot] & {32{captured[slot]}})
                             | (capture[slot+4] & {32{captured[slot+4]}});
  end

endmodule
