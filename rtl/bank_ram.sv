// ============================================================================
// bank_ram.sv : 512 x 32 data bank SRAM wrapper
// ============================================================================

module bank_ram (
  input  logic        clk,

  // Load/store port
  input  logic        access_enable,
  input  logic        access_write,
  input  logic [8:0]  access_address,
  input  logic [31:0] store_data,
  output logic [31:0] read_data,

  // Host write
  input  logic        host_write,
  input  logic [8:0]  host_index,
  input  logic [31:0] host_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic [31:0] write_data;

  assign memory_enable = access_enable | host_write;
  assign write_enable  = host_write | (access_enable & access_write);
  assign read_enable   = access_enable & !access_write;
  assign address       = host_write ? host_index : access_address;
  assign write_data    = host_write ? host_data : store_data;

  // Host writes leave the read enable low, so LS capture sees the last load.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
