# Flow checks

namespace eval flow_checks {
  variable unmatched {}
}

# Source an SDC again and fail on any name or pattern that matches nothing
proc flow_checks::sdc_names {sdc_file} {
  variable unmatched
  set unmatched {}
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

  # Wrap the finders so that each pattern is tried on its own
  foreach command $commands {
    rename ::$command ::flow_checks::real_$command
    proc ::$command {args} [format {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-of_objects -filter}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {![llength [::flow_checks::real_%1$s -quiet {*}$options $pattern]]} {
          lappend ::flow_checks::unmatched "%1$s $pattern"
        }
      }
      return [::flow_checks::real_%1$s {*}$args]
    } $command]
  }

  set failed [catch {uplevel #0 [list source $sdc_file]} message]

  foreach command $commands {
    rename ::$command {}
    rename ::flow_checks::real_$command ::$command
  }

  if {$failed} {
    error "flow_checks: $sdc_file did not read: $message"
  }
  foreach item [lsort -unique $unmatched] {
    puts "SDC name without a match: $item"
  }
  if {[llength $unmatched]} {
    error "flow_checks: [llength [lsort -unique $unmatched]] SDC names in $sdc_file match nothing"
  }
  puts "flow_checks: every name in [file tail $sdc_file] matches"
}

# Fail on unconstrained endpoints, unclocked registers, loops and clock
# clashes, and on a port that starts or ends no constrained path
# A pin that check_setup may list: a pin of a spare cell (spare_*), or the
# clock pin of a register whose clock net is driven by a tie cell alone
proc flow_checks::excused_pin {name heading} {
  set block [ord::get_db_block]
  set split [string last / $name]
  if {$split < 0} {
    return 0
  }
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return 0
  }
  if {[string match spare_* [$inst getName]]} {
    return 1
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {![string match "unclocked register*" $heading] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set drivers 0
  set tied 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      incr drivers
      if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
  expr {$drivers > 0 && $drivers == $tied && ![llength [[$iterm getNet] getBTerms]]}
}

# check_setup's verbose report with spare cells and tied-off clock pins taken
# out; every other listed pin, and any line that does not read as a heading
# or a pin, fails
proc flow_checks::check_setup_text {text} {
  set listed {}
  set excused 0
  set heading ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb heading]} {
      continue
    }
    if {$heading ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {[flow_checks::excused_pin $pin $heading]} {
        incr excused
      } else {
        lappend listed "$heading: $pin"
      }
      continue
    }
    lappend listed "unread line: $line"
  }
  return [list $listed $excused]
}

proc flow_checks::constrained {} {
  puts "flow_checks: check_setup"
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  set text [sta::redirect_string_end]
  lassign [flow_checks::check_setup_text $text] listed excused
  foreach item $listed {
    puts "check_setup: $item"
  }
  if {[llength $listed] || (!$clean && !$excused)} {
    error "flow_checks: check_setup found unconstrained or unclocked logic ([llength $listed] items)"
  }
  if {$excused} {
    puts "flow_checks: check_setup listed $excused pins of spare cells or tied-off clocks, which are left out"
  }

  # Check each port, since check_setup passes an output that lost its delay
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set loose {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $net eq "NULL"} {
      continue
    }
    set port [get_ports $name]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength [$net getITerms]] && ![llength [find_timing_paths -from $port]]} {
        lappend loose $name
      }
    } elseif {![llength [find_timing_paths -to $port]]} {
      set tied 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend loose $name
      }
    }
  }
  foreach name $loose {
    puts "Port without a constrained path: $name"
  }
  if {[llength $loose]} {
    error "flow_checks: [llength $loose] ports start or end no constrained path"
  }
  puts "flow_checks: every endpoint and port is constrained"
}

# Fail on a supply net that does not reach every instance
proc flow_checks::supplies {{nets {VDD VSS}}} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file [file join $::env(REPORTS_DIR) grid_$net.rpt]} message]} {
      error "flow_checks: supply net $net: $message"
    }
    puts "flow_checks: supply net $net reaches every instance"
  }
}

# Fail on a macro that is unplaced, outside the core, off grid, rotated or overlapping
proc flow_checks::macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED COVER}} {
      lappend problems "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend problems "$name is rotated ([$inst getOrient])"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  foreach problem $problems {
    puts "Illegal macro: $problem"
  }
  if {[llength $problems]} {
    error "flow_checks: [llength $problems] macro placement problems"
  }
  puts "flow_checks: [expr {[llength $boxes] / 5}] macros placed legally"
}
