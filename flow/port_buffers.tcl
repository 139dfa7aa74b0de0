# ============================================================================
# port_buffers.tcl : input port buffers that repair took away
# ============================================================================

# repair_timing removes buffers that it did not insert itself, and the buffer
# that placement's repair put at a port can be one of them (core_rst_n in the
# compact derivative). Sign-off wants a buffer at every switching port, so an
# input port that drives no buffer, inverter or delay cell gets a new buffer
# ahead of its loads. Returns the number of buffers inserted.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in [list $::core_clock_port $::ring_clock_port]} {
      continue
    }
    set loads [$net getITerms]
    set buffered 0
    foreach iterm $loads {
      if {[regexp {_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {[llength $loads] == 0 || $buffered} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell \
      -buffer_name port_buffer -net_name port_net
    puts "port buffer: [$bterm getName] drove [llength $loads] pins with no buffer"
    incr inserted
  }
  return $inserted
}
