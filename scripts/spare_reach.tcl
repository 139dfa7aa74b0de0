# ============================================================================
# spare_reach.tcl : free spare pins clear of fixed wiring
# ============================================================================

# A free gate with a signal pin under wiring that a metal-only change may
# not route again fails the check.

set in_db      [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : ""}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : ""}]
if {$in_db eq "" || ![file readable $in_db]} {
  error "spare_reach: no routed database ($in_db)"
}
read_db $in_db
source [file join [file dirname [file normalize [info script]]] spare_listing.tcl]

set block [ord::get_db_block]
set listing [spare_listing $block]

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# ----------------------------------------------------------------------------
# Free gates
# ----------------------------------------------------------------------------
set spares    {}
set pin_count 0
set covered   {}
dict for {name cell} $listing {
  set reasons [dict get $cell reasons]
  if {[dict get $cell kind] ne "gate" || [dict exists $reasons fixed] || [dict exists $reasons free]} {
    continue
  }
  lappend spares $name
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr pin_count
    }
  }
  if {[dict exists $reasons pins_clear]} {
    foreach finding [dict get $reasons pins_clear] {
      lappend covered "$name/$finding"
    }
  }
}
set covered_cells [llength [lsort -unique [lmap pin $covered {lindex [split $pin /] 0}]]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines [format "layout              %s" $in_db]
lappend lines [format "routed nets         %d" $routed]
lappend lines [format "free spares         %d (%d signal pins)" [llength $spares] $pin_count]
lappend lines [format "covered spares      %d" $covered_cells]
foreach pin $covered {
  lappend lines "  $pin"
}
if {$report_dir ne ""} {
  file mkdir $report_dir
  set file [open $report_dir/spare_reach.txt w]
  puts $file [join $lines \n]
  close $file
}
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$routed == 0} {
  error "spare_reach: $in_db holds no routed net"
}
if {[llength $spares] == 0} {
  error "spare_reach: no free spare cell in $in_db"
}
if {$covered_cells > 0} {
  error "spare_reach: $covered_cells of [llength $spares] free spares have a pin under wiring beyond Metal3"
}
puts "spare_reach: all [llength $spares] free spares reachable on Metal1 to Metal3"
