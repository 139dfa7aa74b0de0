// ============================================================================
// run_control.sv : run state, freeze and command handling
// ============================================================================

module run_control
  import ranohira_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Commands from the ring
  input  logic       command_valid,
  input  logic [2:0] command_code,
  output logic       start_taken,
  output logic       load_command,

  // Host loader
  input  logic       loader_open,
  input  logic       loader_busy,

  // Pipeline
  input  logic       pop_request,
  input  logic       push_request,
  input  logic       sample_empty,
  input  logic       result_full,
  input  logic       halt_op,
  input  logic       break0_hit,
  input  logic       break1_hit,
  output logic       advance,
  output logic       halted_next,

  // Status word, bits 9:0
  output logic [9:0] status
);

  // Out of reset the core is halted, held here as running = 0.
  logic running;
  logic started;
  logic stop_halt_op;
  logic stop_break0;
  logic stop_break1;
  logic stop_ring;
  logic resume_ignored;
  logic refused;

  logic start_command;
  logic halt_command;
  logic resume_command;
  logic resume_unstarted;
  logic refused_command;
  logic resume_taken;
  logic flags_clear;
  logic ring_stop;
  logic stop;
  logic stall;
  logic running_next;

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  assign start_command   = command_valid & (command_code == COMMAND_START);
  assign halt_command    = command_valid & (command_code == COMMAND_HALT);
  assign resume_command  = command_valid & (command_code == COMMAND_RESUME);
  assign load_command    = command_valid & (command_code == COMMAND_LOAD);
  assign resume_unstarted = resume_command & !started;
  assign refused_command  = (start_command | (resume_command & started)) & loader_busy;

  assign start_taken  = start_command & !loader_busy;
  assign resume_taken = resume_command & !loader_busy & started;
  assign flags_clear  = start_taken | resume_taken;

  // --------------------------------------------------------------------------
  // Freeze
  // --------------------------------------------------------------------------
  assign stall   = !running
                 | (pop_request & sample_empty)
                 | (push_request & result_full);
  assign advance = !stall & !start_taken;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  assign ring_stop    = halt_command & running;
  assign stop         = halt_op | break0_hit | break1_hit | ring_stop;
  assign running_next = start_taken | ((running | resume_taken) & !stop);
  assign halted_next  = !running_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      started <= 1'b0;
    end else begin
      running <= running_next;
      started <= started | start_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Stop cause flags
  // --------------------------------------------------------------------------
  // A stop in the cycle of a resume taken while running wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_halt_op <= 1'b0;
      stop_break0  <= 1'b0;
      stop_break1  <= 1'b0;
      stop_ring    <= 1'b0;
    end else begin
      stop_halt_op <= halt_op | (stop_halt_op & !flags_clear);
      stop_break0  <= break0_hit | (stop_break0 & !flags_clear);
      stop_break1  <= break1_hit | (stop_break1 & !flags_clear);
      stop_ring    <= ring_stop | (stop_ring & !flags_clear);
    end
  end

  // A resume with no program started counts as ignored, even while the loader
  // is busy. Both flags stay set until a start or resume is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_ignored <= 1'b0;
      refused        <= 1'b0;
    end else begin
      resume_ignored <= resume_unstarted | (resume_ignored & !flags_clear);
      refused        <= refused_command | (refused & !flags_clear);
    end
  end

  // --------------------------------------------------------------------------
  // Status word
  // --------------------------------------------------------------------------
  always_comb begin
    status                        = '0;
    status[STATUS_HALTED]         = !running;
    status[STATUS_STARTED]        = started;
    status[STATUS_STOP_HALT_OP]   = stop_halt_op;
    status[STATUS_STOP_BREAK0]    = stop_break0;
    status[STATUS_STOP_BREAK1]    = stop_break1;
    status[STATUS_STOP_RING]      = stop_ring;
    status[STATUS_RESUME_IGNORED] = resume_ignored;
    status[STATUS_REFUSED]        = refused;
    status[STATUS_LOADER_OPEN]    = loader_open;
    status[STATUS_LOADER_BUSY]    = loader_busy;
  end

endmodule
