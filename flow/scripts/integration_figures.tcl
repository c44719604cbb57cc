# figures of the integration notes (doc/integration.rst), measured on one final database: the die and
# core, the abstract's obstructions, the signal pins by interface, the supply straps, the clock trunk
# with its arrival at SS, and the scan chains; the sign-off figures that the notes quote (mean clock
# arrivals, port skew, slack, drop and power) are read from the command's own report by
# flow/scripts/integration_report.py
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# die and core
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die: %.3f x %.3f um (%.0f um2), origin at (%.3f, %.3f)" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] [um [$die xMin]] [um [$die yMin]]]
puts [format "core inset: west %.3f, south %.3f, east %.3f, north %.3f um" [um [expr {[$core xMin] - [$die xMin]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]

# abstract: the obstructions of the written LEF, per layer, as the extent that they cover
if {![file exists $::env(LEF)]} {
  error "$::env(LEF) does not exist"
}
set file [open $::env(LEF)]
set text [read $file]
close $file
set obs [string range $text [string first "OBS" $text] end]
set layer ""
set extent [dict create]
foreach line [split $obs \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && $layer ne ""} {
    if {[dict exists $extent $layer]} {
      lassign [dict get $extent $layer] a b c d
      dict set extent $layer [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
    } else {
      dict set extent $layer [list $x0 $y0 $x1 $y1]
    }
  }
  if {[regexp {^\s*END\s*$} $line]} {
    break
  }
}
if {![dict size $extent]} {
  error "no obstruction in $::env(LEF)"
}
dict for {layer box} $extent {
  puts [format "abstract obstruction %s: (%.3f, %.3f) to (%.3f, %.3f) um" $layer {*}$box]
}

# signal pins: edge, layer and shape of each, and each interface's span along its edge
set groups {
  "core clock" {clk}
  "core reset" {rst_n}
  "test" {scan_mode scan_en scan_in* scan_out*}
  "APB clock and reset" {presetn pclk}
  "APB" {apb_* irq}
  "frame strobes" {fs_in* fs_out*}
  "stream input" {s_*}
  "stream output" {m_*}
}
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
        [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
      set along [expr {$edge in {south north} ? [um $x] : [um $y]}]
      dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] $along \
        [format "%.0fx%.0f nm" [expr {1000 * [um [$box getDX]]}] [expr {1000 * [um [$box getDY]]}]]]
    }
  }
}
set shapes [dict create]
dict for {name pin} $pins {
  dict lappend shapes "[lindex $pin 0] [lindex $pin 1] [lindex $pin 3]" $name
}
dict for {key names} $shapes {
  puts [format "pins on %s: %d" $key [llength $names]]
}
set grouped {}
foreach {label patterns} $groups {
  set members {}
  dict for {name pin} $pins {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $grouped} {
        lappend members $name
        lappend grouped $name
      }
    }
  }
  if {![llength $members]} {
    error "no pin of $label"
  }
  set edges [lsort -unique [lmap name $members {lindex [dict get $pins $name] 0}]]
  set layers [lsort -unique [lmap name $members {lindex [dict get $pins $name] 1}]]
  set along [lmap name $members {lindex [dict get $pins $name] 2}]
  puts [format "%s: %d pins, %s, %s, %.2f to %.2f um" $label [llength $members] [join $edges /] [join $layers /] \
    [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]]
}
dict for {name pin} $pins {
  if {$name ni $grouped} {
    error "pin $name is in no interface"
  }
}

# supply straps on the top layer
foreach name {VDD VSS} {
  set xs {}
  set widths {}
  set ys {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend widths [format %.3f [um [$box getDX]]]
        lappend ys [um [$box yMin]] [um [$box yMax]]
      }
    }
  }
  set xs [lsort -real -unique $xs]
  if {![llength $xs]} {
    error "no M9 strap of $name"
  }
  set pitches [lsort -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {format %.3f [expr {$b - $a}]}]]
  puts [format "%s: %d upright M9 straps, width %s um, pitch %s um, from y %.3f to %.3f um, first centred at x %.3f um, first from x %.3f um" \
    $name [llength $xs] [join [lsort -unique $widths] /] [join $pitches /] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$ys] [lindex $xs 0] [expr {[lindex $xs 0] - [lindex $widths 0] / 2.0}]]
}

# clock trunk: root buffer to trunk end, their distance, and the clock's arrival at the trunk end's
# output at SS on the final extraction
set root [$block findInst clk_root]
set end [$block findInst clk_core]
if {$root eq "NULL" || $end eq "NULL"} {
  error "no clk_root or clk_core"
}
lassign [$root getLocation] x0 y0
lassign [$end getLocation] x1 y1
set net [[$root findITerm Y] getNet]
if {[$net getWire] eq "NULL"} {
  error "the trunk net [$net getName] has no routed wire"
}
puts [format "trunk: clk_root at (%.1f, %.1f), clk_core at (%.1f, %.1f) um, %.1f um apart along the axes (net %s, routed)" \
  [um $x0] [um $y0] [um $x1] [um $y1] [expr {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}] [$net getName]]
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![file exists $::env(SPEF)]} {
  error "$::env(SPEF) does not exist"
}
read_spef -corner slow $::env(SPEF)
source flow/scripts/clock_branches.tcl
sta::worst_slack_cmd max
puts [format "trunk end clk_core/Y: clock arrival %.1f ps at SS" [gate_arrival [$end findITerm Y]]]

# scan chains, walked from each scan-in port to the next SI pin or scan-out port, through buffers
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set found [next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set lengths {}
set flops 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set stage [next_stage [[$block findBTerm "scan_in\[$index\]"] getNet] 0]
  set count 0
  while {$stage ne "" && [string match scan_out* $stage] == 0 && $count < 100000} {
    incr count
    set stage [next_stage [[$stage findITerm QN] getNet] 0]
  }
  if {$stage ne "scan_out\[$index\]"} {
    error "chain $index does not end at scan_out\[$index\] (ends at '$stage')"
  }
  lappend lengths $count
  incr flops $count
}
set mean [expr {double($flops) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d chains, %d flops, lengths %s, longest %d (%.1f%% over the mean of %.1f)" [llength $lengths] \
  $flops [join $lengths " "] $longest [expr {100.0 * ($longest / $mean - 1)}] $mean]
