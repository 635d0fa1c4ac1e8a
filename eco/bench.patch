Stepping B: testbench checks of STATUS.INPUT_OVERRUN at a core reset and at a clear that meets a hold

--- a/tb/pyr_tb.sv
+++ b/tb/pyr_tb.sv
@@ -23,7 +23,8 @@
   localparam int INPUT_OVERRUN = 5;
   localparam int DISCARDED     = 6;
 
-  // Stepping B rounds half to even and sets INPUT_OVERRUN, which the checks of STATUS leave to smoke
+  // Stepping B rounds half to even and sets INPUT_OVERRUN, which only smoke, markers and
+  // core_reset check
 `ifdef PYR_STEPPING_B
   localparam bit    STEPPING_B = 1'b1;
   localparam string EXPECTED   = "_even";
@@ -1508,6 +1509,36 @@
     frame_end_trial(index, latest, 1'b1, kept);
     if (!kept)
       fail($sformatf("FRAME_DONE set in the cycle of its write-one clear reads 0 (delay %0d)", latest));
+
+    // Input hold and write-one clear in one cycle, placed the same way. STALL_COUNT counts
+    // exactly the held cycles that set INPUT_OVERRUN.
+    if (STEPPING_B) begin
+      earliest = 0;
+      latest = 16;
+      overrun_trial(index, earliest, 1'b0, seen);
+      if (!seen)
+        fail($sformatf("bench: a STALL_COUNT read missed a hold let go %0d cycles after it started", earliest));
+      overrun_trial(index, latest, 1'b0, seen);
+      if (seen)
+        fail($sformatf("bench: a STALL_COUNT read saw all of a hold let go %0d cycles after it started", latest));
+      while (latest - earliest > 1) begin
+        middle = (earliest + latest) / 2;
+        overrun_trial(index, middle, 1'b0, seen);
+        if (seen)
+          earliest = middle;
+        else
+          latest = middle;
+      end
+      $display("Input hold: a STALL_COUNT read misses the last held cycle when the hold is let go %0d clk_core cycles after it starts",
+               latest);
+      overrun_trial(index, latest - 1, 1'b1, kept);
+      if (kept)
+        fail($sformatf("bench: INPUT_OVERRUN outlived a clear that a STALL_COUNT read places after the hold (delay %0d)",
+                       latest - 1));
+      overrun_trial(index, latest, 1'b1, kept);
+      if (!kept)
+        fail($sformatf("INPUT_OVERRUN set in the cycle of its write-one clear reads 0 (delay %0d)", latest));
+    end
   endtask
 
   // Whether the next falling pclk edge lies at least 1.5 ns from every rising clk_core edge
@@ -1561,6 +1592,57 @@
     read_expect(FRAME_COUNT_ADDRESS, frames + 32'd1, 32'h0000_FFFF, "FRAME_COUNT after a frame-end trial");
   endtask
 
+  // One frame held at its last output beat while the first beats of the next, at one pixel a
+  // cycle, wait behind it, so the input is held off. The output is let go the given number of
+  // clk_core cycles after an access starts, and the hold ends a fixed number of cycles later.
+  // The result is whether a STALL_COUNT read counted the whole hold, or whether INPUT_OVERRUN
+  // outlived a write-one clear.
+  task automatic overrun_trial(input int index, input int delay, input bit clear, output bit result);
+    longint refused;
+    logic [31:0] data;
+    logic error;
+    frame_end_release = 64'h7FFF_FFFF_FFFF_FFFF;
+    frame_end_hold = 1'b1;
+    fork_frame(index, 0, MARK_NONE);
+    wait (frame_end_waiting);
+    wait_source();
+    refused = source_refused;
+    fork_frame(index, 3, MARK_NONE);
+    wait (source_refused > refused + 8);
+
+    do
+      @(negedge pclk);
+    while (!clear_of_core_edges());
+    fork
+      if (clear)
+        apb_write(STATUS_ADDRESS, 32'h1 << INPUT_OVERRUN, error);
+      else
+        apb_read(STALL_COUNT_ADDRESS, data, error);
+      begin
+        @(negedge pclk);
+        frame_end_release = core_cycle + delay;
+      end
+    join
+    if (error)
+      fail($sformatf("%s at an input hold completed with PSLVERR", clear ? "STATUS clear" : "STALL_COUNT read"));
+    while (!s_axis_tready)
+      @(negedge clk_core);
+    refused = source_refused;
+    wait_source();
+    wait_frames(100000);
+    frame_end_hold = 1'b0;
+    if (source_refused != refused)
+      fail("bench: the input was held off again after the hold of an overrun trial");
+
+    if (clear) begin
+      read_value(STATUS_ADDRESS, data);
+      result = data[INPUT_OVERRUN];
+    end else begin
+      result = data[23:0] == 24'(refused);
+    end
+    check_stall_count("after an overrun trial");
+  endtask
+
   task automatic run_core_reset();
     int index;
     int after;
@@ -1593,6 +1675,9 @@
 
     // Beats after the reset were dropped until the next TUSER
     check_status(32'h1 << DISCARDED, "after a core reset and the rest of the frame");
+    if (STEPPING_B)
+      read_expect(STATUS_ADDRESS, 32'h1 << INPUT_OVERRUN, 32'h1 << INPUT_OVERRUN,
+                  "STATUS.INPUT_OVERRUN after a core reset with a beat waiting");
     read_expect(FRAME_COUNT_ADDRESS, 32'd0, 32'h0000_FFFF, "FRAME_COUNT after a core reset");
 
     // More core resets at other phases
@@ -1622,6 +1707,15 @@
     wait_frames(300000);
     wait_idle();
     read_expect(FRAME_COUNT_ADDRESS, 32'd1, 32'h0000_FFFF, "FRAME_COUNT after a core reset and a frame");
+
+    // INPUT_OVERRUN from that frame, then a core reset with the input idle
+    if (STEPPING_B) begin
+      read_expect(STATUS_ADDRESS, 32'h1 << INPUT_OVERRUN, 32'h1 << INPUT_OVERRUN,
+                  "STATUS.INPUT_OVERRUN after a frame at four pixels a cycle");
+      core_reset_pulse(reset_minimum);
+      repeat (5) @(negedge pclk);
+      read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_007F, "STATUS after a core reset with the input idle");
+    end
   endtask
 
   task automatic run_apb_reset();
