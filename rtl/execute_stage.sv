// ============================================================================
// execute_stage.sv : execute stage units and link table
// ============================================================================

module execute_stage
  import ranohira_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         cw_valid,
  input  logic [127:0] cw,
  input  logic [31:0]  imm,
  input  logic [31:0]  sample_head,
  output logic         bank0_enable,
  output logic         bank0_write,
  output logic [8:0]   bank0_address,
  output logic         bank1_enable,
  output logic         bank1_write,
  output logic [8:0]   bank1_address,
  output logic [31:0]  store_data,
  input  logic [31:0]  bank0_read_data,
  input  logic [31:0]  bank1_read_data,
  output logic [31:0]  pc_operand,
  output logic [31:0]  result_operand
);

  localparam int SELECT_WIDTH     = 3;
  localparam int LINK_COUNT       = 2 ** SELECT_WIDTH;
  localparam int SOURCE_COUNT     = int'(SRC_SMP) + 1;
  localparam int ALU_COUNT        = 2;
  localparam int BANK_COUNT       = 2;
  localparam int READ_PORTS       = 4;
  localparam int WRITE_PORTS      = 2;
  localparam int RF_ADDRESS_WIDTH = CW_RF_READ1_LSB - CW_RF_READ0_LSB;
  localparam int RF_WRITE_WIDTH   = CW_RF_WRITE1_LSB - CW_RF_WRITE0_LSB;
  localparam int OPERAND_WIDTH    = DATA_WIDTH / 2;
  localparam int SHIFT_WIDTH      = 6;

  // --------------------------------------------------------------------------
  // Link table, select codes 0 to 7
  // --------------------------------------------------------------------------
  localparam source_t ALU_A_LINKS [ALU_COUNT][LINK_COUNT] = '{
    '{SRC_RF0,  SRC_ALU0, SRC_ALU1, SRC_MAC0, SRC_MAC1, SRC_LS0,  SRC_IMM,  SRC_SMP},
    '{SRC_RF2,  SRC_ALU0, SRC_ALU1, SRC_MAC2, SRC_MAC3, SRC_LS1,  SRC_IMM,  SRC_SMP}
  };

  localparam source_t ALU_B_LINKS [ALU_COUNT][LINK_COUNT] = '{
    '{SRC_RF1,  SRC_ALU0, SRC_ALU1, SRC_MAC2, SRC_MAC3, SRC_LS1,  SRC_IMM,  SRC_RF2},
    '{SRC_RF3,  SRC_ALU0, SRC_ALU1, SRC_MAC0, SRC_MAC1, SRC_LS0,  SRC_IMM,  SRC_RF1}
  };

  localparam source_t MAC_A_LINKS [MAC_COUNT][LINK_COUNT] = '{
    '{SRC_RF0,  SRC_RF1,  SRC_LS0,  SRC_LS1,  SRC_SMP,  SRC_ALU0, SRC_ALU1, SRC_IMM},
    '{SRC_RF1,  SRC_RF2,  SRC_LS0,  SRC_LS1,  SRC_SMP,  SRC_ALU0, SRC_ALU1, SRC_IMM},
    '{SRC_RF2,  SRC_RF3,  SRC_LS0,  SRC_LS1,  SRC_SMP,  SRC_ALU0, SRC_ALU1, SRC_IMM},
    '{SRC_RF3,  SRC_RF0,  SRC_LS0,  SRC_LS1,  SRC_SMP,  SRC_ALU0, SRC_ALU1, SRC_IMM}
  };

  localparam source_t MAC_B_LINKS [LINK_COUNT] =
    '{SRC_RF0,  SRC_RF1,  SRC_RF2,  SRC_RF3,  SRC_LS0,  SRC_LS1,  SRC_ALU1, SRC_IMM};

  localparam source_t RF_WRITE_LINKS [WRITE_PORTS][LINK_COUNT] = '{
    '{SRC_ALU0, SRC_ALU1, SRC_MAC0, SRC_MAC1, SRC_LS0,  SRC_LS1,  SRC_SMP,  SRC_IMM},
    '{SRC_ALU1, SRC_ALU0, SRC_MAC2, SRC_MAC3, SRC_LS1,  SRC_LS0,  SRC_SMP,  SRC_IMM}
  };

  localparam source_t BANK_ADDRESS_LINKS [BANK_COUNT][LINK_COUNT] = '{
    '{SRC_ALU0, SRC_ALU1, SRC_RF0,  SRC_RF1,  SRC_RF2,  SRC_RF3,  SRC_IMM,  SRC_LS0},
    '{SRC_ALU1, SRC_ALU0, SRC_RF0,  SRC_RF1,  SRC_RF2,  SRC_RF3,  SRC_IMM,  SRC_LS1}
  };

  localparam source_t STORE_LINKS [LINK_COUNT] =
    '{SRC_ALU0, SRC_ALU1, SRC_MAC0, SRC_MAC1, SRC_MAC2, SRC_MAC3, SRC_SMP,  SRC_RF0};

  localparam source_t PC_LINKS [LINK_COUNT] =
    '{SRC_ALU0, SRC_ALU1, SRC_RF0,  SRC_RF1,  SRC_RF2,  SRC_RF3,  SRC_LS0,  SRC_SMP};

  localparam source_t RESULT_LINKS [LINK_COUNT] =
    '{SRC_MAC0, SRC_MAC1, SRC_MAC2, SRC_MAC3, SRC_ALU0, SRC_ALU1, SRC_LS0,  SRC_SMP};

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------
  logic                  issue;
  logic [DATA_WIDTH-1:0] rf_read    [READ_PORTS];
  logic [DATA_WIDTH-1:0] alu_result [ALU_COUNT];
  logic [DATA_WIDTH-1:0] mac_result [MAC_COUNT];
  logic [DATA_WIDTH-1:0] load_data  [BANK_COUNT];
  logic [DATA_WIDTH-1:0] source     [SOURCE_COUNT];

  assign issue = advance & cw_valid;

  assign source[SRC_RF0]  = rf_read[0];
  assign source[SRC_RF1]  = rf_read[1];
  assign source[SRC_RF2]  = rf_read[2];
  assign source[SRC_RF3]  = rf_read[3];
  assign source[SRC_ALU0] = alu_result[0];
  assign source[SRC_ALU1] = alu_result[1];
  assign source[SRC_MAC0] = mac_result[0];
  assign source[SRC_MAC1] = mac_result[1];
  assign source[SRC_MAC2] = mac_result[2];
  assign source[SRC_MAC3] = mac_result[3];
  assign source[SRC_LS0]  = load_data[0];
  assign source[SRC_LS1]  = load_data[1];
  assign source[SRC_IMM]  = imm;
  assign source[SRC_SMP]  = sample_head;

  // --------------------------------------------------------------------------
  // Select inputs by destination
  // --------------------------------------------------------------------------
  logic [DATA_WIDTH-1:0]      alu_a_sources        [ALU_COUNT][LINK_COUNT];
  logic [DATA_WIDTH-1:0]      alu_b_sources        [ALU_COUNT][LINK_COUNT];
  logic [OPERAND_WIDTH-1:0]   mac_a_sources        [MAC_COUNT][LINK_COUNT];
  logic [OPERAND_WIDTH-1:0]   mac_b_sources        [LINK_COUNT];
  logic [DATA_WIDTH-1:0]      rf_write_sources     [WRITE_PORTS][LINK_COUNT];
  logic [BANK_ADDR_WIDTH-1:0] bank_address_sources [BANK_COUNT][LINK_COUNT];
  logic [DATA_WIDTH-1:0]      store_sources        [LINK_COUNT];
  logic [DATA_WIDTH-1:0]      pc_sources           [LINK_COUNT];
  logic [DATA_WIDTH-1:0]      result_sources       [LINK_COUNT];

  for (genvar code = 0; code < LINK_COUNT; code++) begin : g_link
    for (genvar unit = 0; unit < ALU_COUNT; unit++) begin : g_alu
      assign alu_a_sources[unit][code] = source[ALU_A_LINKS[unit][code]];
      assign alu_b_sources[unit][code] = source[ALU_B_LINKS[unit][code]];
    end

    for (genvar unit = 0; unit < MAC_COUNT; unit++) begin : g_mac
      assign mac_a_sources[unit][code] = source[MAC_A_LINKS[unit][code]][OPERAND_WIDTH-1:0];
    end

    for (genvar port = 0; port < WRITE_PORTS; port++) begin : g_rf_write
      assign rf_write_sources[port][code] = source[RF_WRITE_LINKS[port][code]];
    end

    for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
      assign bank_address_sources[bank][code] = source[BANK_ADDRESS_LINKS[bank][code]][BANK_ADDR_WIDTH-1:0];
    end

    assign mac_b_sources[code]  = source[MAC_B_LINKS[code]][OPERAND_WIDTH-1:0];
    assign store_sources[code]  = source[STORE_LINKS[code]];
    assign pc_sources[code]     = source[PC_LINKS[code]];
    assign result_sources[code] = source[RESULT_LINKS[code]];
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  // An invalid CW reads entry 0 on every port, exactly as the all-zero no-op
  // CW does.
  logic [RF_ADDRESS_WIDTH-1:0] read_address [READ_PORTS];
  logic [RF_WRITE_WIDTH-1:0]   write_field  [WRITE_PORTS];

  assign read_address[0] = cw_valid ? cw[CW_RF_READ0_LSB +: RF_ADDRESS_WIDTH] : '0;
  assign read_address[1] = cw_valid ? cw[CW_RF_READ1_LSB +: RF_ADDRESS_WIDTH] : '0;
  assign read_address[2] = cw_valid ? cw[CW_RF_READ2_LSB +: RF_ADDRESS_WIDTH] : '0;
  assign read_address[3] = cw_valid ? cw[CW_RF_READ3_LSB +: RF_ADDRESS_WIDTH] : '0;
  assign write_field[0]  = cw[CW_RF_WRITE0_LSB +: RF_WRITE_WIDTH];
  assign write_field[1]  = cw[CW_RF_WRITE1_LSB +: RF_WRITE_WIDTH];

  register_file u_register_file (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .issue         (issue),
    .read_address  (read_address),
    .write_field   (write_field),
    .write_sources (rf_write_sources),
    .read_data     (rf_read)
  );

  // --------------------------------------------------------------------------
  // ALUs
  // --------------------------------------------------------------------------
  alu_unit u_alu_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (issue),
    .field     (cw[CW_ALU_LSB +: CW_ALU_STRIDE]),
    .a_sources (alu_a_sources[0]),
    .b_sources (alu_b_sources[0]),
    .result    (alu_result[0])
  );

  alu_unit u_alu_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (issue),
    .field     (cw[CW_ALU_LSB + CW_ALU_STRIDE +: CW_ALU_STRIDE]),
    .a_sources (alu_a_sources[1]),
    .b_sources (alu_b_sources[1]),
    .result    (alu_result[1])
  );

  // --------------------------------------------------------------------------
  // MACs
  // --------------------------------------------------------------------------
  mac_unit u_mac_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .issue     (issue),
    .field     (cw[CW_MAC_LSB +: CW_MAC_STRIDE]),
    .shift     (imm[SHIFT_WIDTH-1:0]),
    .a_sources (mac_a_sources[0]),
    .b_sources (mac_b_sources),
    .result    (mac_result[0])
  );

  mac_unit u_mac_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .issue     (issue),
    .field     (cw[CW_MAC_LSB + CW_MAC_STRIDE +: CW_MAC_STRIDE]),
    .shift     (imm[SHIFT_WIDTH-1:0]),
    .a_sources (mac_a_sources[1]),
    .b_sources (mac_b_sources),
    .result    (mac_result[1])
  );

  mac_unit u_mac_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .issue     (issue),
    .field     (cw[CW_MAC_LSB + 2*CW_MAC_STRIDE +: CW_MAC_STRIDE]),
    .shift     (imm[SHIFT_WIDTH-1:0]),
    .a_sources (mac_a_sources[2]),
    .b_sources (mac_b_sources),
    .result    (mac_result[2])
  );

  mac_unit u_mac_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .issue     (issue),
    .field     (cw[CW_MAC_LSB + 3*CW_MAC_STRIDE +: CW_MAC_STRIDE]),
    .shift     (imm[SHIFT_WIDTH-1:0]),
    .a_sources (mac_a_sources[3]),
    .b_sources (mac_b_sources),
    .result    (mac_result[3])
  );

  // --------------------------------------------------------------------------
  // Load/store
  // --------------------------------------------------------------------------
  ls_op_t                     bank_op        [BANK_COUNT];
  logic [SELECT_WIDTH-1:0]    address_select [BANK_COUNT];
  logic [DATA_WIDTH-1:0]      read_data      [BANK_COUNT];
  logic                       bank_enable    [BANK_COUNT];
  logic                       bank_write     [BANK_COUNT];
  logic [BANK_ADDR_WIDTH-1:0] bank_address   [BANK_COUNT];

  assign bank_op[0]        = ls_op_t'(cw[CW_BANK0_OP_LSB +: $bits(ls_op_t)]);
  assign bank_op[1]        = ls_op_t'(cw[CW_BANK1_OP_LSB +: $bits(ls_op_t)]);
  assign address_select[0] = cw[CW_BANK0_ADDR_SELECT_LSB +: SELECT_WIDTH];
  assign address_select[1] = cw[CW_BANK1_ADDR_SELECT_LSB +: SELECT_WIDTH];
  assign read_data[0]      = bank0_read_data;
  assign read_data[1]      = bank1_read_data;

  load_store_unit u_load_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .issue           (issue),
    .bank_op         (bank_op),
    .address_select  (address_select),
    .store_select    (cw[CW_STORE_SELECT_LSB +: SELECT_WIDTH]),
    .address_sources (bank_address_sources),
    .store_sources   (store_sources),
    .read_data       (read_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .store_data      (store_data),
    .load_data       (load_data)
  );

  assign bank0_enable  = bank_enable[0];
  assign bank0_write   = bank_write[0];
  assign bank0_address = bank_address[0];
  assign bank1_enable  = bank_enable[1];
  assign bank1_write   = bank_write[1];
  assign bank1_address = bank_address[1];

  // --------------------------------------------------------------------------
  // PC operand and result data
  // --------------------------------------------------------------------------
  operand_select u_select_pc (
    .select  (cw[CW_PC_SELECT_LSB +: SELECT_WIDTH]),
    .sources (pc_sources),
    .operand (pc_operand)
  );

  operand_select u_select_result (
    .select  (cw[CW_RESULT_SELECT_LSB +: SELECT_WIDTH]),
    .sources (result_sources),
    .operand (result_operand)
  );

  // --------------------------------------------------------------------------
  // Fields used outside execute
  // --------------------------------------------------------------------------
  logic unused_fields;

  assign unused_fields = ^{cw[CW_POP_BIT],
                           cw[CW_PUSH_BIT],
                           cw[CW_PC_OP_LSB +: $bits(pc_op_t)],
                           cw[CW_WIDTH/2-1 : CW_PC_SELECT_LSB + SELECT_WIDTH]};

endmodule
