set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
suppress_message EST 10
suppress_message EST 11
suppress_message EST 12
suppress_message EST 13

proc input {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file exists $path]} {
    error "$name: $path does not exist"
  }
  return $path
}

set global_odb [input GLOBAL_ODB $::env(BUILD_DIR)/7_1_global.odb]
set routed_odb [input ROUTED_ODB $::env(BUILD_DIR)/7_route.odb]
set spef [input SPEF $::env(BUILD_DIR)/7_route.spef]
set log_dir [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "$::env(BUILD_DIR)/logs"}]
set fit_file [expr {[info exists ::env(RC_FIT)] ? $::env(RC_FIT) : "flow/rc_fit.tcl"}]
set layers {M2 M3 M4 M5 M6 M7}
set minimum_length 20.0

# capacitance of each net and the mean resistance from its driver to its loads, in fF and kohm,
# keyed by the name without escapes
proc spef_nets {path} {
  set file [open $path]
  fconfigure $file -buffersize 4194304
  set cap_unit 1.0
  set res_unit 1.0
  set section ""
  set nets [dict create]
  while {[gets $file line] >= 0} {
    switch -glob -- $line {
      {\*D_NET *} {
        lassign [split $line] - net cap
        if {[info exists names($net)]} {
          set net $names($net)
        }
        set net [string map {\\ ""} $net]
        set cap [expr {$cap * $cap_unit}]
        set driver ""
        set loads {}
        array unset adjacent
        set section conn
      }
      {\*RES*} { set section res }
      {\*CAP*} { set section cap }
      {\*END*} {
        dict set nets $net [list $cap [path_resistance $driver $loads adjacent]]
        set section ""
      }
      {\*NAME_MAP*} { set section map }
      {\*PORTS*} { set section "" }
      {\*C_UNIT *} { set cap_unit [expr {[lindex $line 1] * [dict get {FF 1.0 PF 1e3} [lindex $line 2]]}] }
      {\*R_UNIT *} { set res_unit [expr {[lindex $line 1] * [dict get {OHM 1e-3 KOHM 1.0} [lindex $line 2]]}] }
      {\*I *} - {\*P *} {
        if {$section eq "conn"} {
          lassign [split $line] kind node direction
          if {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
            set driver $node
          } else {
            lappend loads $node
          }
        }
      }
      {\**} {
        if {$section eq "map"} {
          set names([lindex [split $line] 0]) [lindex [split $line] 1]
        }
      }
      default {
        if {$section eq "res"} {
          lassign [split $line] - from to resistance
          set resistance [expr {$resistance * $res_unit}]
          lappend adjacent($from) $to $resistance
          lappend adjacent($to) $from $resistance
        }
      }
    }
  }
  close $file
  return $nets
}

