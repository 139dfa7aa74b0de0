// ============================================================================
// front_end.sv : PC, fetch and table stages, branches
// ============================================================================

module front_end
  import ranohira_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Run control
  input  logic                advance,
  input  logic                start_taken,
  input  logic [PC_WIDTH-1:0] start_address,
  input  logic                break0_enable,
  input  logic [PC_WIDTH-1:0] break0_address,
  input  logic                break1_enable,
  input  logic [PC_WIDTH-1:0] break1_address,
  output logic                halt_op,
  output logic                break0_hit,
  output logic                break1_hit,

  // Program SRAM
  output logic                program_read,
  output logic [PC_WIDTH-1:0] program_address,
  input  logic [47:0]         program_read_data,

  // Table SRAMs
  output logic                table_read,
  output logic [7:0]          table_a_address,
  output logic [7:0]          table_b_address,
  input  logic [63:0]         table_a_read_data,
  input  logic [63:0]         table_b_read_data,

  // Execute stage
  input  logic [31:0]         pc_operand,
  output logic                cw_valid,
  output logic [127:0]        cw,
  output logic [31:0]         imm,

  // Streams
  output logic                pop_request,
  output logic                push_request,
  output logic                sample_pop,
  output logic                result_push
);

  logic [PC_WIDTH-1:0]  pc;
  logic                 fetch_valid;
  logic                 ir_valid;
  logic                 table_valid;
  logic [47:0]          ir;
  logic [31:0]          table_imm;
  logic [63:0]          cw_a;
  logic [63:0]          cw_b;

  logic                 pc_load;
  logic [PC_WIDTH-1:0]  pc_step;
  logic [PC_WIDTH-1:0]  pc_next;
  pc_op_t               pc_op;
  logic                 operand_zero;
  logic                 operand_negative;
  logic                 branch_condition;
  logic                 branch_taken;
  logic [PC_WIDTH-1:0]  branch_target;

  logic                 pc_clk;
  logic                 ir_clk;
  logic                 table_clk;
  logic                 cw_a_clk;
  logic                 cw_b_clk;
  logic                 imm_clk;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // A start loads the PC and clears the valid bits while the rest holds.
  assign pc_load = advance | start_taken;

  clock_gate u_pc_gate (
    .clk         (clk),
    .enable      (pc_load),
    .test_enable (scan_en),
    .gated_clk   (pc_clk)
  );

  clock_gate u_ir_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  clock_gate u_cw_a_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (cw_a_clk)
  );

  clock_gate u_cw_b_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (cw_b_clk)
  );

  clock_gate u_imm_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (imm_clk)
  );

  // --------------------------------------------------------------------------
  // Branch resolution in EX
  // --------------------------------------------------------------------------
  assign pc_op            = pc_op_t'(cw[CW_PC_OP_LSB +: 3]);
  assign operand_zero     = (pc_operand == 32'd0);
  assign operand_negative = pc_operand[31];

  always_comb begin
    case (pc_op)
      PC_JUMP:     branch_condition = 1'b1;
      PC_JUMP_REG: branch_condition = 1'b1;
      PC_BEQZ:     branch_condition = operand_zero;
      PC_BNEZ:     branch_condition = !operand_zero;
      PC_BLTZ:     branch_condition = operand_negative;
      PC_BGEZ:     branch_condition = !operand_negative;
      default:     branch_condition = 1'b0;
    endcase
  end

  assign branch_taken  = cw_valid & branch_condition;
  assign branch_target = (pc_op == PC_JUMP_REG) ? pc_operand[PC_WIDTH-1:0] : imm[PC_WIDTH-1:0];
  assign pc_step       = branch_taken ? branch_target : pc + 1'b1;
  assign pc_next       = start_taken ? start_address : pc_step;

  // Breakpoints and HALT
  assign break0_hit = advance & break0_enable & (pc_step == break0_address);
  assign break1_hit = advance & break1_enable & (pc_step == break1_address);
  assign halt_op    = advance & cw_valid & (pc_op == PC_HALT);

  // --------------------------------------------------------------------------
  // F1: PC and valid bits
  // --------------------------------------------------------------------------
  always_ff @(posedge pc_clk or negedge rst_n) begin
    if (!rst_n) begin
      pc          <= '0;
      fetch_valid <= 1'b0;
      ir_valid    <= 1'b0;
      table_valid <= 1'b0;
      cw_valid    <= 1'b0;
    end else begin
      pc          <= pc_next;
      fetch_valid <= !start_taken;
      ir_valid    <= fetch_valid & !start_taken;
      table_valid <= ir_valid & !start_taken;
      cw_valid    <= table_valid & !start_taken;
    end
  end

  assign program_read    = advance;
  assign program_address = pc;

  // --------------------------------------------------------------------------
  // F2: IR straight from the program SRAM
  // --------------------------------------------------------------------------
  always_ff @(posedge ir_clk or negedge rst_n) begin
    if (!rst_n) begin
      ir <= '0;
    end else begin
      ir <= program_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // F3: table addresses and immediate
  // --------------------------------------------------------------------------
  assign table_read      = advance & ir_valid;
  assign table_a_address = ir[IR_INDEX_A_LSB +: TABLE_ADDR_WIDTH];
  assign table_b_address = ir[IR_INDEX_B_LSB +: TABLE_ADDR_WIDTH];

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_imm <= '0;
    end else begin
      table_imm <= ir[IR_IMM_LSB +: DATA_WIDTH];
    end
  end

  // --------------------------------------------------------------------------
  // F4: CW straight from the table SRAMs, and immediate
  // --------------------------------------------------------------------------
  always_ff @(posedge cw_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_a <= '0;
    end else begin
      cw_a <= table_a_read_data;
    end
  end

  always_ff @(posedge cw_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_b <= '0;
    end else begin
      cw_b <= table_b_read_data;
    end
  end

  assign cw = {cw_b, cw_a};

  always_ff @(posedge imm_clk or negedge rst_n) begin
    if (!rst_n) begin
      imm <= '0;
    end else begin
      imm <= table_imm;
    end
  end

  // --------------------------------------------------------------------------
  // Stream requests of the CW in EX
  // --------------------------------------------------------------------------
  assign pop_request  = cw_valid & cw[CW_POP_BIT];
  assign push_request = cw_valid & cw[CW_PUSH_BIT];
  assign sample_pop   = advance & pop_request;
  assign result_push  = advance & push_request;

endmodule
