# Top global placement setup

source $::env(TOP_FLOW)/south_buffers.tcl

# Keep each south port on its one strip buffer, or straight on its lane pin for a lane clock
south::keep
