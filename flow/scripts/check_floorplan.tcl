read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc um {value} { return [expr {double($value) / $::dbu}] }
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc pass {text} {
  puts "ok   $text"
}

# outline
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set core_area [expr {$core_w * $core_h}]
set aspect [expr {$core_w / $core_h}]
if {$aspect < 1.0 || $aspect > 1.3} {
  miss [format "aspect %.3f is outside 1.0 to 1.3" $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_w $core_h $aspect]
}

# areas, fillers aside, since they only take up what the other cells leave
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the floorplan records the synthesized cell area that sized the core
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  miss "the database has no synthesized_cell_area from the floorplan"
} else {
  set first [expr {([$property getValue] + $macro_area) / $core_area}]
  if {abs($first - 0.52) > 0.005} {
    miss [format "first floorplan utilization %.1f%%, not 52%%" [expr {100 * $first}]]
  } else {
    pass [format "first floorplan utilization %.1f%%" [expr {100 * $first}]]
  }
}
set now [expr {($cell_area + $macro_area) / $core_area}]
if {$now > 0.65} {
  miss [format "utilization %.1f%% is over 65%%" [expr {100 * $now}]]
} else {
  pass [format "utilization now %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $now}] $cell_area $macro_area]
}

# macros
set expected [dict create fakeram_256x128 4 fakeram7_256x256 4 fakeram7_64x256 2]
foreach inst $macros {
  dict incr expected [[$inst getMaster] getName] -1
}
dict for {name left} $expected {
  if {$left != 0} {
    miss "macro count of $name is off by [expr {-$left}]"
  }
}

lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
set before $misses
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    miss "$name is $orient, not R0 or MY"
  }
  if {![$inst isFixed]} {
    miss "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "$name overlaps [$other getName]"
    }
  }
  # signal pins on M4 must sit on the track grid
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {($y - $m4_origin) % $m4_pitch != 0} {
      incr off_track
    }
  }
  if {$off_track} {
    miss "$name has $off_track pins off the M4 tracks"
  }
}
if {$misses == $before} {
  pass "[llength $macros] macros fixed in R0 or MY inside the core, apart, with their pins on the M4 tracks"
}

# facing pairs and channels
proc pair_channel {left right width} {
  set name "[$left getName] and [$right getName]"
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    miss "$name do not face each other"
    return
  }
  set x0 [[$left getBBox] xMax]
  set x1 [[$right getBBox] xMin]
  set gap [um [expr {$x1 - $x0}]]
  if {abs($gap - $width) > 0.5} {
    miss [format "%s leave a channel of %.2f um, not %.0f" $name $gap $width]
  } else {
    pass [format "%s face a %.2f um channel" $name $gap]
  }
  # an M9 strap of each net runs over the channel
  foreach net {VDD VSS} {
    set found 0
    foreach swire [[$::block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" && [$wire xMin] >= $x0 && [$wire xMax] <= $x1
            && [$wire yMin] <= [[$left getBBox] yMin] && [$wire yMax] >= [[$left getBBox] yMax]} {
          set found 1
        }
      }
    }
    if {!$found} {
      miss "no M9 $net strap over the channel of $name"
    }
  }
}
proc by_role {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {\[(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set ring [by_role fakeram_256x128]
set coef [by_role fakeram7_256x256]
set state [by_role fakeram7_64x256]
foreach {left right} $ring {
  pair_channel $left $right 20
  if {[[$left getBBox] xMin] != [$core xMin]} {
    miss "[$left getName] is not flush with the west edge"
  }
}
foreach {left right} $coef {
  pair_channel $left $right 24
  if {[[$left getBBox] yMax] != [$core yMax]} {
    miss "[$left getName] is not in the north row"
  }
}
foreach inst $state {
  if {[$inst getOrient] ne "R0" || [[$inst getBBox] xMax] != [$core xMax]} {
    miss "[$inst getName] is not on the east edge with its pins west"
  }
}

# keep-outs
# a global placement is judged by cell centres, a legal one by whole cells
set legal [expr {![catch {check_placement}]}]
set halo [expr {2.0 * $dbu}]
set intrusions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {$legal} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [set x1 [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y0 [set y1 [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {$x1 > [$keepout xMin] - $halo && $x0 < [$keepout xMax] + $halo
        && $y1 > [$keepout yMin] - $halo && $y0 < [$keepout yMax] + $halo} {
      incr intrusions
      break
    }
  }
}
if {$intrusions} {
  miss "$intrusions cells inside the 2 um macro keep-out"
} else {
  pass "no cell inside the 2 um macro keep-out"
}

# pins by edge
set corner_reach [expr {10.0 * $dbu}]
set before $misses
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    miss "$name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  switch -glob $name {
    s_* - fs_* { set side west }
    m_* { set side east }
    default { set side south }
  }
  if {$side ni $edges} {
    miss "$name is on '$edges', not $side"
  }
  if {$layer ni {M4 M5 M6 M7}} {
    miss "$name is on $layer"
  }
  if {$name eq "clk" && ([$box xMin] - [$die xMin] > $corner_reach)} {
    miss "clk is [um [expr {[$box xMin] - [$die xMin]}]] um from the southwest corner"
  }
}
if {$misses == $before} {
  pass "stream and strobe pins west, output pins east, the rest south, clk at the southwest corner"
}

# supply
# cells off their rows touch no rail, so before legalization only the grid itself is traced
set scope [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$scope} result]} {
    miss "$net grid: $result"
  } else {
    pass "$net grid connected[expr {$legal ? {} : { (grid only, placement not legal)}}]"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr floating
      }
    }
  }
}
if {$floating} {
  miss "$floating supply pins are not on VDD or VSS"
} else {
  pass "every supply pin is on VDD or VSS"
}

