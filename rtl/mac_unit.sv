// ============================================================================
// mac_unit.sv : twin-precision multiply-accumulate unit
// ============================================================================

module mac_unit
  import ranohira_pkg::*;
#(
  localparam int SELECT_WIDTH  = 3,
  localparam int LINK_COUNT    = 2 ** SELECT_WIDTH,
  localparam int OPERAND_WIDTH = DATA_WIDTH / 2,
  localparam int SHIFT_WIDTH   = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     advance,
  input  logic                     issue,
  input  logic [CW_MAC_STRIDE-1:0] field,
  input  logic [SHIFT_WIDTH-1:0]   shift,
  input  logic [OPERAND_WIDTH-1:0] a_sources [LINK_COUNT],
  input  logic [OPERAND_WIDTH-1:0] b_sources [LINK_COUNT],
  output logic [DATA_WIDTH-1:0]    result
);

  localparam int HALF_WIDTH = DATA_WIDTH / 2;

  logic [SELECT_WIDTH-1:0] select_a;
  logic [SELECT_WIDTH-1:0] select_b;
  mac_op_t                 opcode;
  mac_op_t                 issued_op;

  assign select_a  = field[0 +: SELECT_WIDTH];
  assign select_b  = field[SELECT_WIDTH +: SELECT_WIDTH];
  assign opcode    = mac_op_t'(field[2*SELECT_WIDTH +: $bits(mac_op_t)]);
  assign issued_op = issue ? opcode : MAC_NOP;

  // --------------------------------------------------------------------------
  // Operand selects
  // --------------------------------------------------------------------------
  logic [OPERAND_WIDTH-1:0] selected_a;
  logic [OPERAND_WIDTH-1:0] selected_b;

  operand_select #(
    .WIDTH (OPERAND_WIDTH)
  ) u_select_a (
    .select  (select_a),
    .sources (a_sources),
    .operand (selected_a)
  );

  operand_select #(
    .WIDTH (OPERAND_WIDTH)
  ) u_select_b (
    .select  (select_b),
    .sources (b_sources),
    .operand (selected_b)
  );

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic                     operand_clk;
  logic [OPERAND_WIDTH-1:0] operand_a;
  logic [OPERAND_WIDTH-1:0] operand_b;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issued_op inside {MAC_MUL0, MAC_MUL1, MAC_ACC0, MAC_ACC1, MAC_DUAL8}),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= selected_a;
      operand_b <= selected_b;
    end
  end

  // --------------------------------------------------------------------------
  // Opcode and shift pipeline
  // --------------------------------------------------------------------------
  logic                   control_clk;
  mac_op_t                operand_op;
  mac_op_t                stage1_op;
  mac_op_t                stage2_op;
  logic [SHIFT_WIDTH-1:0] operand_shift;
  logic [SHIFT_WIDTH-1:0] stage1_shift;
  logic [SHIFT_WIDTH-1:0] stage2_shift;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_op    <= MAC_NOP;
      stage1_op     <= MAC_NOP;
      stage2_op     <= MAC_NOP;
      operand_shift <= '0;
      stage1_shift  <= '0;
      stage2_shift  <= '0;
    end else begin
      operand_op    <= issued_op;
      stage1_op     <= operand_op;
      stage2_op     <= stage1_op;
      operand_shift <= shift;
      stage1_shift  <= operand_shift;
      stage2_shift  <= stage1_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier
  // --------------------------------------------------------------------------
  logic [DATA_WIDTH-1:0] product;

  mac_multiplier u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .operand_op (operand_op),
    .stage1_op  (stage1_op),
    .operand_a  (operand_a),
    .operand_b  (operand_b),
    .product    (product)
  );

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  // DUAL8 adds the low product to ACC0 and the high product to ACC1.
  logic                 dual;
  logic                 write0;
  logic                 write1;
  logic [ACC_WIDTH-1:0] addend0;
  logic [ACC_WIDTH-1:0] addend1;
  logic [ACC_WIDTH-1:0] base0;
  logic [ACC_WIDTH-1:0] base1;
  logic                 accumulator0_clk;
  logic                 accumulator1_clk;
  logic [ACC_WIDTH-1:0] accumulator0;
  logic [ACC_WIDTH-1:0] accumulator1;

  assign dual    = (stage2_op == MAC_DUAL8);
  assign write0  = advance & (stage2_op inside {MAC_MUL0, MAC_ACC0, MAC_DUAL8});
  assign write1  = advance & (stage2_op inside {MAC_MUL1, MAC_ACC1, MAC_DUAL8});
  assign addend0 = dual ? ACC_WIDTH'($signed(product[0 +: HALF_WIDTH])) : ACC_WIDTH'($signed(product));
  assign addend1 = dual ? ACC_WIDTH'($signed(product[HALF_WIDTH +: HALF_WIDTH])) : ACC_WIDTH'($signed(product));
  assign base0   = (stage2_op == MAC_MUL0) ? '0 : accumulator0;
  assign base1   = (stage2_op == MAC_MUL1) ? '0 : accumulator1;

  clock_gate u_accumulator0_gate (
    .clk         (clk),
    .enable      (write0),
    .test_enable (scan_en),
    .gated_clk   (accumulator0_clk)
  );

  clock_gate u_accumulator1_gate (
    .clk         (clk),
    .enable      (write1),
    .test_enable (scan_en),
    .gated_clk   (accumulator1_clk)
  );

  always_ff @(posedge accumulator0_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator0 <= '0;
    end else begin
      accumulator0 <= base0 + addend0;
    end
  end

  always_ff @(posedge accumulator1_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator1 <= '0;
    end else begin
      accumulator1 <= base1 + addend1;
    end
  end

  // --------------------------------------------------------------------------
  // Readout
  // --------------------------------------------------------------------------
  mac_readout u_readout (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .stage2_op    (stage2_op),
    .stage2_shift (stage2_shift),
    .accumulator0 (accumulator0),
    .accumulator1 (accumulator1),
    .result       (result)
  );

endmodule
