# session of a check on a routed database: the corners, the database in ODB, the constraints with the
# tree built, and the wire rc; read by the clock report and the tie and macro slew check
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/wire_rc.tcl
