# Top global route setup

# Hide the trunk's rule from the global router on the nets that end on a lane pin
# A lane's clk_core pin is a minimum-width M3 shape inside the lane's abstract, which
# blocks M1 to M6 over the whole lane, so the global cell that holds the pin has no
# capacity on any layer. The global router prices a wide-rule net in such a cell as
# infeasible: run D's congestion report read usage 200 on capacity 0 at each lane pin,
# about 2,000 of its 2,031 overflow, and the router only dropped the rule one net per
# 30 rounds. The detailed router reaches the pin from M3 outside the lane, where the
# rule does not apply (it covers M4 to M7), so the rule is put back after global routing.
set ::hidden_ndr {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set on_block 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set on_block 1
    }
  }
  if {$on_block} {
    lappend ::hidden_ndr [list $net $rule]
    $net setNonDefaultRule NULL
    puts "global_route_pre.tcl: rule [$rule getName] left out of global routing for [$net getName]"
  }
}

# Hold margin of this stage's repairs (config.mk)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
puts "global_route_pre.tcl: hold repaired with $::env(HOLD_SLACK_MARGIN) ps of margin in this stage"
