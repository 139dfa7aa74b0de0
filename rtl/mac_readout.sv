// ============================================================================
// mac_readout.sv : rounded, saturated accumulator readout
// ============================================================================

module mac_readout
  import ranohira_pkg::*;
#(
  localparam int SHIFT_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  mac_op_t                stage2_op,
  input  logic [SHIFT_WIDTH-1:0] stage2_shift,
  input  logic [ACC_WIDTH-1:0]   accumulator0,
  input  logic [ACC_WIDTH-1:0]   accumulator1,
  output logic [DATA_WIDTH-1:0]  result
);

  localparam int ROUND_WIDTH = ACC_WIDTH + 1;

  // --------------------------------------------------------------------------
  // Readout control
  // --------------------------------------------------------------------------
  // The readout reads the accumulator one cycle after its own accumulate
  // slot. The readout holds that slot, so no write can land in between.
  logic                   control_clk;
  logic                   sample_valid;
  logic                   sample_select;
  logic [SHIFT_WIDTH-1:0] sample_shift;
  logic                   shifted_valid;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_select <= 1'b0;
      sample_shift  <= '0;
      shifted_valid <= 1'b0;
    end else begin
      sample_valid  <= stage2_op inside {MAC_READ0, MAC_READ1};
      sample_select <= (stage2_op == MAC_READ1);
      sample_shift  <= stage2_shift;
      shifted_valid <= sample_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Shift stage
  // --------------------------------------------------------------------------
  // The value is doubled before the shift, so the bit just below the cut
  // lands in bit 0 and rounding half up becomes adding that bit. Shifts of 40
  // and more then give 0 with no special case.
  logic [ACC_WIDTH-1:0]   chosen;
  logic [ROUND_WIDTH-1:0] doubled;
  logic                   shift_clk;
  logic [ROUND_WIDTH-1:0] shifted;

  assign chosen  = sample_select ? accumulator1 : accumulator0;
  assign doubled = {chosen, 1'b0};

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (advance & sample_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
    end else begin
      shifted <= $signed(doubled) >>> sample_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Round and saturate
  // --------------------------------------------------------------------------
  logic [ACC_WIDTH-1:0]          rounded;
  logic [ACC_WIDTH-DATA_WIDTH:0] high_bits;
  logic                          in_range;
  logic                          sign;
  logic                          result_clk;

  assign rounded   = shifted[ROUND_WIDTH-1:1] + ACC_WIDTH'(shifted[0]);
  assign high_bits = rounded[ACC_WIDTH-1:DATA_WIDTH-1];
  assign in_range  = (&high_bits) | ~(|high_bits);
  assign sign      = rounded[ACC_WIDTH-1];

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance & shifted_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= in_range ? rounded[DATA_WIDTH-1:0] : {sign, {(DATA_WIDTH - 1){~sign}}};
    end
  end

endmodule
