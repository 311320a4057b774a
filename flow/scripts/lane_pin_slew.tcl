# Transition at the input pins of every lane in a routed top
#
# Reads the top's database and extracted parasitics with one corner's
# libraries (the lane's Liberty view among them), lists the slowest edges at
# the lanes' input pins, and counts the lane pins that the timer's slew check
# reports over their limit. Environment: SLEW_LIBS (Liberty files), SLEW_ODB,
# SLEW_SPEF, SLEW_SDC, SLEW_MODE (func or shift), SLEW_LABEL (a name for the
# corner in the output). Without SLEW_LIBS it runs as a flow step and reads
# the libraries of the one corner in CORNERS. It fails on any lane pin over
# its limit.
if {[info exists ::env(SLEW_LIBS)]} {
  foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
  }
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
set ::SIGNOFF_MODE $::env(SLEW_MODE)
set ::clock_tree_built 1
source $::env(SLEW_SDC)

set label $::env(SLEW_LABEL)
set rows {}
foreach inst [get_cells -filter "ref_name == fdts_lane"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      lappend rows [list [get_full_name $pin] $slew]
    }
  }
}
if {![llength $rows]} {
  error "lane_pin_slew.tcl: no input pin of an fdts_lane instance has a transition"
}
set rows [lsort -real -decreasing -index 1 $rows]
puts "lane_pin_slew: $label: [llength $rows] lane input pins, slowest edges:"
foreach row [lrange $rows 0 9] {
  puts [format "lane_pin_slew: $label:   %-36s %7.1f ps" [lindex $row 0] [lindex $row 1]]
}

# The timer's own slew check, with the limits that it reads
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set lane_lines [regexp -all -inline -line {^u_lane\d+/\S+.*$} $text]
set other_lines [regexp -all -inline -line {^[^u\s]\S*/\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+.*$} $text]
puts "lane_pin_slew: $label: [llength $lane_lines] lane pins over their limit"
foreach line [lrange $lane_lines 0 199] {
  puts "lane_pin_slew: $label:   $line"
}
if {[llength $lane_lines]} {
  error "lane_pin_slew.tcl: $label: [llength $lane_lines] lane input pins over their limit"
}
