# ============================================================================
# eco3_logic.tcl : saturation halt mapped onto spare cells
# ============================================================================

# Sourced once the design is read, by eco3_netlist.tcl on a database and by
# eco3_layout.tcl on the DEF and then on the database. Each must reach the
# same mapping, so nothing here reads what a DEF does not carry.
#
# The change: a spare flip-flop holds CW bit 54 (sat_halt), loaded from table
# A's DOUT[54] through a spare multiplexer whenever the core advances, and
# the running term of running's next state is cut while
# sat_halt & advance & cw_valid & (any saturation flag) holds.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {![info exists eco_layers]} {
  set eco_layers {Metal1 Via1 Metal2 Via2 Metal3}
}
set fanout_max 8

# The RTL register that the spare flip-flop holds
set held_register u_run_control.sat_halt

set touched_nets [dict create]
set edits        {}
set spares_used  {}
array unset register_names
array unset net_values
array unset net_errors
array unset leaf_values
array unset cell_functions

source [file join [file dirname [info script]] .. scripts spare_listing.tcl]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc eco_error {message} {
  error "eco3: $message"
}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc find_register {name} {
  if {![info exists ::register_names]} {
    foreach inst [$::block getInsts] {
      set full [$inst getName]
      set cut [string first {$_} $full]
      if {$cut > 0} {
        set ::register_names([string map {\\ {}} [string range $full 0 [expr {$cut - 1}]]]) $inst
      }
    }
  }
  if {![info exists ::register_names($name)]} {
    eco_error "no register $name in the layout"
  }
  return $::register_names($name)
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set out [output_iterm $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    eco_error "[$inst getName] drives no net"
  }
  return [$out getNet]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc point_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend layers [$layer getName]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc wire_allowed {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni $::eco_layers} {
      return 0
    }
  }
  return 1
}

# A net that may gain a sink: signal, off the clock tree, wiring on the
# change's masks and room under the fanout limit
proc net_tappable {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![wire_allowed $net]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE}} {
      return 0
    }
  }
  return [expr {[load_count $net] < $::fanout_max}]
}

# Nets whose Metal1 or Metal2 wiring, or a via on them, comes within 0.3 um
# of one of ITERMS, among those for which the command ACCEPT, given the net,
# is true: a dict from each such net's name to the pins it covers
proc wiring_on_pins {iterms accept} {
  set margin [expr {round(0.3 * $::dbu)}]
  set bucket [expr {10 * $::dbu}]
  set pin_boxes [dict create]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set column [expr {[lindex $area 0] / $bucket}]} {$column <= [lindex $area 2] / $bucket} {incr column} {
      for {set row [expr {[lindex $area 1] / $bucket}]} {$row <= [lindex $area 3] / $bucket} {incr row} {
        dict lappend pin_boxes $column,$row [list $iterm $area]
      }
    }
  }

  set covering [dict create]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ![{*}$accept $net]} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        set box [$via getBBox]
        lassign [$shape getViaXY] x y
        lassign [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] x0 y0 x1 y1
      } else {
        if {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      }
      for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
        for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
          if {![dict exists $pin_boxes $column,$row]} {
            continue
          }
          foreach entry [dict get $pin_boxes $column,$row] {
            lassign $entry iterm area
            if {$x1 > [lindex $area 0] && $x0 < [lindex $area 2] && $y1 > [lindex $area 1] && $y0 < [lindex $area 3]
                && (![dict exists $covering [$net getName]] || $iterm ni [dict get $covering [$net getName]])} {
              dict lappend covering [$net getName] $iterm
            }
          }
        }
      }
    }
  }
  return $covering
}

# ----------------------------------------------------------------------------
# Logic values
# ----------------------------------------------------------------------------
# Nets are evaluated on every pattern at once: bit P of a value is the net's
# level in pattern P. The command, loader and run registers go through all
# their combinations, repeated; every other register, macro output and input
# port takes random levels from a fixed seed.
set pattern_count 1024
set all_ones [expr {(1 << $pattern_count) - 1}]
expr {srand(54)}

