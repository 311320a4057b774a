# Scan chain stitching

namespace eval scan {
  variable buffer_master BUFx2_ASAP7_75t_L
  variable band 2.7
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan::is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

# Spare cells (spare_*) and flops whose clock pin is held by a tie cell stay off the chains
proc scan::left_out {inst} {
  if {[string match spare_* [$inst getName]]} {
    return 1
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers 0
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
  expr {$drivers > 0 && $drivers == $tied}
}

proc scan::is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc scan::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [scan::driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set next NULL
    foreach pin {CLK A} {
      if {[set next [$inst findITerm $pin]] ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The scan flop that drives a net, directly or through one buffer or inverter
proc scan::flop_before {net} {
  if {$net eq "NULL" || [set source [scan::driver $net]] eq ""} {
    return ""
  }
  set inst [$source getInst]
  if {[scan::is_scan_flop $inst]} {
    return $inst
  }
  if {[scan::is_repeater $inst] && [set input [$inst findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
    set source [scan::driver [$input getNet]]
    if {$source ne "" && [scan::is_scan_flop [$source getInst]]} {
      return [$source getInst]
    }
  }
  return ""
}

# The scan flops whose D a net reaches, directly or through one buffer or inverter
proc scan::flops_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [scan::is_scan_flop $inst]} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [scan::is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [scan::is_scan_flop [$load getInst]]} {
              lappend found [$load getInst]
            }
          }
        }
      }
    }
  }
  return $found
}

proc scan::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order units along a U: down the left half in bands, up the right half
proc scan::u_order {units} {
  variable band
  set step [expr {round($band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set by_x [lsort -integer -index 1 $units]
  set flops 0
  foreach unit $by_x {
    incr flops [llength [lindex $unit 0]]
  }
  set left {}
  set right {}
  set count 0
  foreach unit $by_x {
    if {$count < $flops / 2} {
      lappend left $unit
    } else {
      lappend right $unit
    }
    incr count [llength [lindex $unit 0]]
  }
  set ordered {}
  foreach {half direction} [list $left down $right up] {
    set keyed {}
    foreach unit $half {
      set row [expr {[lindex $unit 2] / $step}]
      set key_row [expr {$direction eq "down" ? -$row : $row}]
      set key_x [expr {$row % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
      lappend keyed [list $key_row $key_x $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Split units by the net on their clock pins, west to east. A chain that
# steps between a gated and a free branch of the tree meets the clock skew
# of the two in its hold check, so each branch is walked in one piece.
proc scan::by_clock_net {units} {
  set groups {}
  foreach unit $units {
    set net [[[lindex $unit 0 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $unit
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Remove the ties and buffers that drive a port net and serve nothing else
proc scan::clear_port_driver {net} {
  set block [ord::get_db_block]
  while {[set source [scan::driver $net]] ne ""} {
    set inst [$source getInst]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      error "scan: [$net getName] is driven by [$inst getName], which serves other logic"
    }
    set input [$inst findITerm A]
    set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} {
      break
    }
    set others 0
    foreach iterm [$upstream getITerms] {
      incr others [$iterm isInputSignal]
    }
    if {$others} {
      break
    }
    set net $upstream
  }
}

proc scan::new_buffer {name location} {
  variable buffer_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# A point just inside the core next to a port's pin
proc scan::near_pin {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  list $x $y
}

# Stitch the scan flops into chains by clock domain and location.
# chains: {CLOCK_PORT:INDEX,INDEX ...}, e.g. {clk_core:0,1,2,3 lane_clk:4}
proc scan::stitch {chains {in_port scan_in} {out_port scan_out}} {
  set block [ord::get_db_block]

  # Sort the scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {[scan::is_scan_flop $inst] && ![scan::left_out $inst]} {
      set root [scan::clock_root [$inst findITerm CLK]]
      if {$root eq ""} {
        error "scan: no clock port found for [$inst getName]"
      }
      dict lappend domains $root $inst
      set domain([$inst getName]) $root
    }
  }

  # Pair each synchronizer's first stage with the stage after it, so that no
  # chain ends on a first stage and a first stage feeds only its own next stage
  set follower {}
  set paired {}
  foreach root [dict keys $domains] {
    foreach inst [dict get $domains $root] {
      set source [scan::flop_before [[$inst findITerm D] getNet]]
      if {$source eq "" || $domain([$source getName]) eq $root} {
        continue
      }
      set next {}
      foreach candidate [scan::flops_after [[$inst findITerm QN] getNet]] {
        if {$domain([$candidate getName]) eq $root && $candidate ne $inst} {
          lappend next $candidate
        }
      }
      if {[llength $next] != 1} {
        error "scan: first stage [$inst getName] has no single next stage"
      }
      dict set follower [$inst getName] [lindex $next 0]
      dict set paired [[lindex $next 0] getName] 1
    }
  }

  foreach entry $chains {
    lassign [split $entry :] root indices
    set indices [split $indices ,]
    if {![dict exists $domains $root]} {
      error "scan: no scan flops on clock $root"
    }

    # Build units of one flop, or of a first stage and its next stage
    set units {}
    set total 0
    foreach inst [dict get $domains $root] {
      set name [$inst getName]
      if {[dict exists $paired $name]} {
        continue
      }
      set members [list $inst]
      if {[dict exists $follower $name]} {
        lappend members [dict get $follower $name]
      }
      lassign [scan::center $inst] x y
      lappend units [list $members $x $y]
      incr total [llength $members]
    }

    # Cut the domain into vertical strips of equal flop count, one per chain
    set strips {}
    set strip {}
    set count 0
    set chain_count [llength $indices]
    set filled 1
    foreach unit [lsort -integer -index 1 $units] {
      lappend strip $unit
      incr count [llength [lindex $unit 0]]
      if {$filled < $chain_count && $count >= $filled * $total / double($chain_count)} {
        lappend strips $strip
        set strip {}
        incr filled
      }
    }
    lappend strips $strip

    foreach index $indices strip $strips {
      set flops {}
      foreach group [scan::by_clock_net $strip] {
        foreach unit [scan::u_order $group] {
          lappend flops {*}[lindex $unit 0]
        }
      }

      # Drive the first SI from the input port through a buffer
      set in_term [$block findBTerm "$in_port\[$index\]"]
      set out_term [$block findBTerm "$out_port\[$index\]"]
      if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan: no ports $in_port\[$index\] and $out_port\[$index\]"
      }
      set in_net [$in_term getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "$in_port\[$index\]"]
        $in_term connect $in_net
      }
      foreach iterm [$in_net getITerms] {
        error "scan: $in_port\[$index\] already drives [[$iterm getInst] getName]"
      }
      set buffer [scan::new_buffer scan_in_buffer_$index [scan::near_pin $in_term]]
      [$buffer findITerm A] connect $in_net
      set previous [odb::dbNet_create $block scan_in_buffered_$index]
      [$buffer findITerm Y] connect $previous

      # Chain each flop's SI to the previous QN
      foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
          [$inst findITerm QN] connect $previous
        }
      }

      # Drive the output port from the last QN through a buffer
      set out_net [$out_term getNet]
      if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "$out_port\[$index\]"]
        $out_term connect $out_net
      }
      scan::clear_port_driver $out_net
      set buffer [scan::new_buffer scan_out_buffer_$index [scan::near_pin $out_term]]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net

      puts "scan: chain $index on $root holds [llength $flops] flops"
    }
  }
  global_connect
}
