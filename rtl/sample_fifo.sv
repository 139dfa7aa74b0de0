// ============================================================================
// sample_fifo.sv : sample port and four-word sample FIFO
// ============================================================================

module sample_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sample port
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        sample_ready,

  // Link source SMP
  input  logic        pop,
  output logic [31:0] head,
  output logic        empty
);

  localparam int DEPTH = 4;

  logic                    word_valid;
  logic [31:0]             word;
  logic                    word_clk;

  logic [DEPTH-1:0][31:0]  entries;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic                    available;
  logic                    ready_next;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (sample_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= sample_data;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [31:0] data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (word_valid & (write_pointer == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= word;
      end
    end

    assign entries[index] = data;
  end

  // --------------------------------------------------------------------------
  // Pointers and flags
  // --------------------------------------------------------------------------
  assign count_next = count + {2'b00, word_valid} - {2'b00, pop};

  // A word taken at this edge is pushed one edge later, so the ready for the
  // next cycle counts the word that may arrive now as well.
  assign ready_next = (count_next + {2'b00, sample_ready}) <= 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      sample_ready  <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      available     <= 1'b0;
    end else begin
      word_valid    <= sample_valid & sample_ready;
      sample_ready  <= ready_next;
      write_pointer <= write_pointer + {1'b0, word_valid};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count_next;
      available     <= (count_next != 3'd0);
    end
  end

  // SMP reads 0 while the FIFO is empty
  assign empty = !available;
  assign head  = available ? entries[read_pointer] : 32'd0;

endmodule
