// ============================================================================
// status_capture_check.sv : status copy captured once per transfer
// ============================================================================

// Compiled beside ranohira_dsp_tb, but not in sign-off's bench, which may not
// reach inside the design. In a flat netlist the bind finds no instance.
module status_capture_check (
  input logic clk,
  input logic rst_n,
  input logic armed,
  input logic request_sync,
  input logic capture
);

  logic in_transfer = 1'b0;
  int   captures    = 0;

  // A transfer lasts while the armed receiver sees its request high
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_transfer = 1'b0;
      captures    = 0;
    end else if (armed && request_sync) begin
      if (capture) captures++;
      if (capture && captures == 2)
        ranohira_dsp_tb.fail("status copy captured twice in one transfer");
      in_transfer = 1'b1;
    end else begin
      if (capture) ranohira_dsp_tb.fail("status copy captured with no request");
      if (in_transfer && captures == 0)
        ranohira_dsp_tb.fail("status transfer ended with no capture");
      in_transfer = 1'b0;
      captures    = 0;
    end
  end

endmodule

// The enable of the capture clock gate, against the synchronized request
bind status_receiver status_capture_check u_capture_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .armed        (armed),
  .request_sync (request_sync),
  .capture      (capture)
);
