# Top setup at the view limit L, by threshold-voltage swaps

# Time the final database as top-limit does, at SS in func with an edge of L at
# every data input, and list the RVT cells of each path under TOP_ECO_LIMIT_MARGIN
# for their LVT flavour. A path with no RVT cell left gets its LVT cells' SLVT
# flavour instead: on the record run of 67a7c1f the post-route ECO had swapped
# every RVT cell of u_deskew_write0.event_valid to
# u_frame_control.g_track[23].track_state[6], and routing every net again left
# that path at -15.3 ps. Hold buffers keep their flavour, since they stand for
# hold at FF. eco_swaps.tcl then makes the swaps on the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $::env(CORNERS) $::env(RESULTS_DIR)/6_final.spef

# Read the SDC in func with the inputs at L
unset -nocomplain ::env(FDTS_FLOW)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
rename ::set_driving_cell ::limit_set_driving_cell
proc ::set_driving_cell {args} {}
source $::env(TOP_SDC)
rename ::set_driving_cell {}
rename ::limit_set_driving_cell ::set_driving_cell
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  set_input_transition $::env(TOP_ECO_LIMIT_PS) $port
}
source [file join $::env(TOP_FLOW) eco_common.tcl]
puts [format "eco_limit.tcl: setup at L before the swaps %.1f ps" [sta::worst_slack -max]]

# Swap the worst path's cells one step faster a round: RVT to LVT, or LVT to
# SLVT where no RVT cell is left on the path
set db [ord::get_db]
set swaps {}
# swap_path PATH FROM TO: swap the path's cells of suffix FROM to suffix TO; returns the count
proc swap_path {path from to} {
  upvar 1 swaps swaps
  set db [ord::get_db]
  set moved 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regsub "_ASAP7_75t_${from}\$" [$master getName] "_ASAP7_75t_${to}" faster]} continue
    set fast_master [$db findMaster $faster]
    if {$fast_master eq "NULL" || [pin_shapes $master] ne [pin_shapes $fast_master]} continue
    $inst swapMaster $fast_master
    lappend swaps [list [$inst getName] $faster]
    incr moved
  }
  return $moved
}
set slvt 0
for {set round 0} {$round < 100} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -slack_max $::env(TOP_ECO_LIMIT_MARGIN)]
  if {![llength $paths]} break
  set path [lindex $paths 0]
  set flavour LVT
  set moved [swap_path $path R L]
  if {!$moved} {
    set flavour SLVT
    set moved [swap_path $path L SL]
    incr slvt $moved
  }
  puts [format "eco_limit.tcl: round %d, %s at %.1f ps, %d cells swapped to %s" $round \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] $moved $flavour]
  if {!$moved} break
}
puts [format "eco_limit.tcl: setup at L after %d swaps (%d of them to SLVT) %.1f ps" [llength $swaps] $slvt [sta::worst_slack -max]]

# Write the list for eco_swaps.tcl
file mkdir $::env(ECO_DIR)
set channel [open $::env(ECO_DIR)/$::env(ECO_SWAP_LIST) w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
