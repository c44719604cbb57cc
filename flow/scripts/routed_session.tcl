# session of a stage on a routed database, read by the clock trim stage and the eco: the corners, the
# database that the stage names in routed_db, the constraints with the tree built, the layers and
# the global route's layers and adjustments of route.tcl, the wire rc and the cell lists
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::routed_db
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(TECH_DIR)/dont_use.tcl
source $::env(TECH_DIR)/layers.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
source $::env(TECH_DIR)/wire_rc.tcl
source $::env(TECH_DIR)/cells.tcl
