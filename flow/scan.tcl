set_thread_count 4
read_db $::env(BUILD_DIR)/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# scan_replace fails on this kit and swapMaster wants equal pins, so each DFFHQN is rebuilt as the SDFH
# of the same drive and flavour under its own name
# the async-clear DFFASRHQN flops of the reset synchronizers have no scan twin and stay
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $type -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      error "no scan flop for $name ($type)"
    }
    set flop [odb::dbInst_create $block $master "$name.scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $flop rename $name
    lappend scan_flops $flop
  } elseif {[string match DFF* $type] && ![string match DFFASRHQN* $type]} {
    error "$name is a $type, which has no scan flop"
  }
}
puts "scan flops: [llength $scan_flops]"
global_connect

# placement for the chain order
global_placement -density 0.6
detailed_placement

# clock domain of each flop, and the synchronizers' first stages
source flow/scripts/scan_stitch.tcl
set domain [scan_domains $scan_flops]
set first_stage [first_stages $scan_flops $domain]
puts "synchronizer first stages: [dict size $first_stage]"

# order by location
# each chain covers a strip of equal flop count, going north in the west half of the strip and south in
# the east half, so that both ends lie near the scan pins on the south edge
proc serpentine {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set by_y {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
  return [concat [lsort -command $by_y [lrange $by_x 0 [expr {$half - 1}]]] \
    [lsort -decreasing -command $by_y [lrange $by_x $half end]]]
}
proc strips {flops count} {
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $flops]
  set total [llength $by_x]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result [lrange $by_x [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
  }
  return $result
}

set core_flops {}
set apb_flops {}
dict for {flop root} $domain {
  if {$root eq "clk"} {
    lappend core_flops $flop
  } else {
    lappend apb_flops $flop
  }
}
# fourteen clk chains and two pclk chains keep the longest chain near the mean of all sixteen
set chains [lmap strip [strips $core_flops 14] {settle_synchronizers [serpentine $strip] $first_stage}]
lappend chains {*}[lmap strip [strips $apb_flops 2] {settle_synchronizers [serpentine $strip] $first_stage}]

# stitch
# SDFH has only QN, so every stage inverts and the tester sees alternate bits flipped
proc detach {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      break
    }
    set upstream [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} {
      break
    }
    set net $upstream
  }
}

set index 0
foreach chain $chains {
  set last [lindex $chain end]
  if {[dict exists $first_stage $last]} {
    error "chain $index ends on the synchronizer stage [$last getName]"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName].scan_out"]
    }
    set net [$output getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  detach $scan_out
  $scan_out connect $net
  puts [format "chain %2d: %4d flops on %s" $index [llength $chain] [dict get $domain [lindex $chain 0]]]
  incr index
}

write_db $::env(BUILD_DIR)/4_scan.odb