# mean over the loads of the least resistance from the driver, empty when none is reached
proc path_resistance {driver loads adjacent_name} {
  upvar $adjacent_name adjacent
  if {$driver eq ""} {
    return ""
  }
  set distance($driver) 0.0
  set queue [list $driver]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set node [lindex $queue $index]
    if {![info exists adjacent($node)]} {
      continue
    }
    foreach {next resistance} $adjacent($node) {
      set through [expr {$distance($node) + $resistance}]
      if {![info exists distance($next)] || $through < $distance($next)} {
        set distance($next) $through
        lappend queue $next
      }
    }
  }
  set sum 0.0
  set count 0
  foreach load $loads {
    if {[info exists distance($load)]} {
      set sum [expr {$sum + $distance($load)}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# wire capacitance of every net at the slow corner, in fF
proc wire_caps {} {
  set caps [dict create]
  foreach net [get_nets *] {
    dict set caps [string map {\\ ""} [get_full_name $net]] [expr {[$net wire_capacitance slow max] * 1e15}]
  }
  return $caps
}

# routed length of a wire on each layer in dbu, keyed by layer name
proc layer_lengths {decoder wire} {
  $decoder begin $wire
  set lengths [dict create]
  set previous {}
  set layer ""
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $starts} {
      set layer [[$decoder getLayer] getName]
      set previous {}
      if {$opcode == $odb::dbWireDecoder_JUNCTION} {
        set previous [$wire getCoord [$decoder getJunctionValue]]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $point x y
        lassign $previous previous_x previous_y
        dict incr lengths $layer [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous $point
    }
  }
  return $lengths
}

# gaussian elimination with partial pivoting
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {[lindex $matrix $pivot $column] == 0.0} {
      error "the fit is singular at column $column"
    }
    set swap [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $column]
    lset matrix $column $swap
    set swap [lindex $vector $pivot]
    lset vector $pivot [lindex $vector $column]
    lset vector $column $swap
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set index $column} {$index < $size} {incr index} {
        lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result [lrepeat $size 0.0]
  for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
    set sum [lindex $vector $row]
    for {set index [expr {$row + 1}]} {$index < $size} {incr index} {
      set sum [expr {$sum - [lindex $matrix $row $index] * [lindex $result $index]}]
    }
    lset result $row [expr {$sum / [lindex $matrix $row $row]}]
  }
  return $result
}

# one weighted least squares pass on relative error
# with a band, a net's weight falls off as exp(-(error / band)^2) around the previous solution
proc fit_pass {nets lengths targets offsets solution band} {
  set indices [lsearch -all $::layers *]
  foreach i $indices {
    set vector($i) 0.0
    foreach j $indices {
      set matrix($i,$j) 0.0
    }
  }
  foreach net $nets {
    set target [dict get $targets $net]
    set offset [dict get $offsets $net]
    set row [dict get $lengths $net]
    set weight [expr {1.0 / ($target * $target)}]
    if {$band > 0.0} {
      set estimate $offset
      foreach length $row value $solution {
        set estimate [expr {$estimate + $length * $value}]
      }
      set weight [expr {$weight * exp(-pow(($estimate - $target) / $target / $band, 2))}]
    }
    foreach i $indices {
      set weighted [expr {$weight * [lindex $row $i]}]
      set vector($i) [expr {$vector($i) + $weighted * ($target - $offset)}]
      foreach j $indices {
        set matrix($i,$j) [expr {$matrix($i,$j) + $weighted * [lindex $row $j]}]
      }
    }
  }
  set rows [lmap i $indices {lmap j $indices {set matrix($i,$j)}}]
  return [solve $rows [lmap i $indices {set vector($i)}]]
}

# least squares on relative error, then reweighted with each band in turn
proc fit {nets lengths targets offsets bands} {
  set solution [fit_pass $nets $lengths $targets $offsets {} 0.0]
  foreach band $bands {
    for {set pass 0} {$pass < 15} {incr pass} {
      set solution [fit_pass $nets $lengths $targets $offsets $solution $band]
    }
  }
  return $solution
}

proc share_within {nets estimates targets} {
  set within 0
  foreach net $nets {
    set target [dict get $targets $net]
    if {abs([dict get $estimates $net] - $target) <= 0.1 * $target} {
      incr within
    }
  }
  return [expr {100.0 * $within / [llength $nets]}]
}

source $::env(TECH_DIR)/corners.tcl
read_db $global_odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl

# rc in use and the kit's
set tech [ord::get_db_tech]
foreach layer $layers {
  lassign [est::dblayer_wire_rc [$tech findLayer $layer]] resistance capacitance
  set in_use($layer) [list [expr {$resistance * 1e-9}] [expr {$capacitance * 1e9}]]
}
set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance \
        capacitance]} {
    set kit($layer) [list $resistance $capacitance]
  }
}
close $file

# global route length of each net on each layer, in all and from the driver to the loads
# the estimate is linear in the rc of each layer, so 1 kohm/um and 1 fF/um on one layer and nothing
# elsewhere give the lengths that the estimate itself sees there, pin stubs included
file mkdir $log_dir
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
estimate_parasitics -global_routing -spef_file $log_dir/rc_fit_probe.spef
set vias [dict create]
dict for {net figures} [spef_nets $log_dir/rc_fit_probe_slow.spef] {
  dict set vias $net [lindex $figures 1]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    set_layer_rc -via [$layer getName] -resistance 0
  }
}
set lengths [dict create]
set path_lengths [dict create]
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
  estimate_parasitics -global_routing -spef_file $log_dir/rc_fit_probe.spef
  dict for {net figures} [spef_nets $log_dir/rc_fit_probe_slow.spef] {
    lassign $figures length path_length
    dict lappend lengths $net $length
    dict lappend path_lengths $net $path_length
  }
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
file delete $log_dir/rc_fit_probe_slow.spef $log_dir/rc_fit_probe_fast.spef

