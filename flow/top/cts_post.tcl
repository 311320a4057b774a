# Top clock tree follow-up

source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split leaf nets that reach across an SRAM column
# The tree builder clusters sinks by distance and does not see the SRAMs, so a leaf
# can hold flops on both sides of a pair. Routed around the pair through the band,
# such a leaf read 103 ps at TT (limit 60 ps) where every leaf within one column
# read under 22 ps. Each far column gets a copy of the leaf buffer, driven from the
# same parent net and placed among its own flops, so the two stay at the same level.
# Nets above the leaves drive buffers only and are left as built: a copy there sits
# at the end of its parent's longest wire and delays a whole subtree, which put 70 ps
# of skew on the reset flop's paths in a trial.
source $::env(TOP_FLOW)/columns.tcl
columns::setup
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
  set groups [columns::far_loads $net]
  if {![dict size $groups]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set parent [[$driver findITerm A] getNet]
  dict for {column group} $groups {
    set name [$net getName]_column$column
    set copy_net [odb::dbNet_create $block $name]
    $copy_net setSigType CLOCK
    set copy [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    lassign [columns::centre $group] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
    puts [format "%s: %d pins in column %d moved to %s_buffer at %.1f %.1f" [$net getName] [llength $group] \
      $column $name $x $y]
  }
}
puts "Leaf nets split at SRAM columns: $copies buffer copies"

# Clock each SRAM's port gates from a leaf buffer of their own
# The buffer takes the input net of the nearest scan flop's leaf buffer, so the SRAM sees
# the latency of the flops that write and read it. Each gate stands beside its macro pin
# and the buffer just outside the gates, so both gates see the same short wire.
set flops {}
foreach inst $::sram_neighbours {
  lappend flops [concat [$inst getLocation] [[$inst findITerm CLK] getNet]]
}
set leaf_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set srams {}
foreach entry $::sram_gates {
  dict lappend srams [lindex $entry 0] [lrange $entry 1 2]
}
set gap [expr {round(0.54 * $dbu)}]
dict for {sram ports} $srams {
  set x 0
  set y 0
  foreach port $ports {
    set box [[lindex $port 1] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $ports]}]
  set y [expr {$y / [llength $ports]}]
  set best {}
  set nearest {}
  foreach flop $flops {
    lassign $flop fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }

  # Find the leaf buffer's input net
  set leaf_buffer ""
  foreach net_iterm [$nearest getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set leaf_buffer [$net_iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    error "cts_post.tcl: leaf net [$nearest getName] has no driver"
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  # Place the gates beside the pins and the buffer beside the gates, outside the SRAM
  set name [string map {. _} [$sram getName]]_clock
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
  foreach port $ports {
    lassign $port gate pin
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set gate_width [[$gate getMaster] getWidth]
    if {[$sram getOrient] eq "MY"} {
      set gate_x [expr {[[$sram getBBox] xMax] + $gap}]
      set buffer_x [expr {$gate_x + $gate_width + $gap}]
    } else {
      set gate_x [expr {[[$sram getBBox] xMin] - $gap - $gate_width}]
      set buffer_x [expr {$gate_x - $gap - [$leaf_master getWidth]}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $net
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  puts [format "%s port gates on %s_buffer, beside leaf %s of the flop %.1f um away" [$sram getName] $name \
    [$leaf_buffer getName] [expr {$best / double($dbu)}]]
}

# Time with the built tree
# Port budgets count from the mean clock arrival, so the SDC is read again now that
# the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Mean clk_core arrival over a list of clock pins at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Read the lane's own clk_core latency from its slow view session
proc lane_latency {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp {Clock clk_core.*?rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+)\s+latency\n} $text -> low high]} {
    error "cts_post.tcl: no clk_core latency in $file"
  }
  return [expr {($low + $high) / 2}]
}

# Find the clock gate above a register's clock pin, if any
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Centre of a list of STA pins, in microns
proc pins_centre {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}

# Match the registers behind gates and the free-running ones
# A gate adds its delay to its registers, which are most of the top's. Delay buffers
# go in ahead of every group that arrives early: the free-running registers of each
# leaf net, each SRAM's clock buffer and each gate whose registers arrive early. Each
# group gets a chain of its own, so that no upper net takes the load.
set groups {}
set leaf_pins {}
set gate_registers {}
set free_pins {}
set gated_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fdts_lane"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set gate [gate_above $iterm]
  if {$gate eq ""} {
    dict lappend leaf_pins [[$iterm getNet] getName] $pin
    lappend free_pins $pin
  } else {
    dict lappend gate_registers [$gate getName] $pin
    lappend gated_pins $pin
  }
}
dict for {net pins} $leaf_pins {
  dict set groups "leaf $net" [list $pins $pins]
}
dict for {gate_name pins} $gate_registers {
  set clock_iterm [[$block findInst $gate_name] findITerm CLK]
  foreach pin [get_pins -of_objects [get_nets [[$clock_iterm getNet] getName]] -filter "direction == input"] {
    if {[sta::sta_to_db_pin $pin] eq $clock_iterm} {
      dict set groups "gate $gate_name" [list [list $pin] $pins]
    }
  }
}
foreach entry $::sram_gates {
  lassign $entry sram gate pin
  set clock_pin [get_pins [$gate getName]/CLK]
  set macro_pin [get_pins [$sram getName]/[[$pin getMTerm] getName]]
  dict set groups "gate [$gate getName]" [list [list $clock_pin] [list $macro_pin]]
}

if {[llength $gated_pins]} {
  set target [mean_arrival $gated_pins]
  puts [format "Gated registers %.1f ps behind %d gates, free-running registers %.1f ps" $target \
    [dict size $gate_registers] [mean_arrival $free_pins]]

  # Add one delay buffer ahead of each early group a round
  set added 0
  for {set round 0} {$round < $::env(TOP_BALANCE_MAX_BUFFERS)} {incr round} {
    set early 0
    dict for {key entry} $groups {
      lassign $entry loads measured
      if {[mean_arrival $measured] >= $target - $::env(TOP_BALANCE_TOLERANCE)} continue
      set net [get_nets -of_objects [lindex $loads 0]]
      insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -net [get_full_name $net] -load_pins $loads \
        -location [pins_centre $loads] -buffer_name clk_core_match${added}_buffer -net_name clk_core_match$added
      incr added
      incr early
    }
    if {!$early} break
    estimate_parasitics -placement
  }
  puts [format "Registers matched with %d delay buffers in %d rounds: gated %.1f ps, free-running %.1f ps" \
    $added $round [mean_arrival $gated_pins] [mean_arrival $free_pins]]
}

# Balance the register tree to the lanes' full latency
# A lane's registers see the trunk up to its pin and then its own tree, so delay buffers
# go ahead of the register tap until the top's registers arrive as late on average.
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == fdts_lane" *] -filter "name == clk_core"]
set register_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fdts_lane"} {
    lappend register_pins $pin
  }
}
set inside [lane_latency $::env(LANE_VIEWS)/fdts_lane_slow_clocks.txt]
set target [expr {[mean_arrival $lane_pins] + $inside}]
set tap [$block findInst clk_core_regs_tap_buffer]
set location [$tap getLocation]
set step 0
while {[set arrival [mean_arrival $register_pins]] < $target - $::env(TOP_BALANCE_TOLERANCE)} {
  if {$step == $::env(TOP_BALANCE_MAX_BUFFERS)} {
    error [format "cts_post.tcl: register tree at %.1f ps after %d delay buffers, lanes at %.1f ps" $arrival $step $target]
  }
  insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -net [[[$tap findITerm A] getNet] getName] \
    -load_pins [get_pins clk_core_regs_tap_buffer/A] -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name clk_core_regs_delay${step}_buffer -net_name clk_core_regs_delay$step
  estimate_parasitics -placement
  incr step
}
puts [format "Register tree balanced with %d delay buffers: registers %.1f ps, lanes %.1f ps (pins %.1f ps + %.1f ps inside)" \
  $step $arrival $target [mean_arrival $lane_pins] $inside]

