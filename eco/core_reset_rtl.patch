diff -ru a/rtl/ranohira_dsp.sv b/rtl/ranohira_dsp.sv
--- a/rtl/ranohira_dsp.sv
+++ b/rtl/ranohira_dsp.sv
@@ -40,6 +40,7 @@
   // Resets
   logic         core_reset_n;
   logic         ring_reset_n;
+  logic         ring_core_reset_n;
 
   // Run control
   logic         advance;
@@ -134,6 +135,15 @@
     .reset_out_n (ring_reset_n)
   );
 
+  // core_rst_n also holds the ring node's command sender in reset, so that a
+  // command written or waiting during a core reset is never sent
+  reset_synchronizer u_ring_core_reset_sync (
+    .clk         (ring_clk),
+    .reset_in_n  (core_rst_n),
+    .scan_mode   (scan_mode),
+    .reset_out_n (ring_core_reset_n)
+  );
+
   // ==========================================================================
   // Memories
   // ==========================================================================
@@ -348,6 +358,7 @@
   ring_node u_ring_node (
     .clk                 (ring_clk),
     .rst_n               (ring_reset_n),
+    .core_reset_n        (ring_core_reset_n),
     .scan_en             (scan_en),
     .ring_in_valid       (ring_in_valid),
     .ring_in_data        (ring_in_data),
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -7,6 +7,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        core_reset_n,
   input  logic        scan_en,
 
   // Ring
@@ -55,6 +56,7 @@
   logic [1:0]  position_next;
   logic [7:0]  out_data_next;
   logic        new_command;
+  logic        sender_reset_n;
 
   logic        header_clk;
   logic        held_clk;
@@ -231,9 +233,12 @@
   // --------------------------------------------------------------------------
   // Crossing ends
   // --------------------------------------------------------------------------
+  // The sender is also reset with the core, which drops its waiting command
+  assign sender_reset_n = rst_n & core_reset_n;
+
   command_sender u_command_sender (
     .clk            (clk),
-    .rst_n          (rst_n),
+    .rst_n          (sender_reset_n),
     .scan_en        (scan_en),
     .command_valid  (new_command),
     .command_code   (write_value[2:0]),
