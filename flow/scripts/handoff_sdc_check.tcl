# Hand-off constraints read back on the hand-off netlist

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $::env(HANDOFF_TOP)]} {
  error "handoff_sdc_check.tcl: $::env(HANDOFF_TOP) did not link"
}
read_sdc $::env(HANDOFF_SDC)

# Count what the file set, so that an empty or cut-off file shows
set clocks [llength [all_clocks]]
set ports [llength [get_ports -quiet *]]
puts "handoff_sdc_check.tcl: $clocks clocks, $ports ports, [file tail $::env(HANDOFF_SDC)] read"
if {!$clocks} {
  error "handoff_sdc_check.tcl: no clock defined"
}
