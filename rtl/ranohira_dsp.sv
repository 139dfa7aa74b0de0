// ============================================================================
// ranohira_dsp.sv : Ranohira-DSP core top level
// ============================================================================

module ranohira_dsp (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Host port
  input  logic        host_valid,
  input  logic [31:0] host_data,
  output logic        host_ready,

  // Sample port
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        sample_ready,

  // Result port
  input  logic        result_ready,
  output logic        result_valid,
  output logic [31:0] result_data,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic         core_reset_n;
  logic         ring_reset_n;

  // Run control
  logic         advance;
  logic         start_taken;
  logic         load_command;
  logic         halted_next;
  logic [9:0]   status;
  logic         halt_op;
  logic         break0_hit;
  logic         break1_hit;

  // Received command
  logic         command_valid;
  logic [2:0]   command_code;
  logic [8:0]   start_address;
  logic         break0_enable;
  logic [8:0]   break0_address;
  logic         break1_enable;
  logic [8:0]   break1_address;

  // Crossings
  logic         command_request;
  logic [31:0]  command_payload;
  logic         command_acknowledge;
  logic         status_request;
  logic [9:0]   status_payload;
  logic         status_acknowledge;

  // Front end
  logic         program_read;
  logic [8:0]   program_address;
  logic [63:0]  program_read_data;
  logic         table_read;
  logic [7:0]   table_a_address;
  logic [7:0]   table_b_address;
  logic [63:0]  table_a_read_data;
  logic [63:0]  table_b_read_data;
  logic         cw_valid;
  logic [127:0] cw;
  logic [31:0]  imm;
  logic         pop_request;
  logic         push_request;
  logic         sample_pop;
  logic         result_push;

  // Execute stage
  logic         bank0_enable;
  logic         bank0_write;
  logic [8:0]   bank0_address;
  logic         bank1_enable;
  logic         bank1_write;
  logic [8:0]   bank1_address;
  logic [31:0]  store_data;
  logic [31:0]  bank0_read_data;
  logic [31:0]  bank1_read_data;
  logic [31:0]  pc_operand;
  logic [31:0]  result_operand;

  // Streams
  logic [31:0]  sample_head;
  logic         sample_empty;
  logic         result_full;

  // Host loader
  logic         loader_open;
  logic         loader_busy;
  logic         write_program;
  logic         write_table_a;
  logic         write_table_b;
  logic         write_bank0;
  logic         write_bank1;
  logic [9:0]   write_index;
  logic [31:0]  write_data;

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  reset_synchronizer u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  program_ram u_program_ram (
    .clk          (core_clk),
    .read_enable  (program_read),
    .read_address (program_address),
    .read_data    (program_read_data),
    .host_write   (write_program),
    .host_index   (write_index),
    .host_data    (write_data)
  );

  table_ram u_table_a_ram (
    .clk          (core_clk),
    .read_enable  (table_read),
    .read_address (table_a_address),
    .read_data    (table_a_read_data),
    .host_write   (write_table_a),
    .host_index   (write_index[8:0]),
    .host_data    (write_data)
  );

  table_ram u_table_b_ram (
    .clk          (core_clk),
    .read_enable  (table_read),
    .read_address (table_b_address),
    .read_data    (table_b_read_data),
    .host_write   (write_table_b),
    .host_index   (write_index[8:0]),
    .host_data    (write_data)
  );

  bank_ram u_bank0_ram (
    .clk            (core_clk),
    .access_enable  (bank0_enable),
    .access_write   (bank0_write),
    .access_address (bank0_address),
    .store_data     (store_data),
    .read_data      (bank0_read_data),
    .host_write     (write_bank0),
    .host_index     (write_index[8:0]),
    .host_data      (write_data)
  );

  bank_ram u_bank1_ram (
    .clk            (core_clk),
    .access_enable  (bank1_enable),
    .access_write   (bank1_write),
    .access_address (bank1_address),
    .store_data     (store_data),
    .read_data      (bank1_read_data),
    .host_write     (write_bank1),
    .host_index     (write_index[8:0]),
    .host_data      (write_data)
  );

  // ==========================================================================
  // Pipeline
  // ==========================================================================
  front_end u_front_end (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .start_taken       (start_taken),
    .start_address     (start_address),
    .break0_enable     (break0_enable),
    .break0_address    (break0_address),
    .break1_enable     (break1_enable),
    .break1_address    (break1_address),
    .halt_op           (halt_op),
    .break0_hit        (break0_hit),
    .break1_hit        (break1_hit),
    .program_read      (program_read),
    .program_address   (program_address),
    .program_read_data (program_read_data[47:0]),
    .table_read        (table_read),
    .table_a_address   (table_a_address),
    .table_b_address   (table_b_address),
    .table_a_read_data (table_a_read_data),
    .table_b_read_data (table_b_read_data),
    .pc_operand        (pc_operand),
    .cw_valid          (cw_valid),
    .cw                (cw),
    .imm               (imm),
    .pop_request       (pop_request),
    .push_request      (push_request),
    .sample_pop        (sample_pop),
    .result_push       (result_push)
  );

  execute_stage u_execute (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .cw_valid        (cw_valid),
    .cw              (cw),
    .imm             (imm),
    .sample_head     (sample_head),
    .bank0_enable    (bank0_enable),
    .bank0_write     (bank0_write),
    .bank0_address   (bank0_address),
    .bank1_enable    (bank1_enable),
    .bank1_write     (bank1_write),
    .bank1_address   (bank1_address),
    .store_data      (store_data),
    .bank0_read_data (bank0_read_data),
    .bank1_read_data (bank1_read_data),
    .pc_operand      (pc_operand),
    .result_operand  (result_operand)
  );

  run_control u_run_control (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .command_valid (command_valid),
    .command_code  (command_code),
    .start_taken   (start_taken),
    .load_command  (load_command),
    .loader_open   (loader_open),
    .loader_busy   (loader_busy),
    .pop_request   (pop_request),
    .push_request  (push_request),
    .sample_empty  (sample_empty),
    .result_full   (result_full),
    .halt_op       (halt_op),
    .break0_hit    (break0_hit),
    .break1_hit    (break1_hit),
    .advance       (advance),
    .halted_next   (halted_next),
    .status        (status)
  );

  // ==========================================================================
  // Streams and host port
  // ==========================================================================
  sample_fifo u_sample_fifo (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (sample_ready),
    .pop          (sample_pop),
    .head         (sample_head),
    .empty        (sample_empty)
  );

  result_fifo u_result_fifo (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .push         (result_push),
    .push_data    (result_operand),
    .full         (result_full),
    .result_ready (result_ready),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  host_loader u_host_loader (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_ready    (host_ready),
    .halted_next   (halted_next),
    .load_command  (load_command),
    .loader_open   (loader_open),
    .loader_busy   (loader_busy),
    .write_program (write_program),
    .write_table_a (write_table_a),
    .write_table_b (write_table_b),
    .write_bank0   (write_bank0),
    .write_bank1   (write_bank1),
    .write_index   (write_index),
    .write_data    (write_data)
  );

  // ==========================================================================
  // Crossings and register ring
  // ==========================================================================
  command_receiver u_command_receiver (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request        (command_request),
    .payload        (command_payload),
    .acknowledge    (command_acknowledge),
    .command_valid  (command_valid),
    .command_code   (command_code),
    .start_address  (start_address),
    .break0_enable  (break0_enable),
    .break0_address (break0_address),
    .break1_enable  (break1_enable),
    .break1_address (break1_address)
  );

  status_sender u_status_sender (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .status      (status),
    .request     (status_request),
    .payload     (status_payload),
    .acknowledge (status_acknowledge)
  );

  ring_node u_ring_node (
    .clk                 (ring_clk),
    .rst_n               (ring_reset_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .command_request     (command_request),
    .command_payload     (command_payload),
    .command_acknowledge (command_acknowledge),
    .status_request      (status_request),
    .status_payload      (status_payload),
    .status_acknowledge  (status_acknowledge)
  );

endmodule
