// ============================================================================
// reset_xcheck_tb.sv : outputs defined after reset from an all-X start
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD_NS    = 8.333;
  localparam realtime RING_PERIOD_NS    = 40.0;
  localparam realtime RING_OFFSET_NS    = 13.7;
  localparam int      RESET_RING_CYCLES = 4;
  localparam int      REPORT_LIMIT      = 20;

  logic        core_clk       = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        core_rst_n     = 1'b1;
  logic        ring_rst_n     = 1'b1;
  logic        host_valid     = 1'b0;
  logic [31:0] host_data      = 32'h5a5a_c3c3;
  logic        host_ready;
  logic        sample_valid   = 1'b0;
  logic [31:0] sample_data    = 32'ha5a5_3c3c;
  logic        sample_ready;
  logic        result_ready   = 1'b0;
  logic        result_valid;
  logic [31:0] result_data;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_in_data   = 8'h96;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en        = 1'b0;
  logic        scan_mode      = 1'b0;
  logic [7:0]  scan_in        = 8'h00;
  logic [7:0]  scan_out;

  ranohira_dsp dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  bit checking   = 1'b0;
  bit core_reset = 1'b0;
  bit ring_reset = 1'b0;
  int failures   = 0;
  int core_samples;
  int ring_samples;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("XCHECK FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // A valid or ready output is low while its domain is in reset, and known
  // at every other sample
  function automatic void check_control(string name, logic value, bit in_reset);
    if (in_reset && value !== 1'b0)
      fail($sformatf("%s is %b in reset", name, value));
    else if ($isunknown(value))
      fail($sformatf("%s is %b", name, value));
  endfunction

  always @(negedge core_clk) if (checking) begin
    core_samples++;
    check_control("host_ready", host_ready, core_reset);
    check_control("sample_ready", sample_ready, core_reset);
    check_control("result_valid", result_valid, core_reset);
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
    if (result_valid === 1'b1 && $isunknown(result_data))
      fail($sformatf("result_data is %h while result_valid is high", result_data));
  end

  always @(negedge ring_clk) if (checking) begin
    ring_samples++;
    check_control("ring_out_valid", ring_out_valid, ring_reset);
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data is %h while ring_out_valid is high", ring_out_data));
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both resets fall after the start, so that asynchronous clears see an edge.
  // Checks begin once each clock has had an edge inside the reset.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 50;

    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset = 1'b1;
    ring_reset = 1'b1;
    repeat (2) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - 2) @(posedge ring_clk);

    #(RING_PERIOD_NS / 4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset = 1'b0;
    ring_reset = 1'b0;

    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    @(negedge core_clk);

    if (failures > 0)
      $error("XCHECK FAIL: %0d unknown or wrong values", failures);
    else
      $display("XCHECK PASS: %0d core and %0d ring samples, %0d ring cycles after reset",
               core_samples, ring_samples, cycles);
    $finish;
  end

endmodule
