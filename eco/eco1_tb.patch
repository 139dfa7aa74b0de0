diff -ru a/tb/ranohira_dsp_tb.sv b/tb/ranohira_dsp_tb.sv
--- a/tb/ranohira_dsp_tb.sv
+++ b/tb/ranohira_dsp_tb.sv
@@ -43,6 +43,7 @@
   localparam logic [15:0] ST_REFUSED        = 16'h0080;
   localparam logic [15:0] ST_LOADER_OPEN    = 16'h0100;
   localparam logic [15:0] ST_LOADER_BUSY    = 16'h0200;
+  localparam logic [15:0] ST_SATURATED      = 16'h3c00;
 
   localparam int TRAFFIC_STEADY  = 0;
   localparam int TRAFFIC_RANDOM  = 1;
@@ -139,8 +140,10 @@
       fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
   endfunction
 
+  // The ECO run strings four parts together, so it gets three spans.
   initial begin
     #(WATCHDOG_NS);
+    if (test_name == "saturation") #(2.0 * WATCHDOG_NS);
     fail("watchdog expired");
     $fatal(1, "watchdog");
   end
@@ -189,6 +192,9 @@
   // --------------------------------------------------------------------------
   // Case data
   // --------------------------------------------------------------------------
+  // Every case is ECO 1's copy, made by its own generator from the patched model.
+  localparam string CASE_ROOT = "tests/cases/eco1_";
+
   string       case_name = "";
   logic [32:0] case_words   [0:15];
   logic [32:0] host_words   [0:WORD_MAX];
@@ -220,7 +226,7 @@
     string folder;
     logic  ok;
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASE_ROOT, name, "/"};
     for (int i = 0; i < 16; i++) case_words[i] = MISSING;
     for (int i = 0; i <= WORD_MAX; i++) begin
       host_words[i]   = MISSING;
