// ============================================================================
// ring_node.sv : register-ring node, node address 1
// ============================================================================

module ring_node
  import ranohira_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Command crossing
  output logic        command_request,
  output logic [31:0] command_payload,
  input  logic        command_acknowledge,

  // Status crossing
  input  logic        status_request,
  input  logic [9:0]  status_payload,
  output logic        status_acknowledge
);

  localparam logic [1:0] BYTE_HEADER = 2'd0;
  localparam logic [1:0] BYTE_LOW    = 2'd1;
  localparam logic [1:0] BYTE_HIGH   = 2'd2;

  logic [1:0]  position;
  logic        serving;
  logic        writing;
  logic [2:0]  register_address;
  logic [7:0]  held_byte;

  logic [8:0]  start_address;
  logic        break0_enable;
  logic [8:0]  break0_address;
  logic        break1_enable;
  logic [8:0]  break1_address;
  logic [9:0]  status_copy;

  logic        header_byte;
  logic        low_byte;
  logic        high_byte;
  logic        serve_header;
  logic        read_low;
  logic        read_high;
  logic        register_write;
  logic [15:0] write_value;
  logic [15:0] read_value;
  logic [1:0]  position_next;
  logic [7:0]  out_data_next;
  logic        new_command;

  logic        header_clk;
  logic        held_clk;
  logic        start_clk;
  logic        break0_clk;
  logic        break1_clk;

  // --------------------------------------------------------------------------
  // Packet position
  // --------------------------------------------------------------------------
  // A cycle without a valid byte ends a partial packet.
  assign header_byte  = ring_in_valid & (position == BYTE_HEADER);
  assign low_byte     = ring_in_valid & (position == BYTE_LOW);
  assign high_byte    = ring_in_valid & (position == BYTE_HIGH);
  assign serve_header = header_byte
                      & (ring_in_data[7:5] == RING_NODE_ADDRESS)
                      & !ring_in_data[4];

  always_comb begin
    if (!ring_in_valid || position == BYTE_HIGH) begin
      position_next = BYTE_HEADER;
    end else begin
      position_next = position + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= BYTE_HEADER;
    end else begin
      position <= position_next;
    end
  end

  // Header fields
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_byte),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      serving          <= 1'b0;
      writing          <= 1'b0;
      register_address <= '0;
    end else begin
      serving          <= serve_header;
      writing          <= ring_in_data[3];
      register_address <= ring_in_data[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  always_comb begin
    case (register_address)
      RING_STATUS:     read_value = {6'd0, status_copy};
      RING_START_ADDR: read_value = {7'd0, start_address};
      RING_BREAK0:     read_value = {break0_enable, 6'd0, break0_address};
      RING_BREAK1:     read_value = {break1_enable, 6'd0, break1_address};
      default:         read_value = 16'd0;
    endcase
  end

  assign read_low  = low_byte & serving & !writing;
  assign read_high = high_byte & serving & !writing;

  // The held byte keeps the high half of a read, so both bytes come from one
  // cycle, or the low byte of a write.
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (low_byte & serving),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_byte <= '0;
    end else begin
      held_byte <= writing ? ring_in_data : read_value[15:8];
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding, one cycle
  // --------------------------------------------------------------------------
  always_comb begin
    if (serve_header) begin
      out_data_next = ring_in_data | 8'h10;
    end else if (read_low) begin
      out_data_next = read_value[7:0];
    end else if (read_high) begin
      out_data_next = held_byte;
    end else begin
      out_data_next = ring_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= out_data_next;
    end
  end

  // --------------------------------------------------------------------------
  // Register write after the third byte
  // --------------------------------------------------------------------------
  assign register_write = high_byte & serving & writing;
  assign write_value    = {ring_in_data, held_byte};

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (register_write & (register_address == RING_START_ADDR)),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_address <= '0;
    end else begin
      start_address <= write_value[8:0];
    end
  end

  clock_gate u_break0_gate (
    .clk         (clk),
    .enable      (register_write & (register_address == RING_BREAK0)),
    .test_enable (scan_en),
    .gated_clk   (break0_clk)
  );

  always_ff @(posedge break0_clk or negedge rst_n) begin
    if (!rst_n) begin
      break0_enable  <= 1'b0;
      break0_address <= '0;
    end else begin
      break0_enable  <= write_value[15];
      break0_address <= write_value[8:0];
    end
  end

  clock_gate u_break1_gate (
    .clk         (clk),
    .enable      (register_write & (register_address == RING_BREAK1)),
    .test_enable (scan_en),
    .gated_clk   (break1_clk)
  );

  always_ff @(posedge break1_clk or negedge rst_n) begin
    if (!rst_n) begin
      break1_enable  <= 1'b0;
      break1_address <= '0;
    end else begin
      break1_enable  <= write_value[15];
      break1_address <= write_value[8:0];
    end
  end

  // CONTROL codes other than START, HALT, RESUME and LOAD send nothing
  assign new_command = register_write
                     & (register_address == RING_CONTROL)
                     & (write_value[2:0] >= COMMAND_START)
                     & (write_value[2:0] <= COMMAND_LOAD);

  // --------------------------------------------------------------------------
  // Crossing ends
  // --------------------------------------------------------------------------
  command_sender u_command_sender (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .command_valid  (new_command),
    .command_code   (write_value[2:0]),
    .start_address  (start_address),
    .break0_enable  (break0_enable),
    .break0_address (break0_address),
    .break1_enable  (break1_enable),
    .break1_address (break1_address),
    .request        (command_request),
    .payload        (command_payload),
    .acknowledge    (command_acknowledge)
  );

  status_receiver u_status_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .request     (status_request),
    .payload     (status_payload),
    .acknowledge (status_acknowledge),
    .status      (status_copy)
  );

endmodule
