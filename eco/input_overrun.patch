Stepping B: sticky STATUS.INPUT_OVERRUN

--- a/rtl/pyr_core_regs.sv
+++ b/rtl/pyr_core_regs.sv
@@ -149,15 +149,19 @@
     end
   end
 
-  // Input overrun of stepping B
-  // A kept tie cell drives bit 5 of the status read path, so that stepping B can connect
-  // a spare flop to it with metal alone.
+  // Input overrun, bit 5
+  logic overrun_clear;
   logic status_overrun;
 
-  (* keep *)
-  sg13g2_tielo u_overrun_tie (
-    .L_LO (status_overrun)
-  );
+  assign overrun_clear = write_access && select_status && request_wdata[5];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_overrun <= 1'b0;
+    end else begin
+      status_overrun <= (status_overrun && !overrun_clear) || input_held;
+    end
+  end
 
   // Frame and stall counters
   logic [15:0] frame_count;
