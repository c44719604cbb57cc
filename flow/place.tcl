set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
read_sdc $::env(SDC)
source $::env(TECH_DIR)/dont_use.tcl
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl

# scan_en stays free here, so that its tree of about 10,000 SE pins is buffered and the shift paths
# are repaired, because held at 0 it stays one unbuffered net whose slew reaches the SRAM enables
unset_case_analysis [get_ports scan_en]

# synthesis buffers out, port buffers in
remove_buffers
buffer_ports

global_placement -skip_initial_place -routability_driven -density 0.6

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# margin for the slack that the later stages lose
estimate_parasitics -placement
source flow/stage_margins.tcl
repair_timing -setup -setup_margin $setup_margin(place)
detailed_placement
check_placement
global_connect

# slow corner
estimate_parasitics -placement
report_tns
report_wns
report_checks -corner slow -path_delay max -format end -group_path_count 10
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD_DIR)/5_place.odb
