--- a/rtl/ranohira_dsp.sv
+++ b/rtl/ranohira_dsp.sv
@@ -46,6 +46,9 @@
   logic         start_taken;
   logic         load_command;
   logic         halted_next;
+  logic         running;
+  logic         pipeline_enable;
+  logic         pipeline_clk;
   logic [9:0]   status;
   logic         halt_op;
   logic         break0_hit;
@@ -194,8 +197,21 @@
   // ==========================================================================
   // Pipeline
   // ==========================================================================
+  // Every clock gate of the front end and the execute stage opens only while
+  // the core runs or in the cycle of a taken start, so this gate above them
+  // stops their part of the tree while the core is halted and changes no
+  // register.
+  assign pipeline_enable = running | start_taken;
+
+  clock_gate u_pipeline_gate (
+    .clk         (core_clk),
+    .enable      (pipeline_enable),
+    .test_enable (scan_en),
+    .gated_clk   (pipeline_clk)
+  );
+
   front_end u_front_end (
-    .clk               (core_clk),
+    .clk               (pipeline_clk),
     .rst_n             (core_reset_n),
     .scan_en           (scan_en),
     .advance           (advance),
@@ -227,7 +243,7 @@
   );
 
   execute_stage u_execute (
-    .clk             (core_clk),
+    .clk             (pipeline_clk),
     .rst_n           (core_reset_n),
     .scan_en         (scan_en),
     .advance         (advance),
@@ -266,6 +282,7 @@
     .break1_hit    (break1_hit),
     .advance       (advance),
     .halted_next   (halted_next),
+    .running       (running),
     .status        (status)
   );
 
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -28,13 +28,13 @@
   input  logic       break1_hit,
   output logic       advance,
   output logic       halted_next,
+  output logic       running,
 
   // Status word, bits 9:0
   output logic [9:0] status
 );
 
   // Out of reset the core is halted, held here as running = 0.
-  logic running;
   logic started;
   logic stop_halt_op;
   logic stop_break0;
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -35,9 +35,11 @@
   // --------------------------------------------------------------------------
   // Port registers
   // --------------------------------------------------------------------------
+  // The word is read only when word_valid follows it, so it takes only an
+  // offered sample and holds between samples instead of following the bus.
   clock_gate u_word_gate (
     .clk         (clk),
-    .enable      (sample_ready),
+    .enable      (sample_valid & sample_ready),
     .test_enable (scan_en),
     .gated_clk   (word_clk)
   );
--- a/rtl/host_loader.sv
+++ b/rtl/host_loader.sv
@@ -61,9 +61,11 @@
     end
   end
 
+  // The word is read only when word_valid follows it, or by the SRAMs under
+  // a write strobe that needs word_valid, so it takes only offered words.
   clock_gate u_word_gate (
     .clk         (clk),
-    .enable      (host_ready),
+    .enable      (host_valid & host_ready),
     .test_enable (scan_en),
     .gated_clk   (word_clk)
   );
