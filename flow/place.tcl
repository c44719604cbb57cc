set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
read_sdc $::env(SDC)
source $::env(TECH_DIR)/dont_use.tcl
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl

# scan_en stays free here, so that its tree of about 10,000 SE pins is buffered and the shift paths
# are repaired, because held at 0 it stays one unbuffered net whose slew reaches the SRAM enables
unset_case_analysis [get_ports scan_en]

# synthesis buffers out, port buffers in
remove_buffers
buffer_ports

global_placement -skip_initial_place -routability_driven -density 0.6

# port buffers beside their pins
# the placer put the buffer of apb_prdata[21] 110 um from its pin, and with the design's maximum
# transition in the constraints the port then read 381 ps of slew at SS, which repair_design left;
# a port buffer over 20 um from its pin moves to the pin, and repair then buffers the net behind it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $px) + abs($y - $py) > 20 * $dbu} {
      $inst setLocation $px $py
      incr moved
    }
  }
}
puts "port buffers moved to their pins: $moved"

# tie cells beside their pins
# synthesis leaves one tie cell for each constant, and on route-11 the tie-low net reached 201 pins
# of two state macros with 414.5 ps of slew at SS; each tie net is now cut in halves along its longer
# side until a part holds at most 12 pins within 10 um, and each part gets its own tie cell at its
# centre, so that no tie net spans macros
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_pins {pins max_pins max_span} {
  set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_point $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $max_pins && $width + $height <= $max_span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_point $a] $axis] - [lindex [pin_point $b] $axis]}
  }} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $max_pins $max_span] \
    [split_pins [lrange $sorted $half end] $max_pins $max_span]]
}
set tie_cells 0
foreach tie [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$tie getMaster] getName]]} {
    continue
  }
  set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set index 0
  foreach group [split_pins $pins 12 [expr {10 * $dbu}]] {
    set name "[$tie getName]_$index"
    set cell [odb::dbInst_create $block [$tie getMaster] $name]
    set part [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [pin_point $pin] x y
      incr sum_x $x
      incr sum_y $y
      $pin disconnect
      $pin connect $part
    }
    [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $part
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
    incr index
    incr tie_cells
  }
  puts "[$tie getName] ([[$tie getMaster] getName]): [llength $pins] pins on $index tie cells"
  if {[llength [$net getBTerms]]} {
    puts "[$tie getName] stays on its ports [lmap bterm [$net getBTerms] {$bterm getName}]"
  } else {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "tie cells: $tie_cells"
global_connect

source flow/spares.tcl
global_connect

# fanout trees on wide data nets, by location, then the critical loads lifted onto each root
source flow/fanout_trees.tcl
set tree_roots [build_fanout_trees $block]
global_connect
detailed_placement
estimate_parasitics -placement
report_fanout_trees "by location"
# the four least-slack loads within 50 ps of each net's worst; on release 1.4's scan database this
# took the worst path after repair_design from 8 tree buffers (578.5 ps) to 1 (67.4 ps) and WNS from
# -187.3 to -34.4 ps (runs/route.rst, placement study). LIFT_COUNT=0 leaves the trees by location
set lift_count [expr {[info exists ::env(LIFT_COUNT)] ? $::env(LIFT_COUNT) : 4}]
if {$lift_count > 0} {
  lift_critical_loads $block $tree_roots 50 $lift_count
  detailed_placement
  estimate_parasitics -placement
  report_fanout_trees "with critical loads lifted"
}

# spares held where legalization put them
# FIRM keeps every later legalization off them, and dont_touch keeps repair from sizing or removing
# the gates; the flops stay free of dont_touch, which stops the tree builder (ODB-0370)
foreach cell $spare_cells {
  $cell setPlacementStatus FIRM
  if {![[$cell getMaster] isSequential]} {
    $cell setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
report_fanout_trees "after repair_design"
report_tns
report_wns

# margin for the slack that the later stages lose
estimate_parasitics -placement
source $::env(MARGINS)
repair_timing -setup -setup_margin $setup_margin(place)
detailed_placement
check_placement
global_connect

# slow corner
estimate_parasitics -placement
report_fanout_trees "after repair_timing"
report_tns
report_wns
report_checks -corner slow -path_delay max -format end -group_path_count 10
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD_DIR)/5_place.odb
