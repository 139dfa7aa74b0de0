diff -ruN a/rtl/bank_ram.sv b/rtl/bank_ram.sv
--- a/rtl/bank_ram.sv
+++ b/rtl/bank_ram.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// bank_ram.sv : 512 x 32 data bank SRAM wrapper
+// bank_ram.sv : 1024 x 32 data bank SRAM wrapper
 // ============================================================================
 
 module bank_ram (
@@ -8,20 +8,20 @@
   // Load/store port
   input  logic        access_enable,
   input  logic        access_write,
-  input  logic [8:0]  access_address,
+  input  logic [9:0]  access_address,
   input  logic [31:0] store_data,
   output logic [31:0] read_data,
 
   // Host write
   input  logic        host_write,
-  input  logic [8:0]  host_index,
+  input  logic [9:0]  host_index,
   input  logic [31:0] host_data
 );
 
   logic        memory_enable;
   logic        write_enable;
   logic        read_enable;
-  logic [8:0]  address;
+  logic [9:0]  address;
   logic [31:0] write_data;
 
   assign memory_enable = access_enable | host_write;
@@ -31,7 +31,7 @@
   assign write_data    = host_write ? host_data : store_data;
 
   // Host writes leave the read enable low, so LS capture sees the last load.
-  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
+  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (memory_enable),
     .A_WEN       (write_enable),
@@ -46,7 +46,7 @@
     .A_BIST_MEN  (1'b0),
     .A_BIST_WEN  (1'b0),
     .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
+    .A_BIST_ADDR (10'd0),
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0)
   );
diff -ruN a/rtl/command_receiver.sv b/rtl/command_receiver.sv
--- a/rtl/command_receiver.sv
+++ b/rtl/command_receiver.sv
@@ -9,17 +9,17 @@
 
   // Crossing from ring_clk
   input  logic        request,
-  input  logic [31:0] payload,
+  input  logic [34:0] payload,
   output logic        acknowledge,
 
   // Received command
   output logic        command_valid,
   output logic [2:0]  command_code,
-  output logic [8:0]  start_address,
+  output logic [9:0]  start_address,
   output logic        break0_enable,
-  output logic [8:0]  break0_address,
+  output logic [9:0]  break0_address,
   output logic        break1_enable,
-  output logic [8:0]  break1_address
+  output logic [9:0]  break1_address
 );
 
   logic request_sync;
diff -ruN a/rtl/command_sender.sv b/rtl/command_sender.sv
--- a/rtl/command_sender.sv
+++ b/rtl/command_sender.sv
@@ -14,15 +14,15 @@
   input  logic [2:0]  command_code,
 
   // Ring registers, sampled when the command is sent
-  input  logic [8:0]  start_address,
+  input  logic [9:0]  start_address,
   input  logic        break0_enable,
-  input  logic [8:0]  break0_address,
+  input  logic [9:0]  break0_address,
   input  logic        break1_enable,
-  input  logic [8:0]  break1_address,
+  input  logic [9:0]  break1_address,
 
   // Crossing to core_clk
   output logic        request,
-  output logic [31:0] payload,
+  output logic [34:0] payload,
   input  logic        acknowledge
 );
 
diff -ruN a/rtl/execute_stage.sv b/rtl/execute_stage.sv
--- a/rtl/execute_stage.sv
+++ b/rtl/execute_stage.sv
@@ -15,10 +15,10 @@
   input  logic [31:0]  sample_head,
   output logic         bank0_enable,
   output logic         bank0_write,
-  output logic [8:0]   bank0_address,
+  output logic [9:0]   bank0_address,
   output logic         bank1_enable,
   output logic         bank1_write,
-  output logic [8:0]   bank1_address,
+  output logic [9:0]   bank1_address,
   output logic [31:0]  store_data,
   input  logic [31:0]  bank0_read_data,
   input  logic [31:0]  bank1_read_data,
diff -ruN a/rtl/host_loader.sv b/rtl/host_loader.sv
--- a/rtl/host_loader.sv
+++ b/rtl/host_loader.sv
@@ -26,7 +26,7 @@
   output logic        write_table_b,
   output logic        write_bank0,
   output logic        write_bank1,
-  output logic [9:0]  write_index,
+  output logic [10:0] write_index,
   output logic [31:0] write_data
 );
 
@@ -34,7 +34,7 @@
   logic [31:0] word;
   logic        receiving;
   logic [2:0]  memory;
-  logic [9:0]  index;
+  logic [10:0] index;
   logic [10:0] remaining;
 
   logic        header_accept;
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
@@ -136,10 +138,10 @@
       index     <= '0;
       remaining <= '0;
     end else if (header_accept) begin
