// ============================================================================
// mac_multiplier.sv : twin-precision multiplier, two pipeline stages
// ============================================================================

module mac_multiplier
  import ranohira_pkg::*;
#(
  localparam int OPERAND_WIDTH = DATA_WIDTH / 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     advance,
  input  mac_op_t                  operand_op,
  input  mac_op_t                  stage1_op,
  input  logic [OPERAND_WIDTH-1:0] operand_a,
  input  logic [OPERAND_WIDTH-1:0] operand_b,
  output logic [DATA_WIDTH-1:0]    product
);

  localparam int BYTE_WIDTH    = 8;
  localparam int PARTIAL_WIDTH = 2 * BYTE_WIDTH;

  // --------------------------------------------------------------------------
  // Byte split
  // --------------------------------------------------------------------------
  // The low bytes are 9-bit signed values whose top bit is the dual mode AND
  // bit 7, so they act unsigned in 16 x 16 and signed in dual 8 x 8.
  logic                         operand_dual;
  logic signed [BYTE_WIDTH-1:0] a_high;
  logic signed [BYTE_WIDTH-1:0] b_high;
  logic signed [BYTE_WIDTH:0]   a_low;
  logic signed [BYTE_WIDTH:0]   b_low;

  assign operand_dual = (operand_op == MAC_DUAL8);
  assign a_high       = operand_a[BYTE_WIDTH +: BYTE_WIDTH];
  assign b_high       = operand_b[BYTE_WIDTH +: BYTE_WIDTH];
  assign a_low        = {operand_dual & operand_a[BYTE_WIDTH-1], operand_a[0 +: BYTE_WIDTH]};
  assign b_low        = {operand_dual & operand_b[BYTE_WIDTH-1], operand_b[0 +: BYTE_WIDTH]};

  // --------------------------------------------------------------------------
  // Stage 1, byte products
  // --------------------------------------------------------------------------
  // Every product fits 16 bits. Low x low reaches 65025 in 16 x 16, which
  // stage 2 reads as unsigned.
  logic                            operand_multiply;
  logic                            stage1_clk;
  logic signed [PARTIAL_WIDTH-1:0] high_high;
  logic signed [PARTIAL_WIDTH-1:0] high_low;
  logic signed [PARTIAL_WIDTH-1:0] low_high;
  logic        [PARTIAL_WIDTH-1:0] low_low;

  assign operand_multiply = operand_op inside {MAC_MUL0, MAC_MUL1, MAC_ACC0, MAC_ACC1, MAC_DUAL8};

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance & operand_multiply),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high <= '0;
      high_low  <= '0;
      low_high  <= '0;
      low_low   <= '0;
    end else begin
      high_high <= PARTIAL_WIDTH'(a_high) * PARTIAL_WIDTH'(b_high);
      high_low  <= PARTIAL_WIDTH'(a_high) * PARTIAL_WIDTH'(b_low);
      low_high  <= PARTIAL_WIDTH'(a_low) * PARTIAL_WIDTH'(b_high);
      low_low   <= PARTIAL_WIDTH'(a_low) * PARTIAL_WIDTH'(b_low);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, product sum
  // --------------------------------------------------------------------------
  // {high_high, low_low} is already the high and low part of the 16 x 16
  // product, and it is the packed pair of dual 8 x 8 products as it stands.
  logic                  stage1_dual;
  logic                  stage1_multiply;
  logic                  stage2_clk;
  logic [DATA_WIDTH-1:0] cross_sum;
  logic [DATA_WIDTH-1:0] cross_term;

  assign stage1_dual     = (stage1_op == MAC_DUAL8);
  assign stage1_multiply = stage1_op inside {MAC_MUL0, MAC_MUL1, MAC_ACC0, MAC_ACC1, MAC_DUAL8};
  assign cross_sum       = DATA_WIDTH'(high_low) + DATA_WIDTH'(low_high);
  assign cross_term      = stage1_dual ? '0 : (cross_sum << BYTE_WIDTH);

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance & stage1_multiply),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {high_high, low_low} + cross_term;
    end
  end

endmodule
