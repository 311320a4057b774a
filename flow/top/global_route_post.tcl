# Top global route hook

# Repair nets that reach across an SRAM column to 75% of the slew limit
# Such a net is routed around the SRAMs, and its detailed route came out longer
# than its global route: a BUFx2 with 12 loads over 90 um read 380 ps at SS against
# the 320 ps limit after passing here. Every other net is held while repair runs,
# so the margin reaches the crossing nets alone.
source $::env(TOP_FLOW)/columns.tcl
columns::setup
estimate_parasitics -global_routing
set crossing {}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[dict size [columns::far_loads $net]]} {
    lappend crossing [$net getName]
  } else {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# Worst input pin slew over a list of nets
proc worst_slew {names} {
  set worst 0.0
  foreach name $names {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
set before [worst_slew $crossing]
set instances [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design -slew_margin $::env(TOP_CROSSING_SLEW_MARGIN) -verbose
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossing.rpt

# Recover the setup and hold that the new buffers took
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossing_timing.rpt
estimate_parasitics -global_routing
puts [format "global_route_post.tcl: %d nets cross an SRAM column, worst slew %.1f ps before and %.1f ps after, %d cells added" \
  [llength $crossing] $before [worst_slew $crossing] [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]]
write_guides $::env(RESULTS_DIR)/route.guide

# Put back the rules that global_route_pre.tcl hid, for the detailed router
if {![info exists ::hidden_ndr]} {
  error "global_route_post.tcl: global_route_pre.tcl did not run"
}
foreach entry $::hidden_ndr {
  lassign $entry net rule
  $net setNonDefaultRule $rule
  puts "global_route_post.tcl: rule [$rule getName] restored on [$net getName]"
}

source $::env(FLOW_SCRIPTS)/global_route_post.tcl
