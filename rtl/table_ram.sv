// ============================================================================
// table_ram.sv : 256 x 64 lookup-table SRAM wrapper
// ============================================================================

module table_ram (
  input  logic        clk,

  // Table read
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,

  // Host write, one 32-bit half an index
  input  logic        host_write,
  input  logic [8:0]  host_index,
  input  logic [31:0] host_data
);

  logic        memory_enable;
  logic [7:0]  address;
  logic [63:0] write_mask;

  assign memory_enable = read_enable | host_write;
  assign address       = host_write ? host_index[8:1] : read_address;
  assign write_mask    = {{32{host_index[0]}}, {32{!host_index[0]}}};

  // The read enable stays low during host writes, so the output keeps the
  // last table word.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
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
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
