# Top post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# Give the router back its global routes
read_guides $::env(RESULTS_DIR)/route.guide
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Extract the routed wires
# One set of RC rules serves every corner, so one SPEF is read into each.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_DIR)/$name.spef
  }
}
extract_routed before
puts "eco.tcl: before the ECO"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# A cell's footprint: its master without the threshold-voltage suffix. The LVT
# and RVT flavours of a cell have the same size and pin shapes, which
# same_pins checks for each cell that the ECO swaps.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}

source [file join $::env(TOP_FLOW) eco_common.tcl]

# Record each net's pins
# A net whose pins change or move loses its wire, so that the router draws it again.
# Every other wire stays as routed.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend entries [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set before [net_pins]
set instances [llength [$block getInsts]]

# Recover setup on the extracted wires by threshold-voltage swaps alone
# Each round takes the worst path under TOP_ECO_SETUP_MARGIN and swaps its RVT
# cells to their LVT flavour. A swap keeps the cell's size and pin shapes, so
# every wire stays valid; it is made on the database (swapMaster), which keeps
# the extracted parasitics, since the resizer's own swap asks the global route
# for the nets it touches (RSZ-0074 on a routed design).
set db [ord::get_db]
set swapped 0
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
for {set round 0} {$round < 200} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -slack_max $::env(TOP_ECO_SETUP_MARGIN)]
  if {![llength $paths]} break
  set path [lindex $paths 0]
  set moved 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} faster]} continue
    set fast_master [$db findMaster $faster]
    if {$fast_master eq "NULL" || [pin_shapes $master] ne [pin_shapes $fast_master]} continue
    $inst swapMaster $fast_master
    incr swapped
    incr moved
  }
  if {!$moved} {
    puts "eco.tcl: [get_full_name [get_property $path endpoint]] at [format %.1f [get_property $path slack]] ps has no RVT cell left to swap"
    break
  }
}
puts "eco.tcl: $swapped cells swapped from RVT to LVT for setup"
report_worst_slack -max

# Open the change list
remove_fillers
global_route -start_incremental

# A clock-tree edit ahead of the repairs, where the level names one
# (the lane's: eco_clock_gates.tcl)
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}

# Repair slew and capacitance, and hold below TOP_ECO_HOLD_MARGIN, on the extracted wires
# Slew is repaired with TOP_ECO_SLEW_MARGIN in hand, because every changed net is
# routed again afterwards: on the first 1.3 build, seven pins repaired to the limit
# read up to 348 ps against 320 ps on their new wires at sign-off.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "1"} {
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# Take the wires off the changed nets, or off every net
# On run E's routed top, the router did not keep the untouched wires. With six
# changed nets unrouted and the fill removed, it counted 442,501 violations after 30%
# of its first round, with or without the guides read back. With no edit at all and
# the fill in place, it computed pin access again and stopped on DRT-1231, a scan
# flop's SE pin without an access point on a net that was never touched.
# ECO_REROUTE = all therefore routes every net again from its global route.
set changed 0
dict for {name entries} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
# A repair that changed no net leaves the routed database as it was: it is
# written out unchanged, and nothing is routed again.
set result_file $eco_dir/eco_result.txt
if {!$changed && !$swapped} {
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $eco_dir/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_dir/5_route.sdc
  set channel [open $result_file w]
  puts $channel "kept: the repair changed no net, so $::env(ECO_INPUT) is the result and nothing was routed again"
  close $channel
  puts "eco.tcl: the repair changed no net; $::env(ECO_INPUT) is kept as the result, and nothing is routed again"
  exit
}
if {!$changed} {
  # Only threshold-voltage swaps: every wire stays. The extraction above
  # dropped the router's patches from this session's database, so the swaps
  # are written out and made on the routed database in a session of their own
  # (eco_swaps.tcl), which keeps the patches.
  set channel [open $eco_dir/vt_swaps.txt w]
  foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    if {$old ne [$inst getMaster]} {
      puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $channel
  set channel [open $result_file w]
  puts $channel "kept wires: the repair changed no net and swapped $swapped cells to another threshold voltage, so every wire was kept and nothing was routed again"
  close $channel
  puts "eco.tcl: the repair changed no net and swapped $swapped cells to another threshold voltage; every wire is kept, nothing is routed again, and eco_swaps.tcl makes the swaps on $::env(ECO_INPUT)"
  exit
}
if {$::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco.tcl: [expr {[llength [$block getInsts]] - $instances}] instances added with the fill removed, $changed nets changed, routing $::env(ECO_REROUTE)"
set channel [open $result_file w]
puts $channel "rerouted: the repair changed $changed nets, so every signal net was routed again ($::env(ECO_REROUTE))"
close $channel

# Route the changed nets
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result before extraction, which drops the router's patches
orfs_write_db $eco_dir/5_route.odb
orfs_write_sdc $eco_dir/5_route.sdc

# Check the result on the new wires
extract_routed after
puts "eco.tcl: after the ECO"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
