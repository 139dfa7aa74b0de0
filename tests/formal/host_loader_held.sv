// ============================================================================
// host_loader_held.sv : frozen host loader against the patched one
// ============================================================================

module host_loader_held (
  input logic        clk,
  input logic        rst_n,
  input logic        host_valid,
  input logic [31:0] host_data,
  input logic        halted_next,
  input logic        load_command
);

  logic        frozen_ready;
  logic        frozen_open;
  logic        frozen_busy;
  logic [4:0]  frozen_write;
  logic [9:0]  frozen_index;
  logic [31:0] frozen_data;
  logic        patched_ready;
  logic        patched_open;
  logic        patched_busy;
  logic [4:0]  patched_write;
  logic [9:0]  patched_index;
  logic [31:0] patched_data;

  // Scan enable is held low, as in the sample FIFO's proof
  host_loader_frozen u_frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_ready    (frozen_ready),
    .halted_next   (halted_next),
    .load_command  (load_command),
    .loader_open   (frozen_open),
    .loader_busy   (frozen_busy),
    .write_program (frozen_write[0]),
    .write_table_a (frozen_write[1]),
    .write_table_b (frozen_write[2]),
    .write_bank0   (frozen_write[3]),
    .write_bank1   (frozen_write[4]),
    .write_index   (frozen_index),
    .write_data    (frozen_data)
  );

  host_loader_patched u_patched (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_ready    (patched_ready),
    .halted_next   (halted_next),
    .load_command  (load_command),
    .loader_open   (patched_open),
    .loader_busy   (patched_busy),
    .write_program (patched_write[0]),
    .write_table_a (patched_write[1]),
    .write_table_b (patched_write[2]),
    .write_bank0   (patched_write[3]),
    .write_bank1   (patched_write[4]),
    .write_index   (patched_index),
    .write_data    (patched_data)
  );

  // Both copies start in reset
  initial assume (!rst_n);

  // The SRAMs take write_data only under a write strobe, so it must be equal
  // then; every other port at every step
  always @* begin
    assert (patched_ready == frozen_ready);
    assert (patched_open == frozen_open);
    assert (patched_busy == frozen_busy);
    assert (patched_write == frozen_write);
    assert (patched_index == frozen_index);
    assert (!(|frozen_write) || patched_data == frozen_data);
  end

endmodule
