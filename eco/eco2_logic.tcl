# ============================================================================
# eco2_logic.tcl : saturation clear on resume, mapped onto spare cells
# ============================================================================

# Sourced once the design is read, by eco2_netlist.tcl on a database and by
# eco2_layout.tcl on the DEF and then on the database. Each must reach the
# same mapping, so nothing here reads what a DEF does not carry (dont_touch,
# for one).
#
# The flag registers' next state becomes D_old & keep, where
# keep = running | !flags_clear. A taken start already clears the flags in
# D_old, and no readout loads while the core is halted, so the product differs
# from D_old only in the cycle of a resume taken while halted.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Masks that the change may use, and the old wiring of every net it reroutes
# must lie on them as well
if {![info exists eco_layers]} {
  set eco_layers {Metal1 Via1 Metal2 Via2 Metal3}
}

# Sinks that a net may have after the change (the kit's fanout limit)
set fanout_max 8

set touched_nets [dict create]
set edits        {}
set spares_used  {}
array unset register_names

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc eco_error {message} {
  error "eco2: $message"
}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

# Registers keep their RTL names, with the cell's suffix after $_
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

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half perimeter (um) of a box of points, and the growth that more points
# give a net's box
proc half_perimeter {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

proc net_points {net} {
  set points [lmap iterm [$net getITerms] {inst_centre [$iterm getInst]}]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}

proc net_growth {net points} {
  set before [net_points $net]
  return [expr {[half_perimeter [concat $before $points]] - [half_perimeter $before]}]
}

proc point_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# Layers and via layers that a net's wiring uses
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

# ----------------------------------------------------------------------------
# Logic values
# ----------------------------------------------------------------------------
# Nets are evaluated on every pattern at once: bit P of a value is the net's
# level in pattern P.
proc cell_function {master pin} {
  set key $master/$pin
  if {![info exists ::cell_functions($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    set function [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} function
    set ::cell_functions($key) [string map {* & + | ! ~} $function]
  }
  return $::cell_functions($key)
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# A logic cell has one output, a function and no state
proc is_logic {master} {
  set name [$master getName]
  if {[string match *df* $name] || [string match *dl* $name] || [string match *gcp* $name] || [$master isBlock]} {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[cell_function $name [$mterm getName]] eq ""} {
        return 0
      }
      incr outputs
    }
  }
  return [expr {$outputs == 1}]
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
  set name [$net getName]
  set driver [driver_inst $net]
  if {$driver eq "NULL"} {
    error "$name has no driver"
  }
  set master [$driver getMaster]
  set out [output_iterm $driver]
  if {[is_tie $driver]} {
    return [expr {[string match *hi* [$master getName]] ? $::all_ones : 0}]
  }
  if {![is_logic $master]} {
    error "$name depends on [$driver getName]"
  }
  array set in {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        error "[$driver getName] has an open input"
      }
      set in([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
    }
  }
  return [expr "([cell_function [$master getName] [[$out getMTerm] getName]]) & $::all_ones"]
}

# Sets the registers' outputs to every combination of their states and
# returns each register's value
proc set_register_patterns {registers} {
  array unset ::net_values
  array unset ::net_errors
  set count [llength $registers]
  set patterns [expr {1 << $count}]
  set ::all_ones [expr {(1 << $patterns) - 1}]
  set values [dict create]
  set index 0
  foreach name $registers {
    set bits 0
    for {set pattern 0} {$pattern < $patterns} {incr pattern} {
      if {($pattern >> $index) & 1} {
        set bits [expr {$bits | (1 << $pattern)}]
      }
    }
    set inst [find_register $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        set ::net_values([[$iterm getNet] getName]) [expr {$pin eq "Q_N" ? ~$bits & $::all_ones : $bits}]
      }
    }
    dict set values $name $bits
    incr index
  }
  return $values
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A free spare is a fixed logic cell whose output drives nothing and whose
# inputs are tied or open. Its tied inputs keep their level unless the
# mapping takes them.
proc free_spares {} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![$inst isFixed] || ![is_logic [$inst getMaster]]} {
      continue
    }
    set out [output_iterm $inst]
    if {[$out getNet] ne "NULL" && [load_count [$out getNet]] > 0} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [driver_inst [$iterm getNet]]
        if {$driver eq "NULL" || ![is_tie $driver]} {
          set tied 0
        }
      }
    }
    if {$tied} {
      lappend spares $inst
    }
  }

  # A spare under wiring that may not be routed again, such as a net that
  # also runs on Metal4, may have pins that the router cannot reach
  set blocked [covered_cells $spares]
  if {[dict size $blocked] > 0} {
    puts "eco2: [dict size $blocked] spares lie under wiring that may not be routed again"
  }
  return [lmap inst $spares {expr {[dict exists $blocked [$inst getName]] ? [continue] : $inst}}]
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

