# ============================================================================
# eco1_logic.tcl : saturation flag logic, added by query
# ============================================================================

# Sourced by eco1_layout.tcl and eco1_netlist.tcl once the design is read.
# The new registers are of the cell ::flop_master, and their clock, reset and
# scan pins are left for the caller.

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the start layout"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc register_q {name} {
  return [pin_net "$name\$_DFF_PP0_" Q]
}

proc centre_of {inst_names} {
  set sum_x 0
  set sum_y 0
  foreach name $inst_names {
    lassign [[find_inst $name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $inst_names]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set touched_nets [dict create]
set new_cells    {}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

# The database keeps the brackets of a register's name escaped, as Verilog
# and DEF need them, and finds a name either way
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A net and a cell may not share a name, since netlist readers take both as
# one signal
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "eco1: the name $name is taken"
  }
  set net [odb::dbNet_create $::block [escaped $name]]
  touch $net
  return $net
}

# add_cell NAME MASTER {PIN NET ...}: a net given by name is made
proc add_cell {name master connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco1: no cell $master"
  }
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "eco1: the name $name is taken"
  }
  set inst [odb::dbInst_create $::block $cell_master [escaped $name]]
  foreach {pin net} $connections {
    if {![string match "*_p_odb__dbNet" $net]} {
      set existing [$::block findNet $net]
      set net [expr {$existing eq "NULL" ? [new_net $net] : $existing}]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend ::new_cells $inst
  return $inst
}

# Start of a program: a START command while the loader is idle
set receiving [pin_net {u_host_loader.receiving$_DFFE_PP0P_} Q]
foreach {name master connections} [list \
  eco1_start_code sg13g2_nor2_1 [list A [register_q {u_command_receiver.command_code[1]}] \
                                      B [register_q {u_command_receiver.command_code[2]}] Y eco1_code_high_zero] \
  eco1_start_idle sg13g2_nor2_1 [list A [register_q u_host_loader.word_valid] B $receiving Y eco1_loader_idle] \
  eco1_start_nand sg13g2_nand4_1 [list A [register_q u_command_receiver.command_valid] \
                                       B [register_q {u_command_receiver.command_code[0]}] \
                                       C eco1_code_high_zero D eco1_loader_idle Y eco1_start_n] \
] {
  add_cell $name $master $connections
}

# ----------------------------------------------------------------------------
# Out-of-range term of each readout
# ----------------------------------------------------------------------------
# Synthesis gave the readout's in-range term no name. It is found among the
# nets that feed the result register's inputs, as the one whose function of
# the shift register alone equals the term on a fixed set of values: the
# rounded value shifted[40:1] + shifted[0] lies in range when its bits 39:31
# are all zeros or all ones.
proc cell_function {master pin} {
  set key $master/$pin
  if {![info exists ::cell_functions($key)]} {
    set function [get_property [lindex [get_lib_pins */$key] 0] function]
    if {$function eq ""} {
      error "eco1: $key has no function"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} function
    set ::cell_functions($key) [string map {* && + ||} $function]
  }
  return $::cell_functions($key)
}

# Driver of NET as {FUNCTION {PIN NET ...}}, or an error where the net does
# not come from combinational cells
proc net_driver {net} {
  set name [$net getName]
  if {![info exists ::drivers($name)]} {
    set ::drivers($name) [list error "$name has no driver"]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master] || [string match *gcp* $master] || [string match RM_* $master]} {
        set ::drivers($name) [list error "$name depends on [$inst getName]"]
        break
      }
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [[$input getMTerm] getName] [$input getNet]
        }
      }
      set ::drivers($name) [list [cell_function $master [[$iterm getMTerm] getName]] $inputs]
    }
  }
  return $::drivers($name)
}

# Value of NET from the values in ::value, which the shift register's outputs
# start with
proc net_value {net} {
  set name [$net getName]
  if {[info exists ::value($name)]} {
    return $::value($name)
  }
  lassign [net_driver $net] function inputs
  if {$function eq "error"} {
    error $inputs
  }
  array set in {}
  foreach {pin input} $inputs {
    set in($pin) [net_value $input]
  }
  set ::value($name) [expr $function]
  return $::value($name)
}

proc in_range {shifted} {
  set rounded [expr {(($shifted >> 1) + ($shifted & 1)) & ((1 << 40) - 1)}]
  set high [expr {$rounded >> 31}]
  return [expr {$high == 0 || $high == 511}]
}

# Values of the shift register: both ends of the range and the carry into
# bit 31 from rounding, and pseudo-random values besides
set test_values {}
set seed 20261221
foreach high {0 1 255 256 510 511 170 341} {
  foreach low {0 0xffffffff 0xfffffffe 0x7fffffff 0x80000000 0x12345679} {
    lappend test_values [expr {($high << 32) | $low}]
  }
}
for {set count 0} {$count < 64} {incr count} {
  set word 0
  for {set part 0} {$part < 3} {incr part} {
    set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
    set word [expr {($word << 16) | ($seed >> 15)}]
  }
  lappend test_values [expr {$word & ((1 << 41) - 1)}]
}

