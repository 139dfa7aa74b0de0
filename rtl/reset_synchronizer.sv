// ============================================================================
// reset_synchronizer.sv : reset release synchronizer with scan bypass
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic released;

  // Asynchronous assert, release after two flops
  synchronizer u_synchronizer (
    .clk      (clk),
    .rst_n    (reset_in_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  // Scan mode takes the reset port directly
  assign reset_out_n = scan_mode ? reset_in_n : released;

endmodule
