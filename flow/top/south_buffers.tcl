# South port buffers

namespace eval south {}

# List the signal pins on the lanes' south edges
proc south::lane_pins {block} {
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "fdts_lane"} continue
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[[$iterm getBBox] yMin] > [[$lane getBBox] yMin] + $dbu / 2} continue
      lappend pins $iterm
    }
  }
  return $pins
}

# Find the free site nearest to a centre in one row, searching outward from it
proc south::free_site {row spans centre width} {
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

# Place one buffer above each south port but the lane clocks, in the strip rows
# An input port drives its buffer, which drives the lane pin. A lane output drives
# its buffer, which drives the port.
proc south::insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the strip rows below the lanes
  set lane_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fdts_lane"} {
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
  if {![llength $rows]} {
    utl::error FLW 131 "no rows below the lanes at [expr {$lane_bottom / double($dbu)}] um"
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

  # Find the south ports, each joined straight to one lane pin
  set ports {}
  foreach iterm [south::lane_pins $block] {
    set net [$iterm getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [llength [$net getITerms]] != 1} {
      utl::error FLW 132 "[$net getName] at a south lane pin is not one port on one lane pin"
    }
    set bterm [lindex $bterms 0]
    if {[$bterm getName] in $clock_ports} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ports [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $bterm $iterm]
  }
  set ports [lsort -integer -index 0 $ports]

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

    # Pick the row whose free site lies nearest the port, the lower one on a tie
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set x [south::free_site [lindex $rows $index] [lindex $taken $index] $centre $width]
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
}

# Mark the south buffers and their nets don't-touch, and the lane clock nets too
# This waits until the grid has joined the buffers' supply pins, which a don't-touch
# instance refuses. Afterwards remove_buffers, buffer_ports and repair leave exactly
# one buffer on each south port.
proc south::keep {} {
  set block [ord::get_db_block]
  set straight 0
  set buffered 0
  foreach iterm [south::lane_pins $block] {
    set net [$iterm getNet]
    $net setDoNotTouch 1
    if {[llength [$net getBTerms]]} {
      incr straight
      continue
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $others] != 1} {
      utl::error FLW 141 "[$net getName] at a south lane pin has [llength $others] other pins and no port"
    }
    set buffer [[lindex $others 0] getInst]
    foreach pin [$buffer getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
        $pin_net setDoNotTouch 1
      }
    }
    $buffer setDoNotTouch 1
    incr buffered
  }
  puts "South lane pins: $buffered through a strip buffer, $straight straight to their port"
}
