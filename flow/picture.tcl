# ============================================================================
# picture.tcl : PNG of a placed layout from its DEF
# ============================================================================

# Runs in openroad with QT_QPA_PLATFORM=offscreen, and with -gui where the
# spare cells are to be highlighted. The layout tool's database is not
# readable here, so the DEF is read with the kit's LEFs. The supply wires are taken out
# of this session's copy to show the cells, unless SHOW_POWER=1.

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

# Without the GUI, as the layout stages draw it, the spare cells are not told
# apart. With it they are drawn in the second highlight colour (yellow), which
# stands out on the routes, and only a given area is drawn: the die and 50 um
# round it.
if {[gui::enabled]} {
  gui::design_created
  gui::fit
  set block  [ord::get_db_block]
  set spares [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^spare_r\d+c\d+_}]
  foreach name $spares {
    gui::highlight_inst $name 1
  }
  puts "picture: [llength $spares] spare cells highlighted"

  set die  [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] sign {-1 -1 1 1} {
    expr {double($value) / [$block getDefUnits] + 50.0 * $sign}
  }]
  save_image -area $area -resolution 1.0 $image_file
} else {
  save_image -resolution 1.0 $image_file
}
