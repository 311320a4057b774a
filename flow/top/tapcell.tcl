# Top rows, taps and end caps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Find the lanes' edges and the SRAMs' south edge
set lane_bottom [$die yMax]
set lane_top 0
set sram_bottom 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fdts_lane {
      set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin])}]
      set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
    }
    fakeregfile_128x64 {set sram_bottom [expr {max($sram_bottom, [[$inst getBBox] yMin])}]}
  }
}

# Note the strip rows before the cut removes them
# The core starts inside the south strip. Its rows there that keep as far from the
# lanes as the core keeps from the die edge are the strip rows, which hold the
# south port buffers.
set strip_top [expr {$lane_bottom - ([$core yMin] - [$die yMin])}]
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $strip_top} {
    lappend strip_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
  }
}
if {![llength $strip_rows]} {
  utl::error FLW 121 "no row of the core lies below [expr {$strip_top / double($dbu)}] um in the south strip"
}

# Cut the rows around the lanes and SRAMs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Clear the band along the lanes' north edge
# The band runs the full width from the lanes' north edge up to the SRAMs, and
# holds no rows. It carries the east-west nets that cannot cross a pair over
# the SRAMs, where only M6 runs east to west, and the lanes' north pins.
set band_top [expr {max($lane_top + round($halo_y * $dbu), $sram_bottom)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows removed under [expr {$band_top / double($dbu)}] um: $removed"

# Put the strip rows back
foreach entry $strip_rows {
  lassign $entry name site x y orient count spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
  puts [format "Strip row %s at %.3f um, %s, %d sites" $name [expr {$y / double($dbu)}] $orient $count]
}

# Taps every 25 um keep each cell well within 30 um of a tap
# tapcell cuts the rows again with its own halo, so it gets none in y: the rows are
# cut already, and a halo would take the strip rows out once more.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y 0

# Buffer the south ports in the strip rows
source $::env(TOP_FLOW)/south_buffers.tcl
south::insert
