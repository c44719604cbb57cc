# tie nets and macro input slews on the final database at SS
# reports each tie net's fanout and the worst slew at its pins, and the switching macro inputs (those
# on no tie net) with the worst slews against the 227 ps to which the macros' views are characterized;
# fails when a tie net holds over 12 pins or a pin of one reads over the design's 320 ps, or when a
# switching macro input reads over 227 ps
source flow/scripts/check_session.tcl
# ESTIMATE=1 takes the placement estimate, for a database without extraction
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
  source $::env(TECH_DIR)/layers.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
} else {
  if {![file exists $::env(SPEF)]} {
    error "$::env(SPEF) does not exist"
  }
  read_spef -corner slow $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
}
set block [ord::get_db_block]
set max_tie_pins 12
set max_slew 320.0
set macro_range 227.0
set failed 0

proc pin_slew {iterm} {
  set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
  if {$slew eq ""} {
    error "no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $slew
}

# tie nets
set tie_nets {}
set ties 0
set largest 0
set largest_name ""
set worst 0.0
set worst_pin ""
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    continue
  }
  incr ties
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lappend tie_nets $net
    set loads [lsearch -all -inline -not -exact [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : ""}}] ""]
    set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$fanout > $largest} {
      set largest $fanout
      set largest_name [$inst getName]
    }
    foreach load $loads {
      set slew [pin_slew $load]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
puts [format "tie cells: %d; largest fanout %d pins (%s); worst slew on a tie net %.1f ps at %s" $ties $largest \
  $largest_name $worst $worst_pin]
if {$ties == 0} {
  puts "miss: no tie cell found"
  set failed 1
}
if {$largest > $max_tie_pins} {
  puts "miss: a tie net holds $largest pins, over $max_tie_pins"
  set failed 1
}
if {$worst > $max_slew} {
  puts [format "miss: a tie net's slew of %.1f ps is over %.0f ps" $worst $max_slew]
  set failed 1
}

# switching macro inputs
set slews {}
set constant 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[lsearch -exact $tie_nets [$iterm getNet]] >= 0} {
      incr constant
      continue
    }
    lappend slews [list [pin_slew $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "macro inputs: %d switching, %d on tie nets; the worst switching slews at SS against %.0f ps:" \
  [llength $slews] $constant $macro_range]
foreach entry [lrange $slews 0 9] {
  puts [format "  %6.1f ps  %s" {*}$entry]
}
if {![llength $slews]} {
  puts "miss: no switching macro input found"
  set failed 1
} elseif {[lindex $slews 0 0] > $macro_range} {
  set over [llength [lmap entry $slews {expr {[lindex $entry 0] > $macro_range ? 1 : [continue]}}]]
  puts [format "miss: %d switching macro inputs over %.0f ps" $over $macro_range]
  set failed 1
}
puts [expr {$failed ? "tie nets and macro input slews: FAIL" : "tie nets and macro input slews: pass"}]
exit $failed