# routing layers
set file [open $::env(TECH_DIR)/layers.tcl]
set layers [read $file]
close $file
if {![regexp -- {-signal M2-M7} $layers]} {
  miss "the flow routes signals outside M2 to M7"
} else {
  pass "signals routed on M2 to M7"
}
# M7 straps may only stand under an M9 strap of their own net, in the via stack columns
set wrong_layer 0
# the one extra VDD column of flow/pdn.tcl, 3 um west of the state macros
set state_edge [$block getDieArea]
set state_edge [$state_edge xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set state_edge [expr {min($state_edge, [[$inst getBBox] xMin])}]
  }
}
set extra_columns 0
foreach net {VDD VSS} {
  set m9_spans {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend m9_spans [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend m9_spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M3 M4 M5 M6 M7} || max([$wire getDX], [$wire getDY]) <= 2.0 * $dbu} {
        continue
      }
      set covered 0
      if {$layer eq "M7"} {
        foreach span $m9_spans {
          if {[$wire xMin] >= [lindex $span 0] && [$wire xMax] <= [lindex $span 1]} {
            set covered 1
          }
        }
      }
      if {!$covered && $net eq "VDD" && $layer eq "M7" && [$wire xMax] <= $state_edge - 2.5 * $dbu &&
        [$wire xMin] >= $state_edge - 3.5 * $dbu} {
        incr extra_columns
        set covered 1
      }
      if {!$covered} {
        incr wrong_layer
      }
    }
  }
}
if {$extra_columns > 1} {
  miss "$extra_columns M7 VDD straps west of the state macros, where flow/pdn.tcl puts one"
  incr wrong_layer
}
if {$wrong_layer} {
  miss "$wrong_layer supply straps on M3 to M7 outside the M9 strap columns"
} else {
  pass "supply straps on M1, M2, M8 and M9, and on M7 only under M9 straps or in the VDD column west of the state macros"
}

# scan chains
source flow/scripts/netlist_walk.tcl

# the next SI pin or output port, through the buffer tree that repair may have built on the net
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# spare flops stay off the chains, which the spare and chain scripts hold
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match SDF* $type]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $type] && ![string match DFFASRHQN* $type]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  miss "$plain_flops flops without scan"
}
set domain [dict create]
foreach flop $scan_flops {
  dict set domain $flop [clock_root [[$flop findITerm CLK] getNet]]
}
set first_stages {}
foreach flop $scan_flops {
  set upstream [source_flop [[$flop findITerm D] getNet]]
  if {$upstream ne "" && [dict exists $domain $upstream] && [dict get $domain $upstream] ne [dict get $domain $flop]} {
    lappend first_stages $flop
  }
}

set chained [dict create]
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set clock [expr {$index < 14 ? "clk" : "pclk"}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    miss "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    set step [next_flop $net]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $chained $item]} {
      miss "[$item getName] is in chains [dict get $chained $item] and $index"
      break
    }
    dict set chained $item $index
    if {[dict get $domain $item] ne $clock} {
      miss "chain $index has [$item getName] on [dict get $domain $item]"
    }
    incr length
    set last $item
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    miss "chain $index ends at '$end', not scan_out\[$index\]"
  }
  if {$last ne "" && $last in $first_stages} {
    miss "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  puts [format "     chain %2d: %4d flops on %s" $index $length $clock]
}
if {[dict size $chained] != [llength $scan_flops]} {
  miss "[expr {[llength $scan_flops] - [dict size $chained]}] scan flops are in no chain"
}
# the longest chain sets the shift time, so it must lie within 10% of the mean
if {[llength $lengths] == 16 && [tcl::mathfunc::min {*}$lengths] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / 16.0}]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $mean} {
    miss [format "the longest chain holds %d flops, %.1f%% over the mean of %.1f" $longest \
      [expr {100.0 * ($longest / $mean - 1.0)}] $mean]
  } else {
    pass [format "16 chains, the longest (%d flops) %.1f%% over the mean of %.1f" $longest \
      [expr {100.0 * ($longest / $mean - 1.0)}] $mean]
  }
} else {
  miss "not every chain was traced, or one is empty"
}

if {$misses} {
  puts "$misses misses"
  exit 1
}
puts "floorplan and scan targets met"
exit 0
