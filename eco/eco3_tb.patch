diff -ru a/tb/ranohira_dsp_tb.sv b/tb/ranohira_dsp_tb.sv
--- a/tb/ranohira_dsp_tb.sv
+++ b/tb/ranohira_dsp_tb.sv
@@ -141,8 +141,8 @@
       fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
   endfunction
 
-  // Each test of a run gets one span, and the ECO test, which strings four parts
-  // together, three.
+  // Each test of a run gets one span, the ECO test, which strings four parts
+  // together, three, and ECO 3's command sweep, which may take six passes, two.
   initial begin
     #(WATCHDOG_NS);
     if (test_spans > 1) #((test_spans - 1) * WATCHDOG_NS);
@@ -195,9 +195,10 @@
   // Case data
   // --------------------------------------------------------------------------
   // Every case is ECO 1's copy, made by its own generator from the patched model,
-  // but for those that ECO 2's generator writes and those that the derivative's
-  // generator writes for its depths.
+  // but for those that ECO 2's generator writes, those that the derivative's
+  // generator writes for its depths, and ECO 3's, which keep their prefix.
   function automatic string case_folder(input string name);
+    if (name.len() > 5 && name.substr(0, 4) == "eco3_") return {"tests/cases/", name, "/"};
     case (name)
       "sticky", "sweep", "resume", "restart", "flags_run": return {"tests/cases/eco2_", name, "/"};
       "random_1", "random_2", "random_3", "random_4", "hostmem", "workload", "wrap", "targets",
@@ -2138,6 +2139,7 @@
   localparam int SCRIPT_RESUME  = 3;
   localparam int SCRIPT_LOAD    = 4;
   localparam int SCRIPT_HOST    = 5;
+  localparam int SCRIPT_HALT    = 6;
   localparam int RESUME_MAX     = 1200;
   localparam int RESUME_ROW     = 7;
   localparam int RESUME_ARRIVAL = 23;
@@ -2145,6 +2147,9 @@
   localparam int RESUME_PASSES  = 5;
 
   logic [32:0] script_words [0:5*SCRIPT_MAX];
+  logic [15:0] script_halts [$];
+  int          script_probe_run   = -1;
+  logic [15:0] script_probe_break = 16'h0000;
   logic [32:0] resume_words [0:RESUME_MAX];
   int          resume_hits  [3][3];
 
@@ -2155,12 +2160,18 @@
   // RESUME with the breakpoints of its payload, a LOAD, a host word, or a run
   // with the samples sent so far, which ends at a halt or at a freeze on the
   // next sample. After a run the result count and the status must be the
-  // model's, so the flags are judged at every halt and freeze.
+  // model's, so the flags are judged at every halt and freeze. A HALT
+  // command goes to a frozen core, so its cycle does not matter.
+  //
+  // With script_probe_run set, the script ends at that start or resume of the
+  // program, counted from 0, which goes out with BREAK0 on script_probe_break.
   task automatic run_script(input string what);
     logic [15:0] status;
     int          rows;
     int          kind;
+    int          taken;
     logic [31:0] word [4];
+    logic [15:0] break0;
     string       step;
 
     for (int i = 0; i <= 5 * SCRIPT_MAX; i++) script_words[i] = MISSING;
@@ -2171,6 +2182,8 @@
       fail($sformatf("%s/script.hex does not hold rows of five words", case_name));
       $fatal(1, "case file incomplete");
     end
+    script_halts.delete();
+    taken = 0;
 
     for (int row = 0; row < rows; row++) begin
       kind = int'(script_words[5*row][31:0]);
@@ -2178,16 +2191,21 @@
       step = $sformatf("%s step %0d", what, row);
       case (kind)
         SCRIPT_START: begin
+          break0 = (taken == script_probe_run) ? script_probe_break : word[1][15:0];
           ring_write(REG_START_ADDR, word[0][15:0]);
