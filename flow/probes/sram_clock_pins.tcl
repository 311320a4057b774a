# SRAM clock pins at one corner

# Load the design as the sign-off's timing run of that corner did
set run $::env(PROBE_SIGNOFF)
set corner $::env(PROBE_CORNER)
set here $run/timing/func/$corner
set channel [open $here/sta.tcl r]
regexp {set ::so::libs \[list ([^\]]*)\]} [read $channel] -> libs
close $channel
foreach lib $libs {
  read_liberty [string trim $lib "\""]
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF
read_sdc $here/effective.sdc

# Report each pin's edge, arrival and driver
set registers [all_registers -clock_pins -clock [get_clocks clk_core]]
set total 0.0
set count 0
foreach pin $registers {
  if {[get_property [get_cells -of_objects $pin] ref_name] in {fdts_lane fakeregfile_128x64}} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
puts [format "%s: mean clk_core arrival of the top's flops %.1f ps over %d pins" $corner [expr {$total / $count * 1000}] $count]
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach name {wclk rclk} {
    set pin [get_pins [get_full_name $cell]/$name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    puts [format "%s: %s slew %.1f ps arrival %.1f ps, driven by %s (%s)" $corner [get_full_name $pin] \
      [expr {[get_property $pin slew_max] * 1000}] [expr {[get_property $pin arrival_max_rise] * 1000}] \
      [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
  }
}
