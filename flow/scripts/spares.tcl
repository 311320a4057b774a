# Spare-cell clusters for a later metal-only ECO
#
# Each cluster holds one cell of each kind in SPARE_MIX, RVT at drive 1 or 2:
# inverter, buffer, NAND2, NOR2, AND2, OR2, XOR2, AOI21, OAI21, AO22 and one
# non-scan flip-flop. Every input of the cluster, the flop's clock and data
# included, is tied low by the cluster's own TIELO cell, and every output is
# left open. Cells and nets are named spare_<cluster>_*, placed FIRM and held
# don't-touch, so that repair, buffer removal and the ECO leave them.
#
# The clusters are spread over the level's own rows, found by query (rows,
# macros and placement blockages), so that every point of those rows lies
# within SPARE_REACH_UM of a cluster's centre. The rows are grouped into
# regions of rows that touch; each region gets the fewest clusters on a
# regular grid over its bounding box whose cells' half-diagonal is within
# the reach, a centre that lands off the rows moves to the nearest row point,
# and a point still out of reach gets a cluster of its own. The count
# therefore follows from the reach alone.
#
# Run after scan swap and stitch (the global placement hook), so that no
# spare becomes a scan cell or joins a chain.

namespace eval spares {
  variable mix {
    inv   INVx1_ASAP7_75t_R    {A}         Y
    buf   BUFx2_ASAP7_75t_R    {A}         Y
    nand2 NAND2x1_ASAP7_75t_R  {A B}       Y
    nor2  NOR2x1_ASAP7_75t_R   {A B}       Y
    and2  AND2x2_ASAP7_75t_R   {A B}       Y
    or2   OR2x2_ASAP7_75t_R    {A B}       Y
    xor2  XOR2x1_ASAP7_75t_R   {A B}       Y
    aoi21 AOI21x1_ASAP7_75t_R  {A1 A2 B}   Y
    oai21 OAI21x1_ASAP7_75t_R  {A1 A2 B}   Y
    ao22  AO22x1_ASAP7_75t_R   {A1 A2 B1 B2} Y
    dff   DFFHQNx1_ASAP7_75t_R {D CLK}     QN
  }
  variable tie TIELOx1_ASAP7_75t_R
  # Row points are sampled this far apart along each row (um)
  variable step 1.0
}

# Rectangles (dbu) that rows must not be used under: macros and placement blockages
proc spares::obstacles {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spares::inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Row points of the level: {x y} in dbu, one every step along each row's centre line
proc spares::row_points {block} {
  variable step
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {int($step * $dbu)}]
  set boxes [spares::obstacles $block]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $pitch} {
      if {![spares::inside $x $y $boxes]} {
        lappend points [list $x $y [$row getName]]
      }
    }
  }
  return $points
}

proc spares::find {parentVar i} {
  upvar $parentVar parent
  while {[lindex $parent $i] != $i} { set i [lindex $parent $i] }
  return $i
}

# Regions: rows that overlap in x and lie at most one row height apart belong together
proc spares::regions {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [llength $rows]
  set parent {}
  for {set i 0} {$i < $count} {incr i} { lappend parent $i }
  set sorted {}
  for {set i 0} {$i < $count} {incr i} { lappend sorted [list $i {*}[lindex $rows $i]] }
  set sorted [lsort -integer -index 2 $sorted]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $sorted $a] i ax0 ay0 ax1 ay1
    set height [expr {$ay1 - $ay0}]
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $sorted $b] j bx0 by0 bx1 by1
      if {$by0 > $ay1 + $height} break
      if {$bx0 <= $ax1 && $ax0 <= $bx1} {
        set ri [spares::find parent $i]
        set rj [spares::find parent $j]
        if {$ri != $rj} { lset parent $rj $ri }
      }
    }
  }
  set regions [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend regions [spares::find parent $i] [lindex $rows $i]
  }
  set boxes {}
  foreach root [lsort -integer [dict keys $regions]] {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach r [dict get $regions $root] {
      lassign $r rx0 ry0 rx1 ry1
      set x0 [expr {min($x0, $rx0)}]; set y0 [expr {min($y0, $ry0)}]
      set x1 [expr {max($x1, $rx1)}]; set y1 [expr {max($y1, $ry1)}]
    }
    lappend boxes [list [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
  }
  return $boxes
}

# Nearest row point to (x, y) among points, or among the points inside a box
proc spares::nearest {points x y} {
  set best ""
  set best_d Inf
  foreach p $points {
    set d [expr {hypot([lindex $p 0] - $x, [lindex $p 1] - $y)}]
    if {$d < $best_d} {
      set best_d $d
      set best $p
    }
  }
  return $best
}

# Largest distance (dbu) from a row point to the nearest centre, and that point
proc spares::farthest {points centres} {
  set worst -1
  set worst_point ""
  foreach p $points {
    lassign $p x y
    set d Inf
    foreach c $centres {
      set d [expr {min($d, hypot([lindex $c 0] - $x, [lindex $c 1] - $y))}]
    }
    if {$d > $worst} {
      set worst $d
      set worst_point $p
    }
  }
  return [list $worst $worst_point]
}

# Cluster centres for a reach in um
proc spares::centres {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set points [spares::row_points $block]
  if {![llength $points]} {
    utl::error FLW 170 "spares.tcl: the level has no free row points"
  }
  set centres {}
  foreach region [spares::regions $block] {
    lassign $region x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set region_points {}
    foreach p $points {
      lassign $p x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend region_points $p
      }
    }
    if {![llength $region_points]} continue
    # The fewest grid cells whose half-diagonal lies within the reach
    set best ""
    for {set ny 1} {$ny <= 200} {incr ny} {
      set half_y [expr {$height / (2.0 * $ny)}]
      if {$half_y >= $reach} continue
      set half_x_max [expr {sqrt($reach * $reach - $half_y * $half_y)}]
      set nx [expr {max(1, int(ceil($width / (2.0 * $half_x_max))))}]
      if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
        set best [list $nx $ny]
      }
      if {$half_y < 0.2 * $reach} break
    }
    lassign $best nx ny
    for {set j 0} {$j < $ny} {incr j} {
      for {set i 0} {$i < $nx} {incr i} {
        set cx [expr {$x0 + ($i + 0.5) * $width / $nx}]
        set cy [expr {$y0 + ($j + 0.5) * $height / $ny}]
        set p [spares::nearest $region_points $cx $cy]
        lappend centres [lrange $p 0 1]
      }
    }
  }
  # Any row point still beyond the reach gets a cluster of its own
  for {set extra 0} {$extra < 100} {incr extra} {
    lassign [spares::farthest $points $centres] worst point
    if {$worst <= $reach} break
    lappend centres [lrange $point 0 1]
  }
  return $centres
}