-          ring_write(REG_BREAK0, word[1][15:0]);
+          ring_write(REG_BREAK0, break0);
           ring_write(REG_BREAK1, word[2][15:0]);
           start_program();
+          if (taken++ == script_probe_run) return;
         end
         SCRIPT_RESUME: begin
-          ring_write(REG_BREAK0, word[0][15:0]);
+          break0 = (taken == script_probe_run) ? script_probe_break : word[0][15:0];
+          ring_write(REG_BREAK0, break0);
           ring_write(REG_BREAK1, word[1][15:0]);
           ring_command(CMD_RESUME);
+          if (taken++ == script_probe_run) return;
         end
+        SCRIPT_HALT: ring_command(CMD_HALT);
         SCRIPT_LOAD: begin
           ring_command(CMD_LOAD);
           settle();
@@ -2212,6 +2230,10 @@
           end
           check_equal({step, ": results"}, result_count, word[1]);
           check_status(step, status, word[2][15:0]);
+          if (word[3][0]) begin
+            check_stop_rule(step, status);
+            script_halts.push_back(status);
+          end
         end
         default: begin
           fail($sformatf("%s: unknown step kind %0d", step, kind));
@@ -2572,6 +2594,483 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // ECO 3: saturation halt
+  // --------------------------------------------------------------------------
+  localparam logic [15:0] SAT_HALTED   = ST_HALTED | ST_STARTED | ST_LOADER_OPEN;
+  localparam logic [15:0] HALT_END     = SAT_HALTED | ST_STOP_HALT_OP;
+  localparam logic [15:0] ENABLE       = 16'h8000;
+  localparam int          MEET_MAX     = 1200;
+  localparam int          MEET_ROW     = 8;
+  localparam int          MEET_HALTS   = 3;
+  localparam int          MEET_ARRIVAL = 23;
+  localparam int          MEET_SPREAD  = 3;
+  localparam int          MEET_PASSES  = 6;
+  localparam int          TRACE_ROW    = 6;
+  localparam int          TRACE_MAX    = TRACE_ROW * 400;
+  localparam int          RESULT_EDGES = 1;
+
+  logic [32:0] meet_words   [0:MEET_MAX];
+  int          meet_hits    [3][3];
+  logic [32:0] trace_words  [0:TRACE_MAX];
+  string       kernel_names [$];
+  logic        kernel_traced [$];
+  int          kernel_halts [$];
+  logic [15:0] kernel_words [$];
+  logic        port_recording = 1'b0;
+  logic        port_ready [$];
+  logic        port_valid [$];
+  logic [31:0] port_data  [$];
+
+  // A halted, started core with bits 5:2 clear took a saturation halt, which
+  // only a set flag allows.
+  function automatic void check_stop_rule(input string what, input logic [15:0] status);
+    if (status[1:0] === 2'b11 && status[5:2] === 4'b0000 && status[13:10] === 4'b0000)
+      fail($sformatf("%s: halted with no stop cause and no flag set (status %h)", what, status));
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Scripted kernels
+  // --------------------------------------------------------------------------
+  // A test lists its cases with the status at each halt, worked by hand, and
+  // run_test runs them after it. Each case runs as its script. The trace.hex
+  // of a traced case gives the PC, the status and the push of every cycle of
+  // every run. While its script runs, host_ready and the result port are
+  // judged at every core_clk edge against the trace, and the status read at
+  // each halt against the status of the run's last cycle. Each cycle after
+  // the first of a run is then probed from a core reset: the script runs
+  // again up to that run, whose command carries BREAK0 on the PC of the
+  // cycle, and the core must halt with the cycle's status and bit 3. Every
+  // word that a probe pushes is checked against the case's results, as the
+  // kernels push nothing that a halt changes.
+  //
+  // The kernels are run from one place, since the simulator copies a task's
+  // body to every call.
+  function automatic void kernel(input string name, input logic traced,
+                                 input logic [15:0] first, input logic [15:0] second = 16'h0000,
+                                 input logic [15:0] third = 16'h0000,
+                                 input logic [15:0] fourth = 16'h0000);
+    logic [15:0] words [4];
+    words = '{first, second, third, fourth};
+    kernel_names.push_back(name);
+    kernel_traced.push_back(traced);
+    kernel_halts.push_back(0);
+    foreach (words[i])
+      if (words[i] != 16'h0000) begin
+        kernel_words.push_back(words[i]);
+        kernel_halts[kernel_halts.size() - 1]++;
+      end
+  endfunction
+
+  function automatic logic [31:0] trace_field(input int row, input int column);
+    return trace_words[TRACE_ROW*row+column][31:0];
+  endfunction
+
+  always @(negedge core_clk) begin : port_recorder
+    if (port_recording) begin
+      port_ready.push_back(host_ready);
+      port_valid.push_back(result_valid);
+      port_data.push_back(result_data);
+    end
+  end
+
+  // The edge that ends cycle 0 of a run is the one after which host_ready
+  // reads low, and the edge that ends the halting cycle the one after which it
+  // reads high again. With result_ready held high a word pushed at the end of
+  // cycle k is on the result port from the end of cycle k + 1 for one cycle.
+  function automatic void check_ports(input string name, input int rows, input int runs);
+    int          falls [$];
+    int          last  [$];
+    logic        ready [];
+    logic        valid [];
+    logic [31:0] data  [];
+    int          edges;
+    int          pushes;
+    int          run;
+    int          cycle;
+    int          index;
+    int          misses;
+    int          first_miss;
+
+    edges = port_ready.size();
+    for (int i = 1; i < edges; i++)
+      if (port_ready[i-1] === 1'b1 && port_ready[i] === 1'b0) falls.push_back(i);
+    check_equal({name, ": runs seen at host_ready"}, falls.size(), runs);
+    for (int n = 0; n < runs; n++) last.push_back(0);
+    for (int row = 0; row < rows; row++) begin
+      run       = int'(trace_field(row, 0));
+      last[run] = int'(trace_field(row, 1));
+    end
+
+    // the ports as the trace gives them
+    ready = new[edges];
+    valid = new[edges];
+    data  = new[edges];
+    foreach (ready[i]) begin
+      ready[i] = 1'b1;
+      valid[i] = 1'b0;
+      data[i]  = '0;
+    end
+    pushes = 0;
+    for (int n = 0; n < runs && n < falls.size(); n++)
+      for (int i = falls[n]; i < falls[n] + last[n] && i < edges; i++) ready[i] = 1'b0;
+    for (int row = 0; row < rows; row++) begin
+      run   = int'(trace_field(row, 0));
+      cycle = int'(trace_field(row, 1));
+      if (trace_field(row, 4) == 0) continue;
+      check_equal($sformatf("%s: run %0d cycle %0d push against results.hex", name, run, cycle),
+                  trace_field(row, 5), result_words[pushes][31:0]);
+      pushes++;
+      if (run >= falls.size()) continue;
+      index = falls[run] + cycle + RESULT_EDGES;
+      if (index >= edges) begin
+        fail($sformatf("%s: run %0d cycle %0d pushes after the recording ends", name, run, cycle));
+        continue;
+      end
+      valid[index] = 1'b1;
+      data[index]  = trace_field(row, 5);
+    end
+    check_equal({name, ": pushes of the trace"}, pushes, result_total);
+
+    // every recorded edge
+    misses     = 0;
+    first_miss = -1;
+    for (int i = 0; i < edges; i++)
+      if (port_ready[i] !== ready[i] || port_valid[i] !== valid[i] ||
+          (valid[i] && port_data[i] !== data[i])) begin
+        if (misses == 0) first_miss = i;
+        misses++;
+      end
+    if (misses > 0) begin
+      run   = -1;
+      cycle = 0;
+      foreach (falls[n])
+        if (first_miss >= falls[n]) begin
+          run   = n;
+          cycle = first_miss - falls[n];
+        end
+      fail($sformatf({"%s: %0d edges differ from the trace at the ports, first at the end of ",
+                      "run %0d cycle %0d: host_ready %b, result_valid %b, result_data %h, ",
+                      "expected %b, %b, %h"}, name, misses, run, cycle, port_ready[first_miss],
+                     port_valid[first_miss], port_data[first_miss], ready[first_miss],
+                     valid[first_miss], data[first_miss]));
+    end
+    $display("%s: %0d core_clk edges of %0d runs judged at the ports, %0d pushes", name, edges,
+             runs, pushes);
+  endfunction
+
+  task automatic run_kernels();
+    logic [15:0] status;
+    logic [15:0] expected;
+    logic [15:0] pc;
+    logic        repeated;
+    string       name;
+    int          word;
+    int          rows;
+    int          runs;
+    int          commands;
+    int          probes;
+    int          run;
+    int          cycle;
+
+    reset_both();
+    word = 0;
+    foreach (kernel_names[number]) begin
+      name = kernel_names[number];
+      load_case(name);
+      sample_index = 0;
+      sample_limit = 0;
+      sample_gap   = 0;
+      rows = 0;
+      runs = 0;
+      if (kernel_traced[number]) begin
+        if (traffic != TRAFFIC_STEADY || result_hold)
+          fail($sformatf("%s: a traced case needs result_ready held high", name));
+        for (int i = 0; i <= TRACE_MAX; i++) trace_words[i] = MISSING;
+        $readmemh({case_folder(name), "trace.hex"}, trace_words);
+        while (rows < TRACE_MAX / TRACE_ROW && !trace_words[TRACE_ROW*rows][32]) rows++;
+        if (rows == 0 || trace_words[TRACE_ROW*rows-1][32] || !trace_words[TRACE_ROW*rows][32]) begin
+          fail($sformatf("%s/trace.hex does not hold rows of six words", name));
+          $fatal(1, "case file incomplete");
+        end
+        runs = int'(trace_field(rows - 1, 0)) + 1;
+      end
+
+      // the whole script, then a probe for each traced cycle
+      probes = 0;
+      for (int i = -1; i < rows; i++) begin
+        if (i >= 0) begin
+          run      = int'(trace_field(i, 0));
+          cycle    = int'(trace_field(i, 1));
+          pc       = 16'(trace_field(i, 2));
+          expected = 16'(trace_field(i, 3)) | ST_HALTED | ST_STOP_BREAK0;
+          repeated = 1'b0;
+          for (int j = 0; j < i; j++)
+            if (int'(trace_field(j, 0)) == run && trace_field(j, 1) != 0 &&
+                16'(trace_field(j, 2)) == pc)
+              repeated = 1'b1;
+          if (cycle == 0 || repeated) continue;
+          core_reset_pulse();
+        end
+        load_program();
+        arm_results();
+        script_probe_run   = (i < 0) ? -1 : run;
+        script_probe_break = ENABLE | pc;
+        port_ready.delete();
+        port_valid.delete();
+        port_data.delete();
+        port_recording = (i < 0) && kernel_traced[number];
+        run_script(i < 0 ? name : $sformatf("%s probe of run %0d", name, run));
+        port_recording   = 1'b0;
+        script_probe_run = -1;
+
+        if (i < 0) begin
+          check_equal({name, ": halts"}, script_halts.size(), kernel_halts[number]);
+          for (int halt = 0; halt < kernel_halts[number]; halt++)
+            if (halt < script_halts.size())
+              check_status($sformatf("%s halt %0d, by hand", name, halt), script_halts[halt],
+                           kernel_words[word + halt]);
+          word += kernel_halts[number];
+          if (kernel_traced[number]) begin
+            commands = 0;
+            for (int row = 0; row <= 5 * SCRIPT_MAX && !script_words[row][32]; row += 5)
+              if (script_words[row][31:0] == SCRIPT_START || script_words[row][31:0] == SCRIPT_RESUME)
+                commands++;
+            check_equal({name, ": runs of the trace against the script's commands"}, runs,
+                        commands);
+            check_ports(name, rows, runs);
+            check_equal({name, ": halts of the trace"}, script_halts.size(), runs);
+            for (int row = 0; row < rows; row++) begin
+              run = int'(trace_field(row, 0));
+              if ((row == rows - 1 || int'(trace_field(row + 1, 0)) != run) &&
+                  run < script_halts.size())
+                check_status($sformatf("%s run %0d, halt against the trace", name, run),
+                             script_halts[run], 16'(trace_field(row, 3)));
+            end
+          end
+        end else begin
+          poll_halted(status, $sformatf("%s run %0d cycle %0d", name, run, cycle));
+          core_cycles(20);
+          check_status($sformatf("%s run %0d cycle %0d, BREAK0 on PC %0d", name, run, cycle, pc),
+                       status, expected);
+          probes++;
+        end
+      end
+      if (kernel_traced[number])
+        $display("%s: %0d cycles of %0d runs probed", name, probes, runs);
+    end
+    kernel_names.delete();
+    kernel_traced.delete();
+    kernel_halts.delete();
+    kernel_words.delete();
+  endtask
+
+  // One flag at a time, then no flag with the bit in every word up to the HALT
+  function automatic void sat_halt_flags();
+    for (int mac = 0; mac < 4; mac++)
+      kernel($sformatf("eco3_flag_%0d", mac), 1'b0, SAT_HALTED | saturated(mac), HALT_END);
+    kernel("eco3_no_flag", 1'b0, HALT_END);
+  endfunction
+
+  // A HALT opcode and both breakpoints in the halting cycle, the bit held on a
+  // frozen CW, a resume and a second halt, and a kernel that saturates after
+  // its last sat_halt CW and ends at its HALT with 0x0507.
+  function automatic void sat_halt_meetings();
+    kernel("eco3_halt_op", 1'b0, HALT_END | saturated(2));
+    kernel("eco3_break", 1'b0, SAT_HALTED | ST_STOP_BREAK0 | saturated(3), HALT_END,
+           SAT_HALTED | ST_STOP_BREAK1 | saturated(3), HALT_END);
+    kernel("eco3_frozen", 1'b0, SAT_HALTED | saturated(1), SAT_HALTED | ST_STOP_RING | saturated(0),
+           HALT_END);
+    kernel("eco3_resume", 1'b0, SAT_HALTED | saturated(0), SAT_HALTED | saturated(3), HALT_END);
+    kernel("eco3_after_last", 1'b0, 16'h0507);
+  endfunction
+
+  // The upper-half kernel halts on MAC2 and then on MAC3.
+  function automatic void sat_halt_upper();
+    kernel("eco3_upper", 1'b0, SAT_HALTED | saturated(2), SAT_HALTED | saturated(3), HALT_END);
+  endfunction
+
+  // MAC0's readout three cycles ahead of the halting CW loads in the second
+  // cycle after the resume, and MAC2's five cycles ahead loads with the halt.
+  function automatic void sat_halt_trace();
+    kernel("eco3_late_readout", 1'b1, SAT_HALTED | saturated(1), SAT_HALTED | saturated(0),
+           HALT_END);
+    kernel("eco3_in_flight", 1'b1, SAT_HALTED | saturated(2), SAT_HALTED | saturated(1),
+           SAT_HALTED | saturated(0) | saturated(3), HALT_END);
+  endfunction
+
+  // Commands against a saturation halt
+  // --------------------------------------------------------------------------
+  // meet.hex gives for each command (HALT, START, RESUME) its CONTROL code,
+  // the halting cycle E, its START_ADDR and breakpoints, and for every cycle in
+  // which the command may be taken the result count and status at up to three
+  // halts. The first halt names the cycles that the try can have been, and
+  // each halt after it narrows them. The outcomes of a command taken in E - 1,
+  // E and E + 1 must each be seen.
+  function automatic logic [31:0] meet_word(input int index);
+    return meet_words[index][31:0];
+  endfunction
+
+  function automatic int meet_variant(input int variant);
+    return 5 + variant * (5 + MEET_ROW * int'(meet_word(3)));
+  endfunction
+
+  function automatic string meet_command(input int variant);
+    case (meet_word(meet_variant(variant)))
+      32'(CMD_START):  return "START";
+      32'(CMD_HALT):   return "HALT";
+      32'(CMD_RESUME): return "RESUME";
+      default:         return $sformatf("code %0d", meet_word(meet_variant(variant)));
+    endcase
+  endfunction
+
+  task automatic meet_try(input int variant, input int delay, input int lead);
+    logic [15:0] status;
+    logic [15:0] code;
+    bit          candidate [64];
+    int          base;
+    int          rows;
+    int          row;
+    int          event_cycle;
+    int          cycle;
+    int          low;
+    int          high;
+    int          fits;
+    int          more;
+    string       what;
+
+    base        = meet_variant(variant);
+    rows        = int'(meet_word(3));
+    code        = meet_word(base)[15:0];
+    event_cycle = int'(meet_word(base + 1));
+    what        = $sformatf("%s, release %0d", meet_command(variant), delay);
+    result_total = int'(meet_word(1));
+    arm_results();
+    ring_write(REG_START_ADDR, case_start_addr);
+    ring_write(REG_BREAK0, 16'h0000);
+    ring_write(REG_BREAK1, 16'h0000);
+    start_program();
+    expect_flags(meet_word(4)[15:0], "commands program A waiting on its sample");
+    check_equal("commands program A: results ahead of its sample", result_count, meet_word(0));
+
+    ring_write(REG_START_ADDR, meet_word(base + 2)[15:0]);
+    ring_write(REG_BREAK0, meet_word(base + 3)[15:0]);
+    ring_write(REG_BREAK1, meet_word(base + 4)[15:0]);
+    core_cycles(lead);
+    fork
+      ring_command(code);
+      begin
+        core_cycles(delay);
+        sample_limit = sample_index + 1;
+      end
+    join
+
+    for (int i = 0; i < rows; i++) candidate[i] = 1'b1;
+    for (int halt = 0; halt < MEET_HALTS; halt++) begin
+      poll_halted(status, what);
+      core_cycles(100);
+      check_stop_rule($sformatf("%s, halt %0d", what, halt), status);
+      fits = 0;
+      more    = 0;
+      for (int i = 0; i < rows; i++) begin
+        row = base + 5 + MEET_ROW * i;
+        if (candidate[i] && int'(meet_word(row + 1)) > halt &&
+            meet_word(row + 2 + 2 * halt) == result_count &&
+            meet_word(row + 3 + 2 * halt) == 32'(status)) begin
+          fits++;
+          if (int'(meet_word(row + 1)) > halt + 1) more++;
+        end else
+          candidate[i] = 1'b0;
+      end
+      if (fits == 0) begin
+        fail($sformatf("%s: no cycle of the command gives %0d results and status %h at halt %0d",
+                       what, result_count, status, halt));
+        return;
+      end
+      if (more != 0 && more != fits) begin
+        fail($sformatf("%s: the cycles left at halt %0d differ in their count of halts", what, halt));
+        return;
+      end
+      if (more == 0) break;
+      ring_write(REG_BREAK0, 16'h0000);
+      ring_write(REG_BREAK1, 16'h0000);
+      ring_command(CMD_RESUME);
+    end
+
+    low  = 0;
+    high = -2;
+    for (int i = 0; i < rows; i++)
+      if (candidate[i]) begin
+        cycle = int'(signed'(meet_word(base + 5 + MEET_ROW * i)));
+        if (high < -1) low = cycle;
+        high = cycle;
+        if (cycle >= event_cycle - 1 && cycle <= event_cycle + 1)
+          meet_hits[variant][cycle - event_cycle + 1]++;
+      end
+    $display("%s: %0d results, status %h, as the command in cycle %0d to %0d", what, result_count,
+             status, low, high);
+
+    // A START taken before the waiting word leaves the sample in the FIFO, so
+    // the core is reset and loaded again.
+    if (result_count == int'(meet_word(0))) begin
+      core_reset_pulse();
+      load_program();
+    end
+  endtask
+
+  function automatic int meet_missing(input logic report);
+    int missing;
+    missing = 0;
+    for (int variant = 0; variant < 3; variant++)
+      for (int side = 0; side < 3; side++)
+        if (meet_hits[variant][side] == 0) begin
+          missing++;
+          if (report)
+            fail($sformatf("commands: no %s gave the outcome of one taken %s",
+                           meet_command(variant), side == 0 ? "in the cycle before the halting cycle" :
+                           side == 1 ? "in the halting cycle" : "in the cycle after the halting cycle"));
+        end
+    return missing;
+  endfunction
+
+  task automatic test_sat_halt_commands();
+    int event_cycle;
+    reset_both();
+    load_case("eco3_commands");
+    for (int i = 0; i <= MEET_MAX; i++) meet_words[i] = MISSING;
+    $readmemh({case_folder(case_name), "meet.hex"}, meet_words);
+    if (meet_word(2) != 3 || int'(meet_word(3)) > 64 || meet_words[meet_variant(3) - 1][32] ||
+        !meet_words[meet_variant(3)][32]) begin
+      fail("eco3_commands/meet.hex does not hold three variants");
+      $fatal(1, "case file incomplete");
+    end
+    foreach (meet_hits[variant, side]) meet_hits[variant][side] = 0;
+
+    // every try sends the case's one sample
+    for (int i = 1; i < WORD_MAX; i++) sample_words[i] = sample_words[0];
+    load_program();
+    sample_index = 0;
+    sample_limit = 0;
+    sample_gap   = 0;
+
+    // The command is taken about MEET_ARRIVAL cycles after it is sent, so the
+    // release is swept round the halting cycle, one core cycle later against
+    // the ring in each pass.
+    for (int pass = 0; pass < MEET_PASSES; pass++) begin
+      for (int variant = 0; variant < 3; variant++) begin
+        event_cycle = int'(meet_word(meet_variant(variant) + 1));
+        for (int offset = -MEET_SPREAD; offset <= MEET_SPREAD; offset++)
+          meet_try(variant, MEET_ARRIVAL - event_cycle + offset, pass);
+      end
+      if (meet_missing(1'b0) == 0) break;
+    end
+    void'(meet_missing(1'b1));
+    for (int variant = 0; variant < 3; variant++)
+      $display("commands: %s with the outcome of the cycle before, in and after the halting cycle %0d, %0d and %0d times",
+               meet_command(variant), meet_hits[variant][0], meet_hits[variant][1],
+               meet_hits[variant][2]);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main sequence
   // --------------------------------------------------------------------------
   // A run names one test or several, joined by plus signs, since the runs' own
@@ -2628,8 +3127,14 @@
         traffic = TRAFFIC_RANDOM;
         test_upper_ring_reset();
       end
+      "sat_halt_flags":    sat_halt_flags();
+      "sat_halt_meetings": sat_halt_meetings();
+      "sat_halt_upper":    sat_halt_upper();
+      "sat_halt_commands": test_sat_halt_commands();
+      "sat_halt_trace":    sat_halt_trace();
       default:       fail($sformatf("unknown test '%s'", name));
     endcase
+    if (kernel_names.size() > 0) run_kernels();
   endtask
 
   initial begin
@@ -2644,7 +3149,8 @@
 
     split_tests(test_name);
     test_spans = 0;
-    foreach (tests[i]) test_spans += (tests[i] == "saturation") ? 3 : 1;
+    foreach (tests[i])
+      test_spans += (tests[i] == "saturation") ? 3 : (tests[i] == "sat_halt_commands") ? 2 : 1;
     foreach (tests[i]) run_test(tests[i]);
 
     ring_cycles(4);
