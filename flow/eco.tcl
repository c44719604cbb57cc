set_thread_count 8
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/dont_use.tcl
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl
source $::env(TECH_DIR)/cells.tcl
unset_case_analysis [get_ports scan_en]

# verilog keeps instances and nets in one name space, so a net named like an instance is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

# timing on extracted parasitics of the routed database
# extraction runs in a session of its own, because it drops the router's patches from the database
# that it works on
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/7_route.spef
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "routed worst slack: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts "slew, capacitance and fanout violations: $electrical"

# one repair round on the routed wires, only where something fails or hold is within its margin
# sign-off read port hold paths up to 10 ps worse than this view on route-1, so hold keeps 15 ps here
# the router then reconnects only the nets whose pins changed or moved
set hold_margin 15
if {$setup < 0 || $hold < $hold_margin * 1e-12 || $electrical > 0} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  source flow/stage_margins.tcl
  repair_timing -setup -setup_margin $setup_margin(detailed_route)
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_buffers
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/logs/7_eco_drc.rpt -verbose 1
} else {
  puts "nothing to repair"
}

write_db $::env(BUILD_DIR)/7_eco.odb