proc random_word {} {
  set word 0
  for {set bit 0} {$bit < $::pattern_count} {incr bit 24} {
    set word [expr {($word << 24) | int(rand() * 16777216)}]
  }
  return [expr {$word & $::all_ones}]
}

proc cell_function {master pin} {
  set key $master/$pin
  if {![info exists ::cell_functions($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    set function [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
    set inputs {}
    set master_object [$::db findMaster $master]
    foreach mterm [$master_object getMTerms] {
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {$name ni $inputs} {
        set function ""
        break
      }
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} function
    set ::cell_functions($key) [string map {* & + | ! ~ ^ ^} $function]
  }
  return $::cell_functions($key)
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# A logic cell has one output whose function reads its inputs alone
proc is_logic {master} {
  if {[$master isBlock]} {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {$name in {CLK GATE GATE_N}} {
      return 0
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[cell_function [$master getName] $name] eq ""} {
        return 0
      }
      incr outputs
    }
  }
  return [expr {$outputs == 1}]
}

proc leaf_value {key} {
  if {![info exists ::leaf_values($key)]} {
    set ::leaf_values($key) [random_word]
  }
  return $::leaf_values($key)
}

proc net_value {net} {
  set name [$net getName]
  if {[info exists ::net_values($name)]} {
    return $::net_values($name)
  }
  if {[info exists ::net_errors($name)]} {
    error $::net_errors($name)
  }
  if {[catch {driven_value $net} value]} {
    set ::net_errors($name) $value
    error $value
  }
  set ::net_values($name) $value
  return $value
}

proc driven_value {net} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [leaf_value port/[$net getName]]
    }
    error "[$net getName] has no driver"
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {[is_tie $inst]} {
    return [expr {[string match *hi* [$master getName]] ? $::all_ones : 0}]
  }
  if {![is_logic $master]} {
    # Flip-flops give Q and its complement, other cells one level a pin
    set pin [[$driver getMTerm] getName]
    if {$pin eq "Q_N"} {
      return [expr {~[leaf_value [$inst getName]/Q] & $::all_ones}]
    }
    return [leaf_value [$inst getName]/$pin]
  }
  array set in {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        error "[$inst getName] has an open input"
      }
      set in([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
    }
  }
  return [expr "([cell_function [$master getName] [[$driver getMTerm] getName]]) & $::all_ones"]
}

# Registers whose combinations are enumerated: pattern P gives register K
# bit K of P mod 2^N
proc enumerate_registers {names} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set bits 0
    for {set pattern 0} {$pattern < $::pattern_count} {incr pattern} {
      if {(($pattern % (1 << $count)) >> $index) & 1} {
        set bits [expr {$bits | (1 << $pattern)}]
      }
    }
    set ::leaf_values([[find_register $name] getName]/Q) $bits
    incr index
  }
}

# Value of NET with the input pins of OVERRIDE (a dict from INSTANCE/PIN to
# a value) forced, for nets in the set CONE; other nets keep their values
proc forced_value {net cone override memo_name} {
  upvar 1 $memo_name memo
  set name [$net getName]
  if {![dict exists $cone $name]} {
    return [net_value $net]
  }
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set driver [driver_iterm $net]
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {$driver eq "NULL" || ![is_logic $master]} {
    set memo($name) [net_value $net]
    return $memo($name)
  }
  array set in {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set key [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $override $key]} {
        set in([[$iterm getMTerm] getName]) [dict get $override $key]
      } else {
        set in([[$iterm getMTerm] getName]) [forced_value [$iterm getNet] $cone $override memo]
      }
    }
  }
  set memo($name) [expr "([cell_function [$master getName] [[$driver getMTerm] getName]]) & $::all_ones"]
  return $memo($name)
}

