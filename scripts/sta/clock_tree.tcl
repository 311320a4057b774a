# Clock insertion session

source [file join [file dirname [info script]] session.tcl]

session::load check

# Leave out the ports' driving cells, whose delay lies outside the block
set check(drivers) 0
session::read_constraints check

# Measure the tree alone, without the SDC's derates
unset_timing_derate
sta::worst_slack_cmd max

session::open_results $check(results)
session::record level $check(level)
session::record corner $check(corner)
session::record_annotation check

proc group_of {name} {
  if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
    return $lane
  }
  return top
}

# Register clock pins, then the SRAMs' clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set memories [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64" *]
foreach memory $memories {
  foreach pin [get_pins -of_objects $memory -filter "lib_pin_name == wclk || lib_pin_name == rclk"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
session::progress "[dict size $sinks] clock pins, [llength $memories] SRAMs"

# Follow a gated clock through buffers and inverters to its clock pins
proc gated_pins {net sinks} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      lappend found $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[gated_pins [get_nets -of_objects $output] $sinks]
      }
    }
  }
  return $found
}

# List the clock pins behind each clock gate
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set pins [gated_pins [get_nets -of_objects $output] $sinks]
  session::record gate [get_full_name $gate] [llength $pins]
  foreach name $pins {
    session::record gated $name [get_full_name $gate]
  }
}
session::progress "[llength $gates] clock gates"

# Block the clock through one gate, for the self-test
if {[info exists check(block_gate)] && $check(block_gate) ne ""} {
  set gate [get_cells -quiet $check(block_gate)]
  if {![llength $gate]} {
    error "self-test: no clock gate $check(block_gate)"
  }
  set_disable_timing -from CLK -to GCLK $gate
  sta::worst_slack_cmd max
  session::progress "self-test: CLK to GCLK of $check(block_gate) disabled"
}

# Record each clock's arrival at its port
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set arrival [session::clock_arrival $source [get_name $clock]]
    if {$arrival eq ""} {
      error "clock [get_name $clock] has no arrival at its source $name"
    }
    session::record source [get_name $clock] $name [session::ps $arrival]
  }
}

# Record every sink's insertion
set count 0
dict for {name pin} $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {$cell eq "fakeregfile_128x64" ? "sram" : "register"}]
  dict for {clock time} [session::arrivals $pin rise] {
    session::record sink $clock [group_of $name] $kind [session::ps $time] $name
    incr count
  }
}
session::progress "$count clock arrivals at sinks"

# Record where each lane's clocks enter it, at the first pins inside
if {$check(level) eq "flat"} {
  foreach lane $session::lanes {
    foreach port {clk_core lane_clk} {
      set net [get_nets -quiet u_lane$lane/$port]
      if {![llength $net]} {
        error "no net u_lane$lane/$port inside the lane"
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {![$pin is_leaf] || [get_property $pin direction] ne "input"} {
          continue
        }
        dict for {clock time} [session::arrivals $pin rise] {
          session::record entry $clock u_lane$lane [session::ps $time] $name
        }
      }
    }
  }
}

session::close_results
session::progress "done"
