diff -ruN a/tb/ranohira_dsp_tb.sv b/tb/ranohira_dsp_tb.sv
--- a/tb/ranohira_dsp_tb.sv
+++ b/tb/ranohira_dsp_tb.sv
@@ -15,7 +15,7 @@
   localparam int      HISTORY            = 256;
   localparam int      WORD_MAX           = 4096;
   localparam int      STOP_MAX           = 64;
-  localparam int      QUEUE_MAX          = 16384;
+  localparam int      QUEUE_MAX          = 32768;
   localparam int      SETTLE_RING_CYCLES = 40;
   localparam int      FAIL_LIMIT         = 12;
   localparam realtime WATCHDOG_NS        = 1_500_000.0;
@@ -107,6 +107,7 @@
   real   core_period_ns = 8.333;
   int    traffic       = TRAFFIC_STEADY;
   int    fail_count    = 0;
+  int    test_spans    = 1;
 
   // --------------------------------------------------------------------------
   // Clocks
@@ -140,10 +141,11 @@
       fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
   endfunction
 
-  // The ECO run strings four parts together, so it gets three spans.
+  // Each test of a run gets one span, and the ECO test, which strings four parts
+  // together, three.
   initial begin
     #(WATCHDOG_NS);
-    if (test_name == "saturation") #(2.0 * WATCHDOG_NS);
+    if (test_spans > 1) #((test_spans - 1) * WATCHDOG_NS);
     fail("watchdog expired");
     $fatal(1, "watchdog");
   end
@@ -193,10 +195,13 @@
   // Case data
   // --------------------------------------------------------------------------
   // Every case is ECO 1's copy, made by its own generator from the patched model,
-  // but for those that ECO 2's generator writes.
+  // but for those that ECO 2's generator writes and those that the derivative's
+  // generator writes for its depths.
   function automatic string case_folder(input string name);
     case (name)
       "sticky", "sweep", "resume", "restart", "flags_run": return {"tests/cases/eco2_", name, "/"};
+      "random_1", "random_2", "random_3", "random_4", "hostmem", "workload", "wrap", "targets",
+      "breaks", "banks", "program": return {"tests/cases/deep_", name, "/"};
       default: return {"tests/cases/eco1_", name, "/"};
     endcase
   endfunction
@@ -291,7 +296,9 @@
   // --------------------------------------------------------------------------
   // A core reset leaves every SRAM undefined, so a program may start only on
   // words that the host has written since.
-  localparam int MEMORY_SPAN = 1024;
+  localparam int MEMORY_SPAN = 2048;
+  localparam int BANK_WORDS  = 1024;
+  localparam int TABLE_SPAN  = 512;
 
   int   word_target [0:WORD_MAX];
   bit   loaded      [0:5*MEMORY_SPAN-1];
@@ -306,11 +313,12 @@
       word_target[i] = -1;
       if (remaining == 0) begin
         memory    = int'(host_words[i][31:29]);
-        index     = int'(host_words[i][28:19]);
+        index     = int'({host_words[i][7], host_words[i][28:19]});
         remaining = int'(host_words[i][18:8]);
       end else begin
         if (memory == 0) word_target[i] = index;
-        else if (memory <= 4) word_target[i] = memory * MEMORY_SPAN + (index % 512);
+        else if (memory <= 2) word_target[i] = memory * MEMORY_SPAN + (index % TABLE_SPAN);
+        else if (memory <= 4) word_target[i] = memory * MEMORY_SPAN + (index % BANK_WORDS);
         index = (index + 1) % MEMORY_SPAN;
         remaining--;
       end
@@ -395,8 +403,11 @@
     host_count++;
   endfunction
 
+  // Index bit 10 goes to header bit 7.
   function automatic logic [31:0] host_header(input int memory, input int index, input int count);
