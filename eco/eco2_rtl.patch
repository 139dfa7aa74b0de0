diff -ru a/rtl/run_control.sv b/rtl/run_control.sv
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -52,6 +52,7 @@
   logic refused_command;
   logic resume_taken;
   logic flags_clear;
+  logic saturation_clear;
   logic ring_stop;
   logic stop;
   logic stall;
@@ -71,6 +72,11 @@
   assign resume_taken = resume_command & !loader_busy & started;
   assign flags_clear  = start_taken | resume_taken;
 
+  // ECO 2: a resume taken while the core is halted restarts the program and
+  // clears the saturation flags as a taken start does. A resume taken while
+  // the core runs leaves them.
+  assign saturation_clear = start_taken | (resume_taken & !running);
+
   // --------------------------------------------------------------------------
   // Freeze
   // --------------------------------------------------------------------------
@@ -131,13 +137,14 @@
   // Saturation flags
   // --------------------------------------------------------------------------
   // The flags run on the free-running clock, because the readout gates are
-  // closed in the cycle of a taken start and a gated flag would miss the
-  // clear. No readout loads in that cycle, so set and clear never meet.
+  // closed in the cycle of a taken start or of a resume of a halted core, and
+  // a gated flag would miss the clear. No readout loads in either cycle, so
+  // set and clear never meet.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       saturated <= '0;
     end else begin
-      saturated <= mac_saturated | (saturated & {4{!start_taken}});
+      saturated <= mac_saturated | (saturated & {4{!saturation_clear}});
     end
   end
 
