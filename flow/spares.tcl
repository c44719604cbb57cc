# spare cells for metal-only fixes, sourced by place.tcl after global placement, where the cells'
# locations give the logic's density; split_pins and pin_point come from place.tcl
source flow/scripts/netlist_walk.tcl

# one kit in each cluster
# the library has no 2:1 multiplexer, so the kit's mux is the AO22 with one of its inverters on the
# select; every cell is LVT, the flavour of the logic's flops
set spare_kit {
  flop_0 SDFHx1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
  nand_0 NAND2xp5_ASAP7_75t_L
  nand_1 NAND2xp5_ASAP7_75t_L
  nor_0 NOR2xp33_ASAP7_75t_L
  nor_1 NOR2xp33_ASAP7_75t_L
  ao_0 AO21x1_ASAP7_75t_L
  oa_0 OA21x2_ASAP7_75t_L
  mux_0 AO22x1_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
  delay_0 HB1xp67_ASAP7_75t_L
}
set spare_tie [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

# cluster sites
# the placed cells are cut in halves along the longer side, as the tie nets are, until a part holds
# at most 1,300 cells, so that each cluster serves the same amount of logic; each part gets one
# cluster at its most central cell. a register then left over 27 um from every cluster (under the
# 30 um reach that a late fix allows, less legalization) gets a cluster of its own, placed on the
# register that brings the most such registers within reach
proc split_cells {cells max_cells} {
  if {[llength $cells] <= $max_cells} {
    return [list $cells]
  }
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $cells]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cells [lrange $sorted 0 [expr {$half - 1}]] $max_cells] \
    [split_cells [lrange $sorted $half end] $max_cells]]
}
proc within {inst x y distance} {
  lassign [$inst getLocation] ix iy
  return [expr {hypot($ix - $x, $iy - $y) <= $distance}]
}

set logic {}
set registers {}
set pclk_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lappend logic $inst
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
    if {[clock_root [[$inst findITerm CLK] getNet]] eq "pclk"} {
      lappend pclk_registers $inst
    }
  }
}

set sites {}
foreach part [split_cells $logic 1300] {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $part {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $part]}]
  set mean_y [expr {$sum_y / [llength $part]}]
  set nearest Inf
  foreach inst $part {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set site [list $x $y]
    }
  }
  lappend sites $site
}
set cover [expr {27 * $dbu}]
set far {}
foreach register $registers {
  set reached 0
  foreach site $sites {
    if {[within $register {*}$site $cover]} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    lappend far $register
  }
}
set extra 0
while {[llength $far]} {
  set best {}
  foreach candidate $far {
    set near [lmap register $far {expr {[within $register {*}[$candidate getLocation] $cover] ? $register : [continue]}}]
    if {[llength $near] > [llength $best]} {
      set best $near
      set site [$candidate getLocation]
    }
  }
  lappend sites $site
  set far [lmap register $far {expr {[lsearch -exact $best $register] < 0 ? $register : [continue]}}]
  incr extra
}

# kits
# the second flop of a cluster with at least 20 pclk registers within 15 um hangs on pclk, the
# others on clk; route-17 hung it on pclk wherever one pclk register lay within 30 um, and the
# sparse pclk leaves that then reached those flops read 60.8 ps of clock slew at TT. each flop is a
# sink of its clock's tree, because a flop with a tied clock is unclocked for the timer, and the eco
# keeps its clock pin or moves it to a leaf net of the other tree
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_cells {}
set spare_ties 0
set cluster 0
foreach site $sites {
  lassign $site centre_x centre_y
  set near [llength [lmap register $pclk_registers {
    expr {[within $register $centre_x $centre_y [expr {15 * $dbu}]] ? $register : [continue]}
  }]]
  set flop_1_clock [expr {$near >= 20 ? $pclk_net : $clk_net}]

  # two rows of cells about the centre, which legalization then puts on free sites
  set offset(0) 0
  set offset(1) 0
  set index 0
  set inputs {}
  foreach {role master_name} $spare_kit {
    set master [[ord::get_db] findMaster $master_name]
    set cell [odb::dbInst_create $block $master spare_${cluster}_$role]
    set row [expr {$index % 2}]
    $cell setLocation [expr {round($centre_x + $offset($row))}] [expr {round($centre_y + $row * $row_height)}]
    $cell setPlacementStatus PLACED
    incr offset($row) [$master getWidth]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [expr {$role eq "flop_1" ? $flop_1_clock : $clk_net}]
      } else {
        lappend inputs $iterm
      }
    }
    lappend spare_cells $cell
    incr index
  }

  # inputs tied low, at most 12 pins within 10 um on a tie cell
  set tie_index 0
  foreach group [split_pins $inputs 12 [expr {10 * $dbu}]] {
    set name spare_${cluster}_tie_$tie_index
    set tie [odb::dbInst_create $block $spare_tie $name]
    set net [odb::dbNet_create $block ${name}_net]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    foreach pin $group {
      $pin connect $net
    }
    $tie setLocation [expr {round($centre_x + $offset(0))}] [expr {round($centre_y + $tie_index * $row_height)}]
    $tie setPlacementStatus PLACED
    lappend spare_cells $tie
    incr tie_index
    incr spare_ties
  }
  incr cluster
}
puts "spare cells: $cluster clusters ($extra for reach), [expr {[llength $spare_cells] - $spare_ties}] cells and\
  $spare_ties tie cells in [llength $logic] placed cells"
