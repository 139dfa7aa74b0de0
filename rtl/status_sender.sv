// ============================================================================
// status_sender.sv : core-side status word request, repeated continuously
// ============================================================================

module status_sender (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [9:0] status,

  // Crossing to ring_clk
  output logic       request,
  output logic [9:0] payload,
  input  logic       acknowledge
);

  logic acknowledge_sync;
  logic arming;
  logic armed;
  logic launch;
  logic payload_clk;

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
  assign launch = armed & !request & !acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= launch | (request & !acknowledge_sync);
    end
  end

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------
  // No reset, like the command payload. It only loads while the request and
  // the synchronized acknowledge are both low.
  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= status;
  end

endmodule
