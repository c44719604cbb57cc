# fanout trees on wide data nets, sourced by flow/place.tcl after global placement
#
# repair_design buffers a wide net along its steiner tree from the far end and leaves a chain
# (route-15: 17 buffers in series on hold_load, 540 ps of the worst path). the loads of each data net
# over 24 pins are therefore split by location, and each group of at most 12 gets a buffer at its
# centre, level by level; only the first level is held to 20 um. the upper levels drive the spread
# first-level buffers, so they take the stronger BUFx4.
#
# built by location alone, the trees put a critical load two levels down on every wide net of its
# path: route-18's worst path (u_back.job_cycle[3] to u_back.remod_integrator[80], the remodulator
# feedback) spent about 400 ps in eight BUFx2 tree buffers. once the trees stand and are legalized,
# the loads with the least slack are lifted out of each tree onto the net's own driver, which
# repair then sizes for them, and a tree buffer left without loads is taken out.
#
# needs split_pins and pin_point from flow/place.tcl

# TREE_UPPER names another master for the upper levels (BUFx2_ASAP7_75t_L gives route-18's trees)
set fanout_tree_masters [list [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
  [[ord::get_db] findMaster [expr {[info exists ::env(TREE_UPPER)] ? $::env(TREE_UPPER) : "BUFx4_ASAP7_75t_L"}]]]

proc buffer_loads {block net loads level} {
  set dbu [$block getDbUnitsPerMicron]
  set master [lindex $::fanout_tree_masters [expr {$level ? 1 : 0}]]
  set inputs {}
  set index 0
  set span [expr {$level ? 1e9 : 20 * $dbu}]
  foreach group [split_pins $loads 12 $span] {
    set name "[$net getName]_tree${level}_$index"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master fanout_$name]
    set part [odb::dbNet_create $block fanout_${name}_net]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [pin_point $pin] x y
      incr sum_x $x
      incr sum_y $y
      $pin disconnect
      $pin connect $part
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $part
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $net
        lappend inputs $iterm
      }
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  if {[llength $inputs] > 12} {
    return [expr {$index + [buffer_loads $block $net $inputs [expr {$level + 1}]]}]
  }
  return $index
}

# every data net over 24 loads gets its tree; returns the root nets
proc build_fanout_trees {block} {
  set roots {}
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 24} {
      continue
    }
    if {[llength [lmap iterm $loads {expr {[[$iterm getMTerm] getName] in {CLK clk} ? $iterm : [continue]}}]]} {
      continue
    }
    incr buffers [buffer_loads $block $net $loads 0]
    lappend roots $net
  }
  puts "buffer trees: $buffers buffers on [llength $roots] nets"
  return $roots
}

proc is_tree_buffer {inst} {
  return [string match fanout_* [$inst getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the loads below a root net's tree buffers, each as {iterm depth}
proc tree_leaves {net depth} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend leaves {*}[tree_leaves [[output_iterm $inst] getNet] [expr {$depth + 1}]]
    } elseif {$depth > 0} {
      lappend leaves [list $iterm $depth]
    }
  }
  return $leaves
}

proc iterm_slack {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return Inf
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return Inf
  }
  return $slack
}

# takes out tree buffers whose output net has no load left, from the leaves up
proc prune_tree_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_tree_buffer $inst]} {
        continue
      }
      set out [[output_iterm $inst] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# lifts, on each root net, the loads whose setup slack at the slow corner is within WINDOW ps of the
# net's worst load onto the root, at most COUNT of them, worst first
proc lift_critical_loads {block roots window count} {
  set lifted 0
  set nets 0
  foreach net $roots {
    set leaves {}
    # an unconstrained load (no slack) stays where it is
    foreach leaf [tree_leaves $net 0] {
      set slack [iterm_slack [lindex $leaf 0]]
      if {$slack ne "Inf"} {
        lappend leaves [list {*}$leaf $slack]
      }
    }
    if {![llength $leaves]} {
      continue
    }
    set leaves [lsort -real -index 2 $leaves]
    set worst [lindex $leaves 0 2]
    set moved 0
    foreach leaf $leaves {
      lassign $leaf iterm depth slack
      if {$moved >= $count || $slack > $worst + $window} {
        break
      }
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    incr lifted $moved
    incr nets
  }
  set pruned [prune_tree_buffers $block]
  puts "critical loads lifted onto their roots: $lifted on $nets nets, tree buffers taken out: $pruned"
}

# the tree buffers and their area, and the tree buffers on the worst clk path of func at SS with their
# delay, read off the path report (each output pin's line carries its cell's delay)
proc report_fanout_trees {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_tree_buffer $inst]} {
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  with_output_to_variable text {
    report_checks -corner slow -path_delay max -path_group clk -group_path_count 1 -fields {fanout} -digits 1
  }
  set tree_cells 0
  set tree_delay 0.0
  set endpoint ""
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*\d+\s+([-\d.]+)\s+[-\d.]+ [\^v] fanout_\S+/Y } $line -> delay]} {
      incr tree_cells
      set tree_delay [expr {$tree_delay + $delay}]
    }
    regexp {^Endpoint: (\S+)} $line -> endpoint
    regexp {^\s*([-\d.]+)\s+slack} $line -> slack
  }
  if {$endpoint eq "" || $slack eq ""} {
    error "report_fanout_trees: no path in the report"
  }
  puts [format "fanout trees %s: %d buffers, %.1f um2; worst path to %s, slack %s ps, %d tree buffers, %.1f ps in them" \
    $label $count $area $endpoint $slack $tree_cells $tree_delay]
}
