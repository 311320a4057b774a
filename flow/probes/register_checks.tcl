# Register checks against spare cells and bad inputs

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SCRIPTS)/flow_checks.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

set block [ord::get_db_block]
set results {}
proc record {name expected outcome detail} {
  set verdict [expr {$expected eq $outcome ? "as expected" : "NOT AS EXPECTED"}]
  lappend ::results "$name: $outcome ($verdict) $detail"
  puts "register_checks: $name: $outcome ($verdict) $detail"
}

# Run the constraint check on the placed level as built
set failed [catch {flow_checks::constrained} message]
record "check_setup on the placed level" pass [expr {$failed ? "fail" : "pass"}] $message

# Show which flops the stitch leaves out
set spare_flop [$block findInst spare_0_dff]
set scan_flop ""
foreach inst [$block getInsts] {
  if {[scan::is_scan_flop $inst] && ![string match spare_* [$inst getName]]} {
    set scan_flop $inst
    break
  }
}
record "stitch leaves out spare_0_dff" 1 [scan::left_out $spare_flop] ""
record "stitch keeps [$scan_flop getName]" 0 [scan::left_out $scan_flop] ""

# Tie a scan flop's clock: the stitch leaves it out, and check_setup excuses
# its clock pin but still fails on its data pins, which no clock now times
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] probe_tielo]
set tie_net [odb::dbNet_create $block probe_lo]
[$tie findITerm L] connect $tie_net
set clock_pin [$scan_flop findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $tie_net
record "stitch leaves out a scan flop with a tied clock" 1 [scan::left_out $scan_flop] ""
set failed [catch {flow_checks::constrained} message]
record "check_setup with a tied scan flop clock" fail [expr {$failed ? "fail" : "pass"}] $message

# Leave the clock pin open: both must fail
$clock_pin disconnect
set failed [catch {flow_checks::constrained} message]
record "check_setup with an open flop clock" fail [expr {$failed ? "fail" : "pass"}] $message
set failed [catch {scan::stitch $::env(SCAN_CHAINS)} message]
record "stitch with an open flop clock" fail [expr {$failed ? "fail" : "pass"}] $message
$clock_pin connect $clock_net

# Add a scan flop named as a spare, for check_scan_chains.py to fail on
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set bad [odb::dbInst_create $block $master spare_999_dff]
[$bad findITerm CLK] connect $tie_net
write_db $::env(PROBE_OUT)/spare_scan_flop.odb

set channel [open $::env(PROBE_OUT)/register_checks.txt w]
puts $channel [join $results "\n"]
close $channel
