// Fabric raw-frame path through two clk_fab stages each way, each flop named after its edge column
module pyr_feedthrough (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] west_data,
  input  logic [15:0]  west_strb,
  input  logic         west_last,
  input  logic         west_valid,
  output logic         west_credit,

  output logic [127:0] east_data,
  output logic [15:0]  east_strb,
  output logic         east_last,
  output logic         east_valid,
  input  logic         east_credit
);

  // Eastbound beat, west column then east column
  logic [127:0] west_stage_data;
  logic [15:0]  west_stage_strb;
  logic         west_stage_last;
  logic         west_stage_valid;
  logic [127:0] east_stage_data;
  logic [15:0]  east_stage_strb;
  logic         east_stage_last;
  logic         east_stage_valid;

  always_ff @(posedge clk) begin
    west_stage_data <= west_data;
    west_stage_strb <= west_strb;
    west_stage_last <= west_last;
    east_stage_data <= west_stage_data;
    east_stage_strb <= west_stage_strb;
    east_stage_last <= west_stage_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_stage_valid <= 1'b0;
      east_stage_valid <= 1'b0;
    end else begin
      west_stage_valid <= west_valid;
      east_stage_valid <= west_stage_valid;
    end
  end

  assign east_data  = east_stage_data;
  assign east_strb  = east_stage_strb;
  assign east_last  = east_stage_last;
  assign east_valid = east_stage_valid;

  // Westbound credit
  // The credit enters at the east edge, so its first stage is an east_stage flop and its
  // second a west_stage flop beside the ftw_credit pin.
  logic east_stage_credit;
  logic west_stage_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_stage_credit <= 1'b0;
      west_stage_credit <= 1'b0;
    end else begin
      east_stage_credit <= east_credit;
      west_stage_credit <= east_stage_credit;
    end
  end

  assign west_credit = west_stage_credit;

endmodule
