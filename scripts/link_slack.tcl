# =============================================================================
# link_slack.tcl : worst setup slack of every link at slow
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
cd [file dirname $script_dir]
source flow/config.tcl
set_thread_count $thread_count
set run_start [clock milliseconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "link_slack: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set in_db       [setting IN_DB ""]
set def_file    [setting DEF ""]
set spef_file   [setting SPEF ""]
set parasitics  [setting PARASITICS placement]
set links_file  [setting LINKS $script_dir/links.tcl]
set report_file [setting LINK_REPORT build/reports/link_slack.txt]
set func_sdc    [setting FUNC_SDC constraints/func.sdc]
set package     rtl/ranohira_pkg.sv

if {$in_db eq "" && $def_file eq ""} {
  fail "neither IN_DB nor DEF names a layout"
}
if {$parasitics ni {placement global_routing}} {
  fail "PARASITICS is $parasitics, not placement or global_routing"
}
set inputs [concat $libs_slow [list $links_file $func_sdc $package $rc_script]]
if {$in_db ne ""} {
  lappend inputs $in_db
} else {
  lappend inputs $def_file {*}$lef_files
}
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    fail "$file is missing or unreadable"
  }
}
file mkdir [file dirname $report_file]

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------
foreach lib $libs_slow {
  read_liberty $lib
}
if {$in_db ne ""} {
  read_db $in_db
  set layout $in_db
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $def_file
  set layout $def_file
}

# A buffer or inverter on the clock port's net means the tree is built
set block [ord::get_db_block]
set clock_tree_built [setting CLOCK_TREE_BUILT ""]
if {$clock_tree_built eq ""} {
  set clock_tree_built 0
  foreach iterm [[[$block findBTerm $core_clock_port] getNet] getITerms] {
    if {[regexp {_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set clock_tree_built 1
    }
  }
}

read_sdc $func_sdc
source $rc_script

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} elseif {$parasitics eq "global_routing"} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Link table
# -----------------------------------------------------------------------------
# CW layout constants, for the select field expressions
namespace eval cw {}
set package_channel [open $package]
foreach {match name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;} \
                              [read $package_channel]] {
  set cw::$name $value
}
close $package_channel

source $links_file

proc cw_bit {expression} {
  if {[catch {namespace eval cw [list expr $expression]} bit]} {
    fail "CW bit $expression: $bit"
  }
  set register [lindex $::cw_registers [expr {$bit / $::cw_half_width}]]
  set pin [get_pins -quiet "$register\[[expr {$bit % $::cw_half_width}]\]*/Q"]
  if {[llength $pin] != 1} {
    fail "CW bit $bit ($expression) has no single register output in $register"
  }
  return $pin
}

set failures {}

set source_cells [dict create]
dict for {source patterns} $link_sources {
  set cells [get_cells -quiet $patterns]
  dict set source_cells $source $cells
  if {[llength $cells] == 0} {
    lappend failures "source $source: no register matches $patterns"
  }
}

set rows {}
set groups [dict create]
foreach entry $link_destinations {
  lassign $entry name field endpoints codes
  if {[llength $codes] != 8} {
    fail "$name lists [llength $codes] sources, not 8"
  }
  set select {}
  foreach offset {0 1 2} {
    lappend select [cw_bit "$field + $offset"]
  }
  set pins [get_pins -quiet $endpoints]
  if {[llength $pins] == 0} {
    lappend failures "destination $name: no pin matches $endpoints"
  }
  dict lappend groups $endpoints [llength $rows]
  lappend rows [dict create name $name codes $codes select $select pins $pins]
}

foreach {expression value} $held_bits {
  set_case_analysis $value [cw_bit $expression]
}

