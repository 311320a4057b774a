# SRAM columns of the north region

# The upright SRAMs block M1 to M4 over their full height, so a net whose pins lie
# in two of the columns between them is routed around the SRAMs through the band
# below, and comes out far longer than its pins' spread. These procs find such nets
# and move the far pins behind a buffer of their own.
namespace eval columns {
  variable edges {}
  variable bottom 0
}

# Read the SRAM edges from the database
proc columns::setup {} {
  variable edges
  variable bottom
  set edges {}
  set bottom {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "fdts_lane"} continue
    set box [$inst getBBox]
    lappend edges [$box xMax]
    if {$bottom eq {} || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
  }
  if {![llength $edges]} {
    error "columns.tcl: no SRAM in the block"
  }
  set edges [lsort -integer $edges]
}

# Column of a point, or -1 below the SRAMs, where every column can be reached
proc columns::of {x y} {
  variable edges
  variable bottom
  if {$y < $bottom} {
    return -1
  }
  set index 0
  foreach edge $edges {
    if {$edge <= $x} {
      incr index
    }
  }
  return $index
}

proc columns::iterm_column {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [columns::of $x $y] $x $y]
}

# Load pins of a net by column, less the driver's own column and the band
# Returns an empty dict when the driver stands below the SRAMs or the net has no
# driver inside the block.
proc columns::far_loads {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set groups [dict create]
  if {$driver eq "" || [llength [$net getBTerms]]} {
    return $groups
  }
  set home [lindex [columns::iterm_column $driver] 0]
  if {$home < 0} {
    return $groups
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [columns::iterm_column $iterm] column x y
    if {$column < 0 || $column == $home} continue
    dict lappend groups $column [list $iterm $x $y]
  }
  return $groups
}

# Centre of a group of pins, in um
proc columns::centre {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $group {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set count [llength $group]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
