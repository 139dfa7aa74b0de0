// ============================================================================
// alu_unit.sv : 32-bit ALU with its operand selects
// ============================================================================

module alu_unit
  import ranohira_pkg::*;
#(
  localparam int SELECT_WIDTH = 3,
  localparam int LINK_COUNT   = 2 ** SELECT_WIDTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     issue,
  input  logic [CW_ALU_STRIDE-1:0] field,
  input  logic [DATA_WIDTH-1:0]    a_sources [LINK_COUNT],
  input  logic [DATA_WIDTH-1:0]    b_sources [LINK_COUNT],
  output logic [DATA_WIDTH-1:0]    result
);

  localparam int MSB         = DATA_WIDTH - 1;
  localparam int SHIFT_WIDTH = $clog2(DATA_WIDTH);

  logic [SELECT_WIDTH-1:0] select_a;
  logic [SELECT_WIDTH-1:0] select_b;
  alu_op_t                 opcode;
  logic [DATA_WIDTH-1:0]   a;
  logic [DATA_WIDTH-1:0]   b;

  assign select_a = field[0 +: SELECT_WIDTH];
  assign select_b = field[SELECT_WIDTH +: SELECT_WIDTH];
  assign opcode   = alu_op_t'(field[2*SELECT_WIDTH +: $bits(alu_op_t)]);

  // --------------------------------------------------------------------------
  // Operand selects
  // --------------------------------------------------------------------------
  operand_select u_select_a (
    .select  (select_a),
    .sources (a_sources),
    .operand (a)
  );

  operand_select u_select_b (
    .select  (select_b),
    .sources (b_sources),
    .operand (b)
  );

  // --------------------------------------------------------------------------
  // Add and subtract
  // --------------------------------------------------------------------------
  logic                  subtract;
  logic [DATA_WIDTH-1:0] addend;
  logic [DATA_WIDTH-1:0] sum;
  logic                  carry;

  assign subtract     = opcode inside {ALU_SUB, ALU_SLT, ALU_SLTU, ALU_MIN, ALU_MAX};
  assign addend       = b ^ {DATA_WIDTH{subtract}};
  assign {carry, sum} = {1'b0, a} + {1'b0, addend} + (DATA_WIDTH + 1)'(subtract);

  // --------------------------------------------------------------------------
  // Compares
  // --------------------------------------------------------------------------
  logic less_signed;
  logic less_unsigned;
  logic equal;

  assign less_signed   = (a[MSB] == b[MSB]) ? sum[MSB] : a[MSB];
  assign less_unsigned = ~carry;
  assign equal         = (a == b);

  // --------------------------------------------------------------------------
  // Shifts
  // --------------------------------------------------------------------------
  // SLL runs through the right shifter on the bit-reversed operand, so one
  // shifter serves all three shifts.
  logic                  shift_left;
  logic                  shift_fill;
  logic [DATA_WIDTH-1:0] reversed_a;
  logic [DATA_WIDTH-1:0] shift_input;
  logic [DATA_WIDTH-1:0] shift_right_result;
  logic [DATA_WIDTH-1:0] shift_left_result;

  assign shift_left         = (opcode == ALU_SLL);
  assign shift_fill         = (opcode == ALU_SRA) & a[MSB];
  assign reversed_a         = {<<{a}};
  assign shift_input        = shift_left ? reversed_a : a;
  assign shift_right_result = DATA_WIDTH'($signed({shift_fill, shift_input}) >>> b[SHIFT_WIDTH-1:0]);
  assign shift_left_result  = {<<{shift_right_result}};

  // --------------------------------------------------------------------------
  // Result merge
  // --------------------------------------------------------------------------
  logic                  take_sum;
  logic                  take_and;
  logic                  take_or;
  logic                  take_xor;
  logic                  take_right;
  logic                  take_left;
  logic                  take_a;
  logic                  take_b;
  logic                  take_negated;
  logic                  compare;
  logic [DATA_WIDTH-1:0] negated;
  logic [DATA_WIDTH-1:0] next_result;

  assign take_sum     = opcode inside {ALU_ADD, ALU_SUB};
  assign take_and     = (opcode == ALU_AND);
  assign take_or      = (opcode == ALU_OR);
  assign take_xor     = (opcode == ALU_XOR);
  assign take_right   = opcode inside {ALU_SRL, ALU_SRA};
  assign take_left    = shift_left;

  // MIN, MAX, PASS and ABS share the a and b terms of the merge
  assign take_a       = (opcode == ALU_PASS)
                      | ((opcode == ALU_ABS) & ~a[MSB])
                      | ((opcode == ALU_MIN) & less_signed)
                      | ((opcode == ALU_MAX) & ~less_signed);
  assign take_b       = ((opcode == ALU_MIN) & ~less_signed)
                      | ((opcode == ALU_MAX) & less_signed);
  assign take_negated = (opcode == ALU_ABS) & a[MSB];
  assign negated      = -a;

  assign compare      = ((opcode == ALU_SLT) & less_signed)
                      | ((opcode == ALU_SLTU) & less_unsigned)
                      | ((opcode == ALU_EQ) & equal);

  assign next_result  = ({DATA_WIDTH{take_sum}} & sum)
                      | ({DATA_WIDTH{take_and}} & (a & b))
                      | ({DATA_WIDTH{take_or}} & (a | b))
                      | ({DATA_WIDTH{take_xor}} & (a ^ b))
                      | ({DATA_WIDTH{take_right}} & shift_right_result)
                      | ({DATA_WIDTH{take_left}} & shift_left_result)
                      | ({DATA_WIDTH{take_a}} & a)
                      | ({DATA_WIDTH{take_b}} & b)
                      | ({DATA_WIDTH{take_negated}} & negated)
                      | DATA_WIDTH'(compare);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (issue & (opcode != ALU_NOP)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= next_result;
    end
  end

endmodule
