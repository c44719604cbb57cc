read_db build/synth/asrc.odb
source build/tech/corners.tcl
read_sdc constraints/asrc_func.sdc

# cells by type
set types [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  dict incr types [[$instance getMaster] getName]
}
set groups [dict create buffers 0 inverters 0 ties 0 flops 0 macros 0 logic 0]
dict for {type count} $types {
  switch -glob $type {
    BUF* { dict incr groups buffers $count }
    INV* { dict incr groups inverters $count }
    TIE* { dict incr groups ties $count }
    DFF* - SDF* { dict incr groups flops $count }
    fakeram* { dict incr groups macros $count }
    default { dict incr groups logic $count }
  }
}
set total [tcl::mathop::+ {*}[dict values $types]]
puts "cells $total, without buffers and ties [expr {$total - [dict get $groups buffers] - [dict get $groups ties]}]"
dict for {group count} $groups {
  puts [format "  %-10s %7d" $group $count]
}
foreach {type count} [lsort -stride 2 -index 1 -integer -decreasing $types] {
  puts [format "  %-28s %7d" $type $count]
}
report_design_area

# slow corner, ideal clocks, no wires
report_tns -max
report_wns -max
report_worst_slack -max
report_checks -corner slow -path_delay max -format end -group_path_count 10
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
