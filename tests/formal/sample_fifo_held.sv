// ============================================================================
// sample_fifo_held.sv : frozen sample FIFO against the patched one
// ============================================================================

module sample_fifo_held (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_valid,
  input logic [31:0] sample_data,
  input logic        pop
);

  logic        frozen_ready;
  logic [31:0] frozen_head;
  logic        frozen_empty;
  logic        patched_ready;
  logic [31:0] patched_head;
  logic        patched_empty;

  // Scan enable is held low. With it high, the entry gates open and the
  // entries load the word register, which the two copies hold apart; in the
  // netlist those flip-flops then shift the scan chain instead.
  sample_fifo_frozen u_frozen (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (frozen_ready),
    .pop          (pop),
    .head         (frozen_head),
    .empty        (frozen_empty)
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
    assert (patched_ready == frozen_ready);
    assert (patched_head == frozen_head);
    assert (patched_empty == frozen_empty);
  end

endmodule
