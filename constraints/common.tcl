# =============================================================================
# common.tcl : clocks, ports and crossings of every mode
# =============================================================================
# constraint_mode is func, shift, flow or views. The flow mode times like func
# but leaves scan_en and scan_mode free, so that shift paths get hold repair.
# The views mode is the flow mode without drivers, for the timing models,
# because write_timing_model counts a port's driving cell into every arc.

set timing_mode [expr {$constraint_mode eq "shift" ? "shift" : "func"}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The mode file or the caller sets core_func_period: 8.333 ns for release
# 1.0 at 120 MHz, 7.407 ns for the 135 MHz grade
if {![info exists core_func_period]} {
    error "core_func_period is not set, so the core_clk period is unknown"
}
set core_period [dict get [list func $core_func_period shift 40.0] $timing_mode]
set ring_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
if {$constraint_mode eq "func"} {
    # No scan shift in the functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Reset synchronizers in use in the functional mode
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$constraint_mode eq "shift"} {
    # Every chain shifts in the shift mode
    set_case_analysis 1 [get_ports scan_en]
    # Reset synchronizers bypassed in the shift mode
    set_case_analysis 1 [get_ports scan_mode]
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------
set clock_ports  [get_ports {core_clk ring_clk}]
set reset_ports  [get_ports {core_rst_n ring_rst_n}]
set data_inputs  [get_ports {host_valid host_data* sample_valid sample_data* result_ready
                             ring_in_valid ring_in_data* scan_en scan_mode scan_in*}]
set stream_outputs [get_ports {sample_ready result_valid result_data*}]
set other_outputs  [get_ports {host_ready ring_out_valid ring_out_data* scan_out*}]

# The last scan chain holds the ring_clk registers
set ring_scan_in  [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6]}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
if {$constraint_mode ne "views"} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $reset_ports $data_inputs]
}

# Stream outputs drive 10 fF in the system, and every output a tester's 20 fF
set_load [dict get {func 0.010 shift 0.020} $timing_mode] $stream_outputs
set_load 0.020                                             $other_outputs

set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Latest arrival in ns after the mean clock arrival at the registers
set budget [dict get {
    func  {stream  3.3 host  4.2 ring 18.0 other  4.2}
    shift {stream 16.0 host 16.0 ring 16.0 other 16.0}
} $timing_mode]

set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

# core_clk interfaces
set stream_inputs [get_ports {sample_valid sample_data* result_ready}]
set_input_delay  {*}$core_clock -min 0.0                         $stream_inputs
set_input_delay  {*}$core_clock -max [dict get $budget stream]   $stream_inputs
set_output_delay {*}$core_clock -min 0.0                         $stream_outputs
set_output_delay {*}$core_clock -max [dict get $budget stream]   $stream_outputs

set host_inputs [get_ports {host_valid host_data*}]
set_input_delay  {*}$core_clock -min 0.0                         $host_inputs
set_input_delay  {*}$core_clock -max [dict get $budget host]     $host_inputs
set_output_delay {*}$core_clock -min 0.0                         [get_ports host_ready]
set_output_delay {*}$core_clock -max [dict get $budget host]     [get_ports host_ready]

# ring_clk interface
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_clock -min 0.0                         $ring_inputs
set_input_delay  {*}$ring_clock -max [dict get $budget ring]     $ring_inputs
set_output_delay {*}$ring_clock -min 0.0                         $ring_outputs
set_output_delay {*}$ring_clock -max [dict get $budget ring]     $ring_outputs

# Resets, each on its own domain
set_input_delay  {*}$core_clock -min 0.0                         [get_ports core_rst_n]
set_input_delay  {*}$core_clock -max [dict get $budget other]    [get_ports core_rst_n]
set_input_delay  {*}$ring_clock -min 0.0                         [get_ports ring_rst_n]
set_input_delay  {*}$ring_clock -max [dict get $budget other]    [get_ports ring_rst_n]

# Test ports
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_clock -min 0.0                         [concat $test_controls $core_scan_in]
set_input_delay  {*}$core_clock -max [dict get $budget other]    [concat $test_controls $core_scan_in]
set_output_delay {*}$core_clock -min 0.0                         $core_scan_out
set_output_delay {*}$core_clock -max [dict get $budget other]    $core_scan_out
set_input_delay  {*}$ring_clock -min 0.0                         $ring_scan_in
set_input_delay  {*}$ring_clock -max [dict get $budget other]    $ring_scan_in
set_output_delay {*}$ring_clock -min 0.0                         $ring_scan_out
set_output_delay {*}$ring_clock -max [dict get $budget other]    $ring_scan_out

# -----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# -----------------------------------------------------------------------------
# Each path below is bounded to one core_clk period, without the clock trees,
# and has no hold check. Every other path between the clocks stays timed.
set crossing_bound $core_period

# Ring commands into the core
set command_into_core [get_pins {u_command_receiver.u_request_synchronizer.first_stage*/D
                                 u_command_receiver.command_code*/D
                                 u_command_receiver.start_address*/D
                                 u_command_receiver.break0_enable*/D
                                 u_command_receiver.break0_address*/D
                                 u_command_receiver.break1_enable*/D
                                 u_command_receiver.break1_address*/D}]
# Command request into a two-flop synchronizer, and a payload that holds from before the request rises until the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $command_into_core
# No hold check on the command request and payload, as the clocks are asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to $command_into_core

# Ring command acknowledge into the ring node
set command_into_ring [get_pins u_ring_node.u_command_sender.u_acknowledge_synchronizer.first_stage*/D]
# Command acknowledge into a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $command_into_ring
# No hold check on the command acknowledge, as the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to $command_into_ring

# Status into the ring node
set status_into_ring [get_pins {u_ring_node.u_status_receiver.u_request_synchronizer.first_stage*/D
                                u_ring_node.u_status_receiver.status*/D}]
# Status request into a two-flop synchronizer, and a payload that holds from before the request rises until the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $status_into_ring
# No hold check on the status request and payload, as the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to $status_into_ring

# Status acknowledge into the core
set status_into_core [get_pins u_status_sender.u_acknowledge_synchronizer.first_stage*/D]
# Status acknowledge into a two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $status_into_core
# No hold check on the status acknowledge, as the clocks are asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to $status_into_core

# -----------------------------------------------------------------------------
# Reset inputs
# -----------------------------------------------------------------------------
# Only paths from the raw ports are excepted. core_rst_n clears one
# synchronizer on core_clk and one on ring_clk, which holds the ring node's
# command sender, and ring_rst_n one on ring_clk. In scan_mode each port
# clears the registers behind its synchronizers directly. The release is timed
# from the synchronizer outputs like any other path.

# core_rst_n asserts asynchronously, so only its delay to the clears is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
# No removal check from the raw core_rst_n
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n asserts asynchronously, so only its delay to the clears is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# No removal check from the raw ring_rst_n
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Test controls in the layout flow
# -----------------------------------------------------------------------------
if {$constraint_mode in {flow views}} {
    # scan_en and scan_mode change only while the clocks are stopped, so only their trees are bounded
    set_max_delay $crossing_bound -ignore_clock_latency -from $test_controls
    # No hold check on scan_en and scan_mode, for the same reason
    set_false_path -hold -from $test_controls
    # scan_mode and the reset ports reach every register through the reset bypass, which only the shift mode uses, so they keep its 40 ns bound here
    set_max_delay 40.0 -ignore_clock_latency -from [concat [get_ports scan_mode] $reset_ports]
}
