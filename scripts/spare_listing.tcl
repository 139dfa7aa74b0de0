# ============================================================================
# spare_listing.tcl : spare pool cells usable by a metal-only change
# ============================================================================

# Sourced once a database or a DEF is read. Nothing here reads what a DEF
# does not carry (dont_touch marks, for one), so both give the same listing.
#
# A metal-only change may route again only nets that stay on the change's
# layers. A pin counts as covered when a net that reaches beyond them has
# Metal1 or Metal2 wiring, or a via whose bottom layer is Metal1 or Metal2,
# within 0.3 um of it. The pin's own net counts too.

set spare_change_layers {Metal1 Via1 Metal2 Via2 Metal3}

# ----------------------------------------------------------------------------
# Cells and kinds
# ----------------------------------------------------------------------------
proc spare_pool_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_r\d+c\d+_} [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $cells]] {dict get $cells $name}]
}

proc spare_kind {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  if {[$master getType] ne "CORE"} {
    error "spare_listing: [$inst getName] is a [$master getName] of type [$master getType]"
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    return tie
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return flip-flop
  }
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      switch [$mterm getIoType] {
        INPUT  {incr inputs}
        OUTPUT {incr outputs}
      }
    }
  }
  if {$inputs == 0 || $outputs == 0} {
    error "spare_listing: [$inst getName] ([$master getName]) is neither gate, flip-flop, diode nor tie"
  }
  return gate
}

proc spare_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc spare_is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match sg13g2_tie* [spare_driver_master $net]]}]
}

proc spare_pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

# Pins of a cell that the wiring search looks at
proc spare_searched_pins {inst kind} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$kind ne "flip-flop" || [spare_pin_name $iterm] in {D Q}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# One pass over every routed net, in buckets of 10 um. Returns a dict:
# beyond, from each net with wiring off LAYERS to those layers, and covered,
# from each of PINS (as cell/pin) to the nets of beyond that cover it.
proc spare_wiring {block pins layers} {
  set dbu    [$block getDefUnits]
  set margin [expr {round(0.3 * $dbu)}]
  set bucket [expr {10 * $dbu}]

  set pin_areas [dict create]
  foreach iterm $pins {
    set box  [$iterm getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set key  "[[$iterm getInst] getName]/[spare_pin_name $iterm]"
    lassign $area x0 y0 x1 y1
    for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
      for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
        dict lappend pin_areas $column,$row [list $key $area]
      }
    }
  }

  set beyond  [dict create]
  set covered [dict create]
  set shape   [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set off  {}
    set near {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getName]
        lappend off $bottom [[$via getTopLayer] getName]
        foreach box [$via getBoxes] {
          lappend off [[$box getTechLayer] getName]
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
        lappend off $layer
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
            lassign $entry key area
            if {$x1 > [lindex $area 0] && $x0 < [lindex $area 2] && $y1 > [lindex $area 1] && $y0 < [lindex $area 3]} {
              lappend near $key
            }
          }
        }
      }
    }
    set off [lmap layer [lsort -unique $off] {expr {$layer in $layers ? [continue] : $layer}}]
    if {$off eq {}} {
      continue
    }
    dict set beyond [$net getName] $off
    foreach key [lsort -unique $near] {
      dict lappend covered $key [$net getName]
    }
  }
  return [dict create beyond $beyond covered $covered]
}

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
# Every pool cell of BLOCK (names spare_rNcN_), in name order: a dict from
# the cell's name to a dict of kind (gate, flip-flop, diode or tie), master,
# usable (1 or 0) and reasons, a dict from each failed criterion to its
# findings, empty when the cell is usable.
#
#   gate       fixed, free, pins_clear
#   flip-flop  free, d_clear, q_clear, d_layers, q_layers
#   diode      free, pin_clear
#   tie        pin_clear, net_layers
proc spare_listing {block {layers ""}} {
  if {$layers eq ""} {
    set layers $::spare_change_layers
  }
  set cells [spare_pool_cells $block]
  set kinds [dict create]
  set pins  {}
  foreach inst $cells {
    set kind [spare_kind $inst]
    dict set kinds [$inst getName] $kind
    lappend pins {*}[spare_searched_pins $inst $kind]
  }
  set wiring  [spare_wiring $block $pins $layers]
  set beyond  [dict get $wiring beyond]
  set covered [dict get $wiring covered]

  set listing [dict create]
  foreach inst $cells {
    set name    [$inst getName]
    set kind    [dict get $kinds $name]
    set reasons [dict create]

    # Covered pins
    set clear [expr {$kind eq "gate" ? "pins_clear" : "pin_clear"}]
    foreach iterm [spare_searched_pins $inst $kind] {
      set pin [spare_pin_name $iterm]
      if {$kind eq "flip-flop"} {
        set clear [expr {$pin eq "D" ? "d_clear" : "q_clear"}]
      }
      if {[dict exists $covered $name/$pin]} {
        dict lappend reasons $clear "$pin under [join [lsort -dictionary [dict get $covered $name/$pin]] {, }]"
      }
    }

    switch $kind {
      gate {
        if {![$inst isFixed]} {
          dict lappend reasons fixed "placed [$inst getPlacementStatus]"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            continue
          }
          if {[$iterm isInputSignal] && ![spare_is_tie_net $net]} {
            dict lappend reasons free "[spare_pin_name $iterm] on [$net getName]"
          } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict lappend reasons free "[spare_pin_name $iterm] drives [$net getName]"
          }
        }
      }
      flip-flop {
        foreach pin {D Q} {
          set iterm [$inst findITerm $pin]
          set net   [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
          if {$net eq "NULL"} {
            if {$pin eq "D"} {
              dict lappend reasons free "D open"
            }
            continue
          }
          if {$pin eq "D" && ![spare_is_tie_net $net]} {
            dict lappend reasons free "D on [$net getName], not a tie net"
          }
          if {[dict exists $beyond [$net getName]]} {
            dict lappend reasons [string tolower $pin]_layers "$pin net [$net getName] on [dict get $beyond [$net getName]]"
          }
        }
      }
      diode {
        # A net that holds the diode alone carries no signal
        foreach iterm [spare_searched_pins $inst $kind] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
              && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict lappend reasons free "[spare_pin_name $iterm] on [$net getName]"
          }
        }
      }
      tie {
        foreach iterm [spare_searched_pins $inst $kind] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [dict exists $beyond [$net getName]]} {
            dict lappend reasons net_layers "[spare_pin_name $iterm] net [$net getName] on [dict get $beyond [$net getName]]"
          }
        }
      }
    }

    dict set listing $name [dict create kind $kind master [[$inst getMaster] getName] \
      usable [expr {[dict size $reasons] == 0}] reasons $reasons]
  }
  return $listing
}
