// ============================================================================
// core_reset_window_tb.sv : ring commands written around a core reset
// ============================================================================

`timescale 1ns / 1ps

module core_reset_window_tb;

  // ==========================================================================
  // Timing and codes
  // ==========================================================================

  localparam realtime CORE_LOW_NS    = 4.166;
  localparam realtime CORE_HIGH_NS   = 4.167;
  localparam realtime CORE_PERIOD_NS = CORE_LOW_NS + CORE_HIGH_NS;
  localparam realtime CORE_START_NS  = 1.3;
  localparam realtime RING_HALF_NS   = 20.0;
  localparam realtime QUARTER_NS     = 10.0;
  localparam realtime CORE_GUARD_NS  = 0.5;
  localparam int      RESET_CYCLES   = 10;
  localparam int      SETTLE_CYCLES  = 40;
  localparam int      PHASES         = 16;
  localparam realtime PHASE_STEP_NS  = 2.5;

  localparam logic [7:0] WRITE_CONTROL = 8'h28;
  localparam logic [7:0] READ_STATUS   = 8'h21;
  localparam logic [7:0] DONE          = 8'h10;

  localparam logic [2:0] START  = 3'd1;
  localparam logic [2:0] HALT   = 3'd2;
  localparam logic [2:0] RESUME = 3'd3;
  localparam logic [2:0] LOAD   = 3'd4;

  localparam string      NAMES [5] = '{"", "START", "HALT", "RESUME", "LOAD"};

  localparam logic [15:0] CLEARED = 16'h0000;
  localparam logic [15:0] HALTED  = 16'h0001;
  localparam logic [15:0] IGNORED = 16'h0041;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic       core_clk      = 1'b0;
  logic       ring_clk      = 1'b0;
  logic       core_rst_n    = 1'b0;
  logic       ring_rst_n    = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'h00;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  ranohira_dsp dut (
    .core_clk, .core_rst_n, .ring_clk, .ring_rst_n,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .host_valid   (1'b0), .host_data   (32'h0), .host_ready   (),
    .sample_valid (1'b0), .sample_data (32'h0), .sample_ready (),
    .result_ready (1'b1), .result_data (),      .result_valid (),
    .scan_en      (1'b0), .scan_mode   (1'b0),  .scan_in      (8'h00), .scan_out ()
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime last_core_edge = 0.0;
  realtime last_ring_edge = 0.0;

  initial begin
    #CORE_START_NS;
    forever begin
      #CORE_LOW_NS core_clk = 1'b1;
      last_core_edge = $realtime;
      #CORE_HIGH_NS core_clk = 1'b0;
    end
  end

  initial forever begin
    #RING_HALF_NS ring_clk = 1'b1;
    last_ring_edge = $realtime;
    #RING_HALF_NS ring_clk = 1'b0;
  end

  int failures = 0;

  initial begin
    #2ms;
    $display("timeout after 2 ms");
    $display("BENCH FAIL %0d failures", failures + 1);
    $fatal(1);
  end

  // ==========================================================================
  // Checks and ring master
  // ==========================================================================

  task automatic fail(input string label, input string message);
    failures++;
    $display("  %s: %s", label, message);
  endtask

  function automatic string describe(input logic [15:0] status);
    case (status)
      HALTED:  return "dropped";
      IGNORED: return "acted";
      default: return $sformatf("STATUS 0x%04h", status);
    endcase
  endfunction

  // Bytes go out on the falling edge. Each entry of seen is {valid, data} of
  // ring_out one cycle after the byte in the same place.
  task automatic ring_transfer(input logic [7:0] bytes[$], output logic [8:0] seen[$]);
    seen = {};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      if (i > 0) seen.push_back({ring_out_valid, ring_out_data});
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(negedge ring_clk);
    seen.push_back({ring_out_valid, ring_out_data});
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic expect_served(input logic [8:0] header, input logic [7:0] sent, input string label);
    if (header !== {1'b1, sent | DONE})
      fail(label, $sformatf("header 0x%02h came back as valid %b, 0x%02h",
                            sent, header[8], header[7:0]));
  endtask

  // One CONTROL write per code, back to back
  task automatic write_control(input logic [2:0] codes[$], input string label);
    logic [7:0] bytes[$];
    logic [8:0] seen[$];
    foreach (codes[i]) bytes = {bytes, WRITE_CONTROL, {5'd0, codes[i]}, 8'h00};
    ring_transfer(bytes, seen);
    foreach (codes[i]) expect_served(seen[3 * i], WRITE_CONTROL, label);
  endtask

  task automatic read_status(output logic [15:0] status, input string label);
    logic [8:0] seen[$];
    ring_transfer('{READ_STATUS, 8'h00, 8'h00}, seen);
    expect_served(seen[0], READ_STATUS, label);
    if (!seen[1][8] || !seen[2][8])
      fail(label, "STATUS data bytes came back without ring_out_valid");
    status = {seen[2][7:0], seen[1][7:0]};
  endtask

  task automatic settle_status(output logic [15:0] status, input string label);
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    read_status(status, label);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic drive_reset(ref logic reset_n, input logic level);
    @(posedge ring_clk);
    #QUARTER_NS reset_n = level;
  endtask

  // Called just after a ring_clk edge. The release is pushed off a core_clk
  // edge, so that both synchronizers see a settled level.
  task automatic release_core_reset(input realtime phase, output realtime actual);
    #phase;
    while ($realtime - last_core_edge < CORE_GUARD_NS ||
           $realtime - last_core_edge > CORE_PERIOD_NS - CORE_GUARD_NS)
      #0.25;
    actual = $realtime - last_ring_edge;
    core_rst_n = 1'b1;
  endtask

  // Counted in ring_clk edges from the call: the header is taken at edge
  // write_after + 1, core_rst_n falls a quarter period after edge
  // assert_after and rises at the given phase after RESET_CYCLES more edges.
  task automatic reset_around(input logic [2:0] codes[$], input int write_after,
                              input int assert_after, input realtime phase,
                              input string label, output realtime actual);
    @(posedge ring_clk);
    fork
      begin
        repeat (write_after) @(posedge ring_clk);
        write_control(codes, label);
      end
      begin
        repeat (assert_after) @(posedge ring_clk);
        #QUARTER_NS core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        release_core_reset(phase, actual);
      end
    join
  endtask

  task automatic check_later(input string label);
    logic [15:0] later;
    write_control('{RESUME}, label);
    settle_status(later, label);
    if (later !== IGNORED)
      fail(label, $sformatf("later RESUME not acted on, %s", describe(later)));
  endtask

  task automatic finish_case(input string label, input int failures_before);
    logic [15:0] status;
    settle_status(status, label);
    if (status !== HALTED)
      fail(label, $sformatf("command not dropped, %s", describe(status)));
    else
      check_later(label);
    $display("%s: %s, STATUS 0x%04h", label,
             failures == failures_before ? "pass" : "FAIL", status);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [15:0] status;
  logic [8:0]  seen[$];
  realtime     phase;
  realtime     actual;
  realtime     earliest;
  realtime     latest;
  int          failures_before;
  string       label;
  string       line;
  bit          allowed;

  initial begin
    // Both domains out of reset
    repeat (4) @(posedge ring_clk);
    drive_reset(ring_rst_n, 1'b1);
    @(posedge ring_clk);
    release_core_reset(QUARTER_NS, actual);
    settle_status(status, "start");
    if (status !== HALTED)
      fail("start", $sformatf("STATUS 0x%04h after power-up, expected 0x%04h", status, HALTED));

    // Case 1: RESUME taken in ring_clk cycle k after the release
    for (int p = 0; p < PHASES; p++) begin
      phase           = PHASE_STEP_NS / 2 + p * PHASE_STEP_NS;
      failures_before = failures;
      line            = "";
      earliest        = 2 * RING_HALF_NS;
      latest          = 0.0;
      for (int k = 1; k <= 6; k++) begin
        label = $sformatf("case 1 phase %0.2f k %0d", phase, k);
        reset_around('{RESUME}, RESET_CYCLES + k - 3, 0, phase, label, actual);
        settle_status(status, label);
        if (actual < earliest) earliest = actual;
        if (actual > latest)   latest   = actual;

        if (k <= 2)      allowed = status === HALTED;
        else if (k == 3) allowed = status === HALTED || status === IGNORED;
        else             allowed = status === IGNORED;
        if (!allowed)
          fail(label, $sformatf("%s is outside the window rule", describe(status)));
        if (status === HALTED)
          check_later(label);
        line = {line, $sformatf("  k%0d %s", k, describe(status))};
      end
      $display("case 1 phase %5.2f ns (%5.2f to %5.2f)%s  %s", phase, earliest, latest, line,
               failures == failures_before ? "pass" : "FAIL");
    end

    // Case 2: early and late CONTROL write inside the core reset
    for (int code = START; code <= LOAD; code++) begin
      for (int late = 0; late < 2; late++) begin
        label           = $sformatf("case 2 %s %s", NAMES[code], late ? "late" : "early");
        failures_before = failures;
        reset_around('{code}, late ? RESET_CYCLES - 3 : 0, 0, QUARTER_NS, label, actual);
        finish_case(label, failures_before);
      end
    end

    // Case 3: LOAD in flight and RESUME waiting at the assertion
    label           = "case 3 LOAD in flight, RESUME waiting";
    failures_before = failures;
    reset_around('{LOAD, RESUME}, 0, 6, QUARTER_NS, label, actual);
    finish_case(label, failures_before);

    // Case 4: RESUME replaces a waiting command inside the reset
    label           = "case 4 LOAD waiting, RESUME in reset";
    failures_before = failures;
    reset_around('{HALT, LOAD, RESUME}, 0, 6, QUARTER_NS, label, actual);
    finish_case(label, failures_before);

    label           = "case 4 LOAD and RESUME in reset";
    failures_before = failures;
    reset_around('{LOAD, RESUME}, 0, 0, QUARTER_NS, label, actual);
    finish_case(label, failures_before);

    // Case 5: header before the assertion, third byte after
    for (int taken = 1; taken <= 2; taken++) begin
      label           = $sformatf("case 5 reset after byte %0d", taken);
      failures_before = failures;
      reset_around('{RESUME}, 0, taken, QUARTER_NS, label, actual);
      finish_case(label, failures_before);
    end

    // Case 6a: ring reset inside the core reset
    label           = "case 6 ring released first";
    failures_before = failures;
    drive_reset(core_rst_n, 1'b0);
    drive_reset(ring_rst_n, 1'b0);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    drive_reset(ring_rst_n, 1'b1);
    repeat (2) @(posedge ring_clk);
    read_status(status, label);
    if (status !== CLEARED)
      fail(label, $sformatf("STATUS 0x%04h in ring cycle 3 with the core in reset", status));
    write_control('{RESUME}, label);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    release_core_reset(QUARTER_NS, actual);
    finish_case(label, failures_before);

    // Case 6b: core released while the ring is still in reset
    label           = "case 6 core released first";
    failures_before = failures;
    drive_reset(core_rst_n, 1'b0);
    drive_reset(ring_rst_n, 1'b0);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    release_core_reset(QUARTER_NS, actual);
    ring_transfer('{WRITE_CONTROL, {5'd0, LOAD}, 8'h00}, seen);
    foreach (seen[i])
      if (seen[i][8] !== 1'b0)
        fail(label, "ring_out_valid high while the ring is in reset");
    repeat (RESET_CYCLES) @(posedge ring_clk);
    drive_reset(ring_rst_n, 1'b1);

    // Header in ring cycle 3, third byte in cycle 5
    repeat (2) @(posedge ring_clk);
    write_control('{RESUME}, label);
    settle_status(status, label);
    if (status !== IGNORED)
      fail(label, $sformatf("RESUME after the ring reset %s, expected acted", describe(status)));
    $display("%s: %s, STATUS 0x%04h", label,
             failures == failures_before ? "pass" : "FAIL", status);

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL %0d failures", failures);
    $fatal(1);
  end

endmodule
