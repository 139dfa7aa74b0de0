# ============================================================================
# scan_swap.tcl : plain flip-flops become the kit's scan flip-flops
# ============================================================================

# The scan pins SCD and SCE stay open here and are wired by the stitching
# after global placement. Each flop keeps its name, place and connections.

set db    [ord::get_db]
set block [ord::get_db_block]

set swap_count [dict create]
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $old_master]} {
    continue
  }
  set new_name   [dict get $scan_flop_map $old_master]
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "scan_swap: no master $new_name in the libraries read"
  }

  set name        [$inst getName]
  set status      [$inst getPlacementStatus]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $new_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict incr swap_count "$old_master -> $new_name"
}

dict for {pair count} $swap_count {
  puts [format "scan_swap: %6d  %s" $count $pair]
}
