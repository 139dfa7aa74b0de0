// ============================================================================
// register_file.sv : 32 x 32 flip-flop register file
// ============================================================================

module register_file
  import ranohira_pkg::*;
#(
  localparam int ENTRY_COUNT   = 32,
  localparam int ADDRESS_WIDTH = $clog2(ENTRY_COUNT),
  localparam int SELECT_WIDTH  = 3,
  localparam int LINK_COUNT    = 2 ** SELECT_WIDTH,
  localparam int FIELD_WIDTH   = SELECT_WIDTH + ADDRESS_WIDTH + 1,
  localparam int READ_PORTS    = 4,
  localparam int WRITE_PORTS   = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     advance,
  input  logic                     issue,
  input  logic [ADDRESS_WIDTH-1:0] read_address  [READ_PORTS],
  input  logic [FIELD_WIDTH-1:0]   write_field   [WRITE_PORTS],
  input  logic [DATA_WIDTH-1:0]    write_sources [WRITE_PORTS][LINK_COUNT],
  output logic [DATA_WIDTH-1:0]    read_data     [READ_PORTS]
);

  logic [DATA_WIDTH-1:0]    entry         [ENTRY_COUNT];
  logic                     write_enable  [WRITE_PORTS];
  logic [ADDRESS_WIDTH-1:0] write_address [WRITE_PORTS];
  logic [DATA_WIDTH-1:0]    write_data    [WRITE_PORTS];

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------
  for (genvar port = 0; port < WRITE_PORTS; port++) begin : g_write
    logic [SELECT_WIDTH-1:0] select;

    assign select              = write_field[port][0 +: SELECT_WIDTH];
    assign write_address[port] = write_field[port][SELECT_WIDTH +: ADDRESS_WIDTH];
    assign write_enable[port]  = issue & write_field[port][FIELD_WIDTH-1];

    operand_select u_select (
      .select  (select),
      .sources (write_sources[port]),
      .operand (write_data[port])
    );
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < ENTRY_COUNT; index++) begin : g_entry
    logic                  hit0;
    logic                  hit1;
    logic                  entry_clk;
    logic [DATA_WIDTH-1:0] value;

    assign hit0 = write_enable[0] && (write_address[0] == ADDRESS_WIDTH'(index));
    assign hit1 = write_enable[1] && (write_address[1] == ADDRESS_WIDTH'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit0 | hit1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // write port 1 wins on a shared entry
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= hit1 ? write_data[1] : write_data[0];
      end
    end

    assign entry[index] = value;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    logic                  read_clk;
    logic [DATA_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= entry[read_address[port]];
      end
    end

    assign read_data[port] = value;
  end

endmodule
