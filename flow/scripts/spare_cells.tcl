# spare cells on a database: every register within 30 um of a spare flop, no SLVT spare, every spare
# FIRM, the unused spares' inputs on tie cells of at most 12 pins within 10 um, and the spare flops
# off the scan enable; reports the spares' count and area and the spares in use (their leakage at TT is
# split out of sign-off's power table by power_split.py)
source flow/scripts/check_session.tcl
source flow/scripts/netlist_walk.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 30.0
set max_tie_pins 12
set max_tie_span 10.0
set failures 0
proc fail {text} {
  puts "miss: $text"
  incr ::failures
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# spares and registers
set spares {}
set spare_flops {}
set registers {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr instances
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    if {[$master isSequential]} {
      lappend spare_flops $inst
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
if {![llength $spare_flops]} {
  fail "no spare flop in [$block getName]"
}

# reach of the spare flops, binned on a 30 um grid
set bins [dict create]
foreach flop $spare_flops {
  lassign [centre $flop] x y
  dict lappend bins [expr {int($x / $reach)}],[expr {int($y / $reach)}] [list $x $y]
}
set worst 0.0
set worst_register ""
foreach register $registers {
  lassign [centre $register] x y
  set bin_x [expr {int($x / $reach)}]
  set bin_y [expr {int($y / $reach)}]
  set nearest Inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
      if {![dict exists $bins $key]} continue
      foreach point [dict get $bins $key] {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$register getName]
  }
}
if {$worst > $reach} {
  fail [format "register %s has no spare flop within %.0f um" $worst_register $reach]
}
puts [format "registers: %d, farthest from a spare flop %s (%.1f um)" [llength $registers] $worst_register $worst]

# flavour, placement, ties and use
set area 0.0
set kinds [dict create]
set used {}
foreach inst $spares {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    fail "spare [$inst getName] is SLVT ($name)"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "spare [$inst getName] is [$inst getPlacementStatus], not FIRM"
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match TIE* $name]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set pins [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $pins] > $max_tie_pins} {
      fail "spare tie [$inst getName] holds [llength $pins] pins, over $max_tie_pins"
    }
    set xs {}
    set ys {}
    foreach pin [concat $pins $output] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $max_tie_span} {
      fail [format "spare tie %s spans %.1f um, over %.0f um" [$inst getName] $span $max_tie_span]
    }
    dict incr kinds tie
    continue
  }
  dict incr kinds [regsub {_ASAP7_75t_\w+$} $name ""]
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [llength [[$iterm getNet] getITerms]]
      incr loads [llength [[$iterm getNet] getBTerms]]
    }
  }
  if {$loads > 1} {
    lappend used [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      fail "unused spare [$inst getName] has pin [[$iterm getMTerm] getName] off a tie cell"
    }
  }
}
foreach flop $spare_flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    fail "spare flop [$flop getName] is clocked from '$root'"
  }
  dict incr kinds "flop on $root"
}

set ties [expr {[dict exists $kinds tie] ? [dict get $kinds tie] : 0}]
set cells [expr {[llength $spares] - $ties}]
puts [format "spare cells: %d (%.2f%% of %d instances) and %d tie cells, %.1f um2" \
  $cells [expr {100.0 * $cells / $instances}] $instances $ties $area]
dict for {kind count} $kinds {
  puts "  $kind: $count"
}
puts "spares in use: [llength $used] [lsort $used]"
puts [expr {$failures ? "spare cells: FAIL" : "spare cells: pass"}]
exit [expr {$failures ? 1 : 0}]
