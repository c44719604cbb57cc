# eco 1: STATUS.DRAINED on release 1.4's final database, in metal only
# the patch (eco/eco1_rtl.patch) adds one core register, two synchronizer flops and the read of
# STATUS[3]; each of its gates is taken from the nearest unused spare of its kind, and only the
# touched nets are routed again
set_thread_count 8
set routed_db $::env(BASE_DB)
source flow/scripts/routed_session.tcl
source flow/scripts/netlist_walk.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the patched netlist's new registers
# each spare flop keeps its name, because a renamed cell counts as removed and added in the frozen
# check; equivalence pairs the flops with these registers by their logic
set file [open $::env(ECO_NETLIST)]
set patched [read $file]
close $file
proc register_named {pattern} {
  set found [lsort -unique [regexp -all -inline -- $pattern $::patched]]
  if {[llength $found] != 1} {
    error "the patched netlist has [llength $found] registers matching $pattern: $found"
  }
  # the database writes the name's brackets escaped
  return [string map {\\ "" [ \\[ ] \\]} [string trim [lindex $found 0]]]
}
set level_name [register_named {\\u_host\.u_event\.status_level\[9\] }]
set meta_name [register_named {\\u_host\.u_event\.u_status_sync\.meta\[9\] }]
set sync_name [register_named {\\u_host\.[a-z_.]*drained }]
puts "new registers: $level_name, $meta_name, $sync_name"

# existing logic
proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  error "no input buffer on $port"
}

# a register's true output: its QN through an odd number of inverters, buffers between
proc true_output {flop} {
  set nets [list [list [pin_net $flop QN] 1]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    if {!$inverted} {
      return $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        INV* { lappend nets [list [pin_net $inst Y] 0] }
        BUF* { lappend nets [list [pin_net $inst Y] 1] }
      }
    }
  }
  error "no true output of [$flop getName]"
}

set queued_0 [inst_named {u_out.queued\[0\]}]
set queued_1 [inst_named {u_out.queued\[1\]}]
set valid [inst_named u_out.m_valid_q]
set stopped [inst_named u_host.status_stopped]
set prdata [inst_named {apb_prdata\[3\]_reg}]
set reset [inst_named u_host.u_apb.rst_q]
set pready [inst_named u_host.u_apb.pready_q]
set core_seen [inst_named u_host.u_apb.core_seen_q]

# a STATUS read is active when psel meets pready low at an AND; its select is decoded from the
# address pins with spare gates further down, because each synthesis folds the address decode into
# different gates and route-21's and route-22's netlists held no single net for it
set psel [port_net apb_psel]
set active {}
foreach iterm [[pin_net $pready QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND2* [[$inst getMaster] getName]] &&
      [lsearch -exact [list [pin_net $inst A] [pin_net $inst B]] $psel] >= 0} {
    lappend active [pin_net $inst Y]
  }
}
if {[llength $active] != 1} {
  error "[llength $active] nets give an active transfer"
}
puts "active transfer [$active getName]"

# spares
# the nearest unused spare of a kind to the logic that it joins; a flop also by its clock
set used {}
proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
proc take_spare {kind near {clock ""}} {
  lassign [centre_of $near] x y
  return [take_spare_at $kind $x $y $clock [join [lmap inst $near {$inst getName}] ", "]]
}
proc take_spare_at {kind x y clock label} {
  set best ""
  set best_distance Inf
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+$" [$inst getName]] || [lsearch -exact $::used $inst] >= 0} continue
    if {$clock ne "" && [clock_root [pin_net $inst CLK]] ne $clock} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no unused spare $kind [expr {$clock eq "" ? "" : "on $clock "}]near $label"
  }
  lappend ::used $best
  puts [format "%s: %s, %.1f um from %s" $kind [$best getName] [expr {$best_distance / $::dbu}] $label]
  return $best
}

# rewiring
# each input leaves its tie net, and each output drives a new net; the touched nets are kept for
# routing. the incremental global route starts ahead of the edits, because it routes only the nets
# that change while it is open, and route-17's eco left its 12 new nets without wires
global_route -start_incremental
set touched {}
proc gate {inst inputs output_name} {
  # dont_touch held the spare through the base flow, and is set again once it is wired
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    lappend ::touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $net
  }
  set output [odb::dbNet_create $::block $output_name]
  set pin [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "QN"}]
  [$inst findITerm $pin] connect $output
  lappend ::touched $output
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
  return $output
}

# core: drained when no word is queued and the port register is empty
set core [list $queued_0 $queued_1 $valid]
set any_queued [gate [take_spare nand $core] [list A [pin_net $queued_0 QN] B [pin_net $queued_1 QN]] eco1_any_queued]
set drained [gate [take_spare nor $core] [list A $any_queued B [true_output $valid]] eco1_drained]
set level_flop [take_spare flop $core clk]
set level_n [gate $level_flop [list D $drained] eco1_status_level_n]
set level [gate [take_spare inv [list $level_flop]] [list A $level_n] eco1_status_level]

# apb: two synchronizer stages beside STOPPED's
set meta_flop [take_spare flop [list $stopped] pclk]
set meta_n [gate $meta_flop [list D $level] eco1_status_meta_n]
set meta [gate [take_spare inv [list $meta_flop]] [list A $meta_n] eco1_status_meta]
set sync_flop [take_spare flop [list $meta_flop] pclk]
set drained_sync_n [gate $sync_flop [list D $meta] eco1_status_drained_n]

