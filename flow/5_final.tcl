# ============================================================================
# 5_final.tcl : final database, extracted timing, GDS and picture
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set in_db      [flow_env IN_DB]
set sdc_file   [flow_env SDC]
set out_prefix [flow_env OUT_PREFIX]
set report_dir [flow_env REPORT_DIR]
file mkdir [file dirname $out_prefix] $report_dir
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
read_libraries
read_db $in_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written ahead of the extraction, which drops the router's patches
write_db  $out_prefix.odb
write_def $out_prefix.def

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $flow_dir/gds_merge.py --def $out_prefix.def --lef {*}$lef_files \
  --gds {*}$gds_files --map $gds_layer_map --top $design_name \
  --allow-empty $gds_allow_empty --out $out_prefix.gds 2>@1]
set gds_done [clock seconds]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Drawn by openroad, which reads the DEF
exec env QT_QPA_PLATFORM=offscreen DEF=$out_prefix.def IMAGE=$report_dir/5_final.png \
  openroad -no_init -no_splash -exit $flow_dir/picture.tcl > $report_dir/5_final_picture.log 2>@1
if {![file exists $report_dir/5_final.png]} {
  error "no picture of the layout, see $report_dir/5_final_picture.log"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_prefix.spef
read_spef -corner slow $out_prefix.spef
read_spef -corner fast $out_prefix.spef
set extract_done [clock seconds]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
report_design_area > $report_dir/5_final_area.txt
report_wire_length -summary

puts [format "%-10s %-6s %9s %9s %9s %9s" constraints corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
  puts [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f" flow $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 \
  -format full_clock_expanded -fields {capacitance slew fanout} \
  > $report_dir/5_final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 \
  -format full_clock_expanded -fields {capacitance slew fanout} \
  > $report_dir/5_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/5_final_limits.txt
puts "limit violations: slew [sta::max_slew_violation_count],\
  capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"

source [file join $flow_dir .. scripts clock_report.tcl]

# Timing in the functional mode, with scan_en and scan_mode held at 0
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc $func_sdc
foreach corner {slow fast} {
  puts [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f" func $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end

puts [format "run time: GDS and picture %d s, extraction %d s" \
  [expr {$gds_done - $stage_start}] [expr {$extract_done - $gds_done}]]
