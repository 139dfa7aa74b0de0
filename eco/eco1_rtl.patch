diff -ru a/rtl/execute_stage.sv b/rtl/execute_stage.sv
--- a/rtl/execute_stage.sv
+++ b/rtl/execute_stage.sv
@@ -23,7 +23,8 @@
   input  logic [31:0]  bank0_read_data,
   input  logic [31:0]  bank1_read_data,
   output logic [31:0]  pc_operand,
-  output logic [31:0]  result_operand
+  output logic [31:0]  result_operand,
+  output logic [3:0]   mac_saturated
 );
 
   localparam int SELECT_WIDTH     = 3;
@@ -209,7 +210,8 @@
     .shift     (imm[SHIFT_WIDTH-1:0]),
     .a_sources (mac_a_sources[0]),
     .b_sources (mac_b_sources),
-    .result    (mac_result[0])
+    .result    (mac_result[0]),
+    .saturated (mac_saturated[0])
   );
 
   mac_unit u_mac_1 (
@@ -222,7 +224,8 @@
     .shift     (imm[SHIFT_WIDTH-1:0]),
     .a_sources (mac_a_sources[1]),
     .b_sources (mac_b_sources),
-    .result    (mac_result[1])
+    .result    (mac_result[1]),
+    .saturated (mac_saturated[1])
   );
 
   mac_unit u_mac_2 (
@@ -235,7 +238,8 @@
     .shift     (imm[SHIFT_WIDTH-1:0]),
     .a_sources (mac_a_sources[2]),
     .b_sources (mac_b_sources),
-    .result    (mac_result[2])
+    .result    (mac_result[2]),
+    .saturated (mac_saturated[2])
   );
 
   mac_unit u_mac_3 (
@@ -248,7 +252,8 @@
     .shift     (imm[SHIFT_WIDTH-1:0]),
     .a_sources (mac_a_sources[3]),
     .b_sources (mac_b_sources),
-    .result    (mac_result[3])
+    .result    (mac_result[3]),
+    .saturated (mac_saturated[3])
   );
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/mac_readout.sv b/rtl/mac_readout.sv
--- a/rtl/mac_readout.sv
+++ b/rtl/mac_readout.sv
@@ -15,7 +15,8 @@
   input  logic [SHIFT_WIDTH-1:0] stage2_shift,
   input  logic [ACC_WIDTH-1:0]   accumulator0,
   input  logic [ACC_WIDTH-1:0]   accumulator1,
-  output logic [DATA_WIDTH-1:0]  result
+  output logic [DATA_WIDTH-1:0]  result,
+  output logic                   saturated
 );
 
   localparam int ROUND_WIDTH = ACC_WIDTH + 1;
@@ -95,6 +96,9 @@
   assign in_range  = (&high_bits) | ~(|high_bits);
   assign sign      = rounded[ACC_WIDTH-1];
 
+  // High in the cycle whose edge loads a saturated value into result
+  assign saturated = advance & shifted_valid & !in_range;
+
   clock_gate u_result_gate (
     .clk         (clk),
     .enable      (advance & shifted_valid),
diff -ru a/rtl/mac_unit.sv b/rtl/mac_unit.sv
--- a/rtl/mac_unit.sv
+++ b/rtl/mac_unit.sv
@@ -19,7 +19,8 @@
   input  logic [SHIFT_WIDTH-1:0]   shift,
   input  logic [OPERAND_WIDTH-1:0] a_sources [LINK_COUNT],
   input  logic [OPERAND_WIDTH-1:0] b_sources [LINK_COUNT],
-  output logic [DATA_WIDTH-1:0]    result
+  output logic [DATA_WIDTH-1:0]    result,
+  output logic                     saturated
 );
 
   localparam int HALF_WIDTH = DATA_WIDTH / 2;
@@ -199,7 +200,8 @@
     .stage2_shift (stage2_shift),
     .accumulator0 (accumulator0),
     .accumulator1 (accumulator1),
-    .result       (result)
+    .result       (result),
+    .saturated    (saturated)
   );
 
 endmodule
diff -ru a/rtl/ranohira_dsp.sv b/rtl/ranohira_dsp.sv
--- a/rtl/ranohira_dsp.sv
+++ b/rtl/ranohira_dsp.sv
@@ -46,7 +46,8 @@
   logic         start_taken;
   logic         load_command;
   logic         halted_next;
-  logic [9:0]   status;
+  logic [13:0]  status;
+  logic [3:0]   mac_saturated;
   logic         halt_op;
   logic         break0_hit;
   logic         break1_hit;
@@ -65,7 +66,7 @@
   logic [31:0]  command_payload;
   logic         command_acknowledge;
   logic         status_request;
-  logic [9:0]   status_payload;
+  logic [13:0]  status_payload;
   logic         status_acknowledge;
 
   // Front end