# -----------------------------------------------------------------------------
# Select codes
# -----------------------------------------------------------------------------
# Every select is held at a code by case analysis, so that only the link's
# own leg of the 8:1 select passes. Rows that share endpoints are measured
# one at a time, and the other row of the group then takes its first code
# whose source is not the measured one. The rows measured are returned.
proc apply_selects {code side} {
  set measured {}
  dict for {endpoints members} $::groups {
    set focus [lindex $members $side]
    foreach index $members {
      set row [lindex $::rows $index]
      set value $code
      if {$focus ne "" && $index != $focus} {
        set source [lindex [dict get [lindex $::rows $focus] codes] $code]
        set value [lsearch -not -exact [dict get $row codes] $source]
      }
      foreach pin [dict get $row select] bit {0 1 2} {
        set_case_analysis [expr {($value >> $bit) & 1}] $pin
      }
    }
    if {$focus ne ""} {
      lappend measured $focus
    }
  }
  return $measured
}

set sides 0
dict for {endpoints members} $groups {
  set sides [expr {max($sides, [llength $members])}]
}

# -----------------------------------------------------------------------------
# Worst path of each link
# -----------------------------------------------------------------------------
set results {}
for {set code 0} {$code < 8} {incr code} {
  for {set side 0} {$side < $sides} {incr side} {
    foreach index [apply_selects $code $side] {
      set row    [lindex $rows $index]
      set source [lindex [dict get $row codes] $code]
      if {![dict exists $source_cells $source]} {
        lappend failures "[dict get $row name] code $code: $source is not a link source"
        continue
      }
      set cells [dict get $source_cells $source]
      set pins  [dict get $row pins]
      set paths {}
      if {[llength $cells] > 0 && [llength $pins] > 0} {
        set paths [find_timing_paths -from $cells -to $pins -path_delay max]
      }
      if {[llength $paths] == 0} {
        lappend results [list $index $code $source "" "" "" $side]
        continue
      }
      set path [lindex $paths 0]
      lappend results [list $index $code $source [get_property $path slack] \
                         [get_full_name [get_property $path endpoint]] \
                         [get_full_name [get_property $path startpoint]] $side]
    }
  }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set lines {}
lappend lines "Link slack at slow, functional constraints"
lappend lines "layout      $layout"
lappend lines "parasitics  $parasitics"
lappend lines "clock tree  [expr {$clock_tree_built ? {propagated} : {ideal, none built}}]"
lappend lines ""
lappend lines [format "%-16s %4s  %-6s %10s  %s" Destination Code Source "Slack (ns)" Endpoint]

set minimum ""
foreach result [lsort -integer -index 0 [lsort -integer -index 1 $results]] {
  lassign $result index code source slack endpoint startpoint
  set name [dict get [lindex $rows $index] name]
  if {$slack eq ""} {
    lappend lines [format "%-16s %4d  %-6s %10s  %s" $name $code $source none "no path"]
    lappend failures "$name code $code: no path from $source"
    continue
  }
  lappend lines [format "%-16s %4d  %-6s %10.3f  %s" $name $code $source $slack $endpoint]
  if {$slack < 0} {
    lappend failures [format "%s code %d: %s misses by %.3f ns" $name $code $source [expr {-$slack}]]
  }
  if {$minimum eq "" || $slack < [lindex $minimum 3]} {
    set minimum $result
  }
}

lappend lines ""
lappend lines "Links measured  [llength $results]"
if {$minimum ne ""} {
  lassign $minimum index code source slack endpoint startpoint
  lappend lines [format "Minimum slack   %.3f ns, %s code %d (%s)" $slack \
                   [dict get [lindex $rows $index] name] $code $source]
  lappend lines "Worst path      $startpoint to $endpoint"
}
foreach failure $failures {
  lappend lines "FAIL  $failure"
}
lappend lines [format "Run time        %.1f s" [expr {([clock milliseconds] - $run_start) / 1000.0}]]

set report_channel [open $report_file w]
foreach line $lines {
  puts $line
  puts $report_channel $line
}
close $report_channel

# Full report of the worst link, with its own select codes held again
if {$minimum ne ""} {
  lassign $minimum index code source slack endpoint startpoint side
  apply_selects $code $side
  set report_channel [open $report_file a]
  puts $report_channel "\nPath of the minimum\n"
  close $report_channel
  report_checks -path_delay max -from [dict get $source_cells $source] \
    -to [dict get [lindex $rows $index] pins] -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 >> $report_file
}

if {[llength $failures] > 0} {
  fail "[llength $failures] FAIL lines, see $report_file"
}
puts "link_slack: every link met, see $report_file"
