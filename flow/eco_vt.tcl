suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/7_eco_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/dont_use.tcl
source $::env(TECH_DIR)/vt.tcl
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/7_eco_route.spef
}

# the threshold flavours of a cell share its layout, so a swap moves no pin and needs no new route
set block [ord::get_db_block]
set swaps 0

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc swap_vt {inst vt} {
  set master [[$inst getMaster] getName]
  set name [regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt"]
  if {$name eq $master} {
    return 0
  }
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq "" || [get_property [lindex $cell 0] dont_use]} {
    return 0
  }
  replace_cell [$inst getName] $name
  incr ::swaps
  return 1
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

# the violation counts crash in this build unless a check report has run first
proc report_state {label} {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts [format "%s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_state "routed eco"

# clock cells keep the clock-tree list's flavour, so no swap below touches the tree
set clock_cells [dict create]
proc mark_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && ![dict exists $::clock_cells [$inst getName]]} {
      dict set ::clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          mark_tree [$output getNet]
        }
      }
    }
  }
}
foreach clock {clk pclk} {
  mark_tree [[$block findBTerm $clock] getNet]
}
puts "clock cells left alone: [dict size $clock_cells]"

# drivers over 95% of the slew limit take the slvt flavour
set_max_transition [expr {0.95 * 320}] [current_design]
for {set round 0} {$round < 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set drivers [dict create]
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set pin [get_pins -quiet $inst_name/$pin_name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![is_register $inst] && ![dict exists $clock_cells $name] && [swap_vt $inst SL]} {
      puts "slew driver $name to slvt"
      incr changed
    }
  }
  if {!$changed} break
}
set_max_transition 320 [current_design]

# cells on paths within 5 ps of failing setup take the next faster flavour, worst paths first
set faster {R L L SL}
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 5]
  if {![llength $ends]} break
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [is_register $inst] || [dict exists $clock_cells [$inst getName]]} continue
      set vt [flavour [[$inst getMaster] getName]]
      if {[dict exists $faster $vt] && [swap_vt $inst [dict get $faster $vt]]} {
        incr changed
      }
    }
  }
  puts "setup round $round: [llength $ends] endpoints within 5 ps, $changed cells faster"
  if {!$changed} break
}

report_state "after threshold swaps"
set slvt 0
foreach inst [$block getInsts] {
  if {[flavour [[$inst getMaster] getName]] eq "SL"} {
    incr slvt
  }
}
puts [format "threshold swaps: %d, slvt %.2f%% of %d instances (cap %d%%)" $swaps \
  [expr {100.0 * $slvt / [llength [$block getInsts]]}] [llength [$block getInsts]] $slvt_cap_percent]
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD_DIR)/7_eco.odb
