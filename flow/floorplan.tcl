set_thread_count 4
suppress_message PPL 70
suppress_message ORD 2011

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design asrc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# a register named like a port takes a suffix
# synthesis names each flop after its register, so the output register of m_data[62] became an
# instance m_data[62] beside the port net m_data[62]; a parasitics reader then takes the net's nodes
# (m_data[62]:12) for pins of that instance, and on route-12 sign-off found 101 port nets without
# their parasitics
set renamed 0
foreach bterm [$block getBTerms] {
  set name [string map {[ \\[ ] \\]} [$bterm getName]]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst rename "${name}_reg"
    incr renamed
  }
}
puts "instances named like a port, renamed with _reg: $renamed"

# macros by role
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {\[(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set ring [macros_of fakeram_256x128]
set coef [macros_of fakeram7_256x256]
set state [macros_of fakeram7_64x256]
if {[llength $ring] != 4 || [llength $coef] != 4 || [llength $state] != 2} {
  error "expected 4 ring, 4 coefficient and 2 state macros, found [llength $ring], [llength $coef], [llength $state]"
}

proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }
set ring_w [width_of [lindex $ring 0]]
set ring_h [height_of [lindex $ring 0]]
set coef_w [width_of [lindex $coef 0]]
set coef_h [height_of [lindex $coef 0]]
set state_w [width_of [lindex $state 0]]
set state_h [height_of [lindex $state 0]]

# outline from utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
set utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set ring_channel 20.0
set coef_channel 24.0
set column_gap 12.96
set ring_column_w [expr {2 * $ring_w + $ring_channel}]
set coef_row_w [expr {4 * $coef_w + 2 * $coef_channel}]
set min_h [expr {max(2 * $ring_h + 23.76, $coef_h + 2 * $state_h + 15.12)}]

# the width follows the macro rows and the height the utilization, with any extra width between the
# ring column and the north row; sizes snap to 0.432 um across and 2.16 um up, so sites, M4 tracks and
# row pairs line up at the macro edges
set core_w [expr {0.432 * ceil(($ring_column_w + $column_gap + $coef_row_w) / 0.432)}]
set core_h [expr {2.16 * round(max($core_area / $core_w, $min_h) / 2.16)}]
if {$core_w > 1.3 * $core_h} {
  set core_h [expr {2.16 * ceil($core_w / 1.3 / 2.16)}]
}
if {$core_w < $core_h} {
  set core_w [expr {0.432 * ceil($core_h / 0.432)}]
}
# the width grows only when the snapped core would hold more than 52.5%, so that a netlist a little
# larger than the one that set the outline keeps it, and with it the die-area goal
set core_w [expr {0.432 * ceil(max($core_w, ($cell_area + $macro_area) / ($utilization + 0.005) / $core_h) / 0.432)}]
set aspect [expr {$core_w / $core_h}]
if {$aspect < 1.0 || $aspect > 1.3} {
  error "core $core_w x $core_h um has aspect $aspect, outside 1.0 to 1.3"
}

set margin 2.16
set core_x0 $margin
set core_y0 $margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_w + 2 * $margin}] [expr {$core_h + 2 * $margin}]] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (aspect %.3f)" \
  $cell_area $macro_area $core_w $core_h $aspect]

# stacked macros stand apart, because the lowest output pins lie 48 nm above a macro's edge, and
# with the macros abutted the router left spacing markers between those pins and the macro below
set stack_gap 2.16

# west column, ring pairs facing into their channel
set top [expr {$core_y0 + $core_h}]
foreach pair {0 1} {
  set y [expr {$top - ($pair + 1) * $ring_h - $pair * $stack_gap}]
  place_macro -macro_name [[lindex $ring [expr {2 * $pair}]] getName] \
    -location [list $core_x0 $y] -orientation MY
  place_macro -macro_name [[lindex $ring [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$core_x0 + $ring_w + $ring_channel}] $y] -orientation R0
}

# north row, coefficient pairs 0 and 1 then 2 and 3, flush east
set coef_x0 [expr {$core_x0 + $core_w - $coef_row_w}]
set coef_y [expr {$top - $coef_h}]
foreach pair {0 1} {
  set x [expr {$coef_x0 + $pair * (2 * $coef_w + $coef_channel)}]
  place_macro -macro_name [[lindex $coef [expr {2 * $pair}]] getName] \
    -location [list $x $coef_y] -orientation MY
  place_macro -macro_name [[lindex $coef [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $coef_w + $coef_channel}] $coef_y] -orientation R0
}

# east edge, state macros below the north row with pins west
set state_x [expr {$core_x0 + $core_w - $state_w}]
foreach index {0 1} {
  set y [expr {$coef_y - ($index + 1) * ($state_h + $stack_gap)}]
  place_macro -macro_name [[lindex $state $index] getName] -location [list $state_x $y] -orientation R0
}

foreach inst [concat $ring $coef $state] {
  $inst setPlacementStatus FIRM
}

# keep-outs, rows and taps
set halo 2.0
foreach inst [concat $ring $coef $state] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins by edge
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc spread {edge low high names} {
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set position $low
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $::die_w $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}
set die_w [expr {$core_w + 2 * $margin}]

set strobes {}
foreach group [bus "" 8] {
  lappend strobes fs_in$group fs_out$group
}
set ring_bottom [expr {$top - 2 * $ring_h - $stack_gap - $halo}]
spread west [expr {$core_y0 + 2.0}] $ring_bottom \
  [concat $strobes s_valid s_ready [bus s_stream 5] [bus s_data 128]]

set state_bottom [expr {$coef_y - 2 * ($state_h + $stack_gap) - $halo}]
spread east [expr {$core_y0 + 2.0}] $state_bottom [concat m_valid m_ready [bus m_stream 5] [bus m_data 64]]

# the clock root sits in the free southwest corner beside its pin
place_pin -pin_name clk -layer M5 -location [list [expr {$core_x0 + 1.0}] 0] -force_to_die_boundary

set scan_pins {}
foreach chain [bus "" 16] {
  lappend scan_pins scan_in$chain scan_out$chain
}
spread south [expr {$core_x0 + 4.0}] [expr {0.3 * $die_w}] [concat rst_n scan_mode scan_en $scan_pins]
spread south [expr {0.35 * $die_w}] [expr {0.8 * $die_w}] \
  [concat presetn pclk apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
    [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr irq]

write_db $::env(BUILD_DIR)/2_floorplan.odb
