# Timing and abstract views of a level

source $::env(SCRIPTS_DIR)/load.tcl

# read_liberty.tcl unsets a variable named corner, so this one has another name
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views.tcl: load exactly one corner, not '$view_corner'"
}
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the routed level with this corner's Liberty and the extracted parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $view_corner $::env(RESULTS_DIR)/6_final.spef

# Read the flow's SDC without its port drivers. write_timing_model counts
# the clock port's driver into every arc, and a data port's driver into that
# port's setup and hold arcs, while the top times its own drivers. The flow
# SDC leaves scan_en and scan_mode free, so their arcs stay in the view.
# The calls are kept, to measure the input edges that sign-off assumes once
# the timing model is written.
rename ::set_driving_cell ::views_set_driving_cell
set ::views_drivers {}
proc ::set_driving_cell {args} {
  lappend ::views_drivers $args
  puts "views.tcl: set_driving_cell left out of the timing model"
}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell

# Write the Liberty view
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $views/$::env(DESIGN_NAME)_$view_corner.lib

# Record the insertion and skew behind each clock pin, without derates
unset_timing_derate
set clocks $views/$::env(DESIGN_NAME)_${view_corner}_clocks.txt
set channel [open $clocks w]
puts $channel "# Clock latency and skew from the clock pins at the $view_corner corner, with no driving cell and no derate"
close $channel
foreach clock [all_clocks] {
  sta::redirect_file_append_begin $clocks
  report_clock_latency -clocks $clock -scenes $view_corner
  sta::redirect_file_end
}

# Write the abstract, which is the same at every corner
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# Transition limit at every input pin of the view
# Each level's view carries a fixed limit L per corner, a number in the plan
# (VIEWS_INPUT_LIMITS, corner:ps pairs), at which the level itself is timed
# by flow/scripts/level_at_limit.tcl. It is not taken from the edge that the
# SDC's driving cell gives, since with a buffer at every pin that edge would
# hold each pin to the edge at a 1 fF load. L is at most the kit's data-slew
# limit (VIEWS_DATA_SLEW_LIMIT). The edges that the driving cell gives are
# still written beside the limit, for reference.
set limit ""
foreach pair $::env(VIEWS_INPUT_LIMITS) {
  lassign [split $pair :] pair_corner pair_limit
  if {$pair_corner eq $view_corner} {
    set limit $pair_limit
  }
}
if {![string is double -strict $limit] || $limit <= 0} {
  error "views.tcl: VIEWS_INPUT_LIMITS '$::env(VIEWS_INPUT_LIMITS)' gives no limit for corner $view_corner"
}
set data_limit $::env(VIEWS_DATA_SLEW_LIMIT)
if {$limit > $data_limit} {
  error "views.tcl: the limit $limit ps at $view_corner is above the data-slew limit $data_limit ps"
}
set limit [format %.1f $limit]
if {![llength $::views_drivers]} {
  error "views.tcl: the SDC sets no driving cell, so no input transition can be measured"
}
foreach call $::views_drivers {
  set_driving_cell {*}$call
}
set input_slews {}
foreach port [get_ports -filter "direction == input"] {
  set slew [get_property $port slew_max]
  if {![string is double -strict $slew]} {
    error "views.tcl: no transition at input [get_full_name $port]"
  }
  lappend input_slews [list [get_full_name $port] $slew]
}
set input_slews [lsort -real -decreasing -index 1 $input_slews]
set slowest [lindex $input_slews 0]
set limit_file $views/$::env(DESIGN_NAME)_${view_corner}_input_transition.txt
set channel [open $limit_file w]
puts $channel "# Input transition limit of $::env(DESIGN_NAME)_${view_corner}.lib, written by flow/scripts/views.tcl"
puts $channel "# The limit is the plan's fixed L for this corner; the inputs below show the edge that"
puts $channel "# the SDC's driving cell gives at each input with the level's extracted parasitics, ps"
puts $channel "limit $limit"
puts $channel "slowest [lindex $slowest 0] [format %.1f [lindex $slowest 1]]"
puts $channel "data_slew_limit $data_limit"
foreach row $input_slews {
  puts $channel "input [lindex $row 0] [format %.1f [lindex $row 1]]"
}
close $channel

# Put the limit into every non-clock input pin and bus group of the Liberty view
set lib_file $views/$::env(DESIGN_NAME)_$view_corner.lib
set channel [open $lib_file r]
set lines [split [read $channel] "\n"]
close $channel
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set limited {}
set inputs 0
set group ""
foreach line $lines {
  lappend limited $line
  regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group
  if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent] && $group ni $clock_ports} {
    lappend limited "${indent}max_transition : $limit;"
    incr inputs
  }
}
if {!$inputs} {
  error "views.tcl: no input pin in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $limited "\n"]
close $channel
puts "views.tcl: max_transition $limit ps (the plan's L) on $inputs input groups of $lib_file; slowest driving-cell edge [format %.1f [lindex $slowest 1]] ps at [lindex $slowest 0]"
puts "views.tcl: $view_corner views in $views"