# Nets whose value equals VALUE (sense 1) or its complement (sense 0), that
# may gain a sink: a list of {NET SENSE}
proc nets_of_value {value} {
  set found {}
  set inverse [expr {~$value & $::all_ones}]
  foreach net $::signal_nets {
    if {[catch {net_value $net} level]} {
      continue
    }
    if {$level == $value || $level == $inverse} {
      if {[net_tappable $net]} {
        lappend found [list $net [expr {$level == $value}]]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    eco_error "the name $name is taken"
  }
  set net [odb::dbNet_create $::block [escaped $name]]
  touch $net
  return $net
}

# A spare stays dont_touch, so the mark is lifted only while it is wired
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks [lmap object [list $inst $old $net] {
    expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
  }]
  foreach object $marks {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marks {
    $object setDoNotTouch 1
  }
  touch $net
  lappend ::edits [list [$inst getName]/[[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc use_spare {spare pins nets output_name role} {
  foreach pin $pins net $nets {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_error "[$spare getName] has no pin $pin"
    }
    reconnect $iterm $net
  }
  set out [output_iterm $spare]
  set net [$out getNet]
  if {$net eq "NULL"} {
    set held [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    set net [new_net $output_name]
    $out connect $net
    $spare setDoNotTouch $held
  }
  touch $net
  lappend ::edits [list [$spare getName]/[[$out getMTerm] getName] - [$net getName]]
  lappend ::spares_used [list $spare $role]
  return $net
}

# ----------------------------------------------------------------------------
# Signals of the change
# ----------------------------------------------------------------------------
set signal_nets {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    lappend signal_nets $net
  }
}

set command_registers {
  u_command_receiver.command_valid u_command_receiver.command_code[0]
  u_command_receiver.command_code[1] u_command_receiver.command_code[2]
  u_host_loader.word_valid u_host_loader.receiving u_run_control.started
  u_run_control.running
}
enumerate_registers $command_registers
foreach name $command_registers {
  set state([lindex [split $name .] end]) $leaf_values([[find_register $name] getName]/Q)
}
set resume_taken [expr {$state(command_valid) & $state(command_code\[0\]) & $state(command_code\[1\])
                        & ~$state(command_code\[2\]) & $state(started)
                        & ~($state(word_valid) | $state(receiving)) & $all_ones}]

# The CW A register's load condition: the enable of the clock gate ahead of
# its flip-flops
find_register u_run_control.running
set cw_a_names [lsort -dictionary [lsearch -all -inline -glob [array names register_names] {u_front_end.cw_a\[*}]]
if {$cw_a_names eq {}} {
  eco_error "the layout has no CW A flip-flop"
}
set cw_a_flop [find_register [lindex $cw_a_names 0]]
set clock_net [[$cw_a_flop findITerm CLK] getNet]
set cw_a_gate ""
for {set depth 0} {$depth < 12 && $cw_a_gate eq ""} {incr depth} {
  set driver [driver_iterm $clock_net]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] findMTerm GATE] ne "NULL"} {
    set cw_a_gate $inst
  } else {
    set clock_net [[$inst findITerm A] getNet]
  }
}
if {$cw_a_gate eq ""} {
  eco_error "no clock gate ahead of [$cw_a_flop getName]"
}
set advance [net_value [[$cw_a_gate findITerm GATE] getNet]]
set cw_valid [net_value [output_net [find_register u_front_end.cw_valid]]]
set advance_valid [expr {$advance & $cw_valid}]

set flags {}
foreach mac {0 1 2 3} {
  lappend flags [net_value [output_net [find_register "u_run_control.saturated\[$mac\]"]]]
}

# Table A's read data bit 54, which nothing reads
set table_a ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *table_a* [$inst getName]]} {
    set table_a $inst
  }
}
if {$table_a eq ""} {
  eco_error "the layout has no table A SRAM"
}
set dout_iterm [$table_a findITerm {A_DOUT[54]}]
set dout_net [$dout_iterm getNet]
if {$dout_net eq "NULL"} {
  eco_error "[$table_a getName]/A_DOUT\[54\] has no net"
}
if {[load_count $dout_net] > 0 || [$dout_net getWire] ne "NULL"} {
  eco_error "[$dout_net getName] on A_DOUT\[54\] already has loads or wiring"
}