# steiner length of signal and clock nets in the placement estimate
# the estimate is skipped when the signal capacitance is zero, so clock nets are told apart by
# counting them twice in a second pass
foreach {pass clock} {1 1 2 2} {
  set_wire_rc -signal -resistance 0 -capacitance 1
  set_wire_rc -clock -resistance 0 -capacitance $clock
  estimate_parasitics -placement
  set placement_pass($pass) [wire_caps]
}
set steiner(signal) [dict create]
set steiner(clock) [dict create]
dict for {net once} $placement_pass(1) {
  set clock_length [expr {[dict get $placement_pass(2) $net] - $once}]
  dict set steiner(signal) $net [expr {$once - $clock_length}]
  dict set steiner(clock) $net $clock_length
}

# extraction and routed length
set extracted [spef_nets $spef]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $routed_odb
set decoder [odb::dbWireDecoder]
set routed_length [dict create]
set routed_layers [dict create]
foreach net [[[$routed_db getChip] getBlock] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set name [string map {\\ ""} [$net getName]]
    set by_layer [layer_lengths $decoder $wire]
    foreach layer $layers {
      set length [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0}]
      dict lappend routed_layers $name [expr {$length / double([$tech getDbUnitsPerMicron])}]
    }
    dict set routed_length $name [expr {[tcl::mathop::+ 0 {*}[dict values $by_layer]] / double([$tech getDbUnitsPerMicron])}]
  }
}

# nets of the fit
set skipped [dict create no_route 0 not_extracted 0 rule 0]
set nets {}
set ruled [dict create]
foreach db_net [[ord::get_db_block] getNets] {
  set net [string map {\\ ""} [$db_net getName]]
  if {[$db_net getNonDefaultRule] ne "NULL"} {
    dict set ruled $net 1
  }
  if {[$db_net getSigType] in {POWER GROUND} || ![dict exists $routed_length $net]
      || [dict get $routed_length $net] < $minimum_length} {
    continue
  }
  if {![dict exists $lengths $net] || [tcl::mathop::+ {*}[dict get $lengths $net]] == 0.0} {
    dict incr skipped no_route
  } elseif {![dict exists $extracted $net] || [lindex [dict get $extracted $net] 0] <= 0.0
            || [lindex [dict get $extracted $net] 1] in {"" 0.0} || [dict get $vias $net] eq ""
            || "" in [dict get $path_lengths $net]} {
    dict incr skipped not_extracted
  } elseif {[dict exists $ruled $net]} {
    dict incr skipped rule
  } else {
    lappend nets $net
  }
}
if {[llength $nets] < 100} {
  error "only [llength $nets] nets over $minimum_length um are in both databases and the spef"
}
puts [format "fit on %d nets over %.0f um, left out: %s" [llength $nets] $minimum_length $skipped]

# fit
set capacitances [dict create]
set resistances [dict create]
set zero [dict create]
foreach net $nets {
  lassign [dict get $extracted $net] capacitance resistance
  dict set capacitances $net $capacitance
  dict set resistances $net $resistance
  dict set zero $net 0.0
}

# capacitance is reweighted with a band narrowing to 10 %, because the spread of extracted coupling
# is wide and the nets far outside the band would pull the bulk of them off it
set fitted_capacitance [fit $nets $lengths $capacitances $zero {0.3 0.2 0.1}]

# resistance is fitted from the driver to the loads, because global routing hangs a stub on every
# pin whose resistance no load sees, and a fit to the whole net comes out low on M2, where they lie
set fitted_resistance [fit $nets $path_lengths $resistances $vias {}]
foreach layer $layers resistance $fitted_resistance capacitance $fitted_capacitance {
  if {$resistance <= 0.0 || $capacitance <= 0.0} {
    error "the fit gives $layer [format {%.4g kohm/um and %.4g fF/um} $resistance $capacitance]"
  }
  set fitted($layer) [list $resistance $capacitance]
}

