set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

proc input {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file exists $path]} {
    error "$name: $path does not exist"
  }
  return $path
}

set build_dir $::env(BUILD_DIR)
set global_odb [input GLOBAL_ODB $build_dir/7_1_global.odb]
set routed_odb [input ROUTED_ODB $build_dir/8_final.odb]
set spef [input SPEF $build_dir/8_final_slow.spef]
set cts_odb [input CTS_ODB $build_dir/6_cts.odb]
set log_dir [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "$build_dir/logs"}]
set minimum_length 20.0
set required_share 90.0
set allowed_gap 25.0
set margins_script [file join [file dirname [info script]] stage_margins.tcl]

# routed length of a wire in dbu, summed over its paths
source [file join [file dirname [info script]] wire_length.tcl]

# worst setup slack of one stage, in a session of its own because a session holds one database
proc stage_slack {stage database} {
  set output [exec env STAGE=$stage ODB=$database SPEF=$::spef LOG_DIR=$::log_dir \
    openroad -no_init -no_splash -threads 4 -exit -log $::log_dir/correlation_$stage.log \
    $::margins_script 2>@1]
  if {![regexp "worst setup slack of $stage at the slow corner: (\\S+) ps" $output -> slack]} {
    error "no slack in $::log_dir/correlation_$stage.log"
  }
  return $slack
}
file mkdir $log_dir
set cts_slack [stage_slack cts $cts_odb]

# sign-off's slack, or the final stage's own when there is no sign-off report
if {[info exists ::env(SIGNOFF_REPORT)] && [file exists $::env(SIGNOFF_REPORT)]} {
  set file [open $::env(SIGNOFF_REPORT)]
  set report [read $file]
  close $file
  if {![regexp {"(setup_slack_func_(?:SS|WC)_ns)":\s*(-?[0-9.eE+-]+)} $report -> key slack]} {
    error "$::env(SIGNOFF_REPORT) has no setup slack for func at the slow corner"
  }
  set final_slack [expr {$slack * 1e3}]
  set final_source "sign-off, $key in $::env(SIGNOFF_REPORT)"
} else {
  set final_slack [stage_slack final $routed_odb]
  set final_source "no sign-off report, so the final stage's own extraction ($spef) stands in"
  if {[info exists ::env(SIGNOFF_REPORT)]} {
    set final_source "$::env(SIGNOFF_REPORT) does not exist, so the final stage's own extraction ($spef) stands in"
  }
}

# global route capacitance with the rc of the technology setup
source $::env(TECH_DIR)/corners.tcl
read_db $global_odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl
estimate_parasitics -global_routing
set estimate [dict create]
foreach net [get_nets *] {
  dict set estimate [string map {\\ ""} [get_full_name $net]] [expr {[$net wire_capacitance slow max] * 1e15}]
}

# extracted capacitance
set file [open $spef]
fconfigure $file -buffersize 4194304
set cap_unit 1.0
set in_map 0
set extracted [dict create]
while {[gets $file line] >= 0} {
  switch -glob -- $line {
    {\*NAME_MAP*} { set in_map 1 }
    {\*C_UNIT *} { set cap_unit [expr {[lindex $line 1] * [dict get {FF 1.0 PF 1e3} [lindex $line 2]]}] }
    {\*D_NET *} {
      set in_map 0
      lassign [split $line] - net cap
      if {[info exists names($net)]} {
        set net $names($net)
      }
      dict set extracted [string map {\\ ""} $net] [expr {$cap * $cap_unit}]
    }
    {\**} {
      if {$in_map} {
        set names([lindex [split $line] 0]) [lindex [split $line] 1]
      }
    }
  }
}
close $file
if {![dict size $extracted]} {
  error "$spef holds no nets"
}

# the net of the global routed database with the same name, or else the same driver, and as many pins
# the eco renames nets that clash with instances and can split nets with buffers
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

# nets over 20 um of routed length
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $routed_odb
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]
set rows {}
set changed 0
foreach db_net [[[$routed_db getChip] getBlock] getNets] {
  set wire [$db_net getWire]
  if {[$db_net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set length [expr {[wire_length $decoder $wire] / double($dbu)}]
  set net [string map {\\ ""} [$db_net getName]]
  if {$length < $minimum_length} {
    continue
  }
  if {![dict exists $extracted $net]} {
    error "$net is routed but not in $spef"
  }
  set global [global_net $db_net]
  if {$global eq ""} {
    incr changed
    continue
  }
  set target [dict get $extracted $net]
  set value [dict get $estimate $global]
  set deviation [expr {$target > 0.0 ? 100.0 * ($value - $target) / $target : 100.0}]
  lappend rows [list $net $length $value $target $deviation]
}
if {![llength $rows]} {
  error "no routed nets over $minimum_length um in $routed_odb"
}

# capacitance figures
set within 0
foreach row $rows {
  if {abs([lindex $row 4]) <= 10.0} {
    incr within
  }
}
set share [expr {100.0 * $within / [llength $rows]}]
puts [format "global route capacitance within 10%% of extraction: %.1f %% of %d nets over %.0f um (at least %.0f %%)" \
  $share [llength $rows] $minimum_length $required_share]
puts "left out: $changed nets that changed after global routing"
puts "worst outliers:"
puts [format "%-50s %9s %9s %9s %7s" net "length um" "global fF" "extr. fF" "error %"]
set outliers [lsort -real -decreasing -index end [lmap row $rows {linsert $row end [expr {abs([lindex $row 4])}]}]]
foreach row [lrange $outliers 0 9] {
  puts [format "%-50s %9.1f %9.2f %9.2f %7.1f" {*}[lrange $row 0 4]]
}

# slack figures
set gap [expr {abs($cts_slack - $final_slack)}]
puts [format "post-cts worst setup slack at the slow corner: %.1f ps, on the placement estimate of %s" \
  $cts_slack $cts_odb]
puts [format "final worst setup slack at the slow corner: %.1f ps, from %s" $final_slack $final_source]
puts [format "gap: %.1f ps (at most %.0f ps)" $gap $allowed_gap]

set failed [expr {$share < $required_share || $gap > $allowed_gap}]
puts [expr {$failed ? "rc correlation: FAIL" : "rc correlation: pass"}]
exit $failed