# The SRAM's output drives at most its Liberty limit, 0.064 pF, which a first
# route of 577 um to cluster r2c5, along the channel under table A's pins,
# broke at 0.119 pF (0.20 fF per um, run r30). The flip-flop's cluster must
# lie within the route that the limit allows at dout_wire_cap, with a tenth
# kept in hand, and the layout stage checks the extracted load after the
# route. A non-default rule with wider spacing would cut the coupling, but
# the tree's rule cannot reach a pin 0.25 um from its neighbour, and global
# routing overflowed with it.
proc liberty_bus_limit {master bus key} {
  foreach file $::libs_slow {
    if {[string first $master [file tail $file]] < 0} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "bus($bus)" $text]
    if {$start >= 0 && [regexp -start $start "$key\\s*:\\s*(\[0-9.eE+-\]+)" $text -> value]} {
      return $value
    }
  }
  eco_error "no $key of $master/$bus in the slow Liberty"
}
set dout_wire_cap 0.17
set dout_cap_max [liberty_bus_limit [[$table_a getMaster] getName] A_DOUT max_capacitance]
set mux_pin_cap  [get_property [lindex [get_lib_pins */sg13g2_mux2_1/A1] 0] capacitance]
set dout_route_max [expr {0.9 * ($dout_cap_max - $mux_pin_cap) * 1000.0 / $dout_wire_cap}]

puts [format "eco3: DOUT\[54\] may drive %.3f pF, %.0f um of route" $dout_cap_max $dout_route_max]

# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------
# The running register's next state D_old becomes D_old & !(halt &
# !resume_taken) with halt = sat_halt & advance & cw_valid & any flag. A halt
# needs advance, so running is set and no start is taken; the join is an
# input pin of the cone that, forced to one level wherever advance holds,
# gives D_old & resume_taken, and whose net may be routed again.
set running_flop [find_register u_run_control.running]
set running_d    [[$running_flop findITerm D] getNet]
set d_old [net_value $running_d]
set target [expr {$d_old & $resume_taken}]
if {($advance & $resume_taken & $d_old) == 0 || ($advance & ~$resume_taken & $d_old & $all_ones) == 0} {
  eco_error "the patterns give no running cycle with and without a resume"
}

set cone [dict create]
set level_pins {}
set frontier [list [list $running_d 0]]
while {$frontier ne {}} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level
    if {[dict exists $cone [$net getName]]} {
      continue
    }
    dict set cone [$net getName] $level
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_logic [[$driver getInst] getMaster]] || $level >= 6} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend level_pins [list $iterm [expr {$level + 1}]]
        lappend next [list [$iterm getNet] [expr {$level + 1}]]
      }
    }
  }
  set frontier $next
}

set joins {}
set join_tried 0
foreach entry $level_pins {
  lassign $entry iterm level
  set net [$iterm getNet]
  if {[$net isSpecial] || ![wire_allowed $net]} {
    continue
  }
  incr join_tried
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach level_value [list 0 $all_ones] {
    array unset memo
    set forced [forced_value $running_d $cone [dict create $key $level_value] memo]
    if {(($forced ^ $target) & $advance) == 0} {
      lappend joins [list $iterm [expr {$level_value != 0}] $level]
    }
  }
}
if {$joins eq {}} {
  eco_error "no input of running's next state off the masks' limits gives the halt"
}
# The deepest join lies farthest from the register and off the paths that
# end at it through the last gates
set joins [lsort -integer -decreasing -index 2 [lsort -unique -index 0 $joins]]
lassign [lindex $joins 0] join_iterm join_level join_depth
set join_net [$join_iterm getNet]
puts "eco3: [llength $joins] joins of [llength $level_pins] inputs within six cells, [expr {$join_tried}] on the masks;\
  [[$join_iterm getInst] getName]/[[$join_iterm getMTerm] getName] on\
  [$join_net getName], forced to $join_level, $join_depth cells ahead of the register"