# layer table
set all_length 0.0
foreach layer $layers {
  set total_length($layer) 0.0
}
foreach net $nets {
  foreach layer $layers length [dict get $lengths $net] {
    set total_length($layer) [expr {$total_length($layer) + $length}]
    set all_length [expr {$all_length + $length}]
  }
}
puts "layer  length %  r kit    r in use  r fitted  c kit   c in use  c fitted"
foreach layer $layers {
  puts [format "%-5s  %8.1f  %7.2f  %8.2f  %8.2f  %6.4f  %8.4f  %8.4f" $layer \
    [expr {100.0 * $total_length($layer) / $all_length}] \
    [expr {1e3 * [lindex $kit($layer) 0]}] [expr {1e3 * [lindex $in_use($layer) 0]}] \
    [expr {1e3 * [lindex $fitted($layer) 0]}] \
    [lindex $kit($layer) 1] [lindex $in_use($layer) 1] [lindex $fitted($layer) 1]]
}
puts "resistance in ohm/um, capacitance in fF/um"

# correlation on the nets of the fit
foreach source {in_use fitted} {
  set capacitance_estimates [dict create]
  set resistance_estimates [dict create]
  foreach net $nets {
    set capacitance 0.0
    set resistance [dict get $vias $net]
    foreach layer $layers length [dict get $lengths $net] path_length [dict get $path_lengths $net] {
      set capacitance [expr {$capacitance + $length * [lindex [set ${source}($layer)] 1]}]
      set resistance [expr {$resistance + $path_length * [lindex [set ${source}($layer)] 0]}]
    }
    dict set capacitance_estimates $net $capacitance
    dict set resistance_estimates $net $resistance
  }
  set within($source) [share_within $nets $capacitance_estimates $capacitances]
  puts [format "global route within 10%% of extraction, %s rc: capacitance %.1f %%,\
    driver to load resistance %.1f %% of %d nets" [string map {_ " "} $source] $within($source) \
    [share_within $nets $resistance_estimates $resistances] [llength $nets]]
}

# the same fit on each net's routed length per layer bounds what any per-layer rc can reach, because
# the estimate then has no error of length or layer left, only the spread of coupling
set routed_fit [fit $nets $routed_layers $capacitances $zero {0.3 0.2 0.1}]
set ceiling_estimates [dict create]
foreach net $nets {
  set capacitance 0.0
  foreach length [dict get $routed_layers $net] value $routed_fit {
    set capacitance [expr {$capacitance + $length * $value}]
  }
  dict set ceiling_estimates $net $capacitance
}
puts [format "routed length per layer with rc fitted to it: capacitance within 10%% of extraction for %.1f %% of %d nets" \
  [share_within $nets $ceiling_estimates $capacitances] [llength $nets]]

# placement figures
# each class takes the fitted global route rc of all its routed nets spread over their steiner
# length, so the placement estimate carries the detours and pin stubs of global routing
foreach class {signal clock} {
  set steiner_sum 0.0
  set resistance_sum 0.0
  set capacitance_sum 0.0
  dict for {net steiner_length} $steiner($class) {
    if {$steiner_length < 0.001 || ![dict exists $lengths $net] || [dict exists $ruled $net]} {
      continue
    }
    set steiner_sum [expr {$steiner_sum + $steiner_length}]
    foreach layer $layers length [dict get $lengths $net] {
      lassign $fitted($layer) resistance capacitance
      set resistance_sum [expr {$resistance_sum + $length * $resistance}]
      set capacitance_sum [expr {$capacitance_sum + $length * $capacitance}]
    }
  }
  if {$steiner_sum == 0.0} {
    error "no $class nets in the placement estimate"
  }
  set placement($class) [list [expr {$resistance_sum / $steiner_sum}] [expr {$capacitance_sum / $steiner_sum}]]
  puts [format "placement %s: %.2f ohm/um, %.4f fF/um over %.0f um of steiner length" $class \
    [expr {1e3 * [lindex $placement($class) 0]}] [lindex $placement($class) 1] $steiner_sum]
}

# rc file
set file [open $fit_file w]
puts $file "# generated by flow/scripts/rc_fit.tcl from $global_odb, $routed_odb and $spef"
puts $file [format "# %d nets over %.0f um, global route capacitance within 10%% of extraction for %.1f %% of them" \
  [llength $nets] $minimum_length $within(fitted)]
foreach layer $layers {
  puts $file [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer {*}$fitted($layer)]
}
foreach class {signal clock} {
  puts $file [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $class {*}$placement($class)]
}
close $file
puts "wrote $fit_file"
