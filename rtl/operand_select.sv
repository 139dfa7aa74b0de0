// ============================================================================
// operand_select.sv : eight-way link source select
// ============================================================================

module operand_select
  import ranohira_pkg::*;
#(
  parameter  int WIDTH        = DATA_WIDTH,
  localparam int SELECT_WIDTH = 3,
  localparam int LINK_COUNT   = 2 ** SELECT_WIDTH
) (
  input  logic [SELECT_WIDTH-1:0] select,
  input  logic [WIDTH-1:0]        sources [LINK_COUNT],
  output logic [WIDTH-1:0]        operand
);

  assign operand = sources[select];

endmodule