-      index     <= word[HOST_INDEX_LSB +: 10];
+      index     <= {word[HOST_INDEX_MSB], word[HOST_INDEX_LSB +: 10]};
       remaining <= word[HOST_COUNT_LSB +: 11];
     end else begin
-      index     <= index + 10'd1;
+      index     <= index + 11'd1;
       remaining <= remaining - 11'd1;
     end
   end
diff -ruN a/rtl/program_ram.sv b/rtl/program_ram.sv
--- a/rtl/program_ram.sv
+++ b/rtl/program_ram.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// program_ram.sv : 512 x 64 program SRAM wrapper
+// program_ram.sv : 1024 x 64 program SRAM wrapper
 // ============================================================================
 
 module program_ram (
@@ -7,26 +7,26 @@
 
   // Fetch
   input  logic        read_enable,
-  input  logic [8:0]  read_address,
+  input  logic [9:0]  read_address,
   output logic [63:0] read_data,
 
   // Host write, one 32-bit half an index
   input  logic        host_write,
-  input  logic [9:0]  host_index,
+  input  logic [10:0] host_index,
   input  logic [31:0] host_data
 );
 
   logic        memory_enable;
-  logic [8:0]  address;
+  logic [9:0]  address;
   logic [63:0] write_mask;
 
   assign memory_enable = read_enable | host_write;
-  assign address       = host_write ? host_index[9:1] : read_address;
+  assign address       = host_write ? host_index[10:1] : read_address;
   assign write_mask    = {{32{host_index[0]}}, {32{!host_index[0]}}};
 
   // The read enable stays low during host writes, so the output keeps the
   // last fetched word.
-  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (memory_enable),
     .A_WEN       (host_write),
