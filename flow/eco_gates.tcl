# clock gates hung again on the extracted register tree, sourced by flow/eco.tcl on the routed
# extraction; eco.tcl makes the moves in ::gate_moves after global_route -start_incremental, so that
# the router takes the moved clock pins
#
# flow/cts.tcl hangs each clock gate on the register tree by the depth of its own tree on the
# placement estimate. On the extracted routes the back-end gate's registers led the free registers
# by 45 ps (route-2, runs/clock_tree.rst), and three of them stood 53 to 55 ps ahead of the mean
# clock arrival on route-3 and route-4, against sign-off's 50 ps port skew bar. A gate whose
# registers lead the free registers' mean by more than gate_lead_limit at the slow corner moves to
# the tree net whose buffer leaves that much later; a gate is never moved earlier. Sets
# ::gate_moves to a list of {clock pin, tree net} pairs.

set gate_lead_limit 20.0
set ::gate_moves {}

source flow/scripts/clock_branches.tcl

# the timer searches arrivals only for a query such as a slack
sta::worst_slack_cmd max
set gate_block [ord::get_db_block]
set gate_dbu [$gate_block getDbUnitsPerMicron]
set core_net [$gate_block findNet clk_core_net]
if {$core_net eq "NULL"} {
  error "clk_core_net is not in the database"
}
set free_registers [gate_registers $core_net]
set free_mean [gate_mean $free_registers]
puts [format "free registers: %d, mean arrival %.1f ps" [llength $free_registers] $free_mean]

# the register tree's nets, with the time the clock leaves each buffer
set gate_tree {}
foreach inst [$gate_block getInsts] {
  if {[string match clkbuf_*clk_core* [$inst getName]] || [$inst getName] eq "clk_core"} {
    set net [gate_output_net $inst]
    lappend gate_tree [list $net [gate_arrival [$inst findITerm Y]] [$inst getLocation]]
  }
}
puts "register tree nets: [llength $gate_tree]"

foreach inst [$gate_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  # only the gates that hang on the core clock's register tree
  set on_tree 0
  foreach entry $gate_tree {
    if {[lindex $entry 0] eq $net} {
      set on_tree 1
    }
  }
  if {!$on_tree} {
    continue
  }
  set registers [gate_registers [gate_output_net $inst]]
  if {![llength $registers]} {
    continue
  }
  set mean [gate_mean $registers]
  set lead [expr {$free_mean - $mean}]
  set now [gate_arrival $clock_pin]
  puts [format "gate %s: %d registers, mean %.1f ps, %.1f ps ahead of the free registers, clock pin at %.1f ps on %s" \
    [$inst getName] [llength $registers] $mean $lead $now [$net getName]]
  if {$lead <= $gate_lead_limit} {
    continue
  }
  # the tree net nearest in time to the target, with an elmore estimate of the new wire; a net that
  # would bring the gate earlier than it is now is not taken
  set target [expr {$now + $lead}]
  set box [$clock_pin getBBox]
  set best ""
  set best_time 0.0
  set best_cost Inf
  foreach entry $gate_tree {
    lassign $entry candidate time location
    set distance [expr {(abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - [$box yMin])) \
      / double($gate_dbu)}]
    set arrival [expr {$time + 0.2 * $distance + 0.0016 * $distance * $distance}]
    set cost [expr {abs($arrival - $target)}]
    if {$arrival > $now && $cost < $best_cost} {
      set best $candidate
      set best_time $arrival
      set best_cost $cost
    }
  }
  if {$best eq "" || $best eq $net} {
    puts "  no later tree net for [$inst getName]"
    continue
  }
  lappend ::gate_moves [list $clock_pin $best]
  puts [format "  to move to %s, clock pin estimated at %.1f ps (target %.1f ps)" [$best getName] $best_time $target]
}
puts "clock gates to move: [llength $::gate_moves]"
