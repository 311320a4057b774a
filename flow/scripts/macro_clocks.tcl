# Macro clock pins against clock gates

read_db $::env(MACRO_CLOCKS_ODB)

set block [ord::get_db_block]
set clock_ports $::env(MACRO_CLOCKS_PORTS)
set report $::env(MACRO_CLOCKS_REPORT)
file mkdir [file dirname $report]

# Pins that may stand behind one gate, with the enable pin of the same port
set gated_pins [dict create fakeregfile_128x64 {wclk wen_in rclk ren_in}]

# Find the output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a pin's net back through buffers, inverters and clock gates
# Returns the port reached, or "" where the chain meets other logic, with the
# clock gates passed on the way.
proc trace_to_port {iterm} {
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $gates]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gates]
    }
  }
  return [list "" $gates]
}

# Follow an enable pin's net back through buffers and inverters
# Returns the drive points passed, nearest first, each as {name kind} with kind
# buffer, inverter or other. The last point is a port or the first other cell.
proc trace_enable {iterm} {
  set points {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      lappend points [list unconnected other]
      return $points
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend points [list "port [$bterm getName]" other]
        return $points
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend points [list "undriven [$net getName]" other]
      return $points
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]/[[$driver getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend points [list $name buffer]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend points [list $name inverter]
    } else {
      lappend points [list $name other]
      return $points
    }
    set net [[$inst findITerm A] getNet]
  }
  return $points
}

# First point of a trace that is not a buffer
proc first_driver {points} {
  foreach point $points {
    if {[lindex $point 1] ne "buffer"} {
      return [lindex $point 0]
    }
  }
  return [lindex $points end 0]
}

# Name the driver behind the point where two traces join
proc shared_driver {points merge} {
  set driver [first_driver [lrange $points [lsearch -exact -index 0 $points $merge] end]]
  if {$driver eq $merge} {
    return $driver
  }
  return "$driver, joined at $merge"
}

# Compare two enable traces
# Returns {merge inverter side}: the first point both reach, and the first inverter
# met ahead of it with the trace it is on (0 or 1). All are "" when the traces never meet.
proc compare_traces {first second} {
  set second_names [lmap point $second {lindex $point 0}]
  for {set index 0} {$index < [llength $first]} {incr index} {
    set other [lsearch -exact $second_names [lindex $first $index 0]]
    if {$other < 0} continue
    set merge [lindex $first $index 0]
    foreach side {0 1} points [list [lrange $first 0 [expr {$index - 1}]] [lrange $second 0 [expr {$other - 1}]]] {
      foreach point $points {
        if {[lindex $point 1] eq "inverter"} {
          return [list $merge [lindex $point 0] $side]
        }
      }
    }
    return [list $merge "" ""]
  }
  return [list "" "" ""]
}

# Find the gate in front of an SRAM clock pin
proc sram_gate {inst pin} {
  lassign [trace_to_port [$inst findITerm $pin]] port gates
  if {[llength $gates] != 1} {
    error "macro_clocks.tcl: [$inst getName]/$pin is not behind exactly one clock gate"
  }
  return [lindex $gates 0]
}

# Break the first SRAM on purpose, to see the check fail
set bad [expr {[info exists ::env(MACRO_CLOCKS_BAD)] ? $::env(MACRO_CLOCKS_BAD) : 0}]
if {$bad ne "0"} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend srams [list [$inst getName] $inst]
    }
  }
  if {$srams eq {}} {
    error "macro_clocks.tcl: no SRAM to break"
  }
  set sram [lindex [lsort -dictionary -index 0 $srams] 0 1]
  switch -- $bad {
    other_net {
      # Move wclk behind a frame-control gate, or any gate off the macros
      set candidates {}
      foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set on_macro 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            set on_macro 1
          }
        }
        if {!$on_macro} {
          lappend candidates [list [expr {![string match u_frame_control* [$inst getName]]}] [$inst getName] $inst]
        }
      }
      if {$candidates eq {}} {
        error "macro_clocks.tcl: no clock gate to move a pin behind"
      }
      set gate [lindex [lsort -index 0 -integer [lsort -dictionary -index 1 $candidates]] 0 2]
      set iterm [$sram findITerm wclk]
      $iterm disconnect
      $iterm connect [[$gate findITerm GCLK] getNet]
      puts "macro_clocks.tcl: bad input other_net: [$sram getName]/wclk moved behind [$gate getName]"
    }
    swapped {
      # Exchange the two gates' enables
      set write_gate [sram_gate $sram wclk]
      set read_gate [sram_gate $sram rclk]
      set write_iterm [$write_gate findITerm ENA]
      set read_iterm [$read_gate findITerm ENA]
      set write_net [$write_iterm getNet]
      set read_net [$read_iterm getNet]
      $write_iterm disconnect
      $read_iterm disconnect
      $write_iterm connect $read_net
      $read_iterm connect $write_net
      puts "macro_clocks.tcl: bad input swapped: [$write_gate getName]/ENA on [$read_net getName],\
        [$read_gate getName]/ENA on [$write_net getName]"
    }
    inverter {
      # Put an inverter in front of the write gate's enable
      # The cell and net are made by hand, since insert_buffer without -buffer_name and
      # -net_name crashes on this database.
      set write_gate [sram_gate $sram wclk]
      set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
      set enable [$write_gate findITerm ENA]
      set driver_net [$enable getNet]
      set net [odb::dbNet_create $block macro_clocks_bad_inverter]
      set inverter [odb::dbInst_create $block $master macro_clocks_bad_inverter]
      $enable disconnect
      [$inverter findITerm A] connect $driver_net
      [$inverter findITerm Y] connect $net
      $enable connect $net
      puts "macro_clocks.tcl: bad input inverter: [$inverter getName] between [$write_gate getName]/ENA\
        and [$driver_net getName]"
    }
    default {
      error "macro_clocks.tcl: unknown bad input $bad (other_net, swapped or inverter)"
    }
  }
}