@@ -41,7 +41,7 @@
     .A_BIST_MEN  (1'b0),
     .A_BIST_WEN  (1'b0),
     .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
+    .A_BIST_ADDR (10'd0),
     .A_BIST_DIN  (64'd0),
     .A_BIST_BM   (64'd0)
   );
diff -ruN a/rtl/ranohira_dsp.sv b/rtl/ranohira_dsp.sv
--- a/rtl/ranohira_dsp.sv
+++ b/rtl/ranohira_dsp.sv
@@ -46,6 +46,9 @@
   logic         start_taken;
   logic         load_command;
   logic         halted_next;
+  logic         running;
+  logic         pipeline_enable;
+  logic         pipeline_clk;
   logic [13:0]  status;
   logic [3:0]   mac_saturated;
   logic         halt_op;
@@ -55,15 +58,15 @@
   // Received command
   logic         command_valid;
   logic [2:0]   command_code;
-  logic [8:0]   start_address;
+  logic [9:0]   start_address;
   logic         break0_enable;
-  logic [8:0]   break0_address;
+  logic [9:0]   break0_address;
   logic         break1_enable;
-  logic [8:0]   break1_address;
+  logic [9:0]   break1_address;
 
   // Crossings
   logic         command_request;
-  logic [31:0]  command_payload;
+  logic [34:0]  command_payload;
   logic         command_acknowledge;
   logic         status_request;
   logic [13:0]  status_payload;
@@ -71,7 +74,7 @@
 
   // Front end
   logic         program_read;
-  logic [8:0]   program_address;
+  logic [9:0]   program_address;
   logic [63:0]  program_read_data;
   logic         table_read;
   logic [7:0]   table_a_address;
@@ -89,10 +92,10 @@
   // Execute stage
   logic         bank0_enable;
   logic         bank0_write;
-  logic [8:0]   bank0_address;
+  logic [9:0]   bank0_address;
   logic         bank1_enable;
   logic         bank1_write;
-  logic [8:0]   bank1_address;
+  logic [9:0]   bank1_address;
   logic [31:0]  store_data;
   logic [31:0]  bank0_read_data;
   logic [31:0]  bank1_read_data;
@@ -112,7 +115,7 @@
   logic         write_table_b;
   logic         write_bank0;
   logic         write_bank1;
-  logic [9:0]   write_index;
+  logic [10:0]  write_index;
   logic [31:0]  write_data;
 
   // Chains are stitched in the layout
@@ -176,7 +179,7 @@
     .store_data     (store_data),
     .read_data      (bank0_read_data),
     .host_write     (write_bank0),
-    .host_index     (write_index[8:0]),
+    .host_index     (write_index[9:0]),
     .host_data      (write_data)
   );
 
@@ -188,15 +191,28 @@
     .store_data     (store_data),
     .read_data      (bank1_read_data),
     .host_write     (write_bank1),
-    .host_index     (write_index[8:0]),
+    .host_index     (write_index[9:0]),
     .host_data      (write_data)
   );
 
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
@@ -228,7 +244,7 @@
   );
 
   execute_stage u_execute (
-    .clk             (core_clk),
+    .clk             (pipeline_clk),
     .rst_n           (core_reset_n),
     .scan_en         (scan_en),
     .advance         (advance),
@@ -269,6 +285,7 @@
     .mac_saturated (mac_saturated),
     .advance       (advance),
     .halted_next   (halted_next),
+    .running       (running),
     .status        (status)
   );
 
diff -ruN a/rtl/ranohira_pkg.sv b/rtl/ranohira_pkg.sv
--- a/rtl/ranohira_pkg.sv
+++ b/rtl/ranohira_pkg.sv
@@ -10,8 +10,8 @@
   localparam int MAC_COUNT       = 4;
   localparam int DATA_WIDTH      = 32;
   localparam int ACC_WIDTH       = 40;
-  localparam int PC_WIDTH        = 9;
-  localparam int BANK_ADDR_WIDTH = 9;
+  localparam int PC_WIDTH        = 10;
+  localparam int BANK_ADDR_WIDTH = 10;
   localparam int TABLE_ADDR_WIDTH = 8;
   localparam int CW_WIDTH        = 128;
 
@@ -133,9 +133,12 @@
   // --------------------------------------------------------------------------
   // Host load header
   // --------------------------------------------------------------------------
+  // Index bit 10 is header bit 7, which release 1.0 ignores, so its load
+  // images, written with that bit clear, load the same words.
   localparam int HOST_MEMORY_LSB = 29;
   localparam int HOST_INDEX_LSB  = 19;
   localparam int HOST_COUNT_LSB  = 8;
+  localparam int HOST_INDEX_MSB  = 7;
 
   typedef enum logic [2:0] {
     MEM_PROGRAM = 3'd0,
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -17,7 +17,7 @@
 
   // Command crossing
   output logic        command_request,
-  output logic [31:0] command_payload,
+  output logic [34:0] command_payload,
   input  logic        command_acknowledge,
 
   // Status crossing
@@ -36,11 +36,11 @@
   logic [2:0]  register_address;
   logic [7:0]  held_byte;
 
-  logic [8:0]  start_address;
+  logic [9:0]  start_address;
   logic        break0_enable;
-  logic [8:0]  break0_address;
+  logic [9:0]  break0_address;
   logic        break1_enable;
-  logic [8:0]  break1_address;
+  logic [9:0]  break1_address;
   logic [13:0] status_copy;
 
   logic        header_byte;
@@ -115,9 +115,9 @@
   always_comb begin
     case (register_address)
       RING_STATUS:     read_value = {2'd0, status_copy};
-      RING_START_ADDR: read_value = {7'd0, start_address};
-      RING_BREAK0:     read_value = {break0_enable, 6'd0, break0_address};
-      RING_BREAK1:     read_value = {break1_enable, 6'd0, break1_address};
+      RING_START_ADDR: read_value = {6'd0, start_address};
+      RING_BREAK0:     read_value = {break0_enable, 5'd0, break0_address};
+      RING_BREAK1:     read_value = {break1_enable, 5'd0, break1_address};
       default:         read_value = 16'd0;
     endcase
   end
@@ -184,7 +184,7 @@
     if (!rst_n) begin
       start_address <= '0;
     end else begin
-      start_address <= write_value[8:0];
+      start_address <= write_value[9:0];
     end
   end
 
@@ -201,7 +201,7 @@
       break0_address <= '0;
     end else begin
       break0_enable  <= write_value[15];
-      break0_address <= write_value[8:0];
+      break0_address <= write_value[9:0];
     end
   end
 
@@ -218,7 +218,7 @@
       break1_address <= '0;
     end else begin
       break1_enable  <= write_value[15];
-      break1_address <= write_value[8:0];
+      break1_address <= write_value[9:0];
     end
   end
 
diff -ruN a/rtl/run_control.sv b/rtl/run_control.sv
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -29,13 +29,13 @@
   input  logic [3:0] mac_saturated,
   output logic       advance,
   output logic       halted_next,
+  output logic       running,
 
   // Status word, bits 13:0
   output logic [13:0] status
 );
 
   // Out of reset the core is halted, held here as running = 0.
-  logic running;
   logic started;
   logic stop_halt_op;
   logic stop_break0;
diff -ruN a/rtl/sample_fifo.sv b/rtl/sample_fifo.sv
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