# Delay the lane branches when the top's registers arrive later
# Each lane pin's leaf buffer takes the same number of delay buffers ahead of it, so the
# four lane pins stay together.
set lane_step 0
while {[mean_arrival $lane_pins] + $inside < [set arrival [mean_arrival $register_pins]] - $::env(TOP_BALANCE_TOLERANCE)} {
  if {$lane_step == $::env(TOP_BALANCE_MAX_BUFFERS)} {
    error [format "cts_post.tcl: lanes at %.1f ps after %d delay buffers, registers at %.1f ps" \
      [expr {[mean_arrival $lane_pins] + $inside}] $lane_step $arrival]
  }
  foreach index {0 1 2 3} {
    set leaf [$block findInst clk_core_lane${index}_buffer]
    set input [get_pins -of_objects [get_cells clk_core_lane${index}_buffer] -filter "direction == input"]
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -net [get_full_name [get_nets -of_objects $input]] \
      -load_pins $input -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_core_lane${index}_delay${lane_step}_buffer -net_name clk_core_lane${index}_delay$lane_step
  }
  estimate_parasitics -placement
  incr lane_step
}
puts [format "Lane branches delayed with %d buffers each: registers %.1f ps, lanes %.1f ps" $lane_step \
  [mean_arrival $register_pins] [expr {[mean_arrival $lane_pins] + $inside}]]

# Record the tree before repair
clock_report::write $::env(REPORTS_DIR)/top_cts_clocks.txt

# Report clock pin slew against the target at SS
# Sign-off holds clock pins to 60 ps at TT. On run F's routed leaves the SS slew was
# 1.04 to 1.31 times the TT slew, so a pin at 62 ps or less at SS meets 60 ps at TT.
set worst 0.0
set worst_pin ""
set over 0
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
set sram_pins [concat [get_pins -of_objects $srams -filter "name == wclk"] [get_pins -of_objects $srams -filter "name == rclk"]]
foreach pin [concat $register_pins $sram_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(TOP_CLOCK_SLEW_TARGET)} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Clock pin slew at SS: worst %.1f ps at %s, %d pins over the %s ps target" $worst $worst_pin $over \
  $::env(TOP_CLOCK_SLEW_TARGET)]

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Record the worst paths after repair
estimate_parasitics -placement
timing_summary::write $::env(REPORTS_DIR)/top_cts_timing
