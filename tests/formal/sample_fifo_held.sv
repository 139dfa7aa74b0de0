// ============================================================================
// sample_fifo_held.sv : sample FIFO against a copy without the word gate
// ============================================================================

module sample_fifo_held (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_valid,
  input logic [31:0] sample_data,
  input logic        pop
);

  logic        reference_ready;
  logic [31:0] reference_head;
  logic        reference_empty;
  logic        patched_ready;
  logic [31:0] patched_head;
  logic        patched_empty;

  // Scan enable is held low. With it high, the entry gates open and the
  // entries load the word register, which the two copies hold apart; in the
  // netlist those flip-flops then shift the scan chain instead.
  sample_fifo_reference u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (reference_ready),
    .pop          (pop),
    .head         (reference_head),
    .empty        (reference_empty)
  );

  sample_fifo_patched u_patched (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (patched_ready),
    .pop          (pop),
    .head         (patched_head),
    .empty        (patched_empty)
  );

  // Both copies start in reset
  initial assume (!rst_n);

  // Ports equal at every step
  always @* begin
    assert (patched_ready == reference_ready);
    assert (patched_head == reference_head);
    assert (patched_empty == reference_empty);
  end

endmodule
