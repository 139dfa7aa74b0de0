diff -ru a/rtl/ranohira_dsp.sv b/rtl/ranohira_dsp.sv
--- a/rtl/ranohira_dsp.sv
+++ b/rtl/ranohira_dsp.sv
@@ -280,6 +280,8 @@
     .sample_empty  (sample_empty),
     .result_full   (result_full),
     .halt_op       (halt_op),
+    .cw_valid      (cw_valid),
+    .sat_halt_data (table_a_read_data[ranohira_pkg::CW_SAT_HALT_BIT]),
     .break0_hit    (break0_hit),
     .break1_hit    (break1_hit),
     .mac_saturated (mac_saturated),
diff -ru a/rtl/ranohira_pkg.sv b/rtl/ranohira_pkg.sv
--- a/rtl/ranohira_pkg.sv
+++ b/rtl/ranohira_pkg.sv
@@ -31,6 +31,7 @@
   localparam int CW_RF_READ1_LSB = 41;
   localparam int CW_RF_READ2_LSB = 46;
   localparam int CW_PC_SELECT_LSB = 51;
+  localparam int CW_SAT_HALT_BIT  = 54;
 
   // --------------------------------------------------------------------------
   // Table B half of the control word, bits 127:64
diff -ru a/rtl/run_control.sv b/rtl/run_control.sv
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -24,6 +24,8 @@
   input  logic       sample_empty,
   input  logic       result_full,
   input  logic       halt_op,
+  input  logic       cw_valid,
+  input  logic       sat_halt_data,
   input  logic       break0_hit,
   input  logic       break1_hit,
   input  logic [3:0] mac_saturated,
@@ -55,6 +57,8 @@
   logic saturation_clear;
   logic ring_stop;
   logic stop;
+  logic sat_halt;
+  logic saturation_stop;
   logic stall;
   logic running_next;
 
@@ -90,7 +94,12 @@
   // --------------------------------------------------------------------------
   assign ring_stop    = halt_command & running;
   assign stop         = halt_op | break0_hit | break1_hit | ring_stop;
-  assign running_next = start_taken | ((running | resume_taken) & !stop);
+
+  // ECO 3: a saturation halt ends the running term alone and sets no stop
+  // cause. A resume taken in the same cycle keeps the core running, as it
+  // does for a running core, and a stop still wins over both.
+  assign saturation_stop = advance & cw_valid & sat_halt & (|saturated);
+  assign running_next    = start_taken | (((running & !saturation_stop) | resume_taken) & !stop);
   assign halted_next  = !running_next;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -103,6 +112,17 @@
     end
   end
 
+  // ECO 3: CW bit 54 of the CW in EX, held on the free-running clock with the
+  // CW A register's load condition as its enable, as the spare flip-flop of
+  // the metal-only change holds it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_halt <= 1'b0;
+    end else if (advance) begin
+      sat_halt <= sat_halt_data;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Stop cause flags
   // --------------------------------------------------------------------------
