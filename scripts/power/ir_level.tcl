# Static IR drop of one level

# Read the design at the typical corner
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$::env(IR_SDC) ne ""} {
  read_sdc $::env(IR_SDC)
}

# Set layer resistance
# The platform leaves M8 and M9 without resistance, which stops the analysis (PSM-0021)
# as soon as a grid reaches them, so give them the extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Read or estimate wire parasitics
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# Set the activity
switch -glob -- $::env(IR_ACTIVITY) {
  *.vcd - *.vcd.gz {read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)}
  *.saif - *.saif.gz {read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)}
  "" {}
  default {set_power_activity -global -activity $::env(IR_ACTIVITY)}
}

# Count the pins that an activity file annotated
if {[regexp {\.(vcd|saif)(\.gz)?$} $::env(IR_ACTIVITY)]} {
  puts "IR_ANNOTATION_BEGIN"
  report_activity_annotation -report_unannotated
  puts "IR_ANNOTATION_END"
}

# Count cells without a power model
set unmodelled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    incr unmodelled
    if {$unmodelled <= 5} {
      puts "IR_UNMODELLED [$inst getName] [$master getName]"
    }
  }
}
puts "IR_UNMODELLED_COUNT $unmodelled"

# Connect supply pins by the database's own rules, when asked to
if {$::env(IR_GLOBAL_CONNECT)} {
  global_connect
}

# Count supply pins on no net
# analyze_power_grid draws no current for a cell that is not on the rail, so such a
# cell would lower the drop without a word.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts "IR_FLOATING [$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "IR_FLOATING_COUNT $floating"

# Give instances their powers
foreach {name power} $::env(IR_INST_POWER) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for its given power"
  }
  set_pdnsim_inst_power -inst $name -power $power
}

# Report power, macros apart
report_power -digits 6
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    puts "IR_MACRO_POWER [$inst getName] [[$inst getMaster] getName] $power"
  }
}

# Remove one strap, to see the check fail
proc remove_strap {net layer_name} {
  set block [ord::get_db_block]
  set center [[$block getDieArea] xCenter]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box]
      }
    }
  }
  if {$best eq ""} {
    error "no $layer_name strap on [$net getName] to remove"
  }
  set box [lindex $best 1]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "IR_REMOVED %s %s strap at x %.3f to %.3f um" [$net getName] $layer_name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  odb::dbSBox_destroy $box
}

# Find the feed shapes of a net on a layer, block pins before straps
proc feed_boxes {net layer_name} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {$boxes ne ""} {
    return $boxes
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Write a source file: one point where each feed line crosses a feed box
# Lines run across the boxes, at x positions for horizontal boxes, y for vertical ones.
proc write_sources {file boxes lines size voltage} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points 0
  set handle [open $file w]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
    foreach line $lines {
      set position [expr {round($line * $dbu)}]
      if {$vertical} {
        if {$position < $y0 || $position > $y1} continue
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y $line
      } else {
        if {$position < $x0 || $position > $x1} continue
        set x $line
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
      }
      puts $handle [format "%.4f,%.4f,%.4f,%.4f" $x $y $size $voltage]
      incr points
    }
  }
  close $handle
  return $points
}

# Analyze each rail
set failed 0
foreach net_name $::env(IR_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "IR_ERROR $net_name no such net"
    set failed 1
    continue
  }
  set voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::env(IR_VOLTAGE)}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  if {$::env(IR_REMOVE_STRAP) ne ""} {
    remove_strap $net $::env(IR_REMOVE_STRAP)
  }

  # Each case is a name and its feed lines; no lines means every block pin
  foreach {case lines} $::env(IR_CASES_$net_name) {
    set arguments [list -net $net_name -voltage_file $::env(IR_OUT)/${net_name}_${case}.csv]
    set description "every $::env(IR_FEED_LAYER) block pin"

    # Space chip feed lines at a pitch up the die
    set die [$block getDieArea]
    if {[lindex $lines 0] eq "every"} {
      set pitch [lindex $lines 1]
      set lines {}
      for {set y [expr {[$die yMin] / double($dbu) + $pitch / 2.0}]} {$y < [$die yMax] / double($dbu)} \
        {set y [expr {$y + $pitch}]} {
        lappend lines [format %.4f $y]
      }
    }

    # Cross the top's straps over lane number index, the lanes abutting from x = 0
    if {[lindex $lines 0] eq "straps"} {
      lassign $lines - first pitch index
      set width [expr {[$die dx] / double($dbu)}]
      set origin [expr {$index * $width}]
      set lines {}
      for {set x $first} {$x < $origin + $width} {set x [expr {$x + $pitch}]} {
        if {$x > $origin} {
          lappend lines [format %.4f [expr {$x - $origin}]]
        }
      }
    }

    # Write the sources
    if {$lines ne ""} {
      set boxes [feed_boxes $net $::env(IR_FEED_LAYER)]
      set first [lindex [lsort -real [lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $dbu}}]] 0]
      puts "IR_FEED_FIRST $net_name $case $first"
      set file $::env(IR_OUT)/${net_name}_${case}.vsrc
      set points [write_sources $file $boxes $lines $::env(IR_FEED_SIZE) $voltage]
      lappend arguments -vsrc $file
      set description "$points points on [llength $boxes] $::env(IR_FEED_LAYER) shapes"
    }

    # Solve
    puts "IR_CASE $net_name $case $description"
    if {[catch {analyze_power_grid {*}$arguments} message]} {
      puts "IR_ERROR $net_name $case [string map {\n { }} $message]"
      set failed 1
      continue
    }
    puts "IR_DONE $net_name $case"
  }
}
puts "IR_END failed $failed"
