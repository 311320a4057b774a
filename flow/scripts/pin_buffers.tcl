# Port buffers at their pins
#
# The flow's buffer_ports gives every non-clock port a buffer before global
# placement, but the placer then pulls that buffer towards its loads. In
# release 1.0 the lane's scan_mode buffer stood 113 um from its pin and
# rst_lane_n's 39 um, so the pin carried the wire (14.9 fF at scan_mode) and
# every lane pin's view limit was held to the edge that a driving cell gives
# into that wire. After global placement each port buffer is moved to the
# free sites of the row nearest its pin, from the pin's x outward, so that
# each pin's load is one cell input (or, at an output, one cell output).
# The buffer stays PLACED, so that legalization may shift it by a few sites;
# the floorplan check measures the distance on the placed level.
#
# A port is skipped when it is a clock source, when its net has no cell or
# more than one, when its one cell is not a buffer, or when that cell is
# already FIRM or FIXED (the top's south strip buffers).

namespace eval pin_buffers {}

proc pin_buffers::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Place one buffer on the free row sites nearest a pin box
proc pin_buffers::place {block inst pin_box taken} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, max([$box xMin] - $px, $px - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $py, $py - [$box yMax]))}]
    if {$dx + $dy > 30000} continue
    lappend candidates [list [expr {$dx + $dy}] $row]
  }
  foreach entry [lsort -integer -index 0 $candidates] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set target [expr {min(max($px - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set start [expr {[$box xMin] + (($target - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - ($step + 1) * $site}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set free 1
        foreach span $taken {
          lassign $span sx0 sy0 sx1 sy1
          if {$x < $sx1 && $x + $width > $sx0 && $y < $sy1 && $y + $height > $sy0} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        }
      }
    }
  }
  utl::error FLW 180 "pin_buffers.tcl: no free sites for [$inst getName] near its pin"
}

# Move every port buffer to its pin; returns the moved instances
proc pin_buffers::move {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clocks [pin_buffers::clock_ports]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved {}
  set worst 0.0
  set worst_port ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} continue
    set pin_box [$bterm getBBox]
    lassign [$inst getLocation] x_before y_before
    set box [pin_buffers::place $block $inst $pin_box $taken]
    lappend taken $box
    set distance [expr {(abs($x_before - [lindex $box 0]) + abs($y_before - [lindex $box 1])) / double($dbu)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_port [$bterm getName]
    }
    lappend moved $inst
  }
  puts [format "pin_buffers.tcl: %d port buffers moved to their pins, the farthest %.1f um (%s)" \
    [llength $moved] $worst $worst_port]
  return $moved
}
