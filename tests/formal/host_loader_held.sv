// ============================================================================
// host_loader_held.sv : host loader against a copy without the word gate
// ============================================================================

import ranohira_pkg::*;

module host_loader_held (
  input logic        clk,
  input logic        rst_n,
  input logic        host_valid,
  input logic [31:0] host_data,
  input logic        halted_next,
  input logic        load_command
);

  // One index for each 32-bit half of a program word
  localparam int INDEX_WIDTH = PC_WIDTH + 1;

  logic                   reference_ready;
  logic                   reference_open;
  logic                   reference_busy;
  logic [4:0]             reference_write;
  logic [INDEX_WIDTH-1:0] reference_index;
  logic [31:0]            reference_data;
  logic                   patched_ready;
  logic                   patched_open;
  logic                   patched_busy;
  logic [4:0]             patched_write;
  logic [INDEX_WIDTH-1:0] patched_index;
  logic [31:0]            patched_data;

  // Scan enable is held low, as in the sample FIFO's proof
  host_loader_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_ready    (reference_ready),
    .halted_next   (halted_next),
    .load_command  (load_command),
    .loader_open   (reference_open),
    .loader_busy   (reference_busy),
    .write_program (reference_write[0]),
    .write_table_a (reference_write[1]),
    .write_table_b (reference_write[2]),
    .write_bank0   (reference_write[3]),
    .write_bank1   (reference_write[4]),
    .write_index   (reference_index),
    .write_data    (reference_data)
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
    assert (patched_ready == reference_ready);
    assert (patched_open == reference_open);
    assert (patched_busy == reference_busy);
    assert (patched_write == reference_write);
    assert (patched_index == reference_index);
    assert (!(|reference_write) || patched_data == reference_data);
  end

endmodule