# Place a cell FIRM on the free sites nearest the cluster centre, in the nearest rows
proc spares::place_cell {block inst cx cy taken_var boxes} {
  upvar $taken_var taken
  set master [$inst getMaster]
  set width [$master getWidth]
  # Rows by distance of their centre line from the cluster centre
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $cx + 20000 || [$box xMax] < $cx - 20000} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($y - $cy) > 3000} continue
    lappend rows [list [expr {abs($y - $cy)}] $row]
  }
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set height [$master getHeight]
    set start [expr {[$box xMin] + (($cx - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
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
          foreach ob $boxes {
            lassign $ob ox0 oy0 ox1 oy1
            if {$x < $ox1 && $x + $width > $ox0 && $y < $oy1 && $y + $height > $oy0} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
          return
        }
      }
    }
  }
  utl::error FLW 171 "spares.tcl: no free sites for [$inst getName] near ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}]) um"
}

# Build one cluster about a centre (dbu)
proc spares::cluster {block index cx cy taken_var boxes} {
  variable mix
  variable tie
  upvar $taken_var taken
  set db [ord::get_db]
  set prefix spare_$index
  set tie_master [$db findMaster $tie]
  if {$tie_master eq "NULL"} {
    utl::error FLW 173 "spares.tcl: no cell $tie"
  }
  set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  set tie_net [odb::dbNet_create $block ${prefix}_lo]
  [$tie_inst findITerm L] connect $tie_net
  spares::place_cell $block $tie_inst $cx $cy taken $boxes
  foreach {kind cell inputs output} $mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 174 "spares.tcl: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach pin $inputs {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 175 "spares.tcl: $cell has no pin $pin"
      }
      $iterm connect $tie_net
    }
    if {[$inst findITerm $output] eq "NULL"} {
      utl::error FLW 176 "spares.tcl: $cell has no pin $output"
    }
    spares::place_cell $block $inst $cx $cy taken $boxes
  }
}

# Each cluster's box centre (dbu)
proc spares::placed_centres {block} {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  return $centres
}

# Insert the clusters; returns the number of clusters
proc spares::insert {reach_um} {
  variable mix
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      utl::error FLW 172 "spares.tcl: the level already holds spare cells ([$inst getName])"
    }
  }

  # Plan the grid 1 um inside the reach, since a cluster's cells spread about
  # its planned centre and the reach is measured from the cluster's box
  set centres [spares::centres $block [expr {$reach_um - 1.0}]]

  # Keep off sites held by fixed cells (taps, port and strip buffers)
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [spares::obstacles $block]
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    spares::cluster $block $index [expr {int($cx)}] [expr {int($cy)}] taken $boxes
    incr index
  }

  # Add a cluster at the farthest row point until every point is within reach
  set dbu [$block getDbUnitsPerMicron]
  set points [spares::row_points $block]
  for {set extra 0} {$extra <= 20} {incr extra} {
    lassign [spares::farthest $points [spares::placed_centres $block]] worst point
    if {$worst <= $reach_um * $dbu} break
    if {$extra == 20} {
      utl::error FLW 177 "spares.tcl: a row point lies [expr {$worst / $dbu}] um from the nearest cluster, beyond the reach of $reach_um um"
    }
    spares::cluster $block $index [lindex $point 0] [lindex $point 1] taken $boxes
    incr index
  }

  # Connect the supplies before don't-touch, since global_connect skips don't-touch cells
  global_connect
  set held 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 178 "spares.tcl: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
    $inst setDoNotTouch 1
    incr held
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "spares.tcl: %d clusters of %d cells, every row point within %.1f um of a cluster's centre (reach %.1f um, farthest point %.2f, %.2f um)" \
    $index [expr {[llength $mix] / 4 + 1}] [expr {$worst / $dbu}] $reach_um \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
  return $index
}
