// One cluster of tied-off spare cells for metal-only changes
module pyr_spare_cluster (
  input  logic clk,
  input  logic rst_n
);

  logic tie_low;

  (* keep *) sg13g2_tielo u_tie (.L_LO(tie_low));

  // Gates
  (* keep *) sg13g2_inv_2 u_inv_0 (.A(tie_low), .Y());
  (* keep *) sg13g2_inv_2 u_inv_1 (.A(tie_low), .Y());
  (* keep *) sg13g2_nand2_1 u_nand2_0 (.A(tie_low), .B(tie_low), .Y());
  (* keep *) sg13g2_nand2_1 u_nand2_1 (.A(tie_low), .B(tie_low), .Y());
  (* keep *) sg13g2_nor2_1 u_nor2_0 (.A(tie_low), .B(tie_low), .Y());
  (* keep *) sg13g2_nor2_1 u_nor2_1 (.A(tie_low), .B(tie_low), .Y());
  (* keep *) sg13g2_a21oi_1 u_a21oi (.A1(tie_low), .A2(tie_low), .B1(tie_low), .Y());
  (* keep *) sg13g2_o21ai_1 u_o21ai (.A1(tie_low), .A2(tie_low), .B1(tie_low), .Y());
  (* keep *) sg13g2_mux2_1 u_mux2 (.A0(tie_low), .A1(tie_low), .S(tie_low), .X());

  // Flop on a clk_core leaf
  (* keep *) sg13g2_dfrbpq_1 u_flop (.CLK(clk), .RESET_B(rst_n), .D(tie_low), .Q());

endmodule
