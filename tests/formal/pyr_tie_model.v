// Tie cell model, which the formal runs read instead of the kit's Liberty
module sg13g2_tielo (
  output L_LO
);

  assign L_LO = 1'b0;

endmodule
