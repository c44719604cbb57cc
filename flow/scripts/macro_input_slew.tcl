# switching macro inputs and their drivers, read by the eco after its hold repair
# the macros' views are characterized to 227 ps of input slew; on route-13 a hold buffer that the eco
# put on g_ring[1].u_ring.u_macro/addr_in[2] drove its wire to the pin and sign-off's extraction read
# 238.3 ps there at SS, while the eco's own view has no wire yet for the nets that its repair makes;
# so a hold cell that drives one macro input alone from over distance_um away is moved beside the pin,
# since all hold cells are of 0.67 drive, and any other driver whose macro input reads over limit_ps
# in this view is upsized one step; tie nets are left out (flow/scan.tcl gives each macro its own)
# needs upsize_one_step (flow/scripts/upsize.tcl) and the hold list in hold_buffers
proc repair_macro_input_drivers {limit_ps distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set upsized 0
  set switching 0
  set worst 0.0
  set worst_pin ""
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver ""
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} continue
      incr switching
      set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max]
      if {$slew eq ""} {
        error "no slew at $pin_name"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        error "no pin shape at $pin_name"
      }
      lassign [$driver getLocation] x y
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
      set master [[$driver getMaster] getName]
      if {[lsearch -exact $::hold_buffers $master] >= 0 && $loads == 1 && $distance > $distance_um} {
        # the detailed placement that follows takes the cell to the nearest free site
        $driver setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        puts [format "moved %s (%s) %.1f um to %s" [$driver getName] $master $distance $pin_name]
        incr moved
      } elseif {$slew > $limit_ps} {
        set new [upsize_one_step [$driver getName]]
        if {$new ne ""} {
          puts [format "upsized %s from %s to %s for %s at %.1f ps" [$driver getName] $master $new $pin_name $slew]
          incr upsized
        } else {
          puts [format "left %s (%s) for %s at %.1f ps: no larger size" [$driver getName] $master $pin_name $slew]
        }
      }
    }
  }
  if {!$switching} {
    error "no switching macro inputs found"
  }
  puts [format "macro inputs: %d switching, worst %.1f ps at %s in this view; %d hold cells moved, %d drivers upsized" \
    $switching $worst $worst_pin $moved $upsized]
}
