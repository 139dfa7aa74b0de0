// ============================================================================
// result_fifo.sv : four-word result FIFO and result port
// ============================================================================

module result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Push from the CW in EX
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        full,

  // Result port
  input  logic        result_ready,
  output logic        result_valid,
  output logic [31:0] result_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][31:0]  entries;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic                    occupied;
  logic                    load;
  logic                    pop;
  logic                    output_clk;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [31:0] data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entries[index] = data;
  end

  // --------------------------------------------------------------------------
  // Pointers and full flag
  // --------------------------------------------------------------------------
  assign occupied = (count != 3'd0);
  assign full     = count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // result_ready goes straight to the load enable and the pop. An empty
  // output register also loads, so the port never waits on ready for valid.
  assign load = result_ready | !result_valid;
  assign pop  = load & occupied;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
    end else begin
      result_data <= entries[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= load ? occupied : result_valid;
    end
  end

endmodule
