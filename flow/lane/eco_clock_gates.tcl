# Lane post-route ECO: take single-load buffers out of a late clock gate's feed
#
# Sourced by the post-route ECO (flow/top/eco.tcl) through ECO_CLOCK_TCL, with
# the change list open and the extracted wires read, ahead of the slew and hold
# repairs, so that both see the changed tree.
#
# The tree builder balances a clock gate's branch against the free registers
# only coarsely: it may put delay buffers in front of the gate's CLK pin and a
# tree of its own behind the gate's output. Where the latest register clock pin
# behind a gate arrives later than the latest clk_core register pin that no gate
# feeds, each buffer that drives that gate's CLK pin alone is taken out, nearest
# the gate first, as long as its own delay is no more than the excess. The gate's
# CLK pin then joins the buffer's input net. A buffer that also feeds other pins
# stays, since taking it out would move those pins too.
#
# Arrivals are the latest rising edges at the slowest loaded corner, counted
# from the clock's edge at its port, on the extracted wires; a net changed here
# is estimated from its global route until the ECO routes it again.

namespace eval eco_clock_gates {}

# Latest arrival of clock clk at a pin, in seconds, or "" without one
proc eco_clock_gates::arrival {pin clk} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} continue
      if {$clock ne $clk} continue
      set source [sta::find_clock $clock]
      set time [expr {[$path arrival] - [$source time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# Register clock pins behind a database net, through buffers and inverters.
# The walk follows the database's flat nets; registers maps each register clock
# pin's database terminal to its timing pin.
proc eco_clock_gates::behind {net registers} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $registers $iterm]} {
      lappend found $iterm
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[behind [$output getNet] $registers]
        }
      }
    }
  }
  return $found
}

# Latest arrival of clk over a list of terminals, in seconds
proc eco_clock_gates::latest {iterms pins clk} {
  set latest ""
  foreach iterm $iterms {
    set time [arrival [dict get $pins $iterm] $clk]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

proc eco_clock_gates::ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The buffer that drives a gate's CLK pin and nothing else, or ""
proc eco_clock_gates::feed_buffer {gate} {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return ""
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    set inst [$other getInst]
    if {[$other isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# Take a buffer out: its loads join its input net, and it and its output net go
proc eco_clock_gates::take_out {buffer} {
  set input ""
  set output ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"} {
    error "eco_clock_gates: [$buffer getName] has no input or output net"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc eco_clock_gates::run {} {
  set clk clk_core
  # Bring the arrivals up to date before walking their paths
  sta::worst_slack_cmd max
  # Timing pins by database terminal: register clock pins, and the pins of
  # every buffer and clock gate, whose arrivals give a buffer's delay
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] $pin
  }
  set pins $registers
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ BUF* || ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell] {
      dict set pins [sta::sta_to_db_pin $pin] $pin
    }
  }
  set block [ord::get_db_block]
  set gated [dict create]
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set iterms [behind [[$inst findITerm GCLK] getNet] $registers]
    if {![llength $iterms]} continue
    lappend gates $inst $iterms
    foreach iterm $iterms {
      dict set gated $iterm 1
    }
  }
  set free {}
  foreach iterm [dict keys $registers] {
    if {![dict exists $gated $iterm]} {
      lappend free $iterm
    }
  }
  set free_latest [latest $free $pins $clk]
  if {$free_latest eq ""} {
    error "eco_clock_gates: no $clk arrival at a register that no gate feeds"
  }
  puts "eco_clock_gates: [expr {[llength $gates] / 2}] clock gates; latest $clk arrival at the registers no gate feeds: [ps $free_latest] ps"
  set removed 0
  foreach {gate iterms} $gates {
    set name [$gate getName]
    while 1 {
      set gate_latest [latest $iterms $pins $clk]
      if {$gate_latest eq ""} break
      set excess [expr {$gate_latest - $free_latest}]
      if {$excess <= 0} break
      set buffer [feed_buffer $gate]
      if {$buffer eq ""} {
        puts "eco_clock_gates: $name: latest of [llength $iterms] pins [ps $excess] ps late, no single-load buffer in front"
        break
      }
      set times {}
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          lappend times [arrival [dict get $pins $iterm] $clk]
        }
      }
      if {[llength $times] != 2 || "" in $times} {
        error "eco_clock_gates: no $clk arrival at both pins of [$buffer getName]"
      }
      set delay [expr {abs([lindex $times 1] - [lindex $times 0])}]
      if {$delay > $excess} {
        puts "eco_clock_gates: $name: [ps $excess] ps late; [$buffer getName] ([ps $delay] ps) stays"
        break
      }
      puts "eco_clock_gates: $name: [ps $excess] ps late; [$buffer getName] ([ps $delay] ps) taken out"
      take_out $buffer
      incr removed
      sta::worst_slack_cmd max
    }
  }
  puts "eco_clock_gates: $removed buffers taken out"
}

eco_clock_gates::run
