# ============================================================================
# views.tcl : hand-off views of the final layout
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set in_db       [flow_env IN_DB]
set view_dir    [flow_env VIEW_DIR]
set view_prefix $view_dir/$view_name
file mkdir $view_dir
set_thread_count $thread_count

# The Makefile names the view files on its own, so both must agree
if {[flow_env VIEW_NAME] ne $view_name} {
  error "VIEW_NAME is $::env(VIEW_NAME), but the settings name the views $view_name"
}

# A run writes one part, named by VIEW: block (netlists and abstract), a
# corner (slow or fast, with its SPEF and timing model) or a mode (func or
# shift, with its SDC)
set view [flow_env VIEW]

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# With both corners loaded, a timing model takes the slow clock-to-output at
# the fast corner too, so each corner's model is written in a run of its own
set view_corners {block {} slow slow fast fast func {slow fast} shift {slow fast}}
if {![dict exists $view_corners $view]} {
  error "VIEW is $view, which names no part of the views"
}
set corners [dict get $view_corners $view]

foreach lef $lef_files {
  read_lef $lef
}
if {[llength $corners] > 0} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib [set libs_$corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $in_db

# ----------------------------------------------------------------------------
# View name
# ----------------------------------------------------------------------------
# The database keeps the RTL's top name, and the layout tool cannot rename a
# block, so a view written under it is renamed in its text. Each pattern
# must match exactly once, and the old name may be left nowhere in the file.
proc rename_view {file patterns} {
  if {$::view_name eq $::design_name} {
    return
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach pattern $patterns {
    set pattern [string map [list NAME $::design_name] $pattern]
    set count [regsub -all -line $pattern $text "\\1$::view_name\\2" text]
    if {$count != 1} {
      error "$file has $count lines that match {$pattern}, not 1"
    }
  }
  if {[regexp -indices "\\m$::design_name\\M" $text where]} {
    set start [expr {[string last \n $text [lindex $where 0]] + 1}]
    set end   [string first \n $text $start]
    error "$file still names $::design_name after the renaming: [string range $text $start [expr {$end - 1}]]"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Netlists and abstract
# ----------------------------------------------------------------------------
# The timing netlist leaves out fill cells, which have no timing model. Antenna
# cells stay, since the SPEF holds their pins. The netlist with supply pins
# keeps every cell of the layout.
if {$view eq "block"} {
  write_verilog -remove_cells $fill_cells $view_prefix.v
  write_verilog -include_pwr_gnd ${view_prefix}_pg.v
  write_abstract_lef -bloat_occupied_layers $view_prefix.lef

  foreach netlist [list $view_prefix.v ${view_prefix}_pg.v] {
    rename_view $netlist {{^(module )NAME( \()}}
  }
  rename_view $view_prefix.lef {{^(MACRO )NAME()$} {^(\s*FOREIGN )NAME( )} {^(END )NAME()$}}
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each corner is extracted as sign-off extracts it
source $flow_dir/parasitics.tcl
if {$view in {slow fast}} {
  extract_corners $view_prefix $view
  rename_view ${view_prefix}_$view.spef {{^(\*DESIGN ")NAME(")$}}
  read_spef ${view_prefix}_$view.spef
} elseif {$view in {func shift}} {
  foreach corner $corners {
    read_spef -corner $corner ${view_prefix}_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The views mode leaves out the port drivers, which the model would otherwise
# count into every arc
if {$view in {slow fast}} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set constraint_mode views
  read_sdc constraints/common.tcl
  write_timing_model -corner $view -library_name ${view_name}_$view -cell_name $view_name \
    ${view_prefix}_$view.lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read over both corners' parasitics, so that each port delay is written with
# the reference pin nearest the mean clock arrival at both
if {$view in {func shift}} {
  set ::clock_tree_built 1
  read_sdc constraints/$view$constraint_suffix.sdc
  write_sdc ${view_prefix}_$view.sdc

  # The drivers are written with the slow library's name, which a session at
  # the fast corner alone does not know, so the name is taken out
  set sdc_channel [open ${view_prefix}_$view.sdc]
  set sdc_text [read $sdc_channel]
  close $sdc_channel
  set sdc_channel [open ${view_prefix}_$view.sdc w]
  puts -nonewline $sdc_channel [regsub -all -line {^(set_driving_cell.*) -library \S+} $sdc_text {\1}]
  close $sdc_channel
  rename_view ${view_prefix}_$view.sdc {{^(current_design )NAME()$}}
}
