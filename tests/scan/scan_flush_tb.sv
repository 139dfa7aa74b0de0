// ============================================================================
// scan_flush_tb.sv : scan shift testbench for a layout netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam realtime SHIFT_PERIOD_NS = 40.0;
  localparam int      CYCLES_MAX      = 1 << 16;

  logic        shift_clk = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;
  logic        host_ready;
  logic        sample_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic [7:0]  stimulus [CYCLES_MAX];
  int          cycles;
  string       stimulus_file;
  string       response_file;
  int          response;

  // Shift mode with both resets released
  ranohira_dsp dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .host_valid     (1'b0),
    .host_data      (32'd0),
    .host_ready     (host_ready),
    .sample_valid   (1'b0),
    .sample_data    (32'd0),
    .sample_ready   (sample_ready),
    .result_ready   (1'b0),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2) shift_clk = !shift_clk;

  // One line of scan_out a cycle, read at the falling edge before scan_in
  // takes the next bit of the stimulus
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > CYCLES_MAX)
      $fatal(1, "scan_flush_tb: +cycles=N is missing or out of range");
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "scan_flush_tb: +stimulus=FILE is missing");
    if (!$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_flush_tb: +response=FILE is missing");

    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan_flush_tb: cannot write %s", response_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[cycle];
    end

    $fclose(response);
    $display("scan_flush_tb: %0d shift cycles done", cycles);
    $finish;
  end

endmodule
