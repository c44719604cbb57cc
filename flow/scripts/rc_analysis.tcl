set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

proc input {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file isfile $path] || ![file readable $path]} {
    error "$name: $path does not exist or cannot be read"
  }
  return $path
}

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/asrc"}]
set global_odb [input GLOBAL_ODB $build_dir/7_1_global.odb]
set routed_odb [input ROUTED_ODB $build_dir/8_final.odb]
set spef [input SPEF $build_dir/8_final_slow.spef]
set log_dir [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "$build_dir/logs"}]
set layers {M2 M3 M4 M5 M6 M7}
set minimum_length 20.0
set started [clock seconds]

# routed length of a wire on each layer and above macros, in dbu
proc routed_lengths {decoder wire} {
  $decoder begin $wire
  set lengths [dict create over_macros 0]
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
        foreach {left bottom right top} $::macro_boxes {
          if {$x == $previous_x && $x >= $left && $x <= $right} {
            set overlap [expr {min(max($y, $previous_y), $top) - max(min($y, $previous_y), $bottom)}]
          } elseif {$y == $previous_y && $y >= $bottom && $y <= $top} {
            set overlap [expr {min(max($x, $previous_x), $right) - max(min($x, $previous_x), $left)}]
          } else {
            continue
          }
          if {$overlap > 0} {
            dict incr lengths over_macros $overlap
          }
        }
      }
      set previous $point
    }
  }
  return $lengths
}

