# ============================================================================
# spare_reach.tcl : free spare pins clear of fixed wiring
# ============================================================================

# A metal-only change may route again only nets that stay on Metal1 to
# Metal3. A free spare's signal pin counts as covered when a net that reaches
# beyond those layers has Metal1 or Metal2 wiring, or a via whose bottom
# layer is Metal1 or Metal2, within 0.3 um of it.

set in_db      [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : ""}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : ""}]
if {$in_db eq "" || ![file readable $in_db]} {
  error "spare_reach: no routed database ($in_db)"
}
read_db $in_db

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set change_layers {Metal1 Via1 Metal2 Via2 Metal3}
set margin [expr {round(0.3 * $dbu)}]
set bucket [expr {10 * $dbu}]

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A fixed cell with inputs and outputs and no clock, whose outputs drive
# nothing and whose inputs are tied or open
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isFixed] || [$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"} {
    continue
  }
  set inputs  0
  set outputs 0
  set free    1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net ne "NULL" && ![string match sg13g2_tie* [driver_master $net]]} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set free 0
      }
    }
  }
  if {$free && $inputs > 0 && $outputs > 0} {
    lappend spares $inst
  }
}

# Signal pins, widened by the margin, in buckets of 10 um
set pin_areas [dict create]
set pin_count 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set box  [$iterm getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x0 y0 x1 y1
    for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
      for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
        dict lappend pin_areas $column,$row [list $iterm $area]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Every routed net is read once: the layers it uses, and its low shapes that
# come near a spare pin
set routed  0
set covered [dict create]
set shape   [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set beyond 0
  set near   {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      foreach layer [list $bottom [[$via getTopLayer] getName]] {
        if {$layer ni $change_layers} {
          set beyond 1
        }
      }
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ni $change_layers} {
          set beyond 1
        }
      }
      if {$bottom ni {Metal1 Metal2}} {
        continue
      }
      set box [$via getBBox]
      lassign [$shape getViaXY] x y
      set low [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $change_layers} {
        set beyond 1
      }
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
      set low [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    lassign $low x0 y0 x1 y1
    for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
      for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
        if {![dict exists $pin_areas $column,$row]} {
          continue
        }
        foreach entry [dict get $pin_areas $column,$row] {
          lassign $entry iterm area
          if {$x1 > [lindex $area 0] && $x0 < [lindex $area 2] && $y1 > [lindex $area 1] && $y0 < [lindex $area 3]} {
            lappend near $iterm
          }
        }
      }
    }
  }
  if {!$beyond} {
    continue
  }
  foreach iterm [lsort -unique $near] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict lappend covered [[$iterm getInst] getName] "$name under [$net getName]"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines [format "layout              %s" $in_db]
lappend lines [format "routed nets         %d" $routed]
lappend lines [format "free spares         %d (%d signal pins)" [llength $spares] $pin_count]
lappend lines [format "covered spares      %d" [dict size $covered]]
dict for {cell pins} $covered {
  foreach pin $pins {
    lappend lines "  $pin"
  }
}
if {$report_dir ne ""} {
  file mkdir $report_dir
  set file [open $report_dir/spare_reach.txt w]
  puts $file [join $lines \n]
  close $file
}
puts [join $lines \n]

if {$routed == 0} {
  error "spare_reach: $in_db holds no routed net"
}
if {[llength $spares] == 0} {
  error "spare_reach: no free spare cell in $in_db"
}
if {[dict size $covered] > 0} {
  error "spare_reach: [dict size $covered] of [llength $spares] free spares have a pin under wiring beyond Metal3"
}
puts "spare_reach: all [llength $spares] free spares reachable on Metal1 to Metal3"
