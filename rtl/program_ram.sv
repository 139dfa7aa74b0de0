// ============================================================================
// program_ram.sv : 512 x 64 program SRAM wrapper
// ============================================================================

module program_ram (
  input  logic        clk,

  // Fetch
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,

  // Host write, one 32-bit half an index
  input  logic        host_write,
  input  logic [9:0]  host_index,
  input  logic [31:0] host_data
);

  logic        memory_enable;
  logic [8:0]  address;
  logic [63:0] write_mask;

  assign memory_enable = read_enable | host_write;
  assign address       = host_write ? host_index[9:1] : read_address;
  assign write_mask    = {{32{host_index[0]}}, {32{!host_index[0]}}};

  // The read enable stays low during host writes, so the output keeps the
  // last fetched word.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (host_write),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       ({host_data, host_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
