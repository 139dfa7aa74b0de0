// ============================================================================
// host_loader.sv : host port loader for the five SRAMs
// ============================================================================

module host_loader
  import ranohira_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Host port
  input  logic        host_valid,
  input  logic [31:0] host_data,
  output logic        host_ready,

  // Run control
  input  logic        halted_next,
  input  logic        load_command,
  output logic        loader_open,
  output logic        loader_busy,

  // SRAM writes
  output logic        write_program,
  output logic        write_table_a,
  output logic        write_table_b,
  output logic        write_bank0,
  output logic        write_bank1,
  output logic [9:0]  write_index,
  output logic [31:0] write_data
);

  logic        word_valid;
  logic [31:0] word;
  logic        receiving;
  logic [2:0]  memory;
  logic [9:0]  index;
  logic [10:0] remaining;

  logic        header_accept;
  logic        data_accept;
  logic        position_load;
  logic        receiving_next;

  logic        word_clk;
  logic        header_clk;
  logic        position_clk;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // host_ready follows the next halted state, so it drops at the edge that
  // takes a start and only a header or a discarded word can follow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      host_ready <= halted_next;
      word_valid <= host_valid & host_ready;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (host_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= host_data;
    end
  end

  // --------------------------------------------------------------------------
  // Header and data decode
  // --------------------------------------------------------------------------
  // LOAD wins over a word in the same cycle, which is dropped.
  assign header_accept = word_valid & loader_open & !receiving & !load_command;
  assign data_accept   = word_valid & receiving & !load_command;
  assign position_load = header_accept | data_accept;

  always_comb begin
    if (load_command) begin
      receiving_next = 1'b0;
    end else if (header_accept) begin
      receiving_next = (word[HOST_COUNT_LSB +: 11] != 11'd0);
    end else if (data_accept) begin
      receiving_next = (remaining != 11'd1);
    end else begin
      receiving_next = receiving;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_open <= 1'b0;
      receiving   <= 1'b0;
    end else begin
      loader_open <= loader_open | load_command;
      receiving   <= receiving_next;
    end
  end

  // --------------------------------------------------------------------------
  // Memory, index and count
  // --------------------------------------------------------------------------
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory <= '0;
    end else begin
      memory <= word[HOST_MEMORY_LSB +: 3];
    end
  end

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      index     <= '0;
      remaining <= '0;
    end else if (header_accept) begin
      index     <= word[HOST_INDEX_LSB +: 10];
      remaining <= word[HOST_COUNT_LSB +: 11];
    end else begin
      index     <= index + 10'd1;
      remaining <= remaining - 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM writes, straight from the word register
  // --------------------------------------------------------------------------
  assign write_program = data_accept & (memory == MEM_PROGRAM);
  assign write_table_a = data_accept & (memory == MEM_TABLE_A);
  assign write_table_b = data_accept & (memory == MEM_TABLE_B);
  assign write_bank0   = data_accept & (memory == MEM_BANK0);
  assign write_bank1   = data_accept & (memory == MEM_BANK1);
  assign write_index   = index;
  assign write_data    = word;

  assign loader_busy = word_valid | receiving;

endmodule
