diff -ru a/rtl/front_end.sv b/rtl/front_end.sv
--- a/rtl/front_end.sv
+++ b/rtl/front_end.sv
@@ -18,6 +18,7 @@
   input  logic                break1_enable,
   input  logic [PC_WIDTH-1:0] break1_address,
   output logic                halt_op,
+  output logic                sat_halt_op,
   output logic                break0_hit,
   output logic                break1_hit,
 
@@ -54,6 +55,7 @@
   logic [31:0]          table_imm;
   logic [63:0]          cw_a;
   logic [63:0]          cw_b;
+  logic                 sat_halt;
 
   logic                 pc_load;
   logic [PC_WIDTH-1:0]  pc_step;
@@ -218,6 +220,19 @@
 
   assign cw = {cw_b, cw_a};
 
+  // ECO 3: the saturation halt bit is held on the free-running clock with
+  // the CW A register's load condition as its enable, as the spare
+  // flip-flop of the metal-only change holds it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_halt <= 1'b0;
+    end else if (advance) begin
+      sat_halt <= table_a_read_data[CW_SAT_HALT_BIT];
+    end
+  end
+
+  assign sat_halt_op = advance & cw_valid & sat_halt;
+
   always_ff @(posedge imm_clk or negedge rst_n) begin
     if (!rst_n) begin
       imm <= '0;
diff -ru a/rtl/ranohira_dsp.sv b/rtl/ranohira_dsp.sv
--- a/rtl/ranohira_dsp.sv
+++ b/rtl/ranohira_dsp.sv
@@ -52,6 +52,7 @@
   logic [13:0]  status;
   logic [3:0]   mac_saturated;
   logic         halt_op;
+  logic         sat_halt_op;
   logic         break0_hit;
   logic         break1_hit;
 
@@ -223,6 +224,7 @@
     .break1_enable     (break1_enable),
     .break1_address    (break1_address),
     .halt_op           (halt_op),
+    .sat_halt_op       (sat_halt_op),
     .break0_hit        (break0_hit),
     .break1_hit        (break1_hit),
     .program_read      (program_read),
@@ -280,6 +282,7 @@
     .sample_empty  (sample_empty),
     .result_full   (result_full),
     .halt_op       (halt_op),
+    .sat_halt_op   (sat_halt_op),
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
@@ -24,6 +24,7 @@
   input  logic       sample_empty,
   input  logic       result_full,
   input  logic       halt_op,
+  input  logic       sat_halt_op,
   input  logic       break0_hit,
   input  logic       break1_hit,
   input  logic [3:0] mac_saturated,
@@ -55,6 +56,7 @@
   logic saturation_clear;
   logic ring_stop;
   logic stop;
+  logic saturation_stop;
   logic stall;
   logic running_next;
 
@@ -90,7 +92,10 @@
   // --------------------------------------------------------------------------
   assign ring_stop    = halt_command & running;
   assign stop         = halt_op | break0_hit | break1_hit | ring_stop;
-  assign running_next = start_taken | ((running | resume_taken) & !stop);
+
+  // ECO 3: a saturation halt clears running alone and sets no stop cause
+  assign saturation_stop = sat_halt_op & (|saturated);
+  assign running_next    = start_taken | ((running | resume_taken) & !stop & !saturation_stop);
   assign halted_next  = !running_next;
 
   always_ff @(posedge clk or negedge rst_n) begin
