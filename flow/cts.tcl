set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/5_place.odb
read_sdc $::env(SDC)
source $::env(TECH_DIR)/dont_use.tcl
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl
source $::env(TECH_DIR)/cells.tcl
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

source flow/scripts/clock_branches.tcl

proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  # verilog keeps instances and nets in one name space, so the net takes a suffix
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# clock gates in the flavour of the clock-tree list
regexp {_ASAP7_75t_(\w+)$} [lindex $clock_gates 0] -> tree_flavour
foreach inst [$block getInsts] {
  if {[regexp {^ICG(x\d+\w*)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [$db findMaster ICG${size}_ASAP7_75t_$tree_flavour]
  }
}

# a gate over 1,000 registers is cloned, one copy for each group of at most 600 registers, each
# placed at its group's centre, because one gate's tree over the whole fir set the insertion on
# route-6 (2,450 registers, 455 ps mean on the tree stage's estimate)
proc split_sinks {sinks count} {
  if {$count == 1} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $half / $count}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $half] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $half}]]]
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [gate_output_net $inst]
  set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  if {[llength $sinks] <= 1000} {
    continue
  }
  set groups [split_sinks $sinks [expr {int(ceil([llength $sinks] / 600.0))}]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$inst getName]_${index}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[centre_of [lindex $groups $index]]
    $clone setPlacementStatus PLACED
  }
  $inst setLocation {*}[centre_of [lindex $groups 0]]
  puts "[$inst getName]: [llength $sinks] registers, [llength $groups] gates of [lmap group $groups {llength $group}]"
}
detailed_placement

# sram clock pins off the tree
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}

# centre of the core registers
set clk_net [[$block findBTerm clk] getNet]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set gated [expr {[string match ICG* [[$inst getMaster] getName]] ? [gate_output_net $inst] : ""}]
  foreach sink [expr {$gated eq "" ? [list $iterm] : [$gated getITerms]}] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
set centre_x [expr {$sum_x / $count / $dbu}]
set centre_y [expr {$sum_y / $count / $dbu}]
puts [format "clk registers: %d, centre at %.1f %.1f um" $count $centre_x $centre_y]

# trunk from the southwest pin to the centre
set registers {}
set gates {}
foreach iterm [$clk_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
set trunk [add_buffer clk_root $clock_root_buffer 4.0 3.0 $clk_net]
set core [add_buffer clk_core $clock_root_buffer $centre_x $centre_y $trunk]
foreach iterm $registers {
  $iterm disconnect
  $iterm connect $core
}

# four taps on the trunk end, one at the centre of each quarter of the free registers, each the root
# of its quarter's tree; one tree from the trunk end put the free registers at 305 to 361 ps on
# the tree stage's estimate, the four at 269 to 304 ps
set tap_nets {}
set index 0
foreach group [split_sinks $registers 4] {
  lassign [centre_of $group] x y
  set net [add_buffer clk_core_tap_$index $clock_root_buffer [um $x] [um $y] $core]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  incr index
}

# the gates wait on a buffer of their own beside the pin until the trees are built and timed, so
# that neither the trunk nor the register tree carries them then
set park [add_buffer clk_park $clock_root_buffer 6.0 6.0 $clk_net]
foreach iterm $gates {
  $iterm disconnect
  $iterm connect $park
}

# one trunk stage at double width and spacing on every clock layer, because the router keeps
# it on m4 and m5 when only m6 and m7 are widened
create_ndr -name clock_trunk -width {M4 *2 M5 *2 M6 *2 M7 *2} -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
assign_ndr -ndr clock_trunk -net [$trunk getName]
detailed_placement

# balanced trees below the trunk and on pclk
# leaf clusters of 40 sinks across 60 um gave 79.5 ps of clock slew at TT on route-2 below the FIR
# slices, against 60 ps, so clusters are held to 30 sinks across 45 um
# the tree builder's dummy loads are barred, because it takes them from every inverter and
# flavour (route-8 held 218, 31 of them LVT or RVT) and the tree keeps to the clock-tree list
set tree_nets [concat $tap_nets pclk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[gate_output_net $inst] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$tree_flavour \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 45 -apply_ndr none \
  -dont_use_dummy_load

# the tree builder puts a root buffer between the trunk end or a gate and its tree, which only
# adds a stage, so each is removed
set roots {}
foreach name $tree_nets {
  if {$name eq "pclk"} continue
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    lappend roots [get_cells -of_objects $loads]
  }
}
puts "root buffers removed: [llength $roots]"

# remove_buffers strips every buffer when its argument matches nothing, so it is given one
# instance at a time
foreach root $roots {
  remove_buffers $root
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# the gates and macro taps hang on a feeder beside the trunk end, so that their long wires do not
# load the register tree's root
lassign [[$block findInst clk_core] getLocation] core_x core_y
add_buffer clk_feeder $clock_root_buffer [um $core_x] [um $core_y] $core
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# tree nets below the feeder and the trunk end, with the time the clock leaves their buffer
proc tree_taps {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(clkbuf_.*clk_core|clk_core_tap_|clk_feeder$)} [$inst getName]]} {
      lappend found [list [gate_output_net $inst] [gate_arrival [$inst findITerm Y]] [$inst getLocation]]
    }
  }
  return $found
}

