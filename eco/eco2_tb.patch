diff -ruN a/tb/ranohira_dsp_tb.sv b/tb/ranohira_dsp_tb.sv
--- a/tb/ranohira_dsp_tb.sv
+++ b/tb/ranohira_dsp_tb.sv
@@ -192,8 +192,14 @@
   // --------------------------------------------------------------------------
   // Case data
   // --------------------------------------------------------------------------
-  // Every case is ECO 1's copy, made by its own generator from the patched model.
-  localparam string CASE_ROOT = "tests/cases/eco1_";
+  // Every case is ECO 1's copy, made by its own generator from the patched model,
+  // but for those that ECO 2's generator writes.
+  function automatic string case_folder(input string name);
+    case (name)
+      "sticky", "sweep", "resume", "restart", "flags_run": return {"tests/cases/eco2_", name, "/"};
+      default: return {"tests/cases/eco1_", name, "/"};
+    endcase
+  endfunction
 
   string       case_name = "";
   logic [32:0] case_words   [0:15];
@@ -226,7 +232,7 @@
     string folder;
     logic  ok;
     case_name = name;
-    folder = {CASE_ROOT, name, "/"};
+    folder = case_folder(name);
     for (int i = 0; i < 16; i++) case_words[i] = MISSING;
     for (int i = 0; i <= WORD_MAX; i++) begin
       host_words[i]   = MISSING;
@@ -1584,7 +1590,7 @@
 
   logic [32:0] segment_words [0:3*SEGMENT_MAX];
   int          segment_total = 0;
-  logic [32:0] sweep_words   [0:4+5*SWEEP_MAX];
+  logic [32:0] sweep_words   [0:4+6*SWEEP_MAX];
   logic [31:0] sweep_a_words [0:WORD_MAX];
   int          sweep_b_start, sweep_read, sweep_last, sweep_prefix, sweep_a_total;
   int          sweep_hits    [2][-1:SWEEP_MAX];
@@ -1614,7 +1620,7 @@
 
   task automatic load_segments();
     for (int i = 0; i <= 3 * SEGMENT_MAX; i++) segment_words[i] = MISSING;
-    $readmemh({CASE_ROOT, case_name, "/segments.hex"}, segment_words);
+    $readmemh({case_folder(case_name), "segments.hex"}, segment_words);
     segment_total = 0;
     while (segment_total < SEGMENT_MAX && !segment_words[3*segment_total][32])
       segment_total++;
@@ -1659,8 +1665,9 @@
   // --------------------------------------------------------------------------
   // Flags held and cleared
   // --------------------------------------------------------------------------
-  // Program A saturates MAC2 ahead of BREAK0 and MAC0 in its tail. Between the
-  // two, the flag must outlast every command that leaves it.
+  // Program A saturates MAC2 ahead of BREAK0 and MAC0 in its tail. While A is
+  // stopped, the flag must outlast every command that leaves it, and the
+  // resume that restarts A must clear it.
   task automatic eco_sticky();
     logic [15:0] held;
     logic [15:0] stopped;
@@ -1672,7 +1679,7 @@
       return;
     end
     held    = saturated(2);
-    stopped = ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN | held;
+    stopped = ST_HALTED | ST_STARTED | ST_STOP_BREAK0 | ST_LOADER_OPEN | held;
     load_program();
     write_run_registers();
     arm_samples();
@@ -1683,18 +1690,11 @@
     poll_halted(status, "sticky breakpoint");
     core_cycles(200);
     check_equal("results at the sticky breakpoint", result_count, stop_words[0][31:0]);
-    check_status("breakpoint", status,
-                 ST_HALTED | ST_STARTED | ST_STOP_BREAK0 | ST_LOADER_OPEN | held);
+    check_status("breakpoint", status, stopped);
 
