// ============================================================================
// sample_fifo_word.sv : sample FIFO against a copy with a register unreset
// ============================================================================

module sample_fifo_word (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_valid,
  input logic [31:0] sample_data,
  input logic        pop_request
);

  logic        reference_ready;
  logic [31:0] reference_head;
  logic        reference_empty;
  logic        unreset_ready;
  logic [31:0] unreset_head;
  logic        unreset_empty;
  logic        reference_pop;
  logic        unreset_pop;

  // The core pops only a FIFO that is not empty, since run control freezes a
  // CW that pops an empty one, so each copy's pop is gated by its own flag.
  assign reference_pop = pop_request & !reference_empty;
  assign unreset_pop   = pop_request & !unreset_empty;

  sample_fifo u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (reference_ready),
    .pop          (reference_pop),
    .head         (reference_head),
    .empty        (reference_empty)
  );

  sample_fifo_unreset u_unreset (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (unreset_ready),
    .pop          (unreset_pop),
    .head         (unreset_head),
    .empty        (unreset_empty)
  );

  // Both copies start in reset, and the unreset register starts unknown
  initial assume (!rst_n);

  // Ports equal at every step
  always @* begin
    assert (unreset_ready == reference_ready);
    assert (unreset_head == reference_head);
    assert (unreset_empty == reference_empty);
  end

endmodule
