set_thread_count 8
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/dont_use.tcl
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl
source $::env(TECH_DIR)/cells.tcl
unset_case_analysis [get_ports scan_en]

# clock nets on m6 and m7 only
# left the m4 to m7 range, the router keeps the trunk and the tree on m4 and m5, where a wire has about
# 1.6 times the resistance
set_routing_layers -signal M2-M7 -clock M6-M7

# global route
# M2 is held to 0.3 of its tracks, because with 0.5 the global route put 1.68 times the detailed
# route's M2 wire there (route-6), on M2's low fitted capacitance, and read the data wires light
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $::env(BUILD_DIR)/logs/7_congestion.rpt -congestion_iterations 100

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# slew and capacitance are held 30% inside their limits, because extraction reads the long data wires
# about a third above the global route (route-13: an AO22x1 at 262 ps here and 396 ps extracted)
repair_design -slew_margin 30 -cap_margin 30
source $::env(MARGINS)
repair_timing -setup -setup_margin $setup_margin(global_route)
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 5
set_dont_use $hold_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/logs/7_congestion_repair.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -fields {fanout cap slew} -digits 1
report_design_area
write_db $::env(BUILD_DIR)/7_1_global.odb

# antennas
repair_antennas
check_antennas

# detailed route
detailed_route -output_drc $::env(BUILD_DIR)/logs/7_route_drc.rpt -verbose 1
check_antennas
report_design_area
write_db $::env(BUILD_DIR)/7_route.odb
