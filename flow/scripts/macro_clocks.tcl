# Macro clock pins against clock gates

read_db $::env(MACRO_CLOCKS_ODB)

set block [ord::get_db_block]
set clock_ports $::env(MACRO_CLOCKS_PORTS)
set report $::env(MACRO_CLOCKS_REPORT)
file mkdir [file dirname $report]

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
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gates]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "" $gates]
    }
  }
  return [list "" $gates]
}

# Break one pin on purpose, to see the check fail
# The first SRAM clock pin is moved to the output of the first clock gate.
if {[info exists ::env(MACRO_CLOCKS_BAD)] && $::env(MACRO_CLOCKS_BAD)} {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
  }
  if {$gate eq ""} {
    error "macro_clocks.tcl: no clock gate to move a pin behind"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set iterm [$inst findITerm wclk]
      $iterm disconnect
      $iterm connect [[$gate findITerm GCLK] getNet]
      puts "macro_clocks.tcl: bad input: [$inst getName]/wclk moved behind [$gate getName]"
      break
    }
  }
}

# Trace every input pin of every macro
set channel [open $report w]
set pins 0
set behind 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [trace_to_port $iterm] port gates
    if {$port ni $clock_ports} continue
    incr pins
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[llength $gates]} {
      incr behind
      puts $channel "FAIL $name from $port behind [join $gates {, }]"
    } else {
      puts $channel "pass $name from $port"
    }
  }
}
puts $channel "macro clock pins: $pins, behind a clock gate: $behind"

# Judge
if {$pins == 0} {
  puts $channel "verdict: FAIL (no macro clock pin found)"
} elseif {$behind} {
  puts $channel "verdict: FAIL"
} else {
  puts $channel "verdict: PASS"
}
close $channel
puts "macro_clocks.tcl: $pins macro clock pins, $behind behind a clock gate ($report)"
if {$pins == 0 || $behind} {
  exit 1
}