# ----------------------------------------------------------------------------
# Nets of the inputs
# ----------------------------------------------------------------------------
set advance_nets [nets_of_value $advance]
set valid_nets   [lmap entry [nets_of_value $cw_valid] {expr {[lindex $entry 1] ? $entry : [continue]}}]
set advance_valid_nets [lmap entry [nets_of_value $advance_valid] {expr {[lindex $entry 1] ? $entry : [continue]}}]
set flag_nets {}
foreach mac {0 1 2 3} value $flags {
  set found [lmap entry [nets_of_value $value] {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
  if {$found eq {}} {
    eco_error "no net with flag $mac's level may gain a sink"
  }
  lappend flag_nets $found
}
set advance_high [lmap entry $advance_nets {expr {[lindex $entry 1] ? $entry : [continue]}}]
if {$advance_nets eq {} || ($advance_valid_nets eq {} && $advance_high eq {})} {
  eco_error "no net with the CW A register's load condition may gain a sink"
}
if {$advance_valid_nets eq {} && $valid_nets eq {}} {
  eco_error "no net with cw_valid's level may gain a sink"
}
puts "eco3: [llength $advance_nets] advance nets, [llength $advance_valid_nets] advance and cw_valid nets,\
  [llength $valid_nets] cw_valid nets, flag nets [lmap found $flag_nets {llength $found}]"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set listing [spare_listing $block]
set clusters [dict create]
foreach name [lsort [dict keys $listing]] {
  set entry [dict get $listing $name]
  if {![dict get $entry usable]} {
    continue
  }
  regexp {^spare_(r\d+c\d+)_} $name -> cluster
  dict lappend clusters $cluster [list [$block findInst $name] [dict get $entry master]]
}

proc cluster_cells {cluster master count} {
  set found {}
  foreach entry [dict get $::clusters $cluster] {
    if {[lindex $entry 1] eq $master && [llength $found] < $count} {
      lappend found [lindex $entry 0]
    }
  }
  return [expr {[llength $found] == $count ? $found : {}}]
}

# ----------------------------------------------------------------------------
# Placement of the mapping
# ----------------------------------------------------------------------------
# Distances round the macros, which Metal2 and Metal3 cannot cross: a
# breadth-first walk over a grid of route_step um
set route_step   10.0
set grid_step    [expr {round($route_step * $dbu)}]
set die          [$block getDieArea]
set grid_x0      [$die xMin]
set grid_y0      [$die yMin]
set grid_columns [expr {([$die xMax] - $grid_x0) / $grid_step + 1}]
set grid_rows    [expr {([$die yMax] - $grid_y0) / $grid_step + 1}]
set grid_blocked [lrepeat [expr {$grid_columns * $grid_rows}] 0]
set halo [expr {round($macro_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set first_column [expr {max(0, ([$box xMin] - $halo - $grid_x0) / $grid_step)}]
  set last_column  [expr {min($grid_columns - 1, ([$box xMax] + $halo - $grid_x0) / $grid_step)}]
  set first_row    [expr {max(0, ([$box yMin] - $halo - $grid_y0) / $grid_step)}]
  set last_row     [expr {min($grid_rows - 1, ([$box yMax] + $halo - $grid_y0) / $grid_step)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      lset grid_blocked [expr {$row * $grid_columns + $column}] 1
    }
  }
}

proc grid_cell {point} {
  lassign $point x y
  set column [expr {min($::grid_columns - 1, max(0, ($x - $::grid_x0) / $::grid_step))}]
  set row    [expr {min($::grid_rows - 1, max(0, ($y - $::grid_y0) / $::grid_step))}]
  return [expr {$row * $::grid_columns + $column}]
}

proc route_steps {point} {
  set start [grid_cell $point]
  set steps [lrepeat [llength $::grid_blocked] -1]
  lset steps $start 0
  set queue [list $start]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set cell [lindex $queue $head]
    set next [expr {[lindex $steps $cell] + 1}]
    set column [expr {$cell % $::grid_columns}]
    set neighbours {}
    if {$column > 0} { lappend neighbours [expr {$cell - 1}] }
    if {$column < $::grid_columns - 1} { lappend neighbours [expr {$cell + 1}] }
    if {$cell >= $::grid_columns} { lappend neighbours [expr {$cell - $::grid_columns}] }
    if {$cell + $::grid_columns < [llength $steps]} { lappend neighbours [expr {$cell + $::grid_columns}] }
    foreach neighbour $neighbours {
      if {[lindex $steps $neighbour] < 0 && ![lindex $::grid_blocked $neighbour]} {
        lset steps $neighbour $next
        lappend queue $neighbour
      }
    }
  }
  return $steps
}

# A point beside a macro may lie in a blocked grid cell, which is then
# reached from the nearest walked one
proc route_length {steps point} {
  set cell [grid_cell $point]
  set count [lindex $steps $cell]
  if {$count >= 0} {
    return [expr {$count * $::route_step}]
  }
  set column [expr {$cell % $::grid_columns}]
  set row    [expr {$cell / $::grid_columns}]
  for {set reach 1} {$reach <= 3} {incr reach} {
    set best -1
    for {set r [expr {max(0, $row - $reach)}]} {$r <= min($::grid_rows - 1, $row + $reach)} {incr r} {
      for {set c [expr {max(0, $column - $reach)}]} {$c <= min($::grid_columns - 1, $column + $reach)} {incr c} {
        set near [lindex $steps [expr {$r * $::grid_columns + $c}]]
        if {$near >= 0 && ($best < 0 || $near < $best)} {
          set best $near
        }
      }
    }
    if {$best >= 0} {
      return [expr {($best + $reach) * $::route_step}]
    }
  }
  return 1e9
}

# Route from a walk to the nearest pin of a net
proc net_reach {steps net} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [route_length $steps [iterm_centre $iterm]])}]
  }
  return $best
}

