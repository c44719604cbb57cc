# longest run of buffers and inverters in series on the worst setup paths of func at the slow corner
# STAGE, ODB and SPEF as in flow/scripts/stage_session.tcl, PATHS paths (1,000) to distinct endpoints.
# a run over MAX_RUN cells (6) fails unless its wire, from the driver ahead of it to the last cell's
# load, is long enough to need them at repair_design's repeater spacing
# VERBOSE prints each path's longest run
source [file join [file dirname [info script]] stage_session.tcl]
source $::env(TECH_DIR)/dont_use.tcl
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 1000}]
set max_run [expr {[info exists ::env(MAX_RUN)] ? $::env(MAX_RUN) : 6}]
set spacing [expr {[rsz::find_max_wire_length] * 1e6}]
puts [format "repeater spacing of repair_design: %.1f um" $spacing]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# the instance name of a pin on a buffer or inverter, or nothing
proc repeater {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]} {
    return ""
  }
  return [$inst getName]
}

set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -corner slow]
set ends [lrange [lsort -real -command {apply {{a b} {
  expr {[$a slack] < [$b slack] ? -1 : ([$a slack] > [$b slack] ? 1 : 0)}}}} $ends] 0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
  puts "warning: [llength $ends] paths found, fewer than $path_count"
}
if {![llength $ends]} {
  error "no setup path found"
}

set histogram [dict create]
set worst_run 0
set failed {}
foreach end $ends {
  # data part only, after the launching clock pin of a flop, a clock gate or a macro
  # the path lists its pins from the endpoint back
  set pins [lreverse [[$end path] pins]]
  set first 0
  for {set k 0} {$k < [llength $pins]} {incr k} {
    set iterm [sta::sta_to_db_pin [lindex $pins $k]]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] in {CLK clk}} {
      set first [expr {$k + 1}]
    }
  }
  set pins [lrange $pins $first end]
  set points [lmap pin $pins {pin_point $pin}]
  set repeaters [lmap pin $pins {repeater $pin}]
  # each stretch of pins on repeaters; its length counts from the pin ahead of it (the driver's
  # output) to the pin after it (the last cell's load)
  set best {}
  set best_length 0
  set n [llength $pins]
  set i 0
  while {$i < $n} {
    if {[lindex $repeaters $i] eq ""} {
      incr i
      continue
    }
    set j $i
    while {$j + 1 < $n && [lindex $repeaters [expr {$j + 1}]] ne ""} {
      incr j
    }
    set cells {}
    for {set k $i} {$k <= $j} {incr k} {
      set name [lindex $repeaters $k]
      if {$name ni $cells} {
        lappend cells $name
      }
    }
    set length 0
    for {set k [expr {max(0, $i - 1)}]} {$k < min($n - 1, $j + 1)} {incr k} {
      lassign [lindex $points $k] x0 y0
      lassign [lindex $points [expr {$k + 1}]] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {[llength $cells] > [llength $best]} {
      set best $cells
      set best_length [expr {$length / double($dbu)}]
    }
    set i [expr {$j + 1}]
  }
  set count [llength $best]
  dict incr histogram $count
  set worst_run [expr {max($worst_run, $count)}]
  set endpoint [get_full_name [lindex $pins end]]
  if {[info exists ::env(VERBOSE)] && $count} {
    puts [format "%3d cells %7.1f um  slack %7.1f ps  %s: %s" $count $best_length \
      [expr {[$end slack] * 1e12}] $endpoint [join $best " "]]
  }
  if {$count > $max_run && $best_length < ($count - 1) * $spacing} {
    lappend failed [format "%d cells over %.1f um to %s (slack %.1f ps): %s .. %s" $count $best_length $endpoint \
      [expr {[$end slack] * 1e12}] [lindex $best 0] [lindex $best end]]
  }
}

puts [format "%s: %d worst setup paths of func at the slow corner, slack %.1f to %.1f ps" $stage [llength $ends] \
  [expr {[[lindex $ends 0] slack] * 1e12}] [expr {[[lindex $ends end] slack] * 1e12}]]
puts "cells in the longest run of buffers and inverters per path: [join [lmap n [lsort -integer [dict keys $histogram]] {format "%d: %d" $n [dict get $histogram $n]}] {, }]"
puts "longest run: $worst_run cells"
foreach line [lrange $failed 0 19] {
  puts "over $max_run: $line"
}
if {[llength $failed]} {
  puts "buffer runs: FAIL ([llength $failed] paths with a run over $max_run cells on a wire too short to need it)"
  exit 1
}
puts "buffer runs: pass"
