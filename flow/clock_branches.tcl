# ============================================================================
# clock_branches.tcl : arrivals at SRAM clock pins and capture registers
# ============================================================================

proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising clock arrival at $pin at $corner"
  }
  return $arrival
}

# Registers loaded directly by an SRAM's outputs
proc capture_registers {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $sram && [[$load getMTerm] getName] eq "D"} {
        lappend flops [$load getInst]
      }
    }
  }
  return [lsort -unique $flops]
}

# Earliest and latest slow-corner time from the SRAM's clock pin to its
# capture registers
proc capture_gap {sram_name flop_pins} {
  set sram_arrival [late_arrival $sram_name/A_CLK slow]
  set gaps {}
  foreach pin $flop_pins {
    lappend gaps [expr {[late_arrival $pin slow] - $sram_arrival}]
  }
  set gaps [lsort -real $gaps]
  return [list [lindex $gaps 0] [lindex $gaps end]]
}

# Clock buffers between an SRAM's clock pin and the net it hangs on, the
# chain that the clock tree stage placed (names sram_clock_*), first to last
proc sram_clock_chain {sram} {
  set chain {}
  set net [[$sram findITerm A_CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sram_clock_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
