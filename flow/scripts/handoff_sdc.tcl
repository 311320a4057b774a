# Hand-off constraints of one mode

# Load the routed level at the slow and fast corners
define_corners SS FF
foreach corner {SS FF} {
  foreach library $::env(HANDOFF_${corner}_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the project's constraints as sign-off does. FDTS_FLOW must be unset,
# or the flow's own settings for the test controls replace the mode's.
if {[info exists ::env(FDTS_FLOW)]} {
  error "handoff_sdc.tcl: FDTS_FLOW is set, which would load the flow's constraints"
}
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# Write the result with every port budget's reference pin resolved
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff_sdc.tcl: $::env(HANDOFF_MODE) constraints in $::env(HANDOFF_OUT)"