# Each cluster that holds the gates of the halt term, and each that holds a
# flip-flop with a multiplexer, is scored by the route from its centre to
# what it joins: the halt gates to the nearest net of each flag and of
# advance with cw_valid (or of each of the two) and to the join, the
# flip-flop to DOUT[54], to an advance net and to the halt gates
set halt_kinds [dict create sg13g2_nor2_1 2 sg13g2_nand2_1 1 sg13g2_a21oi_1 1 sg13g2_inv_1 1]
set cluster_steps [dict create]
foreach cluster [lsort [dict keys $clusters]] {
  set centre [inst_centre [lindex [dict get $clusters $cluster] 0 0]]
  dict set cluster_steps $cluster [route_steps $centre]
}

proc best_net {steps entries} {
  set best {}
  foreach entry $entries {
    set reach [net_reach $steps [lindex $entry 0]]
    if {$best eq {} || $reach < [lindex $best 1]} {
      set best [list $entry $reach]
    }
  }
  return $best
}

set halt_plans {}
dict for {cluster steps} $cluster_steps {
  set kinds $halt_kinds
  set built_valid [expr {$advance_valid_nets eq {}}]
  dict set kinds sg13g2_and2_1 [expr {1 + $built_valid}]
  set cells [dict create]
  set complete 1
  dict for {kind count} $kinds {
    set found [cluster_cells $cluster $kind $count]
    if {$found eq {}} {
      set complete 0
      break
    }
    dict set cells $kind $found
  }
  if {!$complete} {
    continue
  }
  set cost [route_length $steps [iterm_centre $join_iterm]]
  set chosen_flags {}
  foreach found $flag_nets {
    lassign [best_net $steps [lmap net $found {list $net 1}]] entry reach
    lappend chosen_flags [lindex $entry 0]
    set cost [expr {$cost + $reach}]
  }
  if {$built_valid} {
    lassign [best_net $steps $advance_high] advance_entry reach
    lassign [best_net $steps $valid_nets] valid_entry valid_reach
    set cost [expr {$cost + $reach + $valid_reach}]
    set valid_plan [list $advance_entry $valid_entry]
  } else {
    lassign [best_net $steps $advance_valid_nets] valid_entry reach
    set cost [expr {$cost + $reach}]
    set valid_plan [list {} $valid_entry]
  }
  lappend halt_plans [list $cost $cluster $cells $chosen_flags $valid_plan]
}
if {$halt_plans eq {}} {
  eco_error "no cluster holds the usable gates of the halt term"
}

