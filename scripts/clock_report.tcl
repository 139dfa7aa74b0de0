# ============================================================================
# clock_report.tcl : insertion delay and skew at the clock sinks
# ============================================================================

# Run alone, it reads IN_DB and SDC (default constraints/func.sdc), with
# SPEF_SLOW and SPEF_FAST if both are set. Otherwise a routed database is
# extracted and a placed one estimated. Sourced by a stage, it reports on
# the design in hand.
# Sinks are the clock pins of flip-flops and SRAMs, not those of clock
# gates. Times are late arrivals of the rising edge, derates included.

if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] .. flow config.tcl]
  set in_db [flow_env IN_DB]
  set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  set_thread_count $thread_count

  read_libraries
  read_db $in_db
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $rc_script

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  } elseif {$routed} {
    set spef_file [file rootname $in_db].clock_report.spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
    read_spef $spef_file
  } else {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc sink_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "clock report: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return $arrival
}

set clock_lines {}
set planned_lines {}
set faults {}
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sinks [all_registers -clock_pins -clock $clock]
    if {[llength $sinks] == 0} {
      error "clock report: $clock_name has no sinks"
    }
    set low  ""
    set high ""
    foreach pin $sinks {
      set arrival [sink_arrival $pin $corner]
      if {$low eq "" || $arrival < [lindex $low 0]} {
        set low [list $arrival [get_full_name $pin]]
      }
      if {$high eq "" || $arrival > [lindex $high 0]} {
        set high [list $arrival [get_full_name $pin]]
      }
    }
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    lappend clock_lines [format "%-9s %-5s %6d %9.3f %9.3f %7.3f   %s / %s" $clock_name $corner \
      [llength $sinks] [lindex $low 0] [lindex $high 0] $skew [lindex $low 1] [lindex $high 1]]
    if {[lindex $high 0] > $insertion_max} {
      lappend faults "$clock_name insertion [lindex $high 0] ns at $corner exceeds $insertion_max ns"
    }
    if {$skew > $skew_max} {
      lappend faults [format "%s skew %.3f ns at %s exceeds %s ns" $clock_name $skew $corner $skew_max]
    }
  }

  # Capture registers after their SRAM
  foreach sram [get_cells -filter "is_memory"] {
    set sram_name [get_full_name $sram]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $sram_name/A_DOUT*]] \
      -filter "direction == input"]
    set offsets {}
    foreach load $loads {
      if {[get_property $load lib_pin_name] eq "D"} {
        set flop_clock [get_pins -of_objects [get_cells -of_objects $load] -filter "lib_pin_name == CLK"]
        lappend offsets [expr {[sink_arrival $flop_clock $corner]
                               - [sink_arrival [get_pins $sram_name/A_CLK] $corner]}]
      }
    }
    if {[llength $offsets] == 0} {
      error "clock report: $sram_name drives no capture register"
    }
    set offsets [lsort -real $offsets]
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    lappend planned_lines [format "%-24s %-5s %6d %9.3f %9.3f %9.3f" $sram_name $corner \
      [llength $offsets] [lindex $offsets 0] $mean [lindex $offsets end]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines [format "%-9s %-5s %6s %9s %9s %7s   %s" clock corner sinks earliest latest skew \
  "earliest / latest sink"]
lappend lines {*}$clock_lines
lappend lines ""
lappend lines "capture registers after their SRAM's A_CLK (ns)"
lappend lines [format "%-24s %-5s %6s %9s %9s %9s" sram corner flops min mean max]
lappend lines {*}$planned_lines
lappend lines ""
lappend lines "limits: insertion $insertion_max ns, skew $skew_max ns"
if {[llength $faults] == 0} {
  lappend lines "clock report: passed"
} else {
  foreach fault $faults {
    lappend lines "clock report: $fault"
  }
}
puts [join $lines \n]
if {[info exists ::env(REPORT_DIR)]} {
  set report_file [open [file join $::env(REPORT_DIR) clock.txt] w]
  puts $report_file [join $lines \n]
  close $report_file
}
if {[llength $faults] > 0} {
  error "clock report: [llength $faults] limits exceeded"
}
