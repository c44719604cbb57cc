set_thread_count 4
read_db $::env(BUILD_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 pairs centred on the ring channel
# at a 10.8 um pitch each net crosses any gap wider than 12.4 um, so every macro channel carries a
# VDD and a VSS strap and the rail segments there are fed
set ring_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ring_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set ring_edges [lsort -integer -unique $ring_edges]
set channel_center [expr {([lindex $ring_edges 1] + [lindex $ring_edges 2]) / 2.0 / $dbu}]

set m9_width 1.6
set m9_pitch 10.8
set m9_offset [expr {fmod($channel_center - $m9_pitch / 4 - [$core xMin] / double($dbu), $m9_pitch)}]

# M7 straps stand under the M9 straps in the columns that the rail via stacks block anyway, so the
# stacks end on M7 and M8 can be wide
# route-1 read 121% drop at the ring macros with 0.14 um M8 straps in the rail gaps, because pdngen
# cut them over the macros and a macro without a bump of its net above it drew its current along
# one M9 strap
set m7_width 0.288
set m8_width 1.6
set m8_pitch 5.4

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m7_width}] -offset [expr {$m9_offset + ($m9_width - $m7_width) / 2}] \
  -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset 2.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset -starts_with GROUND

# extra VDD column 3 um left of the state macros
# the rows there end 9.4 um past the last VDD column, and route-15's worst drop (16.6 mV, 13.5 mV of
# it along that M1 and M2 stub) sat at its end, under clk_macro_4 beside the state macros' clock pins
set state_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set state_edge [expr {min($state_edge, [[$inst getBBox] xMin])}]
  }
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m9_pitch -number_of_straps 1 -nets VDD \
  -offset [expr {($state_edge - [$core xMin]) / double($dbu) - 3.0 - $m7_width / 2}]

# stacks kept to two cuts across and at 114 nm cut pitch, to leave M3 to M6 tracks free and to keep
# the V6 and V8 arrays legal in the deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro supply pins on M4
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {0 0 0 0} \
  -cells {fakeram7_256x256 fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid macros -layers {M4 M7} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/3_pdn.odb
