# Threshold-voltage swaps of the post-route ECO, made on the routed database
#
# eco.tcl chose the swaps on its own extraction, which drops the router's
# patches from its database. This session loads the routed database itself,
# swaps each listed cell to its listed master, which must have the same size
# and pin shapes, and writes the result with every wire and patch kept.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_DIR)

source [file join $::env(TOP_FLOW) eco_common.tcl]

set swapped 0
set swap_list [expr {[info exists ::env(ECO_SWAP_LIST)] ? $::env(ECO_SWAP_LIST) : "vt_swaps.txt"}]
set channel [open $eco_dir/$swap_list r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 161 "eco_swaps.tcl: no instance $name or no master $master_name"
  }
  if {[pin_shapes [$inst getMaster]] ne [pin_shapes $master]} {
    utl::error FLW 162 "eco_swaps.tcl: $name: [[$inst getMaster] getName] and $master_name differ in size or pins"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
if {!$swapped} {
  utl::error FLW 163 "eco_swaps.tcl: $eco_dir/$swap_list lists no swap"
}
orfs_write_db $eco_dir/5_route.odb
orfs_write_sdc $eco_dir/5_route.sdc
puts "eco_swaps.tcl: $swapped cells swapped on $::env(ECO_INPUT), every wire and patch kept"

# Check the result on its own extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/after.spef
}
set_propagated_clock [all_clocks]
puts "eco_swaps.tcl: after the ECO"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
