source flow/scripts/check_session.tcl
set_propagated_clock [all_clocks]

# extracted parasitics when given, else the placement estimate
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} else {
  estimate_parasitics -placement
}

set max_insertion 350.0
set max_skew 80.0

# sinks by branch, walking down from the clock pin through buffers and gates
proc sinks_below {net branch} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set next ""
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
        }
      }
      if {$next ne ""} {
        set below [expr {[string match ICG* $master] ? [$inst getName] : $branch}]
        lappend found {*}[sinks_below $next $below]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      lappend found [list $branch [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] isBlock]]
    }
  }
  return $found
}

# late arrival of the rising edge, which is the slow corner's
proc arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

report_worst_slack -max
set block [ord::get_db_block]
set failed 0
foreach clock {clk pclk} {
  set branches [dict create]
  set registers {}
  set macros {}
  foreach sink [sinks_below [[$block findBTerm $clock] getNet] free] {
    lassign $sink branch pin is_macro
    set time [arrival $pin]
    if {$is_macro} {
      lappend macros [list $pin $time]
    } else {
      dict lappend branches $branch $time
      lappend registers $time
    }
  }
  if {![llength $registers]} {
    error "no register found below $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "%s: %d registers, %d macros" $clock [llength $registers] [llength $macros]]
  puts [format "  %-44s %6s %8s %8s %8s" branch sinks min mean max]
  dict for {branch times} $branches {
    puts [format "  %-44s %6d %8.1f %8.1f %8.1f" $branch [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  set all $registers
  foreach macro $macros {
    lassign $macro pin time
    puts [format "  %-44s %8.1f, %5.1f ps ahead of the register mean" $pin $time [expr {$mean - $time}]]
    lappend all $time
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  puts [format "%s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), register mean %.1f ps" \
    $clock $insertion $max_insertion $skew $max_skew $mean]
  if {$clock eq "clk" && ($insertion > $max_insertion || $skew > $max_skew)} {
    set failed 1
  }
}

report_clock_skew -setup
if {$failed} {
  puts "clk misses its insertion or skew limit"
  exit 1
}
