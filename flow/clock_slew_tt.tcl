# clock slew at TT at the tree stage
# sign-off judges clock slew at TT against 60 ps at the register and macro clock pins, and route-11
# read 59.5 ps there, on a leaf of the register tree; this session loads the typical views of the cells and macros that sign-off reads for
# that check, estimates the tree's wires as the tree stage does, and gives each tree net whose sinks
# read over 55 ps (3 ps inside the limit, and 2 ps for the routed wires that the estimate does not
# see) a larger driver or a buffer beside the slow sinks, for up to four rounds, and reports what
# stays over 57 ps
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
set aim 55.0
set limit 57.0

# the typical views: the slow corner's list of the technology setup with SS read as TT
set file [open $::env(TECH_DIR)/corners.tcl]
set text [read $file]
close $file
if {![regexp {foreach file \{([^\}]*)\} \{ read_liberty -corner slow} $text -> slow_libs]} {
  error "no slow corner's Liberty list in $::env(TECH_DIR)/corners.tcl"
}
define_corners typical
foreach lib $slow_libs {
  regsub {_SS_} $lib {_TT_} typical
  if {![file exists $typical]} {
    error "no typical view $typical"
  }
  read_liberty -corner typical $typical
}
read_db $::env(BUILD_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/wire_rc.tcl
set block [ord::get_db_block]

# sinks (register and macro clock pins) of each clock net, which sign-off judges, with their slews;
# the tree's inner nets are left out, because the estimate reads their long trunk and feeder wires,
# which are routed wide on m6 and m7, far slower than they come out
proc tree_slews {} {
  estimate_parasitics -placement
  set slews {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend sinks [list [get_property [get_pins $name] slew_max] $iterm $name]
      }
    }
    if {$driver ne "" && [llength $sinks]} {
      set sinks [lsort -real -decreasing -index 0 $sinks]
      lappend slews [list [lindex $sinks 0 0] $driver [lindex $sinks 0 2] $net $sinks]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}

# a net over the aim gets the next larger buffer of the clock-tree list as its driver; one whose driver
# is the largest already gets a buffer of the list beside its register pins over the aim, which then
# drives them, as the eco did for route-7's pclk reset synchronizers 73 to 77 um from their leaf
# buffer; macro clock pins only take a larger tap buffer, because their lead is set by the tap
source $::env(TECH_DIR)/cells.tcl
set slew_buffer [lindex $::clock_buffers 3]
set added 0

# register pins cut in halves along the longer side until a part spans at most max_span
proc split_sinks {iterms max_span} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || $width + $height <= $max_span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
    [split_sinks [lrange $sorted $half end] $max_span]]
}
for {set round 0} {$round < 4} {incr round} {
  set slews [tree_slews]
  lassign [lindex $slews 0] worst driver pin
  puts [format "round %d: worst clock slew at TT %.1f ps at %s, driven by %s (%s)" $round $worst $pin \
    [$driver getName] [[$driver getMaster] getName]]
  set changed 0
  foreach entry $slews {
    lassign $entry slew driver pin net sinks
    if {$slew <= $aim} {
      break
    }
    set master [[$driver getMaster] getName]
    set at [lsearch -exact $::clock_buffers $master]
    if {$at >= 0 && $at < [llength $::clock_buffers] - 1} {
      set larger [lindex $::clock_buffers [expr {$at + 1}]]
      $driver swapMaster [[ord::get_db] findMaster $larger]
      puts [format "  %s %s to %s, %.1f ps at %s" [$driver getName] $master $larger $slew $pin]
      incr changed
      continue
    }
    set far {}
    foreach sink $sinks {
      if {[lindex $sink 0] > $aim && ![[[[lindex $sink 1] getInst] getMaster] isBlock]} {
        lappend far [lindex $sink 1]
      }
    }
    if {![llength $far]} {
      puts [format "  %s (%s) %.1f ps at %s: no larger buffer of the list" [$driver getName] $master $slew $pin]
      continue
    }
    foreach group [split_sinks $far [expr {30 * [$block getDbUnitsPerMicron]}]] {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name clk_slew_$added
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slew_buffer] $name]
      $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      puts [format "  %s on %s drives %d registers, %.1f ps at %s" $name [$net getName] [llength $group] $slew $pin]
      incr added
    }
    incr changed
  }
  detailed_placement
  if {!$changed} {
    break
  }
}
set slews [tree_slews]
set worst [lindex $slews 0 0]
puts [format "clock slew at TT on the tree stage's estimate: %.1f ps at %s (aim %.1f ps, limit %.1f ps)" $worst \
  [lindex $slews 0 2] $aim $limit]
foreach entry [lrange $slews 0 4] {
  puts [format "  %6.1f ps  %s" [lindex $entry 0] [lindex $entry 2]]
}
if {$worst > $limit} {
  puts "clock slew at TT over $limit ps on the estimate: the routed value is judged by sign-off"
}
check_placement
write_db $::env(BUILD_DIR)/6_cts.odb
