# ============================================================================
# picture.tcl : PNG of a placed layout from its DEF
# ============================================================================

# Runs in openroad without -gui, with QT_QPA_PLATFORM=offscreen. The layout
# tool's database is not readable here, so the DEF is read with the kit's
# LEFs. Display controls have no effect without the GUI, so the supply wires
# are taken out of this session's copy to show the cells, unless SHOW_POWER=1.

source [file join [file dirname [info script]] config.tcl]

set def_file   [flow_env DEF]
set image_file [flow_env IMAGE]
set show_power [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER)}]

foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

if {!$show_power} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
}

save_image -resolution 1.0 $image_file
