// ============================================================================
// load_store_unit.sv : data bank ports and load registers
// ============================================================================

module load_store_unit
  import ranohira_pkg::*;
#(
  localparam int BANK_COUNT   = 2,
  localparam int SELECT_WIDTH = 3,
  localparam int LINK_COUNT   = 2 ** SELECT_WIDTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       issue,
  input  ls_op_t                     bank_op         [BANK_COUNT],
  input  logic [SELECT_WIDTH-1:0]    address_select  [BANK_COUNT],
  input  logic [SELECT_WIDTH-1:0]    store_select,
  input  logic [BANK_ADDR_WIDTH-1:0] address_sources [BANK_COUNT][LINK_COUNT],
  input  logic [DATA_WIDTH-1:0]      store_sources   [LINK_COUNT],
  input  logic [DATA_WIDTH-1:0]      read_data       [BANK_COUNT],
  output logic                       bank_enable     [BANK_COUNT],
  output logic                       bank_write      [BANK_COUNT],
  output logic [BANK_ADDR_WIDTH-1:0] bank_address    [BANK_COUNT],
  output logic [DATA_WIDTH-1:0]      store_data,
  output logic [DATA_WIDTH-1:0]      load_data       [BANK_COUNT]
);

  logic [BANK_COUNT-1:0] load_issued;
  logic [BANK_COUNT-1:0] load_pending;

  // --------------------------------------------------------------------------
  // Store data select
  // --------------------------------------------------------------------------
  operand_select u_select_store (
    .select  (store_select),
    .sources (store_sources),
    .operand (store_data)
  );

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    logic                  capture_clk;
    logic [DATA_WIDTH-1:0] value;

    operand_select #(
      .WIDTH (BANK_ADDR_WIDTH)
    ) u_select_address (
      .select  (address_select[bank]),
      .sources (address_sources[bank]),
      .operand (bank_address[bank])
    );

    assign bank_enable[bank] = issue & (bank_op[bank] inside {LS_LOAD, LS_STORE});
    assign bank_write[bank]  = (bank_op[bank] == LS_STORE);
    assign load_issued[bank] = issue & (bank_op[bank] == LS_LOAD);

    // Keep the SRAM output straight on the D pins, because the bank read
    // leaves well under a nanosecond for this path.
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (advance & load_pending[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= read_data[bank];
      end
    end

    assign load_data[bank] = value;
  end

  // --------------------------------------------------------------------------
  // Loads in flight
  // --------------------------------------------------------------------------
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= '0;
    end else begin
      load_pending <= load_issued;
    end
  end

endmodule
