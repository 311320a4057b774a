# Top clock tree setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunk runs, instead of the platform's average
set_wire_rc -clock -layer M5

# Take the SRAM port gates off clk_core
# The tree builder gives macros and gates a tree of their own, which clocks the SRAMs
# well before the flops that write and read them. Each port's gate is hung on the
# register tree beside its macro pin once the tree is built.
set sram_gate_master [[ord::get_db] findMaster $::env(TOP_SRAM_GATE_CELL)]
if {$sram_gate_master eq "NULL"} {
  error "cts_pre.tcl: no master $::env(TOP_SRAM_GATE_CELL)"
}
set ::sram_gates {}
set sram_clock ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    set gate ""
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set gate [$net_iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts_pre.tcl: [$inst getName]/$name is not driven by a clock gate"
    }
    set clock_iterm [$gate findITerm CLK]
    set sram_clock [$clock_iterm getNet]
    if {$sram_clock eq "NULL"} {
      error "cts_pre.tcl: [$gate getName] has no clock"
    }

    # Size the gate for the 25 fF macro pin
    $gate swapMaster $sram_gate_master
    [$iterm getNet] setSigType CLOCK
    $clock_iterm disconnect
    lappend ::sram_gates [list $inst $gate $iterm]
  }
}
puts "SRAM port gates taken off the tree: [llength $::sram_gates]"

# Remember the flops on the same clock, whose leaf nets will take the SRAM gates
set ::sram_neighbours {}
foreach iterm [$sram_clock getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend ::sram_neighbours [$iterm getInst]
  }
}

# Find the lanes' clk_core pins, west to east
set core_net [[$block findBTerm clk_core] getNet]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fdts_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lane_pins {}
foreach entry [lsort -dictionary -index 0 $lanes] {
  set iterm [[lindex $entry 1] findITerm clk_core]
  if {[$iterm getNet] ne $core_net} {
    error "cts_pre.tcl: [lindex $entry 0]/clk_core is not on the clk_core port's net"
  }
  lappend lane_pins $iterm
}
if {[llength $lane_pins] != 4} {
  error "cts_pre.tcl: expected 4 lane clk_core pins, found [llength $lane_pins]"
}

# Trunk geometry
# The buffers stand in the first row above the lanes' routing band. The lane pins lie
# one lane width apart, so the branch points halve the distance at each level and every lane
# pin sees the same wire and the same three buffers below the centre.
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  error "cts_pre.tcl: no master $::env(TOP_TRUNK_BUFFER)"
}
set lane_top [[[[lindex $lane_pins 0] getInst] getBBox] yMax]
set row_y {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $lane_top && ($row_y eq {} || $y < $row_y)} {
    set row_y $y
  }
}
set pin_x {}
foreach iterm $lane_pins {
  set box [$iterm getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
lassign $pin_x x0 x1 x2 x3
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set die [$block getDieArea]
set root_y [expr {[$die yMax] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Place one trunk buffer
# Its name differs from its output net's, since a SPEF reader takes NAME:Y for a node of
# the net NAME when both share a name, and the net then loses its parasitics.
proc trunk_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Make one trunk net
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Build the trunk
# Root at the northwest port, a repeater half way east, then the branch points.
set ::trunk_nets {}
foreach name {clk_core_trunk_root clk_core_trunk_mid clk_core_trunk_centre clk_core_trunk_west clk_core_trunk_east} {
  set nets($name) [trunk_net $name]
  lappend ::trunk_nets $name
}
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + 2 * $dbu}]
set repeater_x [expr {($root_x + $centre_x) / 2}]
set buffers {}
lappend buffers [trunk_buffer clk_core_trunk_root $trunk_master $root_x $root_y $core_net $nets(clk_core_trunk_root)]
lappend buffers [trunk_buffer clk_core_trunk_repeater $trunk_master $repeater_x $row_y $nets(clk_core_trunk_root) $nets(clk_core_trunk_mid)]
lappend buffers [trunk_buffer clk_core_trunk_centre $trunk_master $centre_x $row_y $nets(clk_core_trunk_mid) $nets(clk_core_trunk_centre)]
lappend buffers [trunk_buffer clk_core_trunk_west $trunk_master $west_x $row_y $nets(clk_core_trunk_centre) $nets(clk_core_trunk_west)]
lappend buffers [trunk_buffer clk_core_trunk_east $trunk_master $east_x $row_y $nets(clk_core_trunk_centre) $nets(clk_core_trunk_east)]

# Drive each lane pin from its own leaf buffer
foreach iterm $lane_pins x $pin_x index {0 1 2 3} {
  set name clk_core_lane$index
  set net [trunk_net $name]
  lappend ::trunk_nets $name
  $iterm disconnect
  $iterm connect $net
  set branch [expr {$index < 2 ? $nets(clk_core_trunk_west) : $nets(clk_core_trunk_east)}]
  lappend buffers [trunk_buffer $name $trunk_master $x $row_y $branch $net]
}

# Hang the top's registers on a tap at the centre
# The tree builder grows the register tree from this tap alone. Delay is added ahead of
# the tap after the tree is built, so that the top's registers meet the lanes' full latency.
set regs_net [trunk_net clk_core_regs]
set root [lindex $buffers 0]
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    $iterm disconnect
    $iterm connect $regs_net
  }
}
set ::regs_tap [trunk_buffer clk_core_regs_tap $trunk_master $centre_x $row_y $nets(clk_core_trunk_centre) $regs_net]
puts "clk_core trunk: [llength $buffers] buffers, register tap with [llength [$regs_net getITerms]] pins"

