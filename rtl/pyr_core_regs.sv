// Register file on clk_core behind the APB front end, with the engine's configuration and status.
// The request and the raw presetn are synchronized here, and the request counts only while
// presetn is seen high. Its rising edge carries out one access in a single cycle, loading the
// held response and raising the acknowledge. The acknowledge falls again with the request.
module pyr_core_regs
  import pyr_coef_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_rst_async_n,

  input  logic         request,
  input  logic [11:0]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,

  output logic         cfg_enable,
  output logic [10:0]  cfg_width,
  output logic [10:0]  cfg_height,
  output logic [575:0] cfg_vcoef,
  output logic [575:0] cfg_hcoef,
  input  logic         busy,
  input  logic         frame_done,
  input  logic         err_tlast_early,
  input  logic         err_tlast_missing,
  input  logic         err_tuser_mid,
  input  logic         err_discarded,
  input  logic         input_held
);

  localparam logic [31:0] BLOCK_ID = 32'h5059_5201;
  localparam logic [10:0] SIZE_DEFAULT = 11'd1024;
  localparam logic [10:0] SIZE_MIN = 11'd32;
  localparam logic [10:0] SIZE_MAX = 11'd1024;

  // Handshake
  logic request_seen;
  logic apb_running;
  logic request_valid;
  logic execute;
  logic write_access;

  pyr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  pyr_sync u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_rst_async_n),
    .sync_out (apb_running)
  );

  assign request_valid = request_seen && apb_running;
  assign execute       = request_valid && !acknowledge;
  assign write_access  = execute && request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_valid;
    end
  end

  // Address decode
  logic       select_id;
  logic       select_ctrl;
  logic       select_frame_size;
  logic       select_status;
  logic       select_frame_count;
  logic       select_stall_count;
  logic       select_vcoef;
  logic       select_hcoef;
  logic       mapped;
  logic [5:0] coef_index;

  assign select_id          = request_address[11:2] == 10'h000;
  assign select_ctrl        = request_address[11:2] == 10'h001;
  assign select_frame_size  = request_address[11:2] == 10'h002;
  assign select_status      = request_address[11:2] == 10'h003;
  assign select_frame_count = request_address[11:2] == 10'h004;
  assign select_stall_count = request_address[11:2] == 10'h005;
  assign select_vcoef       = request_address[11:8] == 4'h1;
  assign select_hcoef       = request_address[11:8] == 4'h2;
  assign coef_index         = request_address[7:2];

  assign mapped = select_id || select_ctrl || select_frame_size || select_status
               || select_frame_count || select_stall_count || select_vcoef || select_hcoef;

  // Write checks
  logic [10:0] new_width;
  logic [10:0] new_height;
  logic        frame_size_legal;
  logic        coef_refused;
  logic        access_error;

  assign new_width  = request_wdata[10:0];
  assign new_height = request_wdata[26:16];

  // Reserved bits must be zero as well, because any value outside the legal set is refused
  assign frame_size_legal = request_wdata[31:27] == 5'd0 && request_wdata[15:11] == 5'd0
                         && new_width[1:0] == 2'd0
                         && new_width >= SIZE_MIN && new_width <= SIZE_MAX
                         && new_height >= SIZE_MIN && new_height <= SIZE_MAX;

  assign coef_refused = busy && (select_vcoef || select_hcoef);

  assign access_error = !mapped
                     || (request_write && select_frame_size && !frame_size_legal)
                     || (request_write && coef_refused);

  // Control and frame size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_width  <= SIZE_DEFAULT;
      cfg_height <= SIZE_DEFAULT;
    end else begin
      if (write_access && select_ctrl) begin
        cfg_enable <= request_wdata[0];
      end
      if (write_access && select_frame_size && frame_size_legal) begin
        cfg_width  <= new_width;
        cfg_height <= new_height;
      end
    end
  end

  // Status flags, bits 6 and 4 to 1
  logic [4:0] event_pulse;
  logic [4:0] event_clear;
  logic [4:0] event_flag;

  assign event_pulse = {err_discarded, err_tuser_mid, err_tlast_missing, err_tlast_early, frame_done};
  assign event_clear = (write_access && select_status) ? {request_wdata[6], request_wdata[4:1]} : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_flag <= '0;
    end else begin
      event_flag <= (event_flag & ~event_clear) | event_pulse;
    end
  end

  // Input overrun of stepping B
  // A kept tie cell drives bit 5 of the status read path, so that stepping B can connect
  // a spare flop to it with metal alone.
  logic status_overrun;

  (* keep *)
  sg13g2_tielo u_overrun_tie (
    .L_LO (status_overrun)
  );

  // Frame and stall counters
  logic [15:0] frame_count;
  logic [23:0] stall_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (write_access && select_stall_count) begin
      stall_count <= '0;
    end else if (input_held && stall_count != '1) begin
      stall_count <= stall_count + 24'd1;
    end
  end

  // Coefficient tables
  logic [8:0] vcoef [64];
  logic [8:0] hcoef [64];
  logic       vcoef_write;
  logic       hcoef_write;

  assign vcoef_write = write_access && select_vcoef && !busy;
  assign hcoef_write = write_access && select_hcoef && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        vcoef[entry] <= VCOEF_DEFAULT[entry*9 +: 9];
        hcoef[entry] <= HCOEF_DEFAULT[entry*9 +: 9];
      end
    end else begin
      if (vcoef_write) begin
        vcoef[coef_index] <= request_wdata[8:0];
      end
      if (hcoef_write) begin
        hcoef[coef_index] <= request_wdata[8:0];
      end
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_coef_out
    assign cfg_vcoef[entry*9 +: 9] = vcoef[entry];
    assign cfg_hcoef[entry*9 +: 9] = hcoef[entry];
  end

  // Read data
  logic [8:0]  coef_value;
  logic [31:0] read_value;

  assign coef_value = select_vcoef ? vcoef[coef_index] : hcoef[coef_index];

  always_comb begin
    read_value = '0;
    if (select_vcoef || select_hcoef) begin
      read_value = {{23{coef_value[8]}}, coef_value};
    end else if (select_id) begin
      read_value = BLOCK_ID;
    end else if (select_ctrl) begin
      read_value = {31'd0, cfg_enable};
    end else if (select_frame_size) begin
      read_value = {5'd0, cfg_height, 5'd0, cfg_width};
    end else if (select_status) begin
      read_value = {25'd0, event_flag[4], status_overrun, event_flag[3:0], busy};
    end else if (select_frame_count) begin
      read_value = {16'd0, frame_count};
    end else if (select_stall_count) begin
      read_value = {8'd0, stall_count};
    end
  end

  // Held response
  // No reset, so that a response already acknowledged stays stable while the core reset
  // reaches the APB side.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_rdata <= read_value;
      response_error <= access_error;
    end
  end

endmodule
