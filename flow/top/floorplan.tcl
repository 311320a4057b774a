# Top floorplan: lanes and ports

source $::env(TOP_FLOW)/south_buffers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fdts_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4} {
  utl::error FLW 101 "expected 4 fdts_lane instances, found [llength $lanes]"
}

# Abut the lanes on the south strip
# The core reaches into the strip for the port buffer rows, so the lanes stand on the
# strip's top edge and not on the core's.
set lane_width [[[lindex $lanes 0] getMaster] getWidth]
set lane_height [[[lindex $lanes 0] getMaster] getHeight]
if {4 * $lane_width > [$die dx]} {
  utl::error FLW 102 "four lanes of [expr {$lane_width / double($dbu)}] um do not fit the die"
}
set lane_y [expr {[$die yMin] + round($::env(TOP_STRIP_HEIGHT) * $dbu)}]
if {$lane_y < [$core yMin]} {
  utl::error FLW 105 "the lanes at [expr {$lane_y / double($dbu)}] um would stand below the core"
}
set x [$die xMin]
foreach inst $lanes {
  $inst setOrient R0
  $inst setLocation $x $lane_y
  $inst setPlacementStatus FIRM
  puts "Lane [$inst getName] at [expr {$x / double($dbu)}] [expr {$lane_y / double($dbu)}]"
  incr x $lane_width
}
set lane_top [expr {$lane_y + $lane_height}]

# Pin sizes follow each layer's minimum width and area
proc pin_size {layer_name direction} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set dbu [$tech getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(0.2, [$layer getArea] / $width)}]
  if {$direction eq "vertical"} {
    return [list $width $length]
  }
  return [list $length $width]
}

# A pin's location is its centre, half its length inside the die edge
proc place_port {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# South ports
# Each port serves one lane pin on the lane's south edge, so it is drawn straight below
# that pin, as wide and on the same layer, from the die edge into the strip. Its buffer
# in the strip rows then stands between the two. This holds even where a lane's origin
# leaves its tracks off the top's grid.
set south_names {}
foreach iterm [south::lane_pins $block] {
  set net [$iterm getNet]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    utl::error FLW 103 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches [llength $bterms] ports, expected one"
  }
  set bterm [lindex $bterms 0]
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set length [expr {round([lindex [pin_size [$layer getName] vertical] 1] * $dbu)}]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $length}]
  $pin setPlacementStatus FIRM
  lappend south_names [$bterm getName]
}
puts "South ports placed at their lane pins: [llength $south_names]"

# Ports on the west, east and north edges
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $south_names} continue
  switch -glob -- $name {
    clk_core {lappend north $name}
    c1_* {lappend east $name}
    reg_* - rst_reg_n - rst_core_n - scan_* {lappend west $name}
    default {utl::error FLW 104 "no edge is planned for port $name"}
  }
}

# West edge, north to south
# The core reset and the register port come first, next to the register block, and the
# scan ports last, nearest the lanes' north edges.
proc west_rank {name} {
  foreach {pattern rank} {rst_core_n 0 rst_reg_n 1 reg_clk 2 reg_req 3 reg_write 4 reg_addr* 5 reg_wdata* 6
                          reg_ack 7 reg_rdata* 8 scan_en 9 scan_mode 10 scan_in* 11 scan_out* 12} {
    if {[string match $pattern $name]} {
      return $rank
    }
  }
  return 13
}
set west [lsort -command {apply {{a b} {expr {[west_rank $a] - [west_rank $b]}}}} [lsort -dictionary $west]]

# Spread ports evenly down one side of the north region, each on a track of its layer
proc spread {names side top bottom layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] 0]
  set pitch [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] 1] - $grid}]
  set size [pin_size $layer horizontal]
  if {$side eq "west"} {
    set x [expr {[$die xMin] / double($dbu) + [lindex $size 0] / 2}]
  } else {
    set x [expr {[$die xMax] / double($dbu) - [lindex $size 0] / 2}]
  }
  set step [expr {($top - $bottom) / ([llength $names] + 1)}]
  set index 1
  foreach name $names {
    set y [expr {round($top * $dbu - $index * $step * $dbu)}]
    set y [expr {($grid + round(double($y - $grid) / $pitch) * $pitch) / double($dbu)}]
    place_port $name $layer $x $y $size
    incr index
  }
  return $step
}

set region_top [expr {[$die yMax] / double($dbu) - 0.5}]
set region_bottom [expr {$lane_top / double($dbu) + 0.5}]
set step [spread $west west $region_top $region_bottom M4]
puts [format "West ports: %d, %.3f um apart" [llength $west] $step]
set step [spread [lsort -dictionary $east] east $region_top $region_bottom M4]
puts [format "East ports: %d, %.3f um apart" [llength $east] $step]

# clk_core at the northwest corner, on an M5 track
set size [pin_size M5 vertical]
set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set x [expr {[lindex $grid [expr {round(2.0 / 0.048)}]] / double($dbu)}]
foreach name $north {
  place_port $name M5 $x [expr {[$die yMax] / double($dbu) - [lindex $size 1] / 2}] $size
}
puts "North ports: $north at x = $x um"