@@ -1566,6 +1572,556 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // ECO 1: saturation flags
+  // --------------------------------------------------------------------------
+  localparam int SEGMENT_MAX    = 16;
+  localparam int SWEEP_MAX      = 64;
+  localparam int SWEEP_DELAYS   = 29;
+  localparam int SWEEP_PASSES   = 4;
+  localparam int RESET_READS    = 12;
+  localparam int SWEEP_RESUME   = 0;
+  localparam int SWEEP_START    = 1;
+
+  logic [32:0] segment_words [0:3*SEGMENT_MAX];
+  int          segment_total = 0;
+  logic [32:0] sweep_words   [0:4+5*SWEEP_MAX];
+  logic [31:0] sweep_a_words [0:WORD_MAX];
+  int          sweep_b_start, sweep_read, sweep_last, sweep_prefix, sweep_a_total;
+  int          sweep_hits    [2][-1:SWEEP_MAX];
+
+  function automatic logic [15:0] saturated(input int mac);
+    return 16'h0400 << mac;
+  endfunction
+
+  // Each flag is named on its own, so that a swapped or stuck bit reads plainly.
+  function automatic void check_status(input string what, input logic [15:0] seen,
+                                       input logic [15:0] expected);
+    if (seen === expected) return;
+    fail($sformatf("%s: status expected %h, seen %h", what, expected, seen));
+    for (int mac = 0; mac < 4; mac++)
+      if (seen[10+mac] !== expected[10+mac])
+        fail($sformatf("%s: saturation flag of MAC%0d is %b, expected %b", what, mac,
+                       seen[10+mac], expected[10+mac]));
+  endfunction
+
+  task automatic expect_flags(input logic [15:0] expected, input string what);
+    logic [15:0] status;
+    settle_from = ring_cycle;
+    settle();
+    ring_read(REG_STATUS, status);
+    check_status(what, status, expected);
+  endtask
+
+  task automatic load_segments();
+    for (int i = 0; i <= 3 * SEGMENT_MAX; i++) segment_words[i] = MISSING;
+    $readmemh({CASE_ROOT, case_name, "/segments.hex"}, segment_words);
+    segment_total = 0;
+    while (segment_total < SEGMENT_MAX && !segment_words[3*segment_total][32])
+      segment_total++;
+    if (segment_total == 0 || segment_words[3*segment_total-1][32]) begin
+      fail($sformatf("%s/segments.hex does not hold rows of three words", case_name));
+      $fatal(1, "case file incomplete");
+    end
+  endtask
+
+  // Starts one program of a case and checks its words and its status at the HALT opcode.
+  task automatic run_segment(input int number, input string what);
+    logic [15:0] status;
+    int          results;
+    results = int'(segment_words[3*number+1][31:0]);
+    ring_write(REG_START_ADDR, segment_words[3*number][15:0]);
+    start_program();
+    wait_results(results, what);
+    poll_halted(status, what);
+    core_cycles(100);
+    check_equal($sformatf("%s: results", what), result_count, results);
+    check_status(what, status, segment_words[3*number+2][15:0]);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Flags of each MAC
+  // --------------------------------------------------------------------------
+  // Each folder holds one MAC's programs: readouts on both limits first, then
+  // one crossing a program. flags_3 ends with all four MACs crossing together.
+  task automatic eco_flags();
+    for (int mac = 0; mac < 4; mac++) begin
+      load_case($sformatf("flags_%0d", mac));
+      load_segments();
+      load_program();
+      write_run_registers();
+      arm_results();
+      for (int i = 0; i < segment_total; i++)
+        run_segment(i, $sformatf("MAC%0d program %0d", mac, i));
+      check_equal($sformatf("flags_%0d result words", mac), result_count, result_total);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Flags held and cleared
+  // --------------------------------------------------------------------------
+  // Program A saturates MAC2 ahead of BREAK0 and MAC0 in its tail. Between the
+  // two, the flag must outlast every command that leaves it.
+  task automatic eco_sticky();
+    logic [15:0] held;
+    logic [15:0] stopped;
+    logic [15:0] status;
+    load_case("sticky");
+    load_segments();
+    if (stop_total != 1) begin
+      fail("sticky has no breakpoint stop");
+      return;
+    end
+    held    = saturated(2);
+    stopped = ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN | held;
+    load_program();
+    write_run_registers();
+    arm_samples();
+    arm_results();
+    start_program();
+
+    wait_results(int'(stop_words[0][31:0]), "sticky breakpoint");
+    poll_halted(status, "sticky breakpoint");
+    core_cycles(200);
+    check_equal("results at the sticky breakpoint", result_count, stop_words[0][31:0]);
+    check_status("breakpoint", status,
+                 ST_HALTED | ST_STARTED | ST_STOP_BREAK0 | ST_LOADER_OPEN | held);
+
+    // resume onto a held result port, so that the program freezes
+    ring_write(REG_BREAK0, 16'h0000);
+    result_hold = 1'b1;
+    ring_command(CMD_RESUME);
+    expect_flags(ST_STARTED | ST_LOADER_OPEN | held, "RESUME after the breakpoint");
+    ring_command(CMD_HALT);
+    expect_flags(stopped, "HALT command");
+    ring_command(CMD_HALT);
+    expect_flags(stopped, "HALT command to a halted core");
+    ring_write(REG_CONTROL, 16'd7);
+    expect_flags(stopped, "CONTROL code with no command");
+    ring_command(CMD_LOAD);
+    expect_flags(stopped, "LOAD command");
+
+    // loader busy: START and RESUME refused
+    host_append(host_header(3, 500, 2));
+    host_append(32'h0bad_0001);
+    host_flush();
+    expect_flags(stopped | ST_LOADER_BUSY, "loader busy");
+    ring_command(CMD_START);
+    expect_flags(stopped | ST_LOADER_BUSY | ST_REFUSED, "START refused");
+    ring_command(CMD_RESUME);
+    expect_flags(stopped | ST_LOADER_BUSY | ST_REFUSED, "RESUME refused");
+    host_append(32'h0bad_0002);
+    host_flush();
+    expect_flags(stopped | ST_REFUSED, "loader idle again");
+    ring_command(CMD_RESUME);
+    expect_flags(ST_STARTED | ST_LOADER_OPEN | held, "RESUME taken");
+
+    result_hold = 1'b0;
+    wait_results(int'(segment_words[1][31:0]), "sticky program A");
+    poll_halted(status, "sticky program A");
+    core_cycles(200);
+    check_equal("results of sticky program A", result_count, segment_words[1][31:0]);
+    check_status("HALT opcode after MAC0 saturates", status, segment_words[2][15:0]);
+    check_status("HALT opcode, flags by hand", status,
+                 ST_HALTED | ST_STARTED | ST_STOP_HALT_OP | ST_LOADER_OPEN | held | saturated(0));
+
+    // a START clears the flags (B clips nothing), and C sets two ahead of a core reset
+    run_segment(1, "program B after a START");
+    check_status("program B, flags by hand", segment_words[5][15:0],
+                 ST_HALTED | ST_STARTED | ST_STOP_HALT_OP | ST_LOADER_OPEN);
+    run_segment(2, "program D, JUMPR to its operand");
+    run_segment(3, "program C");
+    check_status("program C, flags by hand", segment_words[11][15:0],
+                 ST_HALTED | ST_STARTED | ST_STOP_HALT_OP | ST_LOADER_OPEN | saturated(1) |
+                 saturated(3));
+    check_equal("sticky result words", result_count, result_total);
+
+    core_reset_pulse();
+    expect_flags(ST_HALTED, "core reset after program C");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // HALT against the readout, and the readout across a START
+  // --------------------------------------------------------------------------
+  task automatic load_sweep();
+    int rows;
+    for (int i = 0; i <= 4 + 5 * SWEEP_MAX; i++) sweep_words[i] = MISSING;
+    $readmemh({CASE_ROOT, case_name, "/sweep.hex"}, sweep_words);
+    sweep_b_start = int'(sweep_words[0][31:0]);
+    sweep_read    = int'(sweep_words[1][31:0]);
+    sweep_last    = int'(sweep_words[2][31:0]);
+    sweep_prefix  = int'(sweep_words[3][31:0]);
+    rows = 0;
+    while (rows <= SWEEP_MAX && !sweep_words[4+5*rows][32]) rows++;
+    if (sweep_words[3][32] || sweep_last >= SWEEP_MAX || rows != sweep_last + 1 ||
+        sweep_words[3+5*rows][32]) begin
+      fail($sformatf("%s/sweep.hex does not hold %0d rows of five words", case_name,
+                     sweep_last + 1));
+      $fatal(1, "case file incomplete");
+    end
+  endtask
+
+  function automatic logic [31:0] sweep_row(input int cycles, input int column);
+    return sweep_words[4 + 5 * cycles + column][31:0];
+  endfunction
+
+  // Program A waits on one sample and then pushes once a cycle, and its word
+  // sweep_read cycles past the sample issues a saturated readout. The HALT
+  // command goes out with the sample released delay core cycles later, and the
+  // result count tells how many cycles of A ran before the halt.
+  task automatic sweep_try(input int variant, input int delay);
+    logic [15:0] status;
+    int          cycles;
+    string       what;
+
+    for (int i = 0; i < sweep_a_total; i++) result_words[i] = {1'b0, sweep_a_words[i]};
+    result_total = sweep_a_total;
+    arm_results();
+    ring_write(REG_START_ADDR, case_start_addr);
+    start_program();
+    expect_flags(ST_STARTED | ST_LOADER_OPEN, "sweep program A waiting on its sample");
+    if (result_count != sweep_prefix)
+      fail($sformatf("sweep program A pushed %0d words ahead of its sample, expected %0d",
+                     result_count, sweep_prefix));
+
+    fork
+      ring_command(CMD_HALT);
+      begin
+        core_cycles(delay);
+        sample_limit = sample_index + 1;
+      end
+    join
+    poll_halted(status, "sweep HALT command");
+    core_cycles(100);
+    cycles = result_count - sweep_prefix - 1;
+    what = $sformatf("sweep HALT %0d cycles past the sample (release %0d)", cycles, delay);
+    if (cycles > sweep_last || cycles < -1) begin
+      fail($sformatf("%s: %0d results do not fit program A", what, result_count));
+      return;
+    end
+    if (cycles < 0)
+      check_status(what, status, ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN);
+    else
+      check_status(what, status, sweep_row(cycles, 0));
+
+    if (variant == SWEEP_RESUME || cycles < 0) begin
+      ring_command(CMD_RESUME);
+      wait_results(sweep_a_total, {what, ", resumed"});
+      poll_halted(status, {what, ", resumed"});
+      core_cycles(100);
+      check_equal({what, ", results after the resume"}, result_count, sweep_a_total);
+      check_status({what, ", resumed to the HALT opcode"}, status, case_status);
+      sweep_hits[SWEEP_RESUME][cycles]++;
+    end else begin
+      // B's first word waits on a sample, so the status is read while it is frozen
+      result_words[result_count]     = {1'b0, sweep_row(cycles, 2)};
+      result_words[result_count + 1] = {1'b0, sweep_row(cycles, 3)};
+      result_total = result_count + 2;
+      ring_write(REG_START_ADDR, 16'(sweep_b_start));
+      start_program();
+      expect_flags(sweep_row(cycles, 1), {what, ", B waiting on its sample"});
+      sample_limit = sample_index + 1;
+      wait_results(result_total, {what, ", program B"});
+      poll_halted(status, {what, ", program B"});
+      core_cycles(100);
+      check_equal({what, ", results of B"}, result_count, result_total);
+      check_status({what, ", B at its HALT opcode"}, status, sweep_row(cycles, 4));
+      sweep_hits[SWEEP_START][cycles]++;
+    end
+  endtask
+
+  // Every cycle from one before the readout to its load must be seen with a START,
+  // and the HALT taken in the load cycle at all.
+  function automatic int sweep_missing(input logic report);
+    int missing;
+    missing = 0;
+    for (int cycles = sweep_read - 1; cycles <= sweep_read + 5; cycles++)
+      if (sweep_hits[SWEEP_START][cycles] == 0) begin
+        missing++;
+        if (report)
+          fail($sformatf("no START of B after a HALT %0d cycles past the sample", cycles));
+      end
+    if (sweep_hits[SWEEP_RESUME][sweep_read + 5] == 0) begin
+      missing++;
+      if (report) fail("no HALT taken in the cycle in which the saturated readout loads");
+    end
+    return missing;
+  endfunction
+
+  task automatic eco_sweep();
+    load_case("sweep");
+    load_sweep();
+    sweep_a_total = result_total;
+    for (int i = 0; i < result_total; i++) sweep_a_words[i] = result_words[i][31:0];
+    foreach (sweep_hits[variant, cycles]) sweep_hits[variant][cycles] = 0;
+    load_program();
+    write_run_registers();
+    sample_index = 0;
+    sample_limit = 0;
+    sample_gap   = 0;
+
+    // The HALT's crossing and the ring's phase decide the cycle, so the release
+    // is swept and passes repeat until every cycle of interest has been hit.
+    for (int pass = 0; pass < SWEEP_PASSES; pass++) begin
+      for (int delay = 0; delay < SWEEP_DELAYS; delay++)
+        sweep_try((delay + pass) % 2 == 0 ? SWEEP_START : SWEEP_RESUME, delay);
+      if (sweep_missing(1'b0) == 0) break;
+    end
+    void'(sweep_missing(1'b1));
+    for (int cycles = -1; cycles <= sweep_last; cycles++)
+      if (sweep_hits[SWEEP_RESUME][cycles] + sweep_hits[SWEEP_START][cycles] > 0)
+        $display("sweep: HALT %0d cycles past the sample, %0d resumed, %0d started B", cycles,
+                 sweep_hits[SWEEP_RESUME][cycles], sweep_hits[SWEEP_START][cycles]);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets of one domain with the flags set
+  // --------------------------------------------------------------------------
+  // STATUS reads from the first ring cycle after a reset ends, each followed by
+  // one idle cycle so that the node frames the next one whatever it made of the
+  // bytes it saw in reset. Every read that the node serves returns the copy as
+  // it stood before the reset until the first transfer after it, and the
+  // refreshed status from then on.
+  task automatic status_after_reset(input logic [15:0] stale, input logic [15:0] fresh,
+                                    input int offset, input string what, output int old_reads);
+    logic [7:0]  header;
+    logic [7:0]  reply [3];
+    logic [15:0] value;
+    int          first;
+    logic        valid;
+    logic        refreshed;
+    int          served;
+
+    header = ring_header(NODE, 1'b0, 1'b0, REG_STATUS);
+    ring_cycles(offset + 1);
+    first = ring_cycle + 1;
+    for (int i = 0; i < 4 * RESET_READS; i++) begin
+      if (i > 0) @(negedge ring_clk);
+      ring_in_valid = i % 4 != 3;
+      ring_in_data  = (i % 4 == 0) ? header : random_byte(RANDOM_RING);
+    end
+    while (ring_cycle < first + 4 * RESET_READS + RING_LATENCY) @(negedge ring_clk);
+    #1;
+
+    refreshed = 1'b0;
+    served    = 0;
+    old_reads = 0;
+    for (int packet = 0; packet < RESET_READS; packet++) begin
+      valid = 1'b1;
+      for (int i = 0; i < 3; i++) begin
+        valid &= out_valid_history[(first + 4 * packet + i + RING_LATENCY - 1) % HISTORY];
+        reply[i] = out_data_history[(first + 4 * packet + i + RING_LATENCY - 1) % HISTORY];
+      end
+      if (!valid || reply[0] !== (header | 8'h10)) continue;
+      served++;
+      value = {reply[2], reply[1]};
+      if (value === fresh) refreshed = 1'b1;
+      else if (value === stale && !refreshed) old_reads++;
+      else
+        fail($sformatf("%s: STATUS read %0d returned %h, expected %h before the refresh or %h",
+                       what, packet, value, stale, fresh));
+    end
+    $display("%s: %0d of %0d STATUS reads served, %0d before the refresh", what, served,
+             RESET_READS, old_reads);
+    if (!refreshed)
+      fail($sformatf("%s: status copy not refreshed within %0d reads", what, RESET_READS));
+    settle_from = ring_cycle;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Ring node in the cycles after a ring reset
+  // --------------------------------------------------------------------------
+  // Cycle n ends with the n-th rising edge of ring_clk at which ring_rst_n is
+  // high. The node drops the bytes of cycles 1 and 2, frames from cycle 3 on,
+  // and its status copy takes the first transfer at the end of cycle 5.
+  localparam int RELEASE_FRAMED = 3;
+  localparam int RELEASE_FRESH  = 5;
+
+  logic [15:0] release_registers [8];
+
+  function automatic logic [15:0] release_register_mask(input logic [2:0] register);
+    case (register)
+      REG_START_ADDR:         return 16'h01ff;
+      REG_BREAK0, REG_BREAK1: return 16'h81ff;
+      default:                return 16'h0000;
+    endcase
+  endfunction
+
+  // A ring reset, then a packet of length bytes from cycle header_cycle on and
+  // one idle cycle. ring_out is judged in every cycle from the release on, and
+  // the registers are read back afterwards.
+  task automatic release_try(input logic [7:0] bytes [6], input int length,
+                             input int header_cycle, input logic [15:0] status,
+                             input string what);
+    int          release_edge;
+    int          first;
+    int          slot;
+    int          position;
+    int          header_edge;
+    logic        served;
+    logic        writing;
+    logic [2:0]  register;
+    logic [7:0]  low;
+    logic [7:0]  expected;
+    logic [15:0] value;
+
+    ring_reset_assert();
+    ring_cycles(4);
+    ring_reset_release();
+    release_edge = ring_cycle;
+    foreach (release_registers[i]) release_registers[i] = 16'h0000;
+
+    ring_cycles(header_cycle - 1);
+    ring_send(bytes, length, first);
+    if (first != release_edge + header_cycle)
+      fail($sformatf("%s: header sent in cycle %0d", what, first - release_edge));
+    while (ring_cycle < first + length + RING_LATENCY) @(negedge ring_clk);
+    #1;
+
+    // expected output, framed as the node frames from cycle 3 on
+    position    = 0;
+    served      = 1'b0;
+    writing     = 1'b0;
+    register    = '0;
+    low         = '0;
+    header_edge = 0;
+    for (int edge_number = 0; edge_number <= header_cycle + length; edge_number++) begin
+      slot = (release_edge + edge_number) % HISTORY;
+      if (edge_number < RELEASE_FRAMED) begin
+        if (out_valid_history[slot] !== 1'b0 || out_data_history[slot] !== 8'h00)
+          fail($sformatf("%s: ring_out in cycle %0d is valid %b, data %h, expected 0 and 00", what,
+                         edge_number + 1, out_valid_history[slot], out_data_history[slot]));
+        continue;
+      end
+      if (!in_valid_history[slot]) begin
+        position = 0;
+        if (out_valid_history[slot] !== 1'b0)
+          fail($sformatf("%s: ring_out_valid high in cycle %0d after an idle cycle", what,
+                         edge_number + 1));
+        continue;
+      end
+      expected = in_data_history[slot];
+      if (position == 0) begin
+        served      = expected[7:5] == NODE && !expected[4];
+        writing     = expected[3];
+        register    = expected[2:0];
+        header_edge = edge_number;
+        if (served) expected[4] = 1'b1;
+      end else begin
+        if (register == REG_STATUS)
+          value = (header_edge >= RELEASE_FRESH) ? status : 16'h0000;
+        else
+          value = release_registers[register];
+        if (position == 1) low = expected;
+        if (served && !writing) expected = (position == 1) ? value[7:0] : value[15:8];
+        if (served && writing && position == 2)
+          release_registers[register] = {in_data_history[slot], low} &
+                                        release_register_mask(register);
+      end
+      position = (position == 2) ? 0 : position + 1;
+      if (out_valid_history[slot] !== 1'b1 || out_data_history[slot] !== expected)
+        fail($sformatf("%s: ring_out in cycle %0d is valid %b, data %h, expected 1 and %h", what,
+                       edge_number + 1, out_valid_history[slot], out_data_history[slot],
+                       expected));
+    end
+
+    ring_expect(REG_START_ADDR, release_registers[REG_START_ADDR], what);
+    ring_expect(REG_BREAK0, release_registers[REG_BREAK0], what);
+    ring_expect(REG_BREAK1, release_registers[REG_BREAK1], what);
+    if (header_cycle >= RELEASE_FRAMED)
+      $display("%s: served, ring_out judged in cycles 1 to %0d", what, header_cycle + length + 1);
+    else
+      $display("%s: not served, ring_out judged in cycles 1 to %0d", what,
+               header_cycle + length + 1);
+  endtask
+
+  // Every remainder of a cut packet is a header for this node, so that a node
+  // that framed it differently would show it.
+  task automatic eco_ring_release(input logic [15:0] status);
+    logic [7:0] read [6];
+    logic [7:0] write [6];
+    logic [7:0] both [6];
+    read  = '{ring_header(NODE, 1'b0, 1'b0, REG_STATUS), 8'h22, 8'h2c, 8'h00, 8'h00, 8'h00};
+    write = '{ring_header(NODE, 1'b0, 1'b1, REG_START_ADDR), 8'h2b, 8'h23, 8'h00, 8'h00, 8'h00};
+    both  = '{write[0], write[1], write[2], read[0], read[1], read[2]};
+    for (int cycle = 1; cycle <= RELEASE_FRESH; cycle++)
+      release_try(read, 3, cycle, status, $sformatf("STATUS read in cycle %0d after a ring reset",
+                                                    cycle));
+    for (int cycle = 1; cycle <= RELEASE_FRAMED; cycle++)
+      release_try(write, 3, cycle, status, $sformatf("write in cycle %0d after a ring reset",
+                                                     cycle));
+    release_try(both, 6, 2, status, "write in cycle 2 after a ring reset, read behind it");
+    settle_from = ring_cycle;
+  endtask
+
+  task automatic eco_resets();
+    logic [15:0] running;
+    int          old_reads;
+    int          cleared;
+    traffic = TRAFFIC_RANDOM;
+    load_case("traffic");
+    running = ST_STARTED | ST_LOADER_OPEN | saturated(1) | saturated(3);
+    if ((case_status & ST_SATURATED) != (running & ST_SATURATED))
+      fail($sformatf("traffic case.hex flags %h, expected %h", case_status & ST_SATURATED,
+                     running & ST_SATURATED));
+
+    // ring reset alone: the copy reads 0 until the next transfer
+    load_program();
+    write_run_registers();
+    arm_samples();
+    arm_results();
+    start_program();
+    wait_results(result_total / 6, "traffic before the ring reset");
+    expect_flags(running, "traffic before the ring reset");
+    // The first read goes out zero to three ring cycles after the release, so
+    // that one of them falls before the status receiver's first capture.
+    cleared = 0;
+    for (int offset = 0; offset < 4; offset++) begin
+      ring_reset_assert();
+      ring_cycles(4);
+      ring_reset_release();
+      status_after_reset(16'h0000, running, offset,
+                         $sformatf("ring reset, first read %0d cycles on", offset), old_reads);
+      cleared += old_reads;
+    end
+    if (cleared == 0) fail("no STATUS read saw the status copy cleared by a ring reset");
+    if (result_count >= result_total) fail("traffic ended before the ring reset was over");
+    complete_program(0);
+    eco_ring_release(case_status);
+
+    // core reset alone, with a saturated readout of MAC1 in flight
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      load_program();
+      write_run_registers();
+      arm_samples();
+      arm_results();
+      start_program();
+      wait_results(result_total / 4 + 37 * attempt, "traffic before the core reset");
+      expect_flags(running, "traffic before the core reset");
+      core_reset_assert();
+      ring_cycles(4 + attempt);
+      core_reset_release();
+      status_after_reset(running, ST_HALTED, 0, $sformatf("core reset %0d", attempt), old_reads);
+      expect_flags(ST_HALTED, $sformatf("status long after core reset %0d", attempt));
+    end
+
+    // every result source and accumulator reads 0 in the first program after the reset
+    traffic = TRAFFIC_STEADY;
+    run_case("reset_values");
+  endtask
+
+  task automatic test_saturation();
+    string part;
+    if (!$value$plusargs("part=%s", part)) part = "";
+    reset_both();
+    if (part == "" || part == "flags")  eco_flags();
+    if (part == "" || part == "sticky") eco_sticky();
+    if (part == "" || part == "sweep")  eco_sweep();
+    if (part == "" || part == "resets") eco_resets();
+    if (part != "" && part != "flags" && part != "sticky" && part != "sweep" && part != "resets")
+      fail($sformatf("unknown part '%s'", part));
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main sequence
   // --------------------------------------------------------------------------
   initial begin
@@ -1605,6 +2161,7 @@
       end
       "workload":    test_workload();
       "restart":     test_restart();
+      "saturation":  test_saturation();
       default:       fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ru a/tb/status_capture_check.sv b/tb/status_capture_check.sv
--- a/tb/status_capture_check.sv
+++ b/tb/status_capture_check.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// status_capture_check.sv : status copy captured once per transfer
+// status_capture_check.sv : status copy captured once, payload held per transfer
 // ============================================================================
 
 // Compiled beside ranohira_dsp_tb, but not in sign-off's bench, which may not
@@ -36,6 +36,40 @@
 
 endmodule
 
+// Status payload held through a transfer
+module status_payload_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        request,
+  input logic        acknowledge_sync,
+  input logic [15:0] payload
+);
+
+  logic [15:0] last    = '0;
+  logic        quiet   = 1'b0;
+  logic        judging = 1'b0;
+
+  // The payload may load only at an edge that sees the request and the
+  // synchronized acknowledge both low, so a change is judged by the levels
+  // of the edge before.
+  always @(posedge clk) begin
+    if (judging && rst_n && payload !== last && !quiet)
+      ranohira_dsp_tb.fail("status payload changed while a transfer was in flight");
+    last    = payload;
+    quiet   = !request && !acknowledge_sync;
+    judging = rst_n;
+  end
+
+endmodule
+
+bind status_sender status_payload_check u_payload_check (
+  .clk              (clk),
+  .rst_n            (rst_n),
+  .request          (request),
+  .acknowledge_sync (acknowledge_sync),
+  .payload          (16'(payload))
+);
+
 // The enable of the capture clock gate, against the synchronized request
 bind status_receiver status_capture_check u_capture_check (
   .clk          (clk),