# moves a clock pin to the tree net whose buffer is nearest in time to the target, with an
# elmore estimate of the wire between them
proc hang_on_tree {iterm target} {
  set box [$iterm getBBox]
  set best ""
  set best_cost Inf
  foreach entry $::taps {
    lassign $entry net time location
    set distance [expr {(abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - [$box yMin])) / double($::dbu)}]
    set cost [expr {abs($time + 0.15 * $distance + 0.0012 * $distance * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {[$iterm getNet] ne $best} {
    $iterm disconnect
    $iterm connect $best
  }
  puts [format "%s/%s on %s, %.1f ps off" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_cost]
}

# each gate leaves by the depth of its own tree ahead of the registers
set taps [tree_taps]
set register_mean [gate_mean [gate_registers $core]]
puts [format "register tree: %d buffers, mean arrival %.1f ps" [llength $taps] $register_mean]
foreach iterm $gates {
  set depth [expr {[gate_mean [gate_registers [gate_output_net [$iterm getInst]]]] - [gate_arrival $iterm]}]
  hang_on_tree $iterm [expr {$register_mean - $depth}]
}
odb::dbInst_destroy [$block findInst clk_park]
odb::dbNet_destroy $park

# srams lead the registers by 30 ps on this estimate, so the macros' input hold needs few buffers;
# route-5 put them 10 ps further ahead after routing, inside the plan's 35 ps at the slow corner
# facing macros have their clock pins side by side at the end of their channel, where no register
# buffer stands, so each pair gets a buffer beside its pins and that buffer is hung on the tree
set macro_lead 30.0
set pairs {}
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  set placed 0
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    set first [[lindex $pairs $index 0] getBBox]
    if {abs([$first xMin] - [$box xMin]) + abs([$first yMin] - [$box yMin]) < 60 * $dbu} {
      lset pairs $index end+1 $iterm
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend pairs [list $iterm]
  }
}
set macro_taps {}
set index 0
foreach pair $pairs {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pair {
    set sum_x [expr {$sum_x + [[$iterm getBBox] xMin]}]
    set sum_y [expr {$sum_y + [[$iterm getBBox] yMin]}]
  }
  set net [add_buffer clk_macro_$index BUFx12f_ASAP7_75t_$tree_flavour [expr {$sum_x / [llength $pair] / $dbu}] \
    [expr {min($sum_y / [llength $pair] / $dbu, [um [[$block getCoreArea] yMax]] - 1.08)}] ""]
  foreach iterm $pair {
    $iterm connect $net
  }
  lappend macro_taps [[$block findInst clk_macro_$index] findITerm A]
  hang_on_tree [lindex $macro_taps end] [expr {$register_mean - $macro_lead}]
  incr index
}
detailed_placement

# offset of a branch from its aim on the timed tree: a gate's registers at the free registers' mean,
# a macro tap's macros its lead ahead of it
proc branch_offset {iterm free_mean} {
  set inst [$iterm getInst]
  set below [gate_output_net $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [expr {[gate_mean [gate_registers $below]] - $free_mean}]
  }
  set pins [lsearch -all -inline -not -exact [$below getITerms] [$inst findITerm Y]]
  return [expr {[gate_mean $pins] - ($free_mean - $::macro_lead)}]
}

# two passes hang each branch again on the timed tree, since its own load moves the net it joined
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max
  set taps [tree_taps]
  set free_mean [gate_mean [gate_registers $core]]
  puts [format "pass %d: free registers' mean %.1f ps" $pass $free_mean]
  foreach iterm [concat $gates $macro_taps] {
    set offset [branch_offset $iterm $free_mean]
    puts [format "  %s %+.1f ps" [[$iterm getInst] getName] $offset]
    if {abs($offset) > 8.0} {
      hang_on_tree $iterm [expr {[gate_arrival $iterm] - $offset}]
    }
  }
  detailed_placement
}

# a branch still over 8 ps late gets a feeder of its own beside the trunk end, so that a full-size
# buffer drives its long wire alone
estimate_parasitics -placement
report_worst_slack -max
set free_mean [gate_mean [gate_registers $core]]
set feeders 0
foreach iterm [concat $gates $macro_taps] {
  set offset [branch_offset $iterm $free_mean]
  if {$offset <= 8.0} {
    continue
  }
  set net [add_buffer clk_feeder_$feeders $clock_root_buffer [um $core_x] [um $core_y] $core]
  $iterm disconnect
  $iterm connect $net
  incr feeders
  puts [format "  %s %+.1f ps, own feeder" [[$iterm getInst] getName] $offset]
}
detailed_placement

# a branch still over 8 ps early gets delay buffers of the tree list ahead of its pin, one for
# every 12 ps, because the nets it can hang on are too far apart in time
set delay_buffer [lindex $clock_buffers 0]
set delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max
  set free_mean [gate_mean [gate_registers $core]]
  set added 0
  foreach iterm [concat $gates $macro_taps] {
    set offset [branch_offset $iterm $free_mean]
    if {$offset >= -8.0} {
      continue
    }
    set box [$iterm getBBox]
    for {set count 0} {$count < max(1, round(-$offset / 12.0))} {incr count} {
      set net [add_buffer clk_delay_$delays $delay_buffer [um [$box xMin]] [um [$box yMin]] [$iterm getNet]]
      $iterm disconnect
      $iterm connect $net
      incr delays
      incr added
    }
    puts [format "  %s %+.1f ps, %d delay buffers" [[$iterm getInst] getName] $offset $count]
  }
  detailed_placement
  if {!$added} {
    break
  }
}
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# scan chains along the tree
# the scan stage orders its chains on a quick placement, so that neighbours in a chain hung on
# different branches of this tree, and route-11's eco put about 2,300 hold buffers on scan-in pins;
# each domain's flops are now taken in a depth-first walk of its tree, so that a hop crosses from
# one branch to another only where the walk moves on to the next leaf net, and cut into fourteen
# clk chains and two pclk chains of equal length
source flow/scripts/scan_stitch.tcl
proc scan_hold_risk {label} {
  set risk 0
  set worst Inf
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set slack [get_property [get_pins [$inst getName]/SI] slack_min]
      if {$slack ne "" && $slack < 15.0} {
        incr risk
      }
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  puts [format "scan-in pins under 15 ps of hold slack %s: %d, worst %.1f ps" $label $risk $worst]
}
scan_hold_risk "in the scan stage's order"
# spare flops stay off the chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set domain [scan_domains $scan_flops]
set first_stage [first_stages $scan_flops $domain]
set chains {}
foreach {root count} {clk 14 pclk 2} {
  set x 0
  set y 0
  set order [tree_walk [[$block findBTerm $root] getNet] x y]
  set expected [llength [lsearch -all -exact [dict values $domain] $root]]
  if {[llength $order] != $expected || [llength [lsort -unique $order]] != $expected} {
    error "the walk of the $root tree found [llength $order] scan flops, not $expected"
  }
  set order [settle_synchronizers $order $first_stage]
  lappend chains {*}[cut_chains $order $count $first_stage]
}
set index 0
foreach chain $chains {
  set leaves [lsort -unique [lmap flop $chain {[[$flop findITerm CLK] getNet] getName}]]
  puts [format "chain %2d: %4d flops on %d leaf nets, %s" $index [llength $chain] [llength $leaves] \
    [dict get $domain [lindex $chain 0]]]
  incr index
}
restitch $chains
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
scan_hold_risk "in the tree's order"

# repair, with hold at the fast corner
source $::env(MARGINS)
repair_timing -setup -setup_margin $setup_margin(cts)
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 5
set_dont_use $hold_buffers
detailed_placement
check_placement

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD_DIR)/6_cts.odb