# Route the trunk at double spacing
# The rule keeps each layer's own width. At twice the width, the trunk's M4 jogs broke
# M4.W.3, which forbids an even multiple of the minimum width, and with M4 alone at
# its minimum width the router left Rect Only markers where an M4 jog met a wide M5
# wire.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach name $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Split each clock gate by place
# Listed with -clk_nets, each gated net got a tree of its own that the builder does not
# balance against the others: on the trial top the 102 gates' registers arrived over
# 144 ps after the tree (top_cts_clocks.txt) and the frame state missed setup by 30 ps
# at global route. Each gate is instead copied until every copy drives at most
# TOP_GATE_FANOUT registers within one SRAM column and TOP_GATE_SPAN um of width plus
# height, and stands at their centre. At 20 registers and no span limit, copies that
# spanned 40 to 56 um gave 62 to 71 ps clock edges at SS, over the 62 ps target. A copy
# takes the same clock, enable and test enable, so its registers load exactly as before.
# The gates are then sinks of the register tree like the free-running registers, and
# every gated register sits one gate below a leaf of that tree.
source $::env(TOP_FLOW)/columns.tcl
columns::setup
set gate_master [[ord::get_db] findMaster $::env(TOP_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "cts_pre.tcl: no master $::env(TOP_GATE_CELL)"
}

# Halve a list of {iterm x y} across its longer side until each part fits the fanout
# and the span (width plus height, in database units)
proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set sram_gate_insts [lmap entry $::sram_gates {lindex $entry 1}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gate_insts} {
    lappend gates $inst
  }
}
set gate_count 0
foreach gate $gates {
  set by_column [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [columns::iterm_column $iterm] column x y
    dict lappend by_column $column [list $iterm $x $y]
  }
  set parts {}
  dict for {column sinks} $by_column {
    set parts [concat $parts [split_sinks $sinks $::env(TOP_GATE_FANOUT) [expr {round($::env(TOP_GATE_SPAN) * $dbu)}]]]
  }
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set copy 0
  foreach part $parts {
    if {$copy == 0} {
      set inst $gate
      $inst swapMaster $gate_master
      set net [[$inst findITerm GCLK] getNet]
      $net rename clk_core_gated$gate_count
    } else {
      set inst [odb::dbInst_create $block $gate_master [$gate getName]_copy$copy]
      [$inst findITerm CLK] connect $clock
      [$inst findITerm ENA] connect $enable
      [$inst findITerm SE] connect $test_enable
      set net [odb::dbNet_create $block clk_core_gated$gate_count]
      [$inst findITerm GCLK] connect $net
      foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
    }
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach sink $part {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set n [llength $part]
    $inst setLocation [expr {$x / $n - [$gate_master getWidth] / 2}] [expr {$y / $n}]
    $inst setPlacementStatus PLACED
    incr copy
    incr gate_count
  }
}
puts "Clock gates: [llength $gates] split into $gate_count of at most $::env(TOP_GATE_FANOUT) registers"

# Build trees below the register tap and on reg_clk only, so the trunk stays as drawn and
# the gates' short nets stay as split
set reg_clock_net [[$block findBTerm reg_clk] getNet]
set tree_nets [list clk_core_regs [$reg_clock_net getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
puts "CTS arguments: $::env(CTS_ARGS)"
