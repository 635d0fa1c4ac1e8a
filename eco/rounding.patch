Stepping B: half-to-even rounding in every horizontal lane

--- a/rtl/pyr_horizontal_lane.sv
+++ b/rtl/pyr_horizontal_lane.sv
@@ -161,8 +161,8 @@
   always_ff @(posedge stage_clock[2])
     total <= partial_sum + partial_carry;
 
-  // Rounding terms in kept cells. Stepping B moves the tie-high input of the OR to a
-  // tie-low net by a metal change, which turns half-up into half-to-even.
+  // Rounding terms in kept cells. The tie-low input of the OR rounds half to even, and
+  // stepping A had a tie-high cell there for half up.
   logic guard;
   logic last;
   logic sticky_low;
@@ -177,7 +177,7 @@
   (* keep *) sg13g2_or4_1 u_sticky_low (.A(total[0]), .B(total[1]), .C(total[2]), .D(total[3]), .X(sticky_low));
   (* keep *) sg13g2_or4_1 u_sticky_high (.A(total[4]), .B(total[5]), .C(total[6]), .D(total[7]), .X(sticky_high));
   (* keep *) sg13g2_or2_1 u_sticky (.A(sticky_low), .B(sticky_high), .X(sticky));
-  (* keep *) sg13g2_tiehi u_round_tie (.L_HI(round_tie));
+  (* keep *) sg13g2_tielo u_round_tie (.L_LO(round_tie));
   (* keep *) sg13g2_or3_1 u_round_any (.A(last), .B(sticky), .C(round_tie), .X(round_any));
   (* keep *) sg13g2_and2_1 u_increment (.A(guard), .B(round_any), .X(increment));
 
