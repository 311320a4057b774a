# Port group slack of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PORT_SLACK_STAGE)] ? $::env(PORT_SLACK_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set wires "6_final.spef"
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set wires "placement parasitics"
}
set out [open $::env(PORT_SLACK_FILE) w]
puts $out "Written by make -f flow/top.mk top-port-slack with flow/scripts/port_slack.tcl"
puts $out "[file tail $::env(WORK_HOME)]: $stage.odb with $wires, flow constraints, slow and fast corners"
puts $out ""
puts $out [format "%-34s %6s %12s %12s  %s" group pins "setup SS" "hold FF" "worst setup pin"]

# Worst slack over a group of pins at one corner
proc group_slack {pins side delay corner} {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set paths [find_timing_paths -$side $pin -path_delay $delay -corner $corner -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

# Report one group of ports or pins
proc report_group {out name side pins} {
  lassign [group_slack $pins $side max slow] setup pin
  lassign [group_slack $pins $side min fast] hold
  set setup [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}]
  set hold [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]
  puts $out [format "%-34s %6d %12s %12s  %s" $name [llength $pins] $setup $hold $pin]
}

report_group $out "south inputs (sample, valid, frame)" from [get_ports {lane*_sample* lane*_valid lane*_frame}]
report_group $out "south lane resets" from [get_ports {rst_lane*_n}]
report_group $out "south error outputs" to [get_ports {lane*_error*}]
report_group $out "c1_ready" from [get_ports c1_ready]
report_group $out "c1_valid and c1_data" to [get_ports {c1_valid c1_data*}]
close $out
puts "port_slack.tcl: $::env(PORT_SLACK_FILE)"