# Judge one pin behind one gate
# Returns "" when the pin passes, or the reason it fails, with the driver reached.
proc judge_gate {inst pin gate} {
  set enables [dict get $::gated_pins [[$inst getMaster] getName]]
  set enable_pin [dict get $enables $pin]
  set ena [trace_enable [$gate findITerm ENA]]
  set port_enable [trace_enable [$inst findITerm $enable_pin]]
  lassign [compare_traces $ena $port_enable] merge inverter side
  if {$merge ne "" && $inverter eq ""} {
    set reason "ENA and $enable_pin from [shared_driver $port_enable $merge]"
    foreach label [list ENA $enable_pin] points [list $ena $port_enable] {
      set buffers [lrange $points 0 [expr {[lsearch -exact -index 0 $points $merge] - 1}]]
      if {$buffers ne {}} {
        append reason ", $label through [join [lmap point $buffers {lindex $point 0}] { }]"
      }
    }
    return [list "" $reason]
  }

  # Name what went wrong
  foreach {other_pin other_enable} $enables {
    if {$other_enable eq $enable_pin} continue
    set other_trace [trace_enable [$inst findITerm $other_enable]]
    lassign [compare_traces $ena $other_trace] other_merge other_inverter
    if {$other_merge ne "" && $other_inverter eq ""} {
      return [list FAIL "ENA follows $other_enable (from [shared_driver $other_trace $other_merge]),\
        $enable_pin from [first_driver $port_enable]"]
    }
  }
  if {$inverter ne ""} {
    set trace [lindex [list ENA $enable_pin] $side]
    return [list FAIL "inverter $inverter on the $trace trace to [shared_driver $port_enable $merge]"]
  }
  return [list FAIL "ENA from [first_driver $ena] and $enable_pin from [first_driver $port_enable], different drivers"]
}

# Trace every input pin of every macro
set channel [open $report w]
set pins 0
set free 0
set gated 0
set failed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]/$pin
    lassign [trace_to_port $iterm] port gates
    if {$port ni $clock_ports} {
      # A clock pin that reaches no clock port would otherwise drop out unseen
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr pins
        incr failed
        puts $channel "FAIL $name reaches no clock port"
      }
      continue
    }
    incr pins
    set gate_names [join [lmap gate $gates {$gate getName}] {, }]
    if {[llength $gates] == 0} {
      incr free
      puts $channel "pass $name from $port, free-running"
    } elseif {[llength $gates] > 1} {
      incr failed
      puts $channel "FAIL $name from $port behind $gate_names, more than one gate"
    } elseif {![dict exists $gated_pins $master] || ![dict exists [dict get $gated_pins $master] $pin]} {
      incr failed
      puts $channel "FAIL $name from $port behind $gate_names, a pin that takes no gate"
    } else {
      lassign [judge_gate $inst $pin [lindex $gates 0]] verdict reason
      if {$verdict eq ""} {
        incr gated
        puts $channel "pass $name from $port behind $gate_names, $reason"
      } else {
        incr failed
        puts $channel "FAIL $name from $port behind $gate_names, $reason"
      }
    }
  }
}
puts $channel "macro clock pins: $pins, free-running: $free, behind a gate: $gated, failed: $failed"

# Judge
if {$pins == 0} {
  puts $channel "verdict: FAIL (no macro clock pin found)"
} elseif {$failed} {
  puts $channel "verdict: FAIL"
} else {
  puts $channel "verdict: PASS"
}
close $channel
puts "macro_clocks.tcl: $pins macro clock pins, $free free-running, $gated behind a gate, $failed failed ($report)"
if {$pins == 0 || $failed} {
  exit 1
}
