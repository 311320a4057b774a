# Lane global placement hook

source $::env(FLOW_SCRIPTS)/flow_checks.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
source $::env(FLOW_SCRIPTS)/pin_buffers.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl

# Stitch the chains now that the flops have places
scan::stitch $::env(SCAN_CHAINS)

# Each port buffer to its pin, then the spare clusters, which keep off the
# port buffers' sites
set port_buffers [pin_buffers::move]
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
spares::insert $::env(SPARE_REACH_UM)
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Check the constraints and record the worst paths
flow_checks::constrained
timing_summary::write $::env(REPORTS_DIR)/lane_gpl_timing
