// ============================================================================
// command_sender.sv : ring-side command request and waiting command
// ============================================================================

module command_sender
  import ranohira_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // New command from a CONTROL write
  input  logic        command_valid,
  input  logic [2:0]  command_code,

  // Ring registers, sampled when the command is sent
  input  logic [8:0]  start_address,
  input  logic        break0_enable,
  input  logic [8:0]  break0_address,
  input  logic        break1_enable,
  input  logic [8:0]  break1_address,

  // Crossing to core_clk
  output logic        request,
  output logic [31:0] payload,
  input  logic        acknowledge
);

  logic [2:0] waiting_code;
  logic       acknowledge_sync;
  logic       arming;
  logic       armed;
  logic       launch;
  logic       payload_clk;

  synchronizer u_acknowledge_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Arming
  // --------------------------------------------------------------------------
  // Launch only two cycles after reset, once the acknowledge synchronizer
  // shows the receiver's level, so that the payload never changes while the
  // receiver may still see an earlier request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arming <= 1'b0;
      armed  <= 1'b0;
    end else begin
      arming <= 1'b1;
      armed  <= arming;
    end
  end

  // --------------------------------------------------------------------------
  // Four-phase request
  // --------------------------------------------------------------------------
  assign launch = armed & !request & !acknowledge_sync & (waiting_code != COMMAND_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      waiting_code <= COMMAND_NONE;
    end else begin
      request      <= launch | (request & !acknowledge_sync);
      waiting_code <= command_valid ? command_code
                    : launch        ? COMMAND_NONE
                    :                 waiting_code;
    end
  end

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------
  // The payload has no reset, so a command that the core has already sampled
  // still completes with its own payload through a ring reset. It only loads
  // while the request and the synchronized acknowledge are both low.
  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {waiting_code,
                start_address,
                break0_enable, break0_address,
                break1_enable, break1_address};
  end

endmodule
