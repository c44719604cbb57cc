set_thread_count 8
set routed_db $::env(BUILD_DIR)/7_route.odb
source flow/scripts/routed_session.tcl
source flow/scripts/clock_branches.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/7_route.spef
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# clock pins of registers and macros below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      set below [gate_output_net $inst]
      if {$below ne "NULL"} {
        lappend found {*}[clock_sinks $below]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# macro taps far ahead of the latest register
# on route-8's extraction the ring and state macros arrived 79 to 86 ps ahead of the cloned FIR
# gates' latest registers, against the skew limit of 80 ps, where the tree stage's estimate had
# 68 to 70 ps, so a tap whose macros lead the latest register by more than 70 ps gets delay buffers
# of the tree list ahead of its input, one for every 24 ps, which is what one such buffer added on
# route-7's build; the 10 ps left are for the new route
set register_times {}
set tap_times [dict create]
foreach iterm [clock_sinks [[$block findBTerm clk] getNet]] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict lappend tap_times [[$driver getInst] getName] [gate_arrival $iterm]
      }
    }
  } else {
    lappend register_times [gate_arrival $iterm]
  }
}
set latest [tcl::mathfunc::max {*}$register_times]
puts [format "latest register clock arrival: %.1f ps" $latest]
set delay_taps [dict create]
dict for {tap_name times} $tap_times {
  set lead [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  set count [expr {$lead > 70.0 ? int(ceil(($lead - 70.0) / 24.0)) : 0}]
  puts [format "%s: macros %.1f ps ahead of the latest register, %d delay buffers" $tap_name $lead $count]
  if {$count} {
    dict set delay_taps $tap_name $count
  }
}

# the trunk is widened on m6 and m7 only
# at double width on m5 its jogs left six rect-only markers through the router's last passes on
# route-3, and m7 takes three times the width because the deck bars an even multiple on a
# horizontal m7 wire (two M7.W.3 markers on route-4)
create_ndr -name clock_trunk_upper -width {M6 *2 M7 *3} -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
assign_ndr -ndr clock_trunk_upper -net clk_root_net

# the buffers go in here and are routed and extracted before the eco, because its hold repair
# would otherwise time the macros' inputs with the tap's long input wire missing; on route-7's
# build that left a coefficient macro's data input at -3.8 ps of hold at FF
if {[dict size $delay_taps]} {
  global_route -start_incremental
  set added {}
  dict for {tap_name count} $delay_taps {
    set tap [$block findInst $tap_name]
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] ${tap_name}_delay_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$tap findITerm A]
      [$buffer findITerm A] connect [$input getNet]
      set output [odb::dbNet_create $block ${tap_name}_delay_${index}_net]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $input disconnect
      $input connect $output
      lappend added $buffer
    }
  }

  # only the new buffers move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # every wire is routed afresh from the kept guides, as in the eco
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/logs/7_trim_drc.rpt -verbose 1
} else {
  file copy -force $::env(BUILD_DIR)/logs/7_route_drc.rpt $::env(BUILD_DIR)/logs/7_trim_drc.rpt
}

write_db $::env(BUILD_DIR)/7_trim.odb