proc wiring_not_allowed {net} {
  return [expr {![wire_allowed $net]}]
}

# Cells of INSTS with a signal pin under wiring that reaches beyond the
# allowed masks: a dict from each cell's name to a net that covers it
proc covered_cells {insts} {
  set iterms {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        lappend iterms $iterm
      }
    }
  }
  set covered [dict create]
  dict for {name pins} [wiring_on_pins $iterms wiring_not_allowed] {
    foreach iterm $pins {
      dict set covered [[$iterm getInst] getName] $name
    }
  }
  return $covered
}

# Level of a spare's input as the pool tied it: 1, 0, or open
proc tied_level {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  return [expr {[string match *hi* [[[driver_inst $net] getMaster] getName]] ? 1 : 0}]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return [lsort $pins]
}

# Output of SPARE's function with the pins of ASSIGNED set to the given
# values and the others at their tied levels, or "" where an open input
# would count
proc spare_value {spare assigned} {
  array set in {}
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $assigned $pin]} {
      set in($pin) [dict get $assigned $pin]
    } else {
      set level [tied_level $iterm]
      if {$level eq "open"} {
        return ""
      }
      set in($pin) [expr {$level ? $::all_ones : 0}]
    }
  }
  set out [output_iterm $spare]
  return [expr "([cell_function [[$spare getMaster] getName] [[$out getMTerm] getName]]) & $::all_ones"]
}

