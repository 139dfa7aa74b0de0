# ============================================================================
# tree_detours.tcl : clock tree loads moved off routes round an SRAM
# ============================================================================

# Sourced by the clock tree stage once the tree stands and the clocks are
# propagated. The tree builder's wire estimate ignores the SRAM column, which
# only horizontal Metal5 crosses. A tree net whose driver and load lie above
# and below an SRAM is therefore routed round the column's end, and in r04
# the branch of the table B half of the CW came out 0.3 ns later than the
# tree had planned. Each such load is moved to the net of its own clock
# branch that reaches it without crossing an SRAM and whose arrival is
# nearest to the one that the tree planned for it.

set detour_margin      [expr {round($tree_detour_margin * $dbu)}]
set detour_tolerance   $tree_detour_tolerance
set detour_reach       [expr {round($tree_detour_reach * $dbu)}]

# SRAM boxes, narrowed by the margin, so that a wire just past a macro's end
# does not count as crossing it
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] + $detour_margin}] [$box yMin] \
                             [expr {[$box xMax] - $detour_margin}] [$box yMax]]
  }
}

proc vertical_blocked {x y0 y1} {
  set low  [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $::sram_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x > $box_x0 && $x < $box_x1 && $high > $box_y0 && $low < $box_y1} {
      return 1
    }
  }
  return 0
}

# Both L-shaped routes between two cells need a vertical wire across an SRAM
proc routed_round {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {[vertical_blocked $x1 $y0 $y1] && [vertical_blocked $x0 $y0 $y1]}]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock gate or clock port at the head of a tree net's branch, and the cells
# on the way up to it. Both clock ports head a branch, so the port's name
# keeps a load on its own clock.
proc branch_of {net} {
  set cells {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "port [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]" $cells]
    }
    set inst [$driver getInst]
    if {[string match {*gcp*} [[$inst getMaster] getName]]} {
      return [list [$inst getName] $cells]
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# Tree nets and their arrivals
# ----------------------------------------------------------------------------
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
    continue
  }
  set driver [net_driver $net]
  lassign [branch_of $net] head above
  dict set tree_nets [$net getName] [dict create \
    net     $net \
    head    $head \
    above   $above \
    place   [cell_centre [$driver getInst]] \
    arrival [late_arrival [iterm_name $driver] slow] \
    fanout  [llength [net_loads $net]]]
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
# A load is hung on an earlier net of its branch near it, behind a chain of
# up to three buffers placed at the load, whose mix of cells is chosen to
# bring its arrival back to the planned one.
set detour_report [open $report_dir/3_cts_tree_detours.txt w]
puts $detour_report [format "%-56s %-26s %-26s %8s %8s  %s" load from to planned new cells]
set moved 0
set kept  0
set detour_buffers {}
foreach name [dict keys $tree_nets] {
  set entry [dict get $tree_nets $name]
  set net   [dict get $entry net]
  foreach load [net_loads $net] {
    set inst  [$load getInst]
    set place [cell_centre $inst]
    if {![routed_round [dict get $entry place] $place]} {
      continue
    }
    set load_name [iterm_name $load]
    set planned [late_arrival $load_name slow]

    # Latest net of the same branch, not below the load, that is reached
    # without a detour and leaves time for a buffer
    set best ""
    set best_arrival -1.0e9
    foreach other [dict keys $tree_nets] {
      set candidate [dict get $tree_nets $other]
      if {$other eq $name || [dict get $candidate head] ne [dict get $entry head]
          || [$inst getName] in [dict get $candidate above]
          || [dict get $candidate fanout] >= $cts_cluster_size
          || [dict get $candidate arrival] > $planned - $tree_detour_step
          || [routed_round [dict get $candidate place] $place]} {
        continue
      }
      lassign [dict get $candidate place] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance > $detour_reach} {
        continue
      }
      if {[dict get $candidate arrival] > $best_arrival} {
        set best_arrival [dict get $candidate arrival]
        set best $other
      }
    }
    if {$best eq ""} {
      puts $detour_report [format "%-56s %-26s %-26s %8.3f %8s" $load_name $name kept $planned -]
      incr kept
      continue
    }
    $load disconnect
    $load connect [dict get $tree_nets $best net]
    dict set tree_nets $best fanout [expr {[dict get $tree_nets $best fanout] + 1}]
    dict set tree_nets $name fanout [expr {[dict get $tree_nets $name fanout] - 1}]

    set location [list [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]
    lassign [buffer_chain $load_name $location tree_detour [expr {[llength $detour_buffers] + 1}] \
      [expr {-$detour_tolerance}] {expr {-abs([late_arrival $load_name slow] - $planned)}}] \
      buffers best_cells
    if {[llength $buffers] > [llength $best_cells]} {
      remove_buffers [lrange $buffers [llength $best_cells] end]
      set buffers [lrange $buffers 0 [llength $best_cells]-1]
    }
    foreach buffer $buffers cell $best_cells {
      replace_cell $buffer $cell
    }
    lappend detour_buffers {*}$buffers
    puts $detour_report [format "%-56s %-26s %-26s %8.3f %8.3f  %s" $load_name $name $best \
      $planned [late_arrival $load_name slow] [join $best_cells ,]]
    incr moved
  }
}
close $detour_report
if {[llength $detour_buffers] > 0} {
  set_dont_touch $detour_buffers
}
puts "tree detours: $moved loads moved, $kept kept"
estimate_parasitics -placement