set best {}
foreach halt [lsort -real -index 0 $halt_plans] {
  lassign $halt halt_cost halt_cluster
  set halt_centre [inst_centre [lindex [dict get $clusters $halt_cluster] 0 0]]
  dict for {cluster steps} $cluster_steps {
    set flop [cluster_cells $cluster sg13g2_sdfrbpq_1 1]
    set mux  [cluster_cells $cluster sg13g2_mux2_1 1]
    if {$flop eq {} || $mux eq {}} {
      continue
    }
    set dout_route [route_length $steps [iterm_centre $dout_iterm]]
    if {$dout_route > $dout_route_max} {
      continue
    }
    lassign [best_net $steps $advance_nets] advance_entry advance_reach
    set cost [expr {$halt_cost + $dout_route + $advance_reach
                    + [route_length $steps $halt_centre]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $halt [lindex $flop 0] [lindex $mux 0] $advance_entry]
    }
  }
}
if {$best eq {}} {
  eco_error "no cluster holds a usable flip-flop and multiplexer within [format %.0f $dout_route_max] um of DOUT\[54\]"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
lassign $best cost halt flop mux mux_advance
lassign $halt halt_cost halt_cluster cells chosen_flags valid_plan
lassign $valid_plan advance_entry valid_entry
puts [format "eco3: halt gates in cluster %s, flip-flop %s and multiplexer %s, %.0f um of route in all" \
  $halt_cluster [$flop getName] [$mux getName] $cost]

# Held bit: the multiplexer passes DOUT[54] while the core advances
set flop_q [output_net $flop]
if {![wire_allowed $flop_q]} {
  eco_error "[$flop_q getName] on [$flop getName]/Q has wiring on [wire_layers $flop_q]"
}
lassign $mux_advance advance_net advance_sense
set mux_pins [expr {$advance_sense ? {A0 A1 S} : {A1 A0 S}}]
set held_next [use_spare $mux $mux_pins [list $flop_q $dout_net $advance_net] eco3_sat_halt_next "sat_halt enable"]
set flop_d [$flop findITerm D]
if {![wire_allowed [$flop_d getNet]]} {
  eco_error "the tie net on [$flop getName]/D has wiring on [wire_layers [$flop_d getNet]]"
}
reconnect $flop_d $held_next
lappend spares_used [list $flop "sat_halt"]

# Any flag
lassign [dict get $cells sg13g2_nor2_1] low_first low_second
set low01 [use_spare $low_first {A B} [lrange $chosen_flags 0 1] eco3_flags_clear01 "flags 0, 1"]
set low23 [use_spare $low_second {A B} [lrange $chosen_flags 2 3] eco3_flags_clear23 "flags 2, 3"]
set any_flag [use_spare [lindex [dict get $cells sg13g2_nand2_1] 0] {A B} [list $low01 $low23] eco3_flag_any "any flag"]

# sat_halt with advance and cw_valid
set and_cells [dict get $cells sg13g2_and2_1]
if {$advance_entry ne {}} {
  lassign $advance_entry valid_advance advance_valid_sense
  if {!$advance_valid_sense} {
    eco_error "the advance net [$valid_advance getName] chosen for the halt term is inverted"
  }
  set advance_valid_net [use_spare [lindex $and_cells 1] {A B} [list $valid_advance [lindex $valid_entry 0]] \
    eco3_advance_valid "advance and cw_valid"]
} else {
  set advance_valid_net [lindex $valid_entry 0]
}
set halt_valid [use_spare [lindex $and_cells 0] {A B} [list $flop_q $advance_valid_net] eco3_halt_valid "sat_halt issued"]

# Join: forced low, the pin takes N & !halt; forced high, N | halt
set a21oi [lindex [dict get $cells sg13g2_a21oi_1] 0]
set inverter [lindex [dict get $cells sg13g2_inv_1] 0]
if {$join_level == 0} {
  set join_inverse [use_spare $inverter {A} [list $join_net] eco3_join_inverse "join inverse"]
  set joined [use_spare $a21oi {A1 A2 B1} [list $halt_valid $any_flag $join_inverse] eco3_join "join"]
} else {
  set join_low [use_spare $a21oi {A1 A2 B1} [list $halt_valid $any_flag $join_net] eco3_join_inverse "join inverse"]
  set joined [use_spare $inverter {A} [list $join_low] eco3_join "join"]
}
reconnect $join_iterm $joined

# ----------------------------------------------------------------------------
# Check of the edits
# ----------------------------------------------------------------------------
# Evaluated again with the spare flip-flop's Q as a free level, the next
# state must be D_old & !(sat_halt & advance & cw_valid & any flag &
# !resume_taken), and the multiplexer must give DOUT[54] where advance holds
array unset net_values
array unset net_errors
set sat_halt [leaf_value [$flop getName]/Q]
set any [expr {[lindex $flags 0] | [lindex $flags 1] | [lindex $flags 2] | [lindex $flags 3]}]
set halt [expr {$sat_halt & $advance & $cw_valid & $any & ~$resume_taken & $all_ones}]
set d_new [net_value $running_d]
if {$d_new != ($d_old & ~$halt & $all_ones)} {
  eco_error "the mapped next state of running differs from D_old & !halt"
}
set dout [leaf_value [$table_a getName]/A_DOUT\[54\]]
set held [net_value $held_next]
if {$held != (($advance & $dout) | (~$advance & $sat_halt & $all_ones))} {
  eco_error "the mapped multiplexer does not load DOUT\[54\] while the core advances"
}
puts "eco3: the mapped logic gives the change on all $pattern_count patterns"

# Every net rerouted must have had its old wiring on the masks that may change
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![wire_allowed $net]} {
    eco_error "$name has wiring on [wire_layers $net], which the change may not route again"
  }
}

# Distance of each spare from the logic of the start layout that it joins
set used_names [lmap used $spares_used {[lindex $used 0] getName}]
set spare_distances {}
foreach used $spares_used {
  set spare [lindex $used 0]
  set steps [route_steps [inst_centre $spare]]
  set farthest 0.0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$inst getName] in $used_names || [is_tie $inst]} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        set farthest [expr {max($farthest, [route_length $steps [iterm_centre $other]])}]
      }
    }
  }
  lappend spare_distances $farthest
  puts [format "eco3: %-18s %-26s %-18s %7.1f um from the logic it joins" [lindex $used 1] [$spare getName] \
    [[$spare getMaster] getName] $farthest]
}

foreach edit $edits {
  puts "eco3: [lindex $edit 0] from [lindex $edit 1] to [lindex $edit 2]"
}
puts "eco3: [llength $spares_used] spares used, [dict size $touched_nets] nets rewired"