# the net of the global routed database with the same name, or else the same driver, and as many pins
# this is the matching of flow/scripts/rc_correlation.tcl, so both scripts judge the same nets
proc global_net {db_net} {
  set block [ord::get_db_block]
  set global [$block findNet [$db_net getName]]
  foreach iterm [$db_net getITerms] {
    if {$global eq "NULL" && [$iterm isOutputSignal]} {
      set inst [$block findInst [[$iterm getInst] getName]]
      if {$inst ne "NULL"} {
        set global [[$inst findITerm [[$iterm getMTerm] getName]] getNet]
      }
    }
  }
  foreach bterm [$db_net getBTerms] {
    if {$global eq "NULL" && [$bterm getIoType] eq "INPUT"} {
      set global [[$block findBTerm [$bterm getName]] getNet]
    }
  }
  if {$global eq "NULL" || [llength [$global getITerms]] + [llength [$global getBTerms]]
      != [llength [$db_net getITerms]] + [llength [$db_net getBTerms]]} {
    return ""
  }
  return [string map {\\ ""} [$global getName]]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc median {values} {
  return [percentile $values 0.5]
}

proc share_within {ratios} {
  set within 0
  foreach ratio $ratios {
    if {abs($ratio - 1.0) <= 0.1} {
      incr within
    }
  }
  return [expr {100.0 * $within / [llength $ratios]}]
}

# one row of a breakdown table
proc class_row {label nets} {
  if {![llength $nets]} {
    puts [format "%-22s %6d" $label 0]
    return
  }
  set total [lmap net $nets {expr {$::global($net) / $::extracted($net)}}]
  set length_part [lmap net $nets {expr {$::global($net) / $::routed($net)}}]
  set per_um_part [lmap net $nets {expr {$::routed($net) / $::extracted($net)}}]
  set coupling [lmap net $nets {expr {100.0 * $::coupling($net) / $::extracted($net)}}]
  set per_um [lmap net $nets {expr {$::extracted($net) / $::length($net)}}]
  puts [format "%-22s %6d %7.1f %7.3f %7.1f %7.3f %5.2f-%4.2f %7.1f %6.1f %7.3f" $label [llength $nets] \
    [share_within $total] [median $length_part] [share_within $length_part] [median $per_um_part] \
    [percentile $per_um_part 0.1] [percentile $per_um_part 0.9] [share_within $per_um_part] \
    [median $coupling] [median $per_um]]
}

proc class_header {title} {
  puts ""
  puts [format "%-22s %6s %7s %7s %7s %7s %9s %7s %6s %7s" $title nets G/X<10% "a med" a<10% "b med" \
    "b p10-p90" b<10% "cc %" fF/um]
}

# global route estimate with the rc in use
source $::env(TECH_DIR)/corners.tcl
read_db $global_odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer $layers {
  set capacitance($layer) [expr {[lindex [est::dblayer_wire_rc [$tech findLayer $layer]] 1] * 1e9}]
}
estimate_parasitics -global_routing
foreach net [get_nets *] {
  set name [string map {\\ ""} [get_full_name $net]]
  set sta_net($name) $net
  set estimate($name) [expr {[$net wire_capacitance slow max] * 1e15}]
}

# extracted total and coupling capacitance
set file [open $spef]
fconfigure $file -buffersize 4194304
set cap_unit 1.0
set section ""
while {[gets $file line] >= 0} {
  switch -glob -- $line {
    {\*D_NET *} {
      lassign [split $line] - spef_net total
      if {[info exists names($spef_net)]} {
        set spef_net $names($spef_net)
      }
      set spef_net [string map {\\ ""} $spef_net]
      set spef_total($spef_net) [expr {$total * $cap_unit}]
      set spef_coupling($spef_net) 0.0
      set section conn
    }
    {\*CAP*} { set section cap }
    {\*RES*} - {\*END*} - {\*PORTS*} { set section "" }
    {\*NAME_MAP*} { set section map }
    {\*C_UNIT *} { set cap_unit [expr {[lindex $line 1] * [dict get {FF 1.0 PF 1e3} [lindex $line 2]]}] }
    {\**} {
      if {$section eq "map"} {
        set names([lindex [split $line] 0]) [lindex [split $line] 1]
      }
    }
    default {
      if {$section eq "cap"} {
        set fields [split $line]
        if {[llength $fields] == 4} {
          set spef_coupling($spef_net) [expr {$spef_coupling($spef_net) + [lindex $fields 3] * $cap_unit}]
        }
      }
    }
  }
}
close $file
if {![array size spef_total]} {
  error "$spef holds no nets"
}

# macro outlines in the routed database
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $routed_odb
set routed_block [[$routed_db getChip] getBlock]
set macro_boxes {}
foreach inst [$routed_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {![llength $macro_boxes]} {
  error "$routed_odb has no macros"
}

# nets over 20 um of routed length, in the global route and the spef
set decoder [odb::dbWireDecoder]
set nets {}
set changed 0
foreach layer $layers {
  set routed_total($layer) 0.0
}
foreach db_net [$routed_block getNets] {
  set wire [$db_net getWire]
  if {[$db_net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set by_layer [routed_lengths $decoder $wire]
  set over_macros [expr {[dict get $by_layer over_macros] / double($dbu)}]
  dict unset by_layer over_macros
  set net_length [expr {[tcl::mathop::+ 0 {*}[dict values $by_layer]] / double($dbu)}]
  if {$net_length < $minimum_length} {
    continue
  }
  set net [string map {\\ ""} [$db_net getName]]
  if {![info exists spef_total($net)]} {
    error "$net is routed but not in $spef"
  }
  set global_name [global_net $db_net]
  if {$global_name eq ""} {
    incr changed
    continue
  }
  if {$spef_total($net) <= 0.0} {
    error "$net has no extracted capacitance in $spef"
  }
  set routed_estimate 0.0
  set routed_layers($net) {}
  foreach layer $layers {
    set layer_length [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] / double($dbu) : 0.0}]
    set routed_total($layer) [expr {$routed_total($layer) + $layer_length}]
    lappend routed_layers($net) $layer_length
    set routed_estimate [expr {$routed_estimate + $layer_length * $capacitance($layer)}]
  }
  lappend nets $net
  set global_of($net) $global_name
  set length($net) $net_length
  set over($net) [expr {$over_macros / $net_length}]
  set global($net) $estimate($global_name)
  set routed($net) $routed_estimate
  set extracted($net) $spef_total($net)
  set coupling($net) $spef_coupling($net)
}
if {[llength $nets] < 100} {
  error "only [llength $nets] nets over $minimum_length um are in both databases and the spef"
}
foreach net $nets {
  if {$global($net) <= 0.0 || $routed($net) <= 0.0} {
    error "$net has no estimate on the global route or on its routed layers"
  }
}

# global route length on each layer
# the estimate is linear in each layer's capacitance, so 1 fF/um on one layer and none elsewhere
# gives the length that the estimate itself sees there
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
foreach net $nets {
  set global_layers($net) {}
  set layer_sum($net) 0.0
}
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 0 -capacitance 1
  estimate_parasitics -global_routing
  set global_total($layer) 0.0
  foreach net $nets {
    set layer_length [expr {[$sta_net($global_of($net)) wire_capacitance slow max] * 1e15}]
    set global_total($layer) [expr {$global_total($layer) + $layer_length}]
    lappend global_layers($net) $layer_length
    set layer_sum($net) [expr {$layer_sum($net) + $layer_length * $capacitance($layer)}]
  }
  set_layer_rc -layer $layer -resistance 0 -capacitance 0
}
set worst_residual 0.0
foreach net $nets {
  set worst_residual [expr {max($worst_residual, abs($layer_sum($net) - $global($net)) / $global($net))}]
}
if {$worst_residual > 0.01} {
  error [format "the global route estimate differs by up to %.1f %% from its per-layer lengths" \
    [expr {100.0 * $worst_residual}]]
}

# error split
set total_ratios [lmap net $nets {expr {$global($net) / $extracted($net)}}]
set length_ratios [lmap net $nets {expr {$global($net) / $routed($net)}}]
set per_um_ratios [lmap net $nets {expr {$routed($net) / $extracted($net)}}]
puts [format "%d nets over %.0f um, left out: %d nets that changed after global routing" [llength $nets] \
  $minimum_length $changed]
puts [format "global route estimate against its own per-layer lengths: worst difference %.2g %%" \
  [expr {100.0 * $worst_residual}]]
puts ""
puts [format "%-36s %9s %7s %7s %7s %8s" ratio within10% median p10 p90 "sd of ln"]
foreach key {total length per_um} label {"global route / extraction (G/X)" "(a) global / routed length (G/R)"
                                         "(b) routed / extraction (R/X)"} {
  set ratios [set ${key}_ratios]
  set logs [lmap ratio $ratios {expr {log($ratio)}}]
  set mean [expr {[tcl::mathop::+ {*}$logs] / [llength $logs]}]
  set centred($key) [lmap value $logs {expr {$value - $mean}}]
  set deviation [expr {sqrt([tcl::mathop::+ {*}[lmap value $centred($key) {expr {$value ** 2}}]] / [llength $logs])}]
  puts [format "%-36s %8.1f%% %7.3f %7.3f %7.3f %8.3f" $label [share_within $ratios] [median $ratios] \
    [percentile $ratios 0.1] [percentile $ratios 0.9] $deviation]
}

# ln(G/X) = ln(a) + ln(b), so its variance splits into the two parts and their covariance
set variance_a [tcl::mathop::+ {*}[lmap value $centred(length) {expr {$value ** 2}}]]
set variance_b [tcl::mathop::+ {*}[lmap value $centred(per_um) {expr {$value ** 2}}]]
set covariance [expr {2.0 * [tcl::mathop::+ {*}[lmap a $centred(length) b $centred(per_um) {expr {$a * $b}}]]}]
set variance_total [expr {$variance_a + $variance_b + $covariance}]
puts [format "variance of ln(G/X): (a) %.0f %%, (b) %.0f %%, covariance %.0f %%" \
  [expr {100.0 * $variance_a / $variance_total}] [expr {100.0 * $variance_b / $variance_total}] \
  [expr {100.0 * $covariance / $variance_total}]]

# layer mix
set global_sum [tcl::mathop::+ {*}[lmap layer $layers {set global_total($layer)}]]
set routed_sum [tcl::mathop::+ {*}[lmap layer $layers {set routed_total($layer)}]]
puts ""
puts [format "%-5s %10s %10s %8s %8s %9s" layer "global um" "routed um" global% routed% "c fF/um"]
foreach layer $layers {
  puts [format "%-5s %10.0f %10.0f %8.1f %8.1f %9.4f" $layer $global_total($layer) $routed_total($layer) \
    [expr {100.0 * $global_total($layer) / $global_sum}] [expr {100.0 * $routed_total($layer) / $routed_sum}] \
    $capacitance($layer)]
}
puts [format "%-5s %10.0f %10.0f" all $global_sum $routed_sum]

# breakdowns
# a is G/R, b is R/X, cc is the coupling share of the extracted total
foreach net $nets {
  lappend class(region,[expr {$over($net) < 0.05 ? 0 : $over($net) < 0.5 ? 1 : 2}]) $net
  lappend class(coupling,[expr {min(4, int(5.0 * $coupling($net) / $extracted($net)))}]) $net
  set band 0
  foreach bound {30 50 100} {
    if {$length($net) >= $bound} {
      incr band
    }
  }
  lappend class(length,$band) $net
}
puts ""
puts "a = G/R (global route length and layers), b = R/X (extracted capacitance per um)"
foreach {kind title labels} {
  region "length over macros" {"under 5 %" "5-50 %" "50 % and more"}
  coupling "coupling share" {"0-20 %" "20-40 %" "40-60 %" "60-80 %" "80-100 %"}
  length "routed length" {"20-30 um" "30-50 um" "50-100 um" "100 um and more"}
} {
  class_header $title
  foreach label $labels {
    set key $kind,[lsearch $labels $label]
    class_row $label [expr {[info exists class($key)] ? $class($key) : {}}]
  }
}

# one line a net for further study
file mkdir $log_dir
set file [open $log_dir/rc_analysis_nets.csv w]
puts $file [join [concat net length_um over_macros global_ff routed_ff extracted_ff coupling_ff \
  [lmap layer $layers {string cat global_ $layer}] [lmap layer $layers {string cat routed_ $layer}]] ,]
foreach net $nets {
  puts $file [join [concat $net [lmap value [list $length($net) $over($net) $global($net) $routed($net) \
    $extracted($net) $coupling($net) {*}$global_layers($net) {*}$routed_layers($net)] {format %.4f $value}]] ,]
}
close $file
puts ""
puts "wrote $log_dir/rc_analysis_nets.csv"
puts [format "rc analysis took %d s" [expr {[clock seconds] - $started}]]
