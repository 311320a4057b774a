# Top global placement setup

set block [ord::get_db_block]

# Keep the south ports as built
# Each south port reaches its lane pin through one buffer in the strip rows, or straight
# for a lane clock. Buffers and nets are marked don't-touch here, after the grid has
# joined the buffers' supply pins, so that remove_buffers, buffer_ports and repair leave
# exactly that one buffer on each.
set straight 0
set buffered 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "fdts_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getBBox] yMin] != [[$lane getBBox] yMin]} continue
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
}
puts "South lane pins: $buffered through a strip buffer, $straight straight to their port"