@@ -245,7 +246,8 @@
     .bank0_read_data (bank0_read_data),
     .bank1_read_data (bank1_read_data),
     .pc_operand      (pc_operand),
-    .result_operand  (result_operand)
+    .result_operand  (result_operand),
+    .mac_saturated   (mac_saturated)
   );
 
   run_control u_run_control (
@@ -264,6 +266,7 @@
     .halt_op       (halt_op),
     .break0_hit    (break0_hit),
     .break1_hit    (break1_hit),
+    .mac_saturated (mac_saturated),
     .advance       (advance),
     .halted_next   (halted_next),
     .status        (status)
diff -ru a/rtl/ranohira_pkg.sv b/rtl/ranohira_pkg.sv
--- a/rtl/ranohira_pkg.sv
+++ b/rtl/ranohira_pkg.sv
@@ -177,5 +177,7 @@
   localparam int STATUS_REFUSED         = 7;
   localparam int STATUS_LOADER_OPEN     = 8;
   localparam int STATUS_LOADER_BUSY     = 9;
+  localparam int STATUS_SATURATED       = 10;
+  localparam int STATUS_WIDTH           = 14;
 
 endpackage
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -22,7 +22,7 @@
 
   // Status crossing
   input  logic        status_request,
-  input  logic [9:0]  status_payload,
+  input  logic [13:0] status_payload,
   output logic        status_acknowledge
 );
 
@@ -41,7 +41,7 @@
   logic [8:0]  break0_address;
   logic        break1_enable;
   logic [8:0]  break1_address;
-  logic [9:0]  status_copy;
+  logic [13:0] status_copy;
 
   logic        header_byte;
   logic        low_byte;
@@ -114,7 +114,7 @@
   // --------------------------------------------------------------------------
   always_comb begin
     case (register_address)
-      RING_STATUS:     read_value = {6'd0, status_copy};
+      RING_STATUS:     read_value = {2'd0, status_copy};
       RING_START_ADDR: read_value = {7'd0, start_address};
       RING_BREAK0:     read_value = {break0_enable, 6'd0, break0_address};
       RING_BREAK1:     read_value = {break1_enable, 6'd0, break1_address};
diff -ru a/rtl/run_control.sv b/rtl/run_control.sv
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -26,11 +26,12 @@
   input  logic       halt_op,
   input  logic       break0_hit,
   input  logic       break1_hit,
+  input  logic [3:0] mac_saturated,
   output logic       advance,
   output logic       halted_next,
 
-  // Status word, bits 9:0
-  output logic [9:0] status
+  // Status word, bits 13:0
+  output logic [13:0] status
 );
 
   // Out of reset the core is halted, held here as running = 0.
@@ -42,6 +43,7 @@
   logic stop_ring;
   logic resume_ignored;
   logic refused;
+  logic [3:0] saturated;
 
   logic start_command;
   logic halt_command;
@@ -126,6 +128,20 @@
   end
 
   // --------------------------------------------------------------------------
+  // Saturation flags
+  // --------------------------------------------------------------------------
+  // The flags run on the free-running clock, because the readout gates are
+  // closed in the cycle of a taken start and a gated flag would miss the
+  // clear. No readout loads in that cycle, so set and clear never meet.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= '0;
+    end else begin
+      saturated <= mac_saturated | (saturated & {4{!start_taken}});
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Status word
   // --------------------------------------------------------------------------
   always_comb begin
@@ -140,6 +156,7 @@
     status[STATUS_REFUSED]        = refused;
     status[STATUS_LOADER_OPEN]    = loader_open;
     status[STATUS_LOADER_BUSY]    = loader_busy;
+    status[STATUS_SATURATED +: 4] = saturated;
   end
 
 endmodule
diff -ru a/rtl/status_receiver.sv b/rtl/status_receiver.sv
--- a/rtl/status_receiver.sv
+++ b/rtl/status_receiver.sv
@@ -9,10 +9,10 @@
 
   // Crossing from core_clk
   input  logic       request,
-  input  logic [9:0] payload,
+  input  logic [13:0] payload,
   output logic       acknowledge,
 
-  output logic [9:0] status
+  output logic [13:0] status
 );
 
   logic request_sync;
diff -ru a/rtl/status_sender.sv b/rtl/status_sender.sv
--- a/rtl/status_sender.sv
+++ b/rtl/status_sender.sv
@@ -7,11 +7,11 @@
   input  logic       rst_n,
   input  logic       scan_en,
 
-  input  logic [9:0] status,
+  input  logic [13:0] status,
 
   // Crossing to ring_clk
   output logic       request,
-  output logic [9:0] payload,
+  output logic [13:0] payload,
   input  logic       acknowledge
 );
 
