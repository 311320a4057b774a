# Setup paths by class

# Load the design as the sign-off's slow timing run did
set run $::env(PROBE_SIGNOFF)
set here $run/timing/func/SS
set channel [open $here/sta.tcl r]
regexp {set ::so::libs \[list ([^\]]*)\]} [read $channel] -> libs
close $channel
foreach lib $libs {
  set lib [string trim $lib "\""]
  if {![file exists $lib] && [info exists ::env(PROBE_LANE_VIEWS)] && [string match *fdts_lane_slow.lib $lib]} {
    set lib $::env(PROBE_LANE_VIEWS)/fdts_lane_slow.lib
  }
  read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the sign-off's own constraints, written in ns
set_cmd_units -time ns -capacitance pF
read_sdc $here/effective.sdc

# Write every failing endpoint's worst path
file mkdir $::env(PROBE_OUT)
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
  -format json -fields {net input_pin} > $::env(PROBE_OUT)/setup_paths.json
puts "path_classes.tcl: failing setup paths in $::env(PROBE_OUT)/setup_paths.json"
