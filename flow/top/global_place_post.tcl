# Top global placement hook

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/pin_buffers.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl

# Stitch the top's own chains now that the flops have places
scan::stitch $::env(SCAN_CHAINS)

# Each port buffer that is not a south strip buffer to its pin, then the spare
# clusters, which keep off the port buffers' sites
set port_buffers [pin_buffers::move]
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
spares::insert $::env(SPARE_REACH_UM)
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# check_setup is not run here: it lists each lane's rst_lane_n as unconstrained, because
# the lane view gives that pin a setup arc while the top bounds it by set_max_delay alone.
# The constraints are judged by the early sign-off run on the placed database instead.
