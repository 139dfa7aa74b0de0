// ============================================================================
// command_receiver.sv : core-side command capture and acknowledge
// ============================================================================

module command_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Crossing from ring_clk
  input  logic        request,
  input  logic [31:0] payload,
  output logic        acknowledge,

  // Received command
  output logic        command_valid,
  output logic [2:0]  command_code,
  output logic [8:0]  start_address,
  output logic        break0_enable,
  output logic [8:0]  break0_address,
  output logic        break1_enable,
  output logic [8:0]  break1_address
);

  logic request_sync;
  logic arming;
  logic armed;
  logic acting;
  logic capture;
  logic capture_clk;

  synchronizer u_request_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // --------------------------------------------------------------------------
  // Arming and acknowledge
  // --------------------------------------------------------------------------
  // The synchronizer output first counts in the cycle the receiver arms. A
  // request seen in that cycle was sent before the core reset ended, so it is
  // acknowledged there and never captured.
  assign capture = acting & request_sync & !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arming        <= 1'b0;
      armed         <= 1'b0;
      acting        <= 1'b0;
      acknowledge   <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      arming        <= 1'b1;
      armed         <= arming;
      acting        <= armed;
      acknowledge   <= armed & request_sync;
      command_valid <= capture;
    end
  end

  // --------------------------------------------------------------------------
  // Payload capture, which also loads the breakpoints
  // --------------------------------------------------------------------------
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_code   <= '0;
      start_address  <= '0;
      break0_enable  <= 1'b0;
      break0_address <= '0;
      break1_enable  <= 1'b0;
      break1_address <= '0;
    end else begin
      {command_code,
       start_address,
       break0_enable, break0_address,
       break1_enable, break1_address} <= payload;
    end
  end

endmodule