# Returns {NET SENSE}, SENSE in_range or out_of_range
proc find_range_term {readout} {
  set shifted_nets {}
  for {set bit 0} {$bit <= 40} {incr bit} {
    lappend shifted_nets [[register_q "$readout.shifted\[$bit\]"] getName]
  }

  # Nets within ten cells of the result register's inputs
  set candidates [dict create]
  set frontier {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend frontier [pin_net "$readout.result\[$bit\]\$_DFF_PP0_" D]
  }
  for {set depth 0} {$depth < 10 && $frontier ne {}} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $candidates [$net getName]]} {
        continue
      }
      dict set candidates [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }

  set matches [dict create]
  foreach name [lsort [dict keys $candidates]] {
    dict set matches $name {in_range out_of_range}
  }
  foreach test $::test_values {
    array unset ::value
    for {set bit 0} {$bit <= 40} {incr bit} {
      set ::value([lindex $shifted_nets $bit]) [expr {($test >> $bit) & 1}]
    }
    set expected [in_range $test]
    dict for {name senses} $matches {
      if {[catch {net_value [dict get $candidates $name]} got]} {
        dict unset matches $name
        continue
      }
      set kept {}
      if {"in_range" in $senses && $got == $expected} {
        lappend kept in_range
      }
      if {"out_of_range" in $senses && $got != $expected} {
        lappend kept out_of_range
      }
      if {$kept eq {}} {
        dict unset matches $name
      } else {
        dict set matches $name $kept
      }
    }
  }
  if {[dict size $matches] == 0} {
    error "eco1: no net of $readout's result inputs gives the in-range term on [llength $::test_values] values"
  }
  set name [lindex [dict keys $matches] 0]
  puts "eco1: $readout range term [lindex [dict get $matches $name] 0] on net $name\
    ([dict size $matches] of [dict size $candidates] nets near the result inputs match)"
  return [list [dict get $candidates $name] [lindex [dict get $matches $name] 0]]
}

# ----------------------------------------------------------------------------
# Saturation flags
# ----------------------------------------------------------------------------
set flag_nets {}
for {set mac 0} {$mac < 4} {incr mac} {
  set readout u_execute.u_mac_$mac.u_readout
  lassign [find_range_term $readout] range_net sense
  set load [pin_net $readout.u_result_gate.u_cell GATE]
  set prefix eco1_mac${mac}

  # Load of a saturated value: the result gate's enable and the range term
  if {$sense eq "in_range"} {
    add_cell ${prefix}_load_gate sg13g2_nor2b_1 [list A $range_net B_N $load Y ${prefix}_saturated]
  } else {
    add_cell ${prefix}_load_gate sg13g2_and2_1 [list A $range_net B $load X ${prefix}_saturated]
  }
  add_cell ${prefix}_hold_or sg13g2_a21o_1 \
    [list A1 "u_run_control.saturated\[$mac\]" A2 eco1_start_n B1 ${prefix}_saturated X ${prefix}_next]
  add_cell "u_run_control.saturated\[$mac\]\$_DFF_PP0_" $flop_master \
    [list D ${prefix}_next Q "u_run_control.saturated\[$mac\]"]
  lappend flag_nets [$block findNet "u_run_control.saturated\[$mac\]"]
}

# Status crossing: four more payload and status copy bits
for {set mac 0} {$mac < 4} {incr mac} {
  set bit [expr {10 + $mac}]
  add_cell "u_status_sender.payload\[$bit\]\$_DFF_P_" $flop_master \
    [list D [lindex $flag_nets $mac] Q "u_status_sender.payload\[$bit\]"]
  add_cell "u_ring_node.u_status_receiver.status\[$bit\]\$_DFF_PP0_" $flop_master \
    [list D "u_status_sender.payload\[$bit\]" Q "u_ring_node.u_status_receiver.status\[$bit\]"]
}

# Ring read of STATUS: bits 13:10 reach the held byte's bits 5:2, whose
# inputs read 0 for every register address before the ECO
foreach {name master connections} [list \
  eco1_read_address_inv sg13g2_inv_1 [list A [register_q {u_ring_node.register_address[0]}] Y eco1_read_address_n] \
  eco1_read_decode      sg13g2_nor4_1 [list A [register_q u_ring_node.writing] \
                                          B [register_q {u_ring_node.register_address[1]}] \
                                          C [register_q {u_ring_node.register_address[2]}] \
                                          D eco1_read_address_n Y eco1_read_status] \
] {
  add_cell $name $master $connections
}
foreach bit {2 3 4 5} {
  set held_d [[find_inst "u_ring_node.held_byte\[$bit\]\$_DFF_PP0_"] findITerm D]
  set old_d [$held_d getNet]
  touch $old_d
  $held_d disconnect
  set status_bit [expr {$bit + 8}]
  add_cell eco1_read_merge$bit sg13g2_a21o_1 \
    [list A1 eco1_read_status A2 "u_ring_node.u_status_receiver.status\[$status_bit\]" B1 $old_d X eco1_held_next$bit]
  $held_d connect [$block findNet eco1_held_next$bit]
}
puts "eco1: [llength $new_cells] cells added"