-    // resume onto a held result port, so that the program freezes
     ring_write(REG_BREAK0, 16'h0000);
-    result_hold = 1'b1;
-    ring_command(CMD_RESUME);
-    expect_flags(ST_STARTED | ST_LOADER_OPEN | held, "RESUME after the breakpoint");
-    ring_command(CMD_HALT);
-    expect_flags(stopped, "HALT command");
     ring_command(CMD_HALT);
-    expect_flags(stopped, "HALT command to a halted core");
+    expect_flags(stopped, "HALT command to the stopped core");
     ring_write(REG_CONTROL, 16'd7);
     expect_flags(stopped, "CONTROL code with no command");
     ring_command(CMD_LOAD);
@@ -1712,8 +1712,15 @@
     host_append(32'h0bad_0002);
     host_flush();
     expect_flags(stopped | ST_REFUSED, "loader idle again");
+
+    // restarts onto a held result port, so that A freezes short of its tail
+    result_hold = 1'b1;
+    ring_command(CMD_RESUME);
+    expect_flags(ST_STARTED | ST_LOADER_OPEN, "RESUME that restarts A");
+    ring_command(CMD_HALT);
+    expect_flags(ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN, "HALT command");
     ring_command(CMD_RESUME);
-    expect_flags(ST_STARTED | ST_LOADER_OPEN | held, "RESUME taken");
+    expect_flags(ST_STARTED | ST_LOADER_OPEN, "second restart");
 
     result_hold = 1'b0;
     wait_results(int'(segment_words[1][31:0]), "sticky program A");
@@ -1722,7 +1729,7 @@
     check_equal("results of sticky program A", result_count, segment_words[1][31:0]);
     check_status("HALT opcode after MAC0 saturates", status, segment_words[2][15:0]);
     check_status("HALT opcode, flags by hand", status,
-                 ST_HALTED | ST_STARTED | ST_STOP_HALT_OP | ST_LOADER_OPEN | held | saturated(0));
+                 ST_HALTED | ST_STARTED | ST_STOP_HALT_OP | ST_LOADER_OPEN | saturated(0));
 
     // a START clears the flags (B clips nothing), and C sets two ahead of a core reset
     run_segment(1, "program B after a START");
@@ -1744,24 +1751,24 @@
   // --------------------------------------------------------------------------
   task automatic load_sweep();
     int rows;
-    for (int i = 0; i <= 4 + 5 * SWEEP_MAX; i++) sweep_words[i] = MISSING;
-    $readmemh({CASE_ROOT, case_name, "/sweep.hex"}, sweep_words);
+    for (int i = 0; i <= 4 + 6 * SWEEP_MAX; i++) sweep_words[i] = MISSING;
+    $readmemh({case_folder(case_name), "sweep.hex"}, sweep_words);
     sweep_b_start = int'(sweep_words[0][31:0]);
     sweep_read    = int'(sweep_words[1][31:0]);
     sweep_last    = int'(sweep_words[2][31:0]);
     sweep_prefix  = int'(sweep_words[3][31:0]);
     rows = 0;
-    while (rows <= SWEEP_MAX && !sweep_words[4+5*rows][32]) rows++;
+    while (rows <= SWEEP_MAX && !sweep_words[4+6*rows][32]) rows++;
     if (sweep_words[3][32] || sweep_last >= SWEEP_MAX || rows != sweep_last + 1 ||
-        sweep_words[3+5*rows][32]) begin
-      fail($sformatf("%s/sweep.hex does not hold %0d rows of five words", case_name,
+        sweep_words[3+6*rows][32]) begin
+      fail($sformatf("%s/sweep.hex does not hold %0d rows of six words", case_name,
                      sweep_last + 1));
       $fatal(1, "case file incomplete");
     end
   endtask
 
   function automatic logic [31:0] sweep_row(input int cycles, input int column);
-    return sweep_words[4 + 5 * cycles + column][31:0];
+    return sweep_words[4 + 6 * cycles + column][31:0];
   endfunction
 
   // Program A waits on one sample and then pushes once a cycle, and its word
@@ -1809,7 +1816,9 @@
       poll_halted(status, {what, ", resumed"});
       core_cycles(100);
       check_equal({what, ", results after the resume"}, result_count, sweep_a_total);
-      check_status({what, ", resumed to the HALT opcode"}, status, case_status);
+      // The resume restarts A, so a flag that A set before the halt is cleared.
+      check_status({what, ", resumed to the HALT opcode"}, status,
+                   cycles < 0 ? case_status : sweep_row(cycles, 5));
       sweep_hits[SWEEP_RESUME][cycles]++;
     end else begin
       // B's first word waits on a sample, so the status is read while it is frozen
@@ -2109,6 +2118,266 @@
     run_case("reset_values");
   endtask
 
+  // --------------------------------------------------------------------------
+  // ECO 2: restarts clear the saturation flags
+  // --------------------------------------------------------------------------
+  localparam int SCRIPT_MAX     = 256;
+  localparam int SCRIPT_START   = 1;
+  localparam int SCRIPT_RUN     = 2;
+  localparam int SCRIPT_RESUME  = 3;
+  localparam int SCRIPT_LOAD    = 4;
+  localparam int SCRIPT_HOST    = 5;
+  localparam int RESUME_MAX     = 1200;
+  localparam int RESUME_ROW     = 7;
+  localparam int RESUME_ARRIVAL = 23;
+  localparam int RESUME_SPREAD  = 2;
+  localparam int RESUME_PASSES  = 5;
+
+  logic [32:0] script_words [0:5*SCRIPT_MAX];
+  logic [32:0] resume_words [0:RESUME_MAX];
+  int          resume_hits  [3][3];
+
+  // --------------------------------------------------------------------------
+  // Scripted runs
+  // --------------------------------------------------------------------------
+  // Each row of script.hex is one step that the model took: a START or a
+  // RESUME with the breakpoints of its payload, a LOAD, a host word, or a run
+  // with the samples sent so far, which ends at a halt or at a freeze on the
+  // next sample. After a run the result count and the status must be the
+  // model's, so the flags are judged at every halt and freeze.
+  task automatic run_script(input string what);
+    logic [15:0] status;
+    int          rows;
+    int          kind;
+    logic [31:0] word [4];
+    string       step;
+
+    for (int i = 0; i <= 5 * SCRIPT_MAX; i++) script_words[i] = MISSING;
+    $readmemh({case_folder(case_name), "script.hex"}, script_words);
+    rows = 0;
+    while (rows < SCRIPT_MAX && !script_words[5*rows][32]) rows++;
+    if (rows == 0 || script_words[5*rows-1][32] || !script_words[5*rows][32]) begin
+      fail($sformatf("%s/script.hex does not hold rows of five words", case_name));
+      $fatal(1, "case file incomplete");
+    end
+
+    for (int row = 0; row < rows; row++) begin
+      kind = int'(script_words[5*row][31:0]);
+      for (int i = 0; i < 4; i++) word[i] = script_words[5*row+1+i][31:0];
+      step = $sformatf("%s step %0d", what, row);
+      case (kind)
+        SCRIPT_START: begin
+          ring_write(REG_START_ADDR, word[0][15:0]);
+          ring_write(REG_BREAK0, word[1][15:0]);
+          ring_write(REG_BREAK1, word[2][15:0]);
+          start_program();
+        end
+        SCRIPT_RESUME: begin
+          ring_write(REG_BREAK0, word[0][15:0]);
+          ring_write(REG_BREAK1, word[1][15:0]);
+          ring_command(CMD_RESUME);
+        end
+        SCRIPT_LOAD: begin
+          ring_command(CMD_LOAD);
+          settle();
+        end
+        SCRIPT_HOST: begin
+          host_append(word[0]);
+          host_flush();
+          settle_from = ring_cycle;
+        end
+        SCRIPT_RUN: begin
+          sample_limit = int'(word[0]);
+          settle_from  = ring_cycle;
+          if (word[3][0]) begin
+            poll_halted(status, step);
+            core_cycles(100);
+          end else begin
+            wait_results(int'(word[1]), step);
+            core_cycles(100);
+            settle_from = ring_cycle;
+            settle();
+            ring_read(REG_STATUS, status);
+          end
+          check_equal({step, ": results"}, result_count, word[1]);
+          check_status(step, status, word[2][15:0]);
+        end
+        default: begin
+          fail($sformatf("%s: unknown step kind %0d", step, kind));
+          return;
+        end
+      endcase
+    end
+    check_equal({what, ": result words"}, result_count, result_total);
+    $display("%s: %0d steps of the model repeated", what, rows);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Readouts frozen across a restart
+  // --------------------------------------------------------------------------
+  // BREAK0 stops program A 4 to 0 cycles after a saturated readout of MAC0.
+  // After the restart A pops a sample in every word, and the status is read
+  // while A is frozen on each of the six words after cycle R: the flags must
+  // read clear until the readout loads at the end of R + 1 to R + 5.
+  task automatic eco_restart();
+    load_case("restart");
+    load_program();
+    sample_index = 0;
+    sample_limit = 0;
+    sample_gap   = 0;
+    arm_results();
+    run_script("restart");
+
+    // an ignored resume leaves the flags, which the core reset cleared
+    core_reset_pulse();
+    ring_command(CMD_RESUME);
+    expect_flags(ST_HALTED | ST_RESUME_IGNORED, "RESUME with no program started");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Workload across breakpoints, restarts and resumes
+  // --------------------------------------------------------------------------
+  // A loop on all four MACs stopped by BREAK0 in every pass and restarted, with
+  // a RESUME to the running core in four passes while it waits on a sample.
+  task automatic eco_flags_run();
+    load_case("flags_run");
+    load_program();
+    sample_index = 0;
+    sample_limit = 0;
+    sample_gap   = 0;
+    arm_results();
+    run_script("flags_run");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // RESUME to a running core against a load, a HALT opcode and a breakpoint
+  // --------------------------------------------------------------------------
+  // resume.hex gives for each variant its event cycle, the breakpoints of the
+  // START and of the RESUME, and for every cycle in which the RESUME may be
+  // taken the result count and status at up to three halts. The RESUME's
+  // breakpoints fall on the PC around the event, so the first halt tells in
+  // which cycle the RESUME was taken.
+  function automatic logic [31:0] resume_word(input int index);
+    return resume_words[index][31:0];
+  endfunction
+
+  function automatic int resume_variant(input int variant);
+    return 5 + variant * (5 + RESUME_ROW * int'(resume_word(3)));
+  endfunction
+
+  task automatic resume_try(input int variant, input int delay, input int lead);
+    logic [15:0] status;
+    int          base;
+    int          row;
+    int          cycle;
+    int          event_cycle;
+    int          total;
+    string       what;
+
+    base        = resume_variant(variant);
+    event_cycle = int'(resume_word(base));
+    total       = int'(resume_word(1));
+    result_total = total;
+    arm_results();
+    ring_write(REG_START_ADDR, case_start_addr);
+    ring_write(REG_BREAK0, resume_word(base + 1)[15:0]);
+    ring_write(REG_BREAK1, resume_word(base + 2)[15:0]);
+    start_program();
+    expect_flags(resume_word(4)[15:0], "resume program A waiting on its sample");
+    check_equal("resume program A: results ahead of its sample", result_count, resume_word(0));
+
+    ring_write(REG_BREAK0, resume_word(base + 3)[15:0]);
+    ring_write(REG_BREAK1, resume_word(base + 4)[15:0]);
+    core_cycles(lead);
+    fork
+      ring_command(CMD_RESUME);
+      begin
+        core_cycles(delay);
+        sample_limit = sample_index + 1;
+      end
+    join
+
+    row = -1;
+    for (int halt = 0; halt < 3; halt++) begin
+      poll_halted(status, "resume program A");
+      core_cycles(100);
+      if (halt == 0) begin
+        for (int i = 0; i < int'(resume_word(3)) && row < 0; i++)
+          if (resume_word(base + 5 + RESUME_ROW * i + 1) == result_count &&
+              resume_word(base + 5 + RESUME_ROW * i + 2) == 32'(status))
+            row = base + 5 + RESUME_ROW * i;
+        if (row < 0) begin
+          fail($sformatf("resume variant %0d, release %0d: no cycle of the RESUME gives %0d results and status %h",
+                         variant, delay, result_count, status));
+          return;
+        end
+        cycle = int'(signed'(resume_word(row)));
+        what  = $sformatf("RESUME in cycle %0d, event in cycle %0d", cycle, event_cycle);
+        $display("resume variant %0d, release %0d: %0d results, status %h, as a RESUME in cycle %0d",
+                 variant, delay, result_count, status, cycle);
+      end else begin
+        check_equal({what, $sformatf(": results at halt %0d", halt)}, result_count,
+                    resume_word(row + 1 + 2 * halt));
+        check_status($sformatf("%s, halt %0d", what, halt), status,
+                     resume_word(row + 2 + 2 * halt)[15:0]);
+      end
+      if (result_count >= total) break;
+      ring_write(REG_BREAK0, 16'h0000);
+      ring_write(REG_BREAK1, 16'h0000);
+      ring_command(CMD_RESUME);
+    end
+    check_equal({what, ": result words"}, result_count, total);
+    resume_hits[variant][cycle < event_cycle ? 0 : cycle == event_cycle ? 1 : 2]++;
+  endtask
+
+  function automatic int resume_missing(input logic report);
+    int missing;
+    missing = 0;
+    for (int variant = 0; variant < 3; variant++)
+      for (int side = 0; side < 3; side++)
+        if (resume_hits[variant][side] == 0) begin
+          missing++;
+          if (report)
+            fail($sformatf("resume variant %0d: no RESUME taken %s its event", variant,
+                           side == 0 ? "before" : side == 1 ? "in the cycle of" : "after"));
+        end
+    return missing;
+  endfunction
+
+  task automatic eco_resume();
+    int event_cycle;
+    load_case("resume");
+    for (int i = 0; i <= RESUME_MAX; i++) resume_words[i] = MISSING;
+    $readmemh({case_folder(case_name), "resume.hex"}, resume_words);
+    if (resume_word(2) != 3 || resume_words[resume_variant(3) - 1][32] ||
+        !resume_words[resume_variant(3)][32]) begin
+      fail("resume/resume.hex does not hold three variants");
+      $fatal(1, "case file incomplete");
+    end
+    foreach (resume_hits[variant, side]) resume_hits[variant][side] = 0;
+    load_program();
+    sample_index = 0;
+    sample_limit = 0;
+    sample_gap   = 0;
+
+    // The RESUME is taken about RESUME_ARRIVAL cycles after it is sent, give or
+    // take the ring's phase, so the release is swept around the event. Each try
+    // of a pass repeats the ring's phase of the pass before, so each pass sends
+    // the RESUME one core cycle later against the ring.
+    for (int pass = 0; pass < RESUME_PASSES; pass++) begin
+      for (int variant = 0; variant < 3; variant++) begin
+        event_cycle = int'(resume_word(resume_variant(variant)));
+        for (int offset = -RESUME_SPREAD; offset <= RESUME_SPREAD; offset++)
+          resume_try(variant, RESUME_ARRIVAL - event_cycle + offset, pass);
+      end
+      if (resume_missing(1'b0) == 0) break;
+    end
+    void'(resume_missing(1'b1));
+    for (int variant = 0; variant < 3; variant++)
+      $display("resume variant %0d: %0d before, %0d in, %0d after the event", variant,
+               resume_hits[variant][0], resume_hits[variant][1], resume_hits[variant][2]);
+  endtask
+
   task automatic test_saturation();
     string part;
     if (!$value$plusargs("part=%s", part)) part = "";
@@ -2117,7 +2386,11 @@
     if (part == "" || part == "sticky") eco_sticky();
     if (part == "" || part == "sweep")  eco_sweep();
     if (part == "" || part == "resets") eco_resets();
-    if (part != "" && part != "flags" && part != "sticky" && part != "sweep" && part != "resets")
+    if (part == "" || part == "resume") eco_resume();
+    if (part == "" || part == "restart") eco_restart();
+    if (part == "" || part == "flags_run") eco_flags_run();
+    if (part != "" && part != "flags" && part != "sticky" && part != "sweep" && part != "resets" &&
+        part != "resume" && part != "restart" && part != "flags_run")
       fail($sformatf("unknown part '%s'", part));
   endtask
 