# STATUS[3] read: prdata[3] loads DRAINED when a STATUS read completes outside reset, and keeps the
# old next state otherwise, in which STATUS reads bit 3 as 0
set read [list $prdata]

# select: apb_paddr[11:2] = 6, that is bits 11 to 5 and 2 low and bits 4 and 3 high
# an address pin is taken after its input buffer, past the hold buffer that the flow may put ahead of
# it: on route-22 apb_paddr[2], [3] and [5] met a hold buffer first, and the decode's loads on those
# weak HB4 outputs read up to 470 ps of slew at SS against 320 ps
proc address {bit} {
  set net [[$::block findBTerm "apb_paddr\[$bit\]"] getNet]
  for {set level 0} {$level < 4} {incr level} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        return [pin_net [$iterm getInst] Y]
      }
      if {[string match HB* $master]} {
        set next [pin_net [$iterm getInst] Y]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no input buffer on apb_paddr\[$bit\]"
}
set low_11_10 [gate [take_spare nor $read] [list A [address 11] B [address 10]] eco1_status_low_11_10]
set low_9_8 [gate [take_spare nor $read] [list A [address 9] B [address 8]] eco1_status_low_9_8]
set low_7_6 [gate [take_spare nor $read] [list A [address 7] B [address 6]] eco1_status_low_7_6]
set low_5_2 [gate [take_spare nor $read] [list A [address 5] B [address 2]] eco1_status_low_5_2]
set high_n [gate [take_spare nand $read] [list A $low_11_10 B $low_9_8] eco1_status_high_n]
set middle_n [gate [take_spare nand $read] [list A $low_7_6 B $low_5_2] eco1_status_middle_n]
set lane_n [gate [take_spare nand $read] [list A [address 4] B [address 3]] eco1_status_lane_n]
set zeros [gate [take_spare nor $read] [list A $high_n B $middle_n] eco1_status_zeros]
set zeros_n [gate [take_spare inv $read] [list A $zeros] eco1_status_zeros_n]
set select [gate [take_spare nor $read] [list A $zeros_n B $lane_n] eco1_status_select]
set status_read_n [gate [take_spare nand $read] [list A $active B $select] eco1_status_read_n]
set status_read [gate [take_spare nor $read] [list A $status_read_n B [port_net apb_pwrite]] eco1_status_read]
set drained_ok [gate [take_spare nor $read] [list A [true_output $reset] B $drained_sync_n] eco1_drained_ok]
set old_next [pin_net $prdata D]
set next [gate [take_spare ao $read] [list A1 $status_read A2 $drained_ok B $old_next] eco1_prdata_3_next]
[$prdata findITerm D] disconnect
[$prdata findITerm D] connect $next
lappend touched $old_next

foreach {flop name} [list $level_flop $level_name $meta_flop $meta_name $sync_flop $sync_name] {
  puts "[$flop getName] holds $name"
}
puts "spares used: [llength $used]"

# hold on the new endpoints
# a data pin under 15 ps of hold slack at FF on the placement estimate gets the nearest spare delay
# cell ahead of it, since no new cell may be placed
estimate_parasitics -placement
foreach flop [list $level_flop $meta_flop $sync_flop $prdata] {
  set pin [get_pins [$flop getName]/D]
  set slack [get_property $pin slack_min]
  puts [format "hold at %s/D: %.1f ps" [$flop getName] $slack]
  if {$slack < 15.0} {
    set delay [take_spare delay [list $flop]]
    set input [pin_net $flop D]
    set delayed [gate $delay [list A $input] eco1_[regsub -all {[^A-Za-z0-9]+} [$flop getName] _]_delayed]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $delayed
    estimate_parasitics -placement
    puts [format "hold at %s/D after %s: %.1f ps" [$flop getName] [$delay getName] [get_property $pin slack_min]]
  }
}

# slew on the new nets
# route-18's first eco left eco1_status_level, 130 um from the core to the apb side on one INVx1, at
# 520 ps of slew at SS against 320 ps. a load that reads over 240 ps at SS on the placement estimate
# (a quarter inside the limit) gets the nearest unused spare buffer at the midpoint between its
# driver and itself, until every load of a new net is inside
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set worst 0.0
  foreach net [lsort -unique $touched] {
    if {![string match eco1_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_load $iterm
      }
    }
  }
  puts [format "worst slew on the new nets: %.1f ps" $worst]
  if {$worst <= 240.0} break
  set net [$worst_load getNet]
  lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
  lassign [[$worst_load getInst] getLocation] load_x load_y
  set buffer [take_spare_at buf [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}] "" \
    "the middle of [$net getName]"]
  set buffered [gate $buffer [list A $net] [$net getName]_[$buffer getName]]
  set load [$worst_load getInst]
  set held [$load isDoNotTouch]
  $load setDoNotTouch 0
  $worst_load disconnect
  $worst_load connect $buffered
  $load setDoNotTouch $held
}

# metal-only routing of the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "nets routed again: [llength $touched]"
detailed_route -output_drc $::env(ECO_DIR)/logs/eco1_drc.rpt -verbose 1

write_db $::env(ECO_DIR)/7_eco.odb