-    return {3'(memory), 10'(index), 11'(count), 8'h00};
+    logic [10:0] wide;
+    wide = 11'(index);
+    return {3'(memory), wide[9:0], 11'(count), wide[10], 7'h00};
   endfunction
 
   task automatic host_flush();
@@ -916,9 +927,9 @@
     ring_write(REG_START_ADDR, case_start_addr);
     ring_write(REG_BREAK0, case_break0);
     ring_write(REG_BREAK1, case_break1);
-    ring_expect(REG_START_ADDR, case_start_addr & 16'h01ff, "start address read-back");
-    ring_expect(REG_BREAK0, case_break0 & 16'h81ff, "BREAK0 read-back");
-    ring_expect(REG_BREAK1, case_break1 & 16'h81ff, "BREAK1 read-back");
+    ring_expect(REG_START_ADDR, case_start_addr & 16'h03ff, "start address read-back");
+    ring_expect(REG_BREAK0, case_break0 & 16'h83ff, "BREAK0 read-back");
+    ring_expect(REG_BREAK1, case_break1 & 16'h83ff, "BREAK1 read-back");
   endtask
 
   int start_cycle = 0;
@@ -1119,9 +1130,9 @@
       ring_write(REG_START_ADDR, patterns[i]);
       ring_write(REG_BREAK0, ~patterns[i]);
       ring_write(REG_BREAK1, patterns[i] ^ 16'h8123);
-      ring_expect(REG_START_ADDR, patterns[i] & 16'h01ff, "START_ADDR read-back");
-      ring_expect(REG_BREAK0, ~patterns[i] & 16'h81ff, "BREAK0 read-back");
-      ring_expect(REG_BREAK1, (patterns[i] ^ 16'h8123) & 16'h81ff, "BREAK1 read-back");
+      ring_expect(REG_START_ADDR, patterns[i] & 16'h03ff, "START_ADDR read-back");
+      ring_expect(REG_BREAK0, ~patterns[i] & 16'h83ff, "BREAK0 read-back");
+      ring_expect(REG_BREAK1, (patterns[i] ^ 16'h8123) & 16'h83ff, "BREAK1 read-back");
     end
     ring_write(REG_STATUS, 16'hffff);
     ring_write(REG_CONTROL, 16'h0000);
@@ -1141,7 +1152,7 @@
     ring_packet(ring_header(NODE, 1'b0, 1'b1, REG_START_ADDR), 16'h0077, 2, reply);
     ring_packet(ring_header(NODE, 1'b0, 1'b1, REG_BREAK0), 16'h8011, 1, reply);
     ring_expect(REG_START_ADDR, 16'h0123, "START_ADDR after a partial write");
-    ring_expect(REG_BREAK0, ~patterns[5] & 16'h81ff, "BREAK0 after a partial write");
+    ring_expect(REG_BREAK0, ~patterns[5] & 16'h83ff, "BREAK0 after a partial write");
 
     // back-to-back packets: a read for node 5, then a read of START_ADDR
     bytes = '{8'hA1, 8'h3c, 8'hc3, 8'h22, 8'h99, 8'h66};
@@ -1949,8 +1960,8 @@
 
   function automatic logic [15:0] release_register_mask(input logic [2:0] register);
     case (register)
-      REG_START_ADDR:         return 16'h01ff;
-      REG_BREAK0, REG_BREAK1: return 16'h81ff;
+      REG_START_ADDR:         return 16'h03ff;
+      REG_BREAK0, REG_BREAK1: return 16'h83ff;
       default:                return 16'h0000;
     endcase
   endfunction
@@ -2395,19 +2406,191 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Deep-memory derivative: upper halves, wraps and aliases
+  // --------------------------------------------------------------------------
+  localparam int UPPER_INDEX = MEMORY_SPAN / 2;
+
+  // START_ADDR and both breakpoints in the upper half. BREAK1 first takes the
+  // stops on the loop, with BREAK0 on an address whose copy in the lower half
+  // runs, then both are disabled.
+  task automatic upper_breakpoints();
+    logic [15:0] stop_break, other_break;
+    run_case("breaks");
+    if (stop_total == 0 || !case_break0[15] || case_start_addr[9:0] < 10'd512 ||
+        case_break0[9:0] < 10'd512 || case_break1[9:0] < 10'd512)
+      fail("breaks does not start and stop in the upper half");
+    stop_break  = case_break0;
+    other_break = case_break1;
+    run_loop_break(other_break, stop_break, ST_STOP_BREAK1, stop_total, -1);
+    run_loop_break(stop_break & 16'h7fff, other_break & 16'h7fff, ST_STOP_BREAK0, 0, -1);
+  endtask
+
+  // Branch and JUMPR targets in both halves, the PC's wrap from 1023 with a
+  // breakpoint on address 0, and the breakpoints of the upper half.
+  task automatic test_upper_targets();
+    reset_both();
+    run_case("wrap");
+    if (stop_total != 1 || case_break0 != 16'h8000)
+      fail("wrap does not stop once on address 0");
+    run_case("targets");
+    upper_breakpoints();
+  endtask
+
+  // Loads and stores in both banks' upper halves with aliased addresses, then a
+  // load of all 2048 words of the program SRAM and a run through every entry.
+  task automatic test_upper_loads();
+    reset_both();
+    run_case("banks");
+    run_case("program");
+    if (host_total < MEMORY_SPAN + 2 || host_words[MEMORY_SPAN][7] !== 1'b1)
+      fail("program does not load the program SRAM through index bit 10");
+  endtask
+
+  // Every port gets an access in the first cycle after a core reset: a header
+  // into the program's upper half, a sample, result_ready, a BREAK0 write and a
+  // RESUME. The loader is closed, so the header is dropped.
+  task automatic accesses_after_core_reset(input string what);
+    core_reset_release();
+    host_append(host_header(0, UPPER_INDEX + 2 * pick(RANDOM_MAIN, 0, 511), 4));
+    host_limit = host_count;
+    sample_gap   = 0;
+    sample_index = 0;
+    sample_limit = 1;
+    result_ready_force = 1'b1;
+    ring_write(REG_BREAK0, 16'h8000 | 16'(512 + pick(RANDOM_MAIN, 0, 511)));
+    ring_command(CMD_RESUME);
+    host_flush();
+    expect_status(ST_HALTED | ST_RESUME_IGNORED, {what, ", then an access on every port"});
+    core_cycles(100);
+  endtask
+
+  // The first ring cycle after a ring reset drops a write of START_ADDR, whose
+  // last byte is then framed as a header for node 0.
+  task automatic access_after_ring_reset(input string what);
+    logic [7:0]  bytes [6];
+    logic [7:0]  reply [6];
+    logic [15:0] value;
+    int          released;
+    int          first;
+    logic        valid;
+    ring_reset_release();
+    released = ring_cycle;
+    value = 16'h0200 | 16'(pick(RANDOM_MAIN, 1, 255));
+    bytes = '{ring_header(NODE, 1'b0, 1'b1, REG_START_ADDR), value[7:0], value[15:8], 8'h00,
+              8'h00, 8'h00};
+    ring_send(bytes, 3, first);
+    ring_response(first, 3, reply, valid);
+    if (first != released + 1)
+      fail($sformatf("%s: START_ADDR write sent in ring cycle %0d", what, first - released));
+    ring_expect(REG_START_ADDR, 16'h0000, {what, ", START_ADDR written in the first cycle"});
+    ring_expect(REG_BREAK0, 16'h0000, {what, ", BREAK0"});
+  endtask
+
+  // Host words of program from the first, and a cut past index 1024 of its
+  // first transfer, from which the loader writes entries 512 and up.
+  task automatic upper_load_begin(output int cut, input int spread);
+    int first;
+    int waited;
+    load_case("program");
+    ring_command(CMD_LOAD);
+    settle();
+    first = host_count;
+    for (int i = 0; i < host_total; i++) host_append(host_words[i][31:0]);
+    cut = first + 1 + UPPER_INDEX + pick(RANDOM_MAIN, 0, spread);
+    host_limit = host_count;
+    waited = 0;
+    while (host_index < cut && waited < 40_000) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (host_index < cut) fail("program transfer did not reach the upper half");
+  endtask
+
+  // The workload with its loop at 720 under way.
+  task automatic upper_kernel_begin(input string what);
+    load_case("workload");
+    load_program();
+    write_run_registers();
+    arm_results();
+    start_program();
+    wait_results(1, {what, ", the workload's prologue"});
+    core_cycles(pick(RANDOM_MAIN, 20, 200));
+    if (host_ready !== 1'b0 || result_count != 1)
+      fail($sformatf("%s: the workload's loop is not running (%0d results)", what, result_count));
+  endtask
+
+  task automatic test_upper_core_reset();
+    int cut;
+    reset_both();
+
+    // core reset inside an upper-half load, then every memory again
+    upper_load_begin(cut, 900);
+    core_reset_assert();
+    ring_cycles(4 + pick(RANDOM_MAIN, 0, 3));
+    if (host_index >= host_limit) fail("program transfer ended before the core reset");
+    accesses_after_core_reset("core reset in an upper-half load");
+    load_program();
+    write_run_registers();
+    arm_results();
+    start_program();
+    complete_program(0);
+
+    // core reset inside the workload's loop
+    upper_kernel_begin("core reset in an upper-half kernel");
+    core_reset_assert();
+    ring_cycles(4 + pick(RANDOM_MAIN, 0, 3));
+    accesses_after_core_reset("core reset in an upper-half kernel");
+    check_equal("results of a workload cut in its loop", result_count, 1);
+    run_case("workload");
+  endtask
+
+  task automatic test_upper_ring_reset();
+    int cut;
+    reset_both();
+
+    // ring reset inside an upper-half load, which goes on
+    upper_load_begin(cut, 600);
+    ring_reset_assert();
+    ring_cycles(4 + pick(RANDOM_MAIN, 0, 3));
+    access_after_ring_reset("ring reset in an upper-half load");
+    if (host_index >= host_limit) fail("program transfer ended before the ring reset was over");
+    host_flush();
+    mark_loaded(0, host_total);
+    expect_status(ST_HALTED | ST_LOADER_OPEN, "after a ring reset inside an upper-half load");
+    write_run_registers();
+    arm_results();
+    start_program();
+    complete_program(0);
+
+    // ring reset inside the workload's loop, which goes on
+    upper_kernel_begin("ring reset in an upper-half kernel");
+    ring_reset_assert();
+    ring_cycles(4 + pick(RANDOM_MAIN, 0, 3));
+    access_after_ring_reset("ring reset in an upper-half kernel");
+    if (result_count >= result_total) fail("the workload ended before the ring reset was over");
+    complete_program(0);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main sequence
   // --------------------------------------------------------------------------
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "";
-    seeded = $value$plusargs("seed=%d", seed);
-    if (seeded)
-      for (int i = 0; i < 5; i++) begin
-        random_state[i] = random_state[i] ^ (32'(seed) * 32'h9e37_79b9);
-        if (random_state[i] == 0) random_state[i] = 32'h0000_0001;
+  // A run names one test or several, joined by plus signs, since the runs' own
+  // lists are joined by commas.
+  string tests [$];
+
+  function automatic void split_tests(input string list);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == "+") begin
+        tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
       end
-    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period_ns);
+  endfunction
 
-    case (test_name)
+  task automatic run_test(input string name);
+    traffic = TRAFFIC_STEADY;
+    case (name)
       "units": begin
         reset_both();
         run_case("units");
@@ -2435,8 +2618,34 @@
       "workload":    test_workload();
       "restart":     test_restart();
       "saturation":  test_saturation();
-      default:       fail($sformatf("unknown test '%s'", test_name));
+      "upper_loads":      test_upper_loads();
+      "upper_targets":    test_upper_targets();
+      "upper_core_reset": begin
+        traffic = TRAFFIC_RANDOM;
+        test_upper_core_reset();
+      end
+      "upper_ring_reset": begin
+        traffic = TRAFFIC_RANDOM;
+        test_upper_ring_reset();
+      end
+      default:       fail($sformatf("unknown test '%s'", name));
     endcase
+  endtask
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "";
+    seeded = $value$plusargs("seed=%d", seed);
+    if (seeded)
+      for (int i = 0; i < 5; i++) begin
+        random_state[i] = random_state[i] ^ (32'(seed) * 32'h9e37_79b9);
+        if (random_state[i] == 0) random_state[i] = 32'h0000_0001;
+      end
+    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period_ns);
+
+    split_tests(test_name);
+    test_spans = 0;
+    foreach (tests[i]) test_spans += (tests[i] == "saturation") ? 3 : 1;
+    foreach (tests[i]) run_test(tests[i]);
 
     ring_cycles(4);
     if (fail_count > 0) begin
