# hold repair in three rounds, read by the eco
# sign-off read port hold paths up to 10 ps worse than the eco's view on route-1, so the paths that
# start at an input port, and then those that end at an output port, are repaired to port_margin
# first, with the other paths kept out of each of these rounds by a hold false path of this session
# only (from every register and macro clock pin, then to every register and macro input); it is taken
# off again, and every path is then repaired to margin
# a false path from those clock pins to those inputs at once, in place of the two, took over 32 GB in
# unset_path_exceptions on the tree stage's database and was stopped by the kernel
# on route-13, with the functional paths at 15 ps and the scan-in pins at 10 ps, the eco put 256 hold
# buffers on functional paths; both margins are in ps, and the cells of the hold list are freed for
# the repair only
proc repair_hold_by_class {port_margin margin} {
  set macro_clocks {}
  set macro_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend macro_clocks $pin
      } else {
        lappend macro_inputs $pin
      }
    }
  }
  set launch [concat [all_registers -clock_pins] $macro_clocks]
  set capture [concat [all_registers -data_pins] $macro_inputs]
  if {![llength $macro_clocks] || ![llength $macro_inputs] || ![llength [all_registers -clock_pins]]} {
    error "hold repair: no register or macro pins found"
  }
  puts "hold repair: [llength $launch] launch pins and [llength $capture] capture pins kept out of the port rounds"
  unset_dont_use $::hold_buffers
  set_false_path -hold -from $launch
  repair_timing -hold -hold_margin $port_margin
  unset_path_exceptions -hold -from $launch
  set_false_path -hold -to $capture
  repair_timing -hold -hold_margin $port_margin
  unset_path_exceptions -hold -to $capture
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_buffers
}
