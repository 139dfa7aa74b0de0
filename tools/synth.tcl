# =============================================================================
# synth.tcl : gatesyn script for the flat netlist
# =============================================================================
# Arguments are the output folder and the RTL files, from the project root.

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set report    $out_dir/report

file mkdir $report

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Standard cells from the flow platform's copy of the kit, as the layout and
# sign-off read them, and the SRAMs from the kit itself
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform  $flow_home/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The configuration's SRAMs, from its design file's list
if {![info exists ::env(SRAM_MACROS)] || [llength $::env(SRAM_MACROS)] == 0} {
    error "SRAM_MACROS is not set, so the SRAM views cannot be read"
}
set sram_macros $::env(SRAM_MACROS)

# Standard cells first: they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library is used,
# which overstates a block of this size
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Barred cells: the kit flow's list (instantiated clock gates still stay),
# scan flip-flops, which the layout swaps in, and delay cells for hold repair
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlygate*
}

set thread_count 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_rtl -top ranohira_dsp {*}$rtl_files

# Registers keep their RTL names and values, so that equivalence and the
# sign-off RTL check pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design

# An always-enabled gate would otherwise be dissolved
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# FUNC_SDC names a speed grade's functional constraints
set func_sdc constraints/func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    set func_sdc $::env(FUNC_SDC)
}
read_sdc -read_dir /opt/signoff $func_sdc

# A late derate 5 % above sign-off's leaves room for what placement and
# repair lose. The reports go back to the SDC's own.
set_timing_derate -late 1.10 -cell_delay

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages
set_timing_derate -late 1.05 -cell_delay

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                                  > $report/results.txt
report_cell_usage -flat                         > $report/cells.txt
report_design_area                              > $report/area.txt
report_estimate -path_count 4                   > $report/estimate.txt
report_checks -path_count 20 -format end        > $report/endpoints.txt
report_checks -path_count 5                     > $report/timing.txt
report_worst_slack -max                         > $report/worst_slack.txt
report_tns                                      > $report/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout > $report/electrical.txt
report_self_check -steps                        > $report/self_check.txt
write_register_record -flat                     $report/registers.tsv

set summary [open $report/summary.txt w]
puts $summary [format "%-28s %d" cells [llength [get_cells *]]]
puts $summary [format "%-28s %d" flip-flops [llength [get_cells -filter "ref_name =~ sg13g2_*df*"]]]
puts $summary [format "%-28s %d" "clock gates" [llength [get_cells -filter "ref_name == sg13g2_slgcp_1"]]]
puts $summary [format "%-28s %d" memories [llength [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]]
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
}
puts $summary [format "%-28s %.1f" "area (um2)" $area]
puts $summary [format "%-28s %.3f" "worst setup slack (ns)" [worst_slack -max]]
puts $summary [format "%-28s %s" self-check [report_self_check]]
close $summary

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
write_netlist -flat $out_dir/ranohira_dsp.v