# Ways of giving a spare like SPARE the inputs VALUES, one pin each: a list
# of {PIN ...} in the order of VALUES, with the output value of each
proc pin_choices {spare values} {
  set pins [input_pins $spare]
  set choices {}
  set orders [list {}]
  foreach value $values {
    set longer {}
    foreach order $orders {
      foreach pin $pins {
        if {$pin ni $order} {
          lappend longer [concat $order [list $pin]]
        }
      }
    }
    set orders $longer
  }
  foreach order $orders {
    set assigned [dict create]
    foreach pin $order value $values {
      dict set assigned $pin $value
    }
    set output [spare_value $spare $assigned]
    if {$output ne ""} {
      lappend choices [list $order $output]
    }
  }
  return $choices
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
  lappend ::edits [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# Connects the spare's pins to the nets and its output to a new net
proc use_spare {spare pins nets output_name role} {
  foreach pin $pins net $nets {
    reconnect [$spare findITerm $pin] $net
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
set flag_flops {}
set old_next   {}
foreach mac {0 1 2 3} {
  set flop [find_register "u_run_control.saturated\[$mac\]"]
  set net [pin_net $flop D]
  if {![wire_allowed $net]} {
    eco_error "[$net getName] into [$flop getName] has wiring on [wire_layers $net], which may not be routed again"
  }
  lappend flag_flops $flop
  lappend old_next $net
}

# keep = running | !flags_clear. flags_clear and resume_taken differ only in
# the cycle of a taken start, in which no readout loads and D_old is already
# 0, so keep is free there and may be built from either.
set state_registers {
  u_command_receiver.command_valid u_command_receiver.command_code[0]
  u_command_receiver.command_code[1] u_command_receiver.command_code[2]
  u_host_loader.word_valid u_host_loader.receiving u_run_control.started
  u_run_control.running
}
foreach {name bits} [set_register_patterns $state_registers] {
  set state([lindex [split $name .] end]) $bits
}
set command_start  [expr {$state(command_valid) & $state(command_code\[0\]) & ~$state(command_code\[1\])
                          & ~$state(command_code\[2\])}]
set command_resume [expr {$state(command_valid) & $state(command_code\[0\]) & $state(command_code\[1\])
                          & ~$state(command_code\[2\]) & $state(started)}]
set loader_idle    [expr {~($state(word_valid) | $state(receiving))}]
set start_taken    [expr {$command_start & $loader_idle & $all_ones}]
set resume_taken   [expr {$command_resume & $loader_idle & $all_ones}]
set keep           [expr {($state(running) | ~$resume_taken) & $all_ones}]
set keep_care      [expr {~$start_taken & $all_ones}]

# Inputs of the keep gate: nets of these registers alone whose wiring may be
# routed again and that have room for one more sink
set literals {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net isSpecial] || [catch {net_value $net} value] || $value == 0 || $value == $all_ones} {
    continue
  }
  if {[load_count $net] < $fanout_max && [wire_allowed $net]} {
    lappend literals $net
  }
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set spares [free_spares]
if {$spares eq {}} {
  eco_error "the layout has no free spare cell"
}
set spare_kinds [dict create]
foreach spare $spares {
  dict lappend spare_kinds [[$spare getMaster] getName] $spare
}
puts "eco2: [llength $spares] free spares: [lmap kind [lsort [dict keys $spare_kinds]] {
  string cat $kind " " [llength [dict get $spare_kinds $kind]]}]"

# Forms: the functions of two inputs (a, b) that each spare kind gives with
# its other inputs at their tied levels, as truth tables over the patterns
# ab = 00, 10, 01, 11 (bit 0 first), and the kinds that give an inverter
set saved_ones $all_ones
set all_ones 15
set two_input_forms [dict create]
set inverter_forms  {}
dict for {kind members} $spare_kinds {
  set sample [lindex $members 0]
  foreach choice [pin_choices $sample {10 12}] {
    lassign $choice pins table
    if {$table ni {0 15 10 12 5 3}} {
      dict lappend two_input_forms $table [list $kind $pins]
    }
  }
  foreach choice [pin_choices $sample {10}] {
    lassign $choice pins table
    if {$table == 5} {
      lappend inverter_forms [list $kind $pins]
    }
  }
}
set all_ones $saved_ones

proc apply_form {table a b} {
  set out 0
  if {$table & 1} { set out [expr {$out | (~$a & ~$b)}] }
  if {$table & 2} { set out [expr {$out | ($a & ~$b)}] }
  if {$table & 4} { set out [expr {$out | (~$a & $b)}] }
  if {$table & 8} { set out [expr {$out | ($a & $b)}] }
  return [expr {$out & $::all_ones}]
}

# Literals of equal function form a class, which the placement stage below
# picks a net of
set classes [dict create]
foreach net $literals {
  dict lappend classes [net_value $net] $net
}
set class_values [dict keys $classes]

# Level one: each class, each class through an inverter, and each form of
# two classes, by value, the first way found kept
set level_one [dict create]
foreach value $class_values {
  dict set level_one $value [list literal $value]
}
if {$inverter_forms ne {}} {
  foreach value $class_values {
    set inverted [expr {~$value & $all_ones}]
    if {![dict exists $level_one $inverted]} {
      dict set level_one $inverted [list inverter $value]
    }
  }
}
set pairs {}
for {set first 0} {$first < [llength $class_values]} {incr first} {
  for {set second 0} {$second < [llength $class_values]} {incr second} {
    if {$first != $second} {
      lappend pairs [list [lindex $class_values $first] [lindex $class_values $second]]
    }
  }
}
foreach table [dict keys $two_input_forms] {
  foreach pair $pairs {
    set value [apply_form $table {*}$pair]
    if {![dict exists $level_one $value]} {
      dict set level_one $value [list gate $table {*}$pair]
    }
  }
}

# Keep circuits: a form of a level-one value and a class whose output is keep
# (sense 1) or its complement (sense 0) wherever keep is cared for. The
# circuits of fewest cells are kept.
proc form_needs {table target care y} {
  set needs_one 0
  set needs_zero 0
  foreach region [list [expr {~$y & $care}] [expr {$y & $care}]] low [list [expr {$table & 1}] [expr {($table >> 2) & 1}]] \
      high [list [expr {($table >> 1) & 1}] [expr {($table >> 3) & 1}]] {
    set ones  [expr {$target & $region}]
    set zeros [expr {~$target & $region & $::all_ones}]
    if {$low == $high} {
      if {($low ? $zeros : $ones) != 0} {
        return {}
      }
    } elseif {$high} {
      set needs_one  [expr {$needs_one | $ones}]
      set needs_zero [expr {$needs_zero | $zeros}]
    } else {
      set needs_one  [expr {$needs_one | $zeros}]
      set needs_zero [expr {$needs_zero | $ones}]
    }
  }
  return [list $needs_one $needs_zero]
}

proc circuit_cells {circuit} {
  return [expr {1 + ([lindex $circuit 1 0] ne "literal")}]
}

set circuits {}
foreach sense {1 0} {
  set target [expr {$sense ? $keep : ~$keep & $all_ones}]
  foreach table [dict keys $two_input_forms] {
    foreach y $class_values {
      set needs [form_needs $table $target $keep_care $y]
      if {$needs eq {}} {
        continue
      }
      lassign $needs needs_one needs_zero
      dict for {x way} $level_one {
        if {($x & $needs_one) == $needs_one && ($x & $needs_zero) == 0 && $x != $y} {
          lappend circuits [list $table $way $y $sense]
        }
      }
    }
  }
}
if {$circuits eq {}} {
  eco_error "no circuit of two spare cells gives keep from the [llength $literals] nets that may be routed again"
}
set fewest [tcl::mathfunc::min {*}[lmap circuit $circuits {circuit_cells $circuit}]]
set circuits [lmap circuit $circuits {expr {[circuit_cells $circuit] == $fewest ? $circuit : [continue]}}]
puts "eco2: [llength $circuits] keep circuits of $fewest spare cells from [dict size $classes] literal classes"

# Flag gates: a spare kind and its pins for D_old and keep, whose output is
# D_old & keep, for each sense of keep
set flag_forms [dict create 1 [dict get $two_input_forms 8] 0 {}]
if {[dict exists $two_input_forms 2]} {
  dict set flag_forms 0 [dict get $two_input_forms 2]
}
if {![dict exists $two_input_forms 8]} {
  dict set flag_forms 1 {}
}

# ----------------------------------------------------------------------------
# Placement of the mapping
# ----------------------------------------------------------------------------
# Distances along the core round the macros, which Metal2 and Metal3 cannot
# cross: a breadth-first walk over a grid of route_step um
set route_step 10.0
set grid_step   [expr {round($route_step * $dbu)}]
set die         [$block getDieArea]
set grid_x0     [$die xMin]
set grid_y0     [$die yMin]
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

# Steps from POINT to every grid cell, -1 where none leads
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

# Route length (um) from a walk to a point. A point beside a macro may lie
# in a blocked grid cell, which is then reached from the nearest walked one.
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

# Each flag takes the free spare of a fitting kind with the shortest route to
# its register and the gate ahead of it. The keep gate takes the spare that
# adds the least half perimeter to its inputs' nets and gives its own net, to
# the four flag gates, the least. A gate ahead of it takes the nearest free
# spare of its kinds.
set flag_steps {}
foreach flop $flag_flops old $old_next {
  lappend flag_steps [list [route_steps [inst_centre $flop]] [route_steps [inst_centre [driver_inst $old]]]]
}

proc flag_cost {spare steps} {
  set at [inst_centre $spare]
  return [expr {[route_length [lindex $steps 0] $at] + [route_length [lindex $steps 1] $at]}]
}

proc nearest_spare {ways at taken} {
  set nearest {}
  foreach way $ways {
    lassign $way kind pins
    foreach spare [dict get $::spare_kinds $kind] {
      if {$spare in $taken} {
        continue
      }
      set distance [point_distance $at [inst_centre $spare]]
      if {$nearest eq {} || $distance < [lindex $nearest 2]} {
        set nearest [list $spare $pins $distance]
      }
    }
  }
  return $nearest
}

# The net of a class that grows least when it reaches AT: {NET GROWTH}
proc class_net {value at} {
  set best {}
  foreach net [dict get $::classes $value] {
    set growth [net_growth $net [list $at]]
    if {$best eq {} || $growth < [lindex $best 1]} {
      set best [list $net $growth]
    }
  }
  return $best
}

# An input of the keep gate at AT: {WIRE SOURCES}, SOURCES a list of
# {NET} or {SPARE PINS NETS} in the order of their wiring
proc keep_input {way at taken} {
  switch [lindex $way 0] {
    literal {
      lassign [class_net [lindex $way 1] $at] net growth
      return [list $growth [list [list $net]]]
    }
    inverter {
      lassign [nearest_spare $::inverter_forms $at $taken] spare pins distance
      if {$spare eq ""} {
        return {}
      }
      lassign [class_net [lindex $way 1] [inst_centre $spare]] net growth
      return [list [expr {$distance + $growth}] [list [list $spare $pins [list $net]]]]
    }
    gate {
      lassign $way kind table first second
      lassign [nearest_spare [dict get $::two_input_forms $table] $at $taken] spare pins distance
      if {$spare eq ""} {
        return {}
      }
      set spare_at [inst_centre $spare]
      lassign [class_net $first $spare_at] first_net first_growth
      lassign [class_net $second $spare_at] second_net second_growth
      return [list [expr {$distance + $first_growth + $second_growth}] \
        [list [list $spare $pins [list $first_net $second_net]]]]
    }
  }
}

set best {}
foreach sense {1 0} {
  set ways [dict get $flag_forms $sense]
  set senses [lsearch -all -inline -index 3 $circuits $sense]
  if {$ways eq {} || $senses eq {}} {
    continue
  }
  set taken {}
  set flag_plan {}
  set cost 0.0
  foreach steps $flag_steps {
    set nearest {}
    foreach way $ways {
      lassign $way kind pins
      foreach spare [dict get $spare_kinds $kind] {
        if {$spare in $taken} {
          continue
        }
        set distance [flag_cost $spare $steps]
        if {$nearest eq {} || $distance < [lindex $nearest 2]} {
          set nearest [list $spare $pins $distance]
        }
      }
    }
    if {$nearest eq {}} {
      set cost ""
      break
    }
    lappend taken [lindex $nearest 0]
    lappend flag_plan $nearest
    set cost [expr {$cost + [lindex $nearest 2]}]
  }
  if {$cost eq ""} {
    continue
  }
  set flag_points [lmap plan $flag_plan {inst_centre [lindex $plan 0]}]

  # Keep gates are tried on the spares nearest to the first net of their
  # class input
  set keep_plan {}
  foreach circuit $senses {
    lassign $circuit table way y
    set anchor [inst_centre [driver_inst [lindex [dict get $classes $y] 0]]]
    set tried {}
    foreach form [dict get $two_input_forms $table] {
      lassign $form kind pins
      foreach spare [dict get $spare_kinds $kind] {
        if {$spare ni $taken} {
          lappend tried [list $spare $pins [point_distance $anchor [inst_centre $spare]]]
        }
      }
    }
    foreach candidate [lrange [lsort -real -index 2 $tried] 0 5] {
      lassign $candidate spare pins
      set at [inst_centre $spare]
      set input [keep_input $way $at [concat $taken [list $spare]]]
      if {$input eq {}} {
        continue
      }
      lassign [class_net $y $at] y_net y_growth
      set wire [expr {[half_perimeter [concat [list $at] $flag_points]] + [lindex $input 0] + $y_growth}]
      if {$keep_plan eq {} || $wire < [lindex $keep_plan 0]} {
        set keep_plan [list $wire $spare $pins [lindex $input 1] $y_net]
      }
    }
  }
  if {$keep_plan eq {}} {
    continue
  }
  set cost [expr {$cost + [lindex $keep_plan 0]}]
  if {$best eq {} || $cost < [lindex $best 0]} {
    set best [list $cost $sense $keep_plan $flag_plan]
  }
}
if {$best eq {}} {
  eco_error "the free spares hold no keep circuit and four flag gates that fit one another"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
lassign $best cost sense keep_plan flag_plan
lassign $keep_plan keep_wire keep_spare keep_pins sources y_net
set source [lindex $sources 0]
if {[llength $source] == 1} {
  set x_net [lindex $source 0]
} else {
  lassign $source spare pins nets
  set x_net [use_spare $spare $pins $nets eco2_keep_input "keep input"]
  puts [format "eco2: keep input from %s on %s %s" [join [lmap net $nets {$net getName}] " and "] \
    [[$spare getMaster] getName] [$spare getName]]
}
set keep_net [use_spare $keep_spare $keep_pins [list $x_net $y_net] [expr {$sense ? "eco2_keep" : "eco2_keep_n"}] keep]
puts [format "eco2: keep%s from %s and %s on %s %s, %.1f um of half perimeter added" \
  [expr {$sense ? "" : " inverted"}] [$x_net getName] [$y_net getName] \
  [[$keep_spare getMaster] getName] [$keep_spare getName] $keep_wire]

foreach mac {0 1 2 3} flop $flag_flops old $old_next plan $flag_plan {
  lassign $plan spare pins distance
  set next [use_spare $spare $pins [list $old $keep_net] "eco2_saturated_next\[$mac\]" "flag $mac"]
  reconnect [$flop findITerm D] $next
  puts [format "eco2: flag %d on %s %s, %.1f um of route to its register and the gate ahead" \
    $mac [[$spare getMaster] getName] [$spare getName] $distance]
}

# Every net rerouted must have had its old wiring on the masks that may change
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![wire_allowed $net]} {
    eco_error "$name has wiring on [wire_layers $net], which the change may not route again"
  }
}

# Distance of each spare from the logic of the start layout that it joins:
# the longest route round the macros to a driver of its inputs or a load of
# its output, other spares and tie cells aside
set used_names [lmap used $spares_used {[lindex $used 0] getName}]
set spare_distances {}
foreach used $spares_used {
  set spare [lindex $used 0]
  set steps [route_steps [inst_centre $spare]]
  set farthest 0.0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$inst getName] in $used_names || [is_tie $inst]} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        set farthest [expr {max($farthest, [route_length $steps [inst_centre $inst]])}]
      }
    }
  }
  lappend spare_distances $farthest
  puts [format "eco2: %-12s %-26s %-16s %7.1f um from the logic it joins" [lindex $used 1] [$spare getName] \
    [[$spare getMaster] getName] $farthest]
}

foreach edit $edits {
  puts "eco2: [lindex $edit 0] from [lindex $edit 1] to [lindex $edit 2]"
}
puts "eco2: [llength $spares_used] spares used, [dict size $touched_nets] nets rewired"
