set_thread_count 8
set routed_db $::env(BUILD_DIR)/7_trim.odb
source flow/scripts/routed_session.tcl
unset_case_analysis [get_ports scan_en]

# verilog keeps instances and nets in one name space, so a net named like an instance is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

# timing on extracted parasitics of the routed database
# extraction runs in a session of its own, because it drops the router's patches from the database
# that it works on
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/7_trim.spef
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "routed worst slack: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts "slew, capacitance and fanout violations: $electrical"

# markers that the detailed route left call for a new route too, because route-3's trunk kept six
# rect-only markers on M5 through the router's last passes
set marker_nets {}
set file [open $::env(BUILD_DIR)/logs/7_trim_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "*srcs:*" $line]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend marker_nets $name
    }
  }
}
close $file
set marker_nets [lsort -unique $marker_nets]
puts "nets with router markers: [llength $marker_nets] $marker_nets"

# registers far from their leaf buffer
# on route-7 the pclk reset synchronizers at the south edge hung 73 to 77 um from their leaf buffer,
# and their clock slew read 74.1 ps at TT against 60 ps. on route-21 the tree had put
# u_in.hold_data[3] on a leaf 77 um away while another leaf of the same gated clock lay 38 um from it,
# and the buffer then added beside it made the register 44 ps late (skew 85.8 ps, hold -5.8 ps), and
# a spare flop 49 um from its leaf read 60.1 ps of slew. a register over 45 um from its leaf buffer
# therefore moves to the nearest leaf buffer of the same tree (below the same clock gate or root)
# when one lies within 45 um, and otherwise gets a buffer of the tree list beside it
set far_distance [expr {45 * [$block getDbUnitsPerMicron]}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc register_clock_pin {iterm} {
  set inst [$iterm getInst]
  expr {[$iterm isInputSignal] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

set leaves [dict create]
set far_sinks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set registers 0
  foreach iterm [$net getITerms] {
    if {![register_clock_pin $iterm]} continue
    incr registers
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
      dict lappend far_sinks [$net getName] $iterm
    }
  }
  if {$registers} {
    dict lappend leaves [tree_root $net] $net
  }
}
puts "nets with registers over 45 um from their clock driver: [dict size $far_sinks]"

# nearest leaf of the same tree, or nothing
proc nearest_leaf {iterm net_name} {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance $::far_distance
  foreach leaf [dict get $::leaves [tree_root [$::block findNet $net_name]]] {
    lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# one repair round on the routed wires, only where something fails or hold is within its margin
# sign-off read port hold paths up to 10 ps worse than this view on route-1, so port paths keep 15 ps
# here; the paths between registers and macros keep 10 ps, with which route-13's scan-in pins read
# +8.2 ps beyond the 8 ps of uncertainty at sign-off (flow/scripts/hold_repair.tcl)
set port_hold_margin 15
set hold_margin 10
# no clock pin moves here, because the hold repair below reads a moved pin without its new wire
if {$setup < 0 || $hold < $port_hold_margin * 1e-12 || $electrical > 0 || [llength $marker_nets] || \
  [dict size $far_sinks]} {
  global_route -start_incremental
  set index 0
  dict for {net_name iterms} $far_sinks {
    set lonely {}
    foreach iterm $iterms {
      set leaf [nearest_leaf $iterm $net_name]
      if {$leaf eq ""} {
        lappend lonely $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $leaf
      puts "[[$iterm getInst] getName] moved from $net_name to [$leaf getName]"
    }
    if {![llength $lonely]} continue

    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $lonely {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clk_far_$index]
    $buffer setLocation [expr {round($sum_x / [llength $lonely])}] [expr {round($sum_y / [llength $lonely])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $net_name]
    set output [odb::dbNet_create $block clk_far_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $lonely {
      $iterm disconnect
      $iterm connect $output
    }
    puts "clk_far_$index on $net_name drives [llength $lonely] registers"
    incr index
  }
  repair_design -slew_margin 10 -cap_margin 10
  source flow/scripts/upsize.tcl

  # repair_design sizes on wire-load estimates here (EST-0027), and on route-2 it left 9 drivers whose
  # wires cross the FIR macros over the slew limit, so each driver that still misses on the extracted
  # wires is upsized one step
  for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    with_output_to_variable slew_report { report_check_types -max_slew -violators }
    set drivers {}
    foreach line [split $slew_report \n] {
      if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
      set pin [get_pins -quiet $inst_name/$pin_name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    foreach inst_name [lsort -unique $drivers] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      set upsized [upsize_one_step $inst_name]
      if {$upsized ne ""} {
        puts "upsized $inst_name from $master to $upsized"
      }
    }
  }

  source $::env(MARGINS)
  repair_timing -setup -setup_margin $setup_margin(eco)
  # on route-12's routed extraction 851 of the 9,415 scan hops within one leaf net sat at 10 to 15 ps
  # of hold slack at FF, and a 15 ps margin on every path put 1,022 hold buffers on them; on route-13,
  # with 10 ps on the scan-in pins only, 256 went on functional paths
  source flow/scripts/hold_repair.tcl
  repair_hold_by_class $port_hold_margin $hold_margin
  source flow/scripts/macro_input_slew.tcl
  repair_macro_input_drivers 205 20

  # route-2's 2,341 hold buffers cost 4.2 ps of setup in the FIR window, so setup is repaired again
  repair_timing -setup -setup_margin $setup_margin(eco)
  detailed_placement
  check_placement

  # every wire is routed afresh from the kept guides
  # on route-3 an incremental route over the old wires stopped three times with DRT-1231 on untouched
  # scan pins, whose old wires met the pin away from every access point that the router computed again
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr routed_nets
  }
  puts "nets routed afresh: $routed_nets"
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/logs/7_eco_drc.rpt -verbose 1
} else {
  puts "nothing to repair"
}

write_db $::env(BUILD_DIR)/7_eco_route.odb
