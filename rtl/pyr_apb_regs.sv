// APB3 slave on pclk in front of the core-domain register file.
// Every bus input is captured in a flop, and an access phase seen there raises a level
// request, with the address, write flag and write data held in flops that have no reset.
// The core answers with a level acknowledge through a synchronizer, and we return its held
// response on the next edge. While the synchronized core reset is low we drop the request
// and end every access at once with PSLVERR.
module pyr_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_async_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // Bus capture
  logic        bus_select;
  logic        bus_enable;
  logic        ready_seen;
  logic [11:0] bus_address;
  logic        bus_write;
  logic [31:0] bus_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_select <= 1'b0;
      bus_enable <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      bus_select <= apb_psel;
      bus_enable <= apb_penable;
      ready_seen <= apb_pready;
    end
  end

  always_ff @(posedge clk) begin
    bus_address <= apb_paddr;
    bus_write   <= apb_pwrite;
    bus_wdata   <= apb_pwdata;
  end

  // Core state seen from pclk
  // Neither synchronizer is reset, so that the first cycle after presetn already sees
  // whether the core is in reset and whether its acknowledge is still high.
  logic core_running;
  logic acknowledge_seen;

  pyr_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_rst_async_n),
    .sync_out (core_running)
  );

  pyr_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Access decode
  // The captured bus is one cycle late, so it still shows the access phase in the cycle
  // with PREADY high and in the cycle after. Neither of them is a new access.
  logic access;
  logic start;
  logic refuse;
  logic abandon;
  logic finish;

  assign access  = bus_select && bus_enable && !apb_pready && !ready_seen;
  assign start   = access && !request && core_running && !acknowledge_seen;
  assign refuse  = access && !request && !core_running;
  assign abandon = request && !core_running;
  assign finish  = request && core_running && acknowledge_seen;

  // Held request
  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= bus_address;
      request_write   <= bus_write;
      request_wdata   <= bus_wdata;
    end
  end

  // Handshake and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish || abandon) begin
        request <= 1'b0;
      end
      apb_pready  <= finish || abandon || refuse;
      apb_pslverr <= abandon || refuse || (finish && response_error);
      apb_prdata  <= (finish && !request_write) ? response_rdata : '0;
    end
  end

endmodule
