// ============================================================================
// ranohira_pkg.sv : control word layout and encodings
// ============================================================================

package ranohira_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int MAC_COUNT       = 4;
  localparam int DATA_WIDTH      = 32;
  localparam int ACC_WIDTH       = 40;
  localparam int PC_WIDTH        = 9;
  localparam int BANK_ADDR_WIDTH = 9;
  localparam int TABLE_ADDR_WIDTH = 8;
  localparam int CW_WIDTH        = 128;

  // --------------------------------------------------------------------------
  // Compressed instruction
  // --------------------------------------------------------------------------
  localparam int IR_IMM_LSB     = 0;
  localparam int IR_INDEX_A_LSB = 32;
  localparam int IR_INDEX_B_LSB = 40;

  // --------------------------------------------------------------------------
  // Table A half of the control word, bits 63:0
  // --------------------------------------------------------------------------
  localparam int CW_MAC_LSB      = 0;    // MAC k at 9k: a select, b select, opcode
  localparam int CW_MAC_STRIDE   = 9;
  localparam int CW_RF_READ0_LSB = 36;
  localparam int CW_RF_READ1_LSB = 41;
  localparam int CW_RF_READ2_LSB = 46;
  localparam int CW_PC_SELECT_LSB = 51;

  // --------------------------------------------------------------------------
  // Table B half of the control word, bits 127:64
  // --------------------------------------------------------------------------
  localparam int CW_ALU_LSB       = 64;  // ALU k at 64 + 10k: a select, b select, opcode
  localparam int CW_ALU_STRIDE    = 10;
  localparam int CW_RF_READ3_LSB  = 84;
  localparam int CW_RF_WRITE0_LSB = 89;  // select, address, enable
  localparam int CW_RF_WRITE1_LSB = 98;
  localparam int CW_BANK0_ADDR_SELECT_LSB = 107;
  localparam int CW_BANK1_ADDR_SELECT_LSB = 110;
  localparam int CW_STORE_SELECT_LSB      = 113;
  localparam int CW_BANK0_OP_LSB  = 116;
  localparam int CW_BANK1_OP_LSB  = 118;
  localparam int CW_PC_OP_LSB     = 120;
  localparam int CW_RESULT_SELECT_LSB = 123;
  localparam int CW_PUSH_BIT      = 126;
  localparam int CW_POP_BIT       = 127;

  // --------------------------------------------------------------------------
  // Link sources
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    SRC_RF0  = 4'd0,
    SRC_RF1  = 4'd1,
    SRC_RF2  = 4'd2,
    SRC_RF3  = 4'd3,
    SRC_ALU0 = 4'd4,
    SRC_ALU1 = 4'd5,
    SRC_MAC0 = 4'd6,
    SRC_MAC1 = 4'd7,
    SRC_MAC2 = 4'd8,
    SRC_MAC3 = 4'd9,
    SRC_LS0  = 4'd10,
    SRC_LS1  = 4'd11,
    SRC_IMM  = 4'd12,
    SRC_SMP  = 4'd13
  } source_t;

  // --------------------------------------------------------------------------
  // ALU opcodes
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    ALU_NOP  = 4'd0,
    ALU_ADD  = 4'd1,
    ALU_SUB  = 4'd2,
    ALU_AND  = 4'd3,
    ALU_OR   = 4'd4,
    ALU_XOR  = 4'd5,
    ALU_SLL  = 4'd6,
    ALU_SRL  = 4'd7,
    ALU_SRA  = 4'd8,
    ALU_SLT  = 4'd9,
    ALU_SLTU = 4'd10,
    ALU_EQ   = 4'd11,
    ALU_MIN  = 4'd12,
    ALU_MAX  = 4'd13,
    ALU_PASS = 4'd14,
    ALU_ABS  = 4'd15
  } alu_op_t;

  // --------------------------------------------------------------------------
  // MAC opcodes
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    MAC_NOP   = 3'd0,
    MAC_MUL0  = 3'd1,
    MAC_MUL1  = 3'd2,
    MAC_ACC0  = 3'd3,
    MAC_ACC1  = 3'd4,
    MAC_DUAL8 = 3'd5,
    MAC_READ0 = 3'd6,
    MAC_READ1 = 3'd7
  } mac_op_t;

  // --------------------------------------------------------------------------
  // Load/store opcodes, one for each bank
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    LS_NONE     = 2'd0,
    LS_LOAD     = 2'd1,
    LS_STORE    = 2'd2,
    LS_RESERVED = 2'd3
  } ls_op_t;

  // --------------------------------------------------------------------------
  // PC opcodes
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PC_NEXT     = 3'd0,
    PC_JUMP     = 3'd1,
    PC_JUMP_REG = 3'd2,
    PC_BEQZ     = 3'd3,
    PC_BNEZ     = 3'd4,
    PC_BLTZ     = 3'd5,
    PC_BGEZ     = 3'd6,
    PC_HALT     = 3'd7
  } pc_op_t;

  // --------------------------------------------------------------------------
  // Host load header
  // --------------------------------------------------------------------------
  localparam int HOST_MEMORY_LSB = 29;
  localparam int HOST_INDEX_LSB  = 19;
  localparam int HOST_COUNT_LSB  = 8;

  typedef enum logic [2:0] {
    MEM_PROGRAM = 3'd0,
    MEM_TABLE_A = 3'd1,
    MEM_TABLE_B = 3'd2,
    MEM_BANK0   = 3'd3,
    MEM_BANK1   = 3'd4
  } host_memory_t;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  localparam logic [2:0] RING_NODE_ADDRESS = 3'd1;

  typedef enum logic [2:0] {
    RING_CONTROL    = 3'd0,
    RING_STATUS     = 3'd1,
    RING_START_ADDR = 3'd2,
    RING_BREAK0     = 3'd3,
    RING_BREAK1     = 3'd4
  } ring_register_t;

  typedef enum logic [2:0] {
    COMMAND_NONE   = 3'd0,
    COMMAND_START  = 3'd1,
    COMMAND_HALT   = 3'd2,
    COMMAND_RESUME = 3'd3,
    COMMAND_LOAD   = 3'd4
  } command_t;

  // Status word bits
  localparam int STATUS_HALTED          = 0;
  localparam int STATUS_STARTED         = 1;
  localparam int STATUS_STOP_HALT_OP    = 2;
  localparam int STATUS_STOP_BREAK0     = 3;
  localparam int STATUS_STOP_BREAK1     = 4;
  localparam int STATUS_STOP_RING       = 5;
  localparam int STATUS_RESUME_IGNORED  = 6;
  localparam int STATUS_REFUSED         = 7;
  localparam int STATUS_LOADER_OPEN     = 8;
  localparam int STATUS_LOADER_BUSY     = 9;

endpackage
