# South port buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the lanes and the strip rows below them
set lanes {}
set lane_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fdts_lane"} {
    lappend lanes $inst
    set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin])}]
  }
}
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $lane_bottom} {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
if {![llength $lanes] || ![llength $rows]} {
  utl::error FLW 131 "found [llength $lanes] lanes and [llength $rows] rows below them"
}

# Note the taps and end caps that stand in each strip row
set taken {}
foreach row $rows {
  set row_box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  lappend taken $spans
}

# Leave the clock ports bare, since each lane takes its clock straight from the port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Find the south ports, each joined to one pin on a lane's south edge
set ports {}
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMin] > [[$lane getBBox] yMin] + $dbu / 2} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} {
      utl::error FLW 132 "[$net getName] at [$lane getName]/[[$iterm getMTerm] getName] is not one port on one lane pin"
    }
    set bterm [lindex $bterms 0]
    if {[$bterm getName] in $clock_ports} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ports [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $bterm $iterm]
  }
}
set ports [lsort -integer -index 0 $ports]

# Find the free site nearest to a centre in one row, searching outward from it
proc free_site {row spans centre width} {
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x
  set row_end [expr {$row_x + [$row getSiteCount] * $site}]
  set first [expr {$row_x + round(double($centre - $width / 2 - $row_x) / $site) * $site}]
  for {set step 0} {$step < 40} {incr step} {
    foreach x [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
      if {$x < $row_x || $x + $width > $row_end} continue
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

# Place one buffer above each port, at the nearest free site of either row
# An input port drives its buffer, which drives the lane pin. A lane output drives
# its buffer, which drives the port. global_place_pre.tcl marks buffers and nets
# don't-touch, which here would stop the grid from joining the buffers' supply pins.
set masters [dict create \
  INPUT [[ord::get_db] findMaster $::env(TOP_SOUTH_INPUT_BUFFER)] \
  OUTPUT [[ord::get_db] findMaster $::env(TOP_SOUTH_OUTPUT_BUFFER)]]
set counts [dict create INPUT 0 OUTPUT 0]
set worst 0
foreach entry $ports {
  lassign $entry centre bterm iterm
  set direction [$bterm getIoType]
  if {![dict exists $masters $direction] || [dict get $masters $direction] eq "NULL"} {
    utl::error FLW 133 "no buffer master for [string tolower $direction] port [$bterm getName]"
  }
  set master [dict get $masters $direction]
  set width [$master getWidth]

  # Pick the row whose free site lies nearest, the lower one on a tie
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set x [free_site [lindex $rows $index] [lindex $taken $index] $centre $width]
    if {$x eq ""} continue
    set shift [expr {abs($x + $width / 2 - $centre)}]
    if {$best eq "" || $shift < [lindex $best 2]} {
      set best [list $index $x $shift]
    }
  }
  if {$best eq ""} {
    utl::error FLW 134 "no free site in the strip rows for port [$bterm getName]"
  }
  lassign $best index x shift
  set row [lindex $rows $index]
  lset taken $index end+1 [list $x [expr {$x + $width}]]
  set worst [expr {max($worst, $shift)}]

  # Create the buffer and the net to the lane pin
  set name [string trimright [regsub -all {[][]} [$bterm getName] _] _]
  set buffer [odb::dbInst_create $block $master south_$name]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [lindex [$row getOrigin] 1]
  $buffer setPlacementStatus FIRM
  set port_net [$bterm getNet]
  set lane_net [odb::dbNet_create $block south_${name}_lane]
  $iterm disconnect
  $iterm connect $lane_net
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $lane_net
  } else {
    [$buffer findITerm A] connect $lane_net
    [$buffer findITerm Y] connect $port_net
  }
  dict incr counts $direction
}
puts [format "South port buffers: %d inputs (%s), %d outputs (%s), at most %.3f um beside their ports" \
  [dict get $counts INPUT] $::env(TOP_SOUTH_INPUT_BUFFER) [dict get $counts OUTPUT] \
  $::env(TOP_SOUTH_OUTPUT_BUFFER) [expr {$worst / double($dbu)}]]
