# A level's routed database timed with the view's input transition limit L
#
# The Liberty view of a level promises a fixed transition limit L at every
# non-clock input (views.tcl). This script times the level's routed database
# with an edge of exactly L at each of those inputs, in place of the SDC's
# driving cell, and fails on any setup or hold violation and on any slew or
# capacitance violation. It loads one corner and one mode a session, since
# with several corners loaded a fast view gets slow delays.
#
# Inputs (environment): CORNERS (one corner), LIMIT_PS (L at this corner, ps),
# LIMIT_MODE (func or shift), LIMIT_SDC (the level's SDC), LIMIT_REPORT (the
# report file to write). Clock inputs keep their ideal edge, because the
# views promise L on data inputs alone.

source $::env(SCRIPTS_DIR)/load.tcl

set limit_corner $::env(CORNERS)
if {[llength $limit_corner] != 1} {
  error "level_at_limit.tcl: load exactly one corner, not '$limit_corner'"
}
set limit_ps $::env(LIMIT_PS)
if {![string is double -strict $limit_ps] || $limit_ps <= 0} {
  error "level_at_limit.tcl: LIMIT_PS '$limit_ps' is not a positive number"
}
set limit_mode $::env(LIMIT_MODE)
if {$limit_mode ni {func shift}} {
  error "level_at_limit.tcl: LIMIT_MODE '$limit_mode' is neither func nor shift"
}
set report $::env(LIMIT_REPORT)
file mkdir [file dirname $report]
file delete -force $report

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $limit_corner $::env(RESULTS_DIR)/6_final.spef

# The SDC as sign-off reads it: the mode by case analysis, propagated clocks.
# Its driving cell is left out, since an input transition takes its place.
unset -nocomplain ::env(FDTS_FLOW)
set ::SIGNOFF_MODE $limit_mode
set ::clock_tree_built 1
rename ::set_driving_cell ::limit_set_driving_cell
proc ::set_driving_cell {args} {
  puts "level_at_limit.tcl: set_driving_cell left out; inputs get the limit instead"
}
source $::env(LIMIT_SDC)
rename ::set_driving_cell {}
rename ::limit_set_driving_cell ::set_driving_cell

# The limit on every input that is not a clock source
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set limited 0
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  set_input_transition $limit_ps $port
  incr limited
}
if {!$limited} {
  error "level_at_limit.tcl: no data input to put the limit on"
}

# Figures: worst setup and hold slack, and slew and capacitance violators
set scene [sta::find_scene $limit_corner]
set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set checks [sta::redirect_string_end]
set violators [llength [regexp -all -inline -line {VIOLATED} $checks]]

# The edge that each limited input's first cell sees, to show the limit arrived
set slowest_pin ""
set slowest 0.0
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
}

set failures {}
if {![string is double -strict $setup] || $setup < 0} {
  lappend failures "setup $setup"
}
if {![string is double -strict $hold] || $hold < 0} {
  lappend failures "hold $hold"
}
if {$violators} {
  lappend failures "$violators slew or capacitance violations"
}
if {$slowest < 0.99 * $limit_ps} {
  lappend failures [format "no input pin reads the limit (slowest %.1f ps)" $slowest]
}

set channel [open $report w]
puts $channel "# $::env(DESIGN_NAME) at its view limit, written by flow/scripts/level_at_limit.tcl"
puts $channel "corner $limit_corner"
puts $channel "mode $limit_mode"
puts $channel [format "limit_ps %.1f" $limit_ps]
puts $channel "inputs_limited $limited"
puts $channel [format "setup_ps %.1f" $setup]
puts $channel [format "hold_ps %.1f" $hold]
puts $channel "slew_cap_violations $violators"
puts $channel [format "slowest_input_pin %s %.1f" $slowest_pin $slowest]
if {[llength $failures]} {
  puts $channel "verdict FAIL ([join $failures {, }])"
} else {
  puts $channel "verdict PASS"
}
if {$violators} {
  puts $channel $checks
}
close $channel
puts "level_at_limit.tcl: [string trim [exec cat $report]]"
if {[llength $failures]} {
  error "level_at_limit.tcl: $::env(DESIGN_NAME) at $limit_corner, $limit_mode mode, L = $limit_ps ps: [join $failures {, }]"
}
