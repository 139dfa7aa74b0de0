// ============================================================================
// status_receiver.sv : ring-side status copy and acknowledge
// ============================================================================

module status_receiver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Crossing from core_clk
  input  logic       request,
  input  logic [9:0] payload,
  output logic       acknowledge,

  output logic [9:0] status
);

  logic request_sync;
  logic arming;
  logic armed;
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
  // A request already high at arming is taken, since the payload always holds
  // the current status.
  assign capture = armed & request_sync & !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arming      <= 1'b0;
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      arming      <= 1'b1;
      armed       <= arming;
      acknowledge <= armed & request_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Status copy
  // --------------------------------------------------------------------------
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= payload;
    end
  end

endmodule
