# Top global route hook

# Repair three classes of net to 75% of the slew limit on global-route wires
# - nets that reach across an SRAM column: such a net is routed around the
#   SRAMs, and its detailed route came out longer than its global route (a
#   BUFx2 with 12 loads over 90 um read 380 ps at SS against 320 ps after
#   passing here);
# - nets with TOP_MARGIN_LOADS loads or more: on run G a BUFx5 with 97 loads
#   over 43.7 um read 325 ps on global-route wires and 366 ps routed, and the
#   routed-to-global-route slew ratio of the nets with 32 loads or more was
#   1.33 at most (runs/top_route.rst, "Global route against routed");
# - nets that drive a lane pin, whose limit is the lane view's fixed input
#   transition limit L (160 / 110 / 80 ps at SS / TT / FF), since routed
#   slew ran up to 1.27 times the global-route figure on run G.
# A 25% margin covers a ratio of 1.33. Every other net is held while repair
# runs, so the margin reaches these nets alone.
source $::env(TOP_FLOW)/columns.tcl
columns::setup
estimate_parasitics -global_routing
set margin_nets {}
set ::held {}
set classes [dict create crossing 0 fanout 0 lane 0]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set loads 0
  set on_lane 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set on_lane 1
      }
    }
  }
  set class ""
  if {[dict size [columns::far_loads $net]]} {
    set class crossing
  } elseif {$loads >= $::env(TOP_MARGIN_LOADS)} {
    set class fanout
  } elseif {$on_lane} {
    set class lane
  }
  if {$class ne ""} {
    lappend margin_nets [$net getName]
    dict incr classes $class
  } else {
    lappend ::held [$net getName]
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
set before [worst_slew $margin_nets]
set instances [llength [[ord::get_db_block] getInsts]]

# Repair the margin nets with every other net held
# The held nets are kept by name, since a timing repair can remove a net.
proc margin_repair {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $::held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  repair_design -slew_margin $::env(TOP_MARGIN_SLEW_MARGIN) -verbose
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
global_route -start_incremental
margin_repair
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossing.rpt

# Recover the setup and hold that the new buffers took
# On the record build of 6adb165 the incremental router's edge usage underflowed
# in the first round of this repair, twice (GRT-0228 and GRT-0229, usage 65534 and
# 65535 on limits of 3,300 and 3,400), the second time after every net had been
# routed afresh. A repair stopped so keeps the moves of the iteration it was in,
# not its best state: on the first record run of 1.4 it stopped at iteration 130
# with -57 ps in hand, and the stage ended at -105.7 ps of setup and 428 ps of
# slew, which detailed routing took to -138 ps. So when the repair stops, the
# cells are legalized, every net is routed afresh, and the margin and timing
# repairs run once more on that route. If that round stops too, the stage fails
# rather than hand such a top to detailed routing.
# timing_round NAME: one timing repair in an incremental routing session;
# returns the message of a stop, or an empty string
proc timing_round {name} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$name eq "second"} {
    margin_repair
  }
  if {[catch {repair_timing_helper} message]} {
    puts "global_route_post.tcl: the $name timing repair stopped: $message"
    detailed_placement
    check_placement -verbose
    catch {global_route -end_incremental} ended
    puts "global_route_post.tcl: incremental routing ended: $ended"
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossing_timing_$name.rpt
    return $message
  }
  detailed_placement
  check_placement -verbose
  if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossing_timing_$name.rpt} message]} {
    puts "global_route_post.tcl: the end of the $name incremental route stopped: $message"
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_crossing_timing_$name.rpt
    return $message
  }
  return ""
}
set stopped [timing_round first]
if {$stopped ne ""} {
  set stopped_again [timing_round second]
  if {$stopped_again ne ""} {
    error "global_route_post.tcl: the timing repair stopped in both rounds ($stopped; $stopped_again)"
  }
  puts "global_route_post.tcl: the second timing repair ended on the fresh route"
}
estimate_parasitics -global_routing
puts [format "global_route_post.tcl: %d nets repaired with a margin (%d cross an SRAM column, %d have %d loads or more, %d drive a lane pin), worst slew %.1f ps before and %.1f ps after, %d cells added" \
  [llength $margin_nets] [dict get $classes crossing] [dict get $classes fanout] $::env(TOP_MARGIN_LOADS) [dict get $classes lane] \
  $before [worst_slew $margin_nets] [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]]

# Judge the stage before detailed routing: slack per corner, slew and
# capacitance, and the lane pins against the lane view's limit
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "global_route_post.tcl: %s worst setup %.1f ps, worst hold %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set checks [sta::redirect_string_end]
puts $checks
puts "global_route_post.tcl: [llength [regexp -all -inline -line {^u_lane\d+/\S+.*VIOLATED.*$} $checks]] lane pins over their limit, [llength [regexp -all -inline -line {VIOLATED} $checks]] pins over a slew or capacitance limit"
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
