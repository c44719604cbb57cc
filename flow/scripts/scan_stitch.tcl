# scan chain procedures of the scan stage, which stitches a first order from a quick placement, and
# of the tree stage, which stitches the chains again along the clock tree that it has built
source flow/scripts/netlist_walk.tcl

# clock root (clk or pclk) of each scan flop
proc scan_domains {flops} {
  set domain [dict create]
  foreach flop $flops {
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ni {clk pclk}} {
      error "[$flop getName] is clocked from '$root', not from clk or pclk"
    }
    dict set domain $flop $root
  }
  return $domain
}

# flops that take data from the other clock, which includes every synchronizer's first stage, each
# with the flop that it feeds
proc first_stages {flops domain} {
  set first_stage [dict create]
  foreach flop $flops {
    set upstream [source_flop [[$flop findITerm D] getNet]]
    if {$upstream ne "" && [dict exists $domain $upstream] &&
        [dict get $domain $upstream] ne [dict get $domain $flop]} {
      dict set first_stage $flop ""
    }
  }
  foreach flop $flops {
    set upstream [source_flop [[$flop findITerm D] getNet]]
    if {$upstream ne "" && [dict exists $first_stage $upstream]} {
      dict set first_stage $upstream $flop
    }
  }
  return $first_stage
}

# a synchronizer's first stage goes straight ahead of its second stage, so its output drives
# nothing outside the synchronizer, and no chain ends on one
proc settle_synchronizers {chain first_stage} {
  set order {}
  foreach flop $chain {
    if {![dict exists $first_stage $flop]} {
      lappend order $flop
    }
  }
  foreach flop $chain {
    if {[dict exists $first_stage $flop]} {
      set second [dict get $first_stage $flop]
      set at [lsearch -exact $order $second]
      if {$at < 0} {
        set order [linsert $order 0 $flop]
      } else {
        set order [linsert $order $at $flop]
      }
    }
  }
  return $order
}

# scan flops in the order of the clock tree below a net: a depth-first walk through the tree's
# buffers, inverters and clock gates, which takes the flops of one leaf net together and visits the
# loads of each net, flops and sub-trees alike, nearest first from where the walk stands
proc tree_walk {net x_name y_name} {
  upvar $x_name x $y_name y
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    lassign [$inst getLocation] ix iy
    if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A" || [string match ICG* $master] && $pin eq "CLK"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend items [list tree [$output getNet] $ix $iy]
        }
      }
    } elseif {[string match SDFH* $master] && $pin eq "CLK" && ![string match spare_* [$inst getName]]} {
      lappend items [list flop $inst $ix $iy]
    }
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object ix iy
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set x $ix
      set y $iy
    } else {
      lappend order {*}[tree_walk $object x y]
    }
  }
  return $order
}

# cuts an ordered list into count chains of equal length, moving a cut that would part a
# synchronizer's first stage from its second stage one flop on
proc cut_chains {order count first_stage} {
  set total [llength $order]
  set chains {}
  set start 0
  for {set index 1} {$index <= $count} {incr index} {
    set end [expr {$index == $count ? $total : $index * $total / $count}]
    while {$end < $total && [dict exists $first_stage [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# stitches placed and buffered chains again in a new order: every SI pin and each scan-out port's
# driver leave their nets, buffers left without a load go, and each chain runs from the net that
# its scan-in port (through its port buffer) drives to the driver of its scan-out port
proc restitch {chains} {
  set block [ord::get_db_block]
  set heads {}
  set tails {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend heads $net
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $out]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
        [llength [$out getITerms]] == 1} {
      lappend tails [[$driver getInst] findITerm A]
    } else {
      lappend tails [$block findBTerm "scan_out\[$index\]"]
    }
  }
  set loose {}
  foreach chain $chains {
    foreach flop $chain {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend loose [$si getNet]
        $si disconnect
      }
    }
  }
  foreach tail $tails {
    if {[$tail getNet] ne "NULL"} {
      lappend loose [$tail getNet]
      $tail disconnect
    }
  }
  set removed 0
  while {[llength $loose]} {
    set net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[lsearch -exact $heads $net] >= 0 || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] ||
        [llength [$net getITerms]] > 1} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$upstream ne "NULL"} {
        lappend loose $upstream
      }
    } else {
      odb::dbNet_destroy $net
    }
  }
  foreach chain $chains head $heads tail $tails {
    set net $head
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set name "[$flop getName].scan_out"
        set new [$block findNet $name]
        if {$new eq "NULL"} {
          set new [odb::dbNet_create $block $name]
        }
        $output connect $new
      }
      set net [$output getNet]
    }
    $tail connect $net
  }
  puts "restitched [llength $chains] chains, removed $removed scan buffers without a load"
}
