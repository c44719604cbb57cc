set platform $::env(FLOW_HOME)/platforms/asap7
set out [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
file mkdir $out

proc write_lines {name lines} {
  set file [open $::out/$name w]
  puts $file [join $lines \n]
  close $file
  puts "wrote $::out/$name"
}

proc require {what items} {
  if {![llength $items]} {
    error "the kit has no $what"
  }
  return $items
}

# masters of the three vt flavors
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters [$master getName]
  }
}

# drive from the name, so BUFx12f is 12, ICGx2p67DC is 2.67 and HB1xp67 is 0.67
proc drive {name} {
  regexp {x(\d*)p?(\d*)} $name -> whole fraction
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
}

proc matching {pattern {minimum_drive 0} {maximum_drive Inf}} {
  set found {}
  foreach name $::masters {
    if {[string match $pattern $name] && [drive $name] >= $minimum_drive && [drive $name] <= $maximum_drive} {
      lappend found $name
    }
  }
  return [require "cell like $pattern" [lsort -command compare_drive $found]]
}

proc compare_drive {a b} {
  set order [expr {[drive $a] < [drive $b] ? -1 : [drive $a] > [drive $b]}]
  return [expr {$order ? $order : [string compare $a $b]}]
}

# routing layers
set routing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
foreach layer {M2 M4 M7 M8 M9} {
  if {$layer ni $routing} {
    error "the kit has no routing layer $layer"
  }
}
# clock nets start on M4 because M2 and M3 have about twice its resistance
write_lines layers.tcl {
  "set_routing_layers -signal M2-M7 -clock M4-M7"
  "set power_layers {M8 M9}"
}

# don't use
# weak and fractional cells crowd the pins, DFFHQx4 has no scan twin, and
# clock gates below x4 would put the tree over its insertion budget
set dont_use [concat \
  [matching *x1p*_ASAP7_75t_*] \
  [matching *xp*_ASAP7_75t_*] \
  [matching DFFHQx4_ASAP7_75t_*] \
  [matching ICGx*_ASAP7_75t_* 0 3]]
write_lines dont_use.tcl [list "set_dont_use {[lsort -unique $dont_use]}"]

# clock tree, hold fixing
# the clock tree is slvt throughout: an lvt tree from the southwest pin put the free registers at
# 440 ps on the tree stage's estimate at SS (route-6), over the 350 ps insertion limit, and one
# flavour keeps every branch tracking alike from SS to FF
set clock_buffers [matching BUFx*_ASAP7_75t_SL 4]
set clock_gates [matching ICGx*_ASAP7_75t_SL 4]
# the HB delay cells are on the don't-use list, so the hold step must free them first
set hold_buffers [concat [matching HB*xp67_ASAP7_75t_R] [matching BUFx2_ASAP7_75t_R]]
write_lines cells.tcl [list \
  "set clock_buffers {$clock_buffers}" \
  "set clock_root_buffer [lindex $clock_buffers end]" \
  "set clock_gates {$clock_gates}" \
  "set hold_buffers {$hold_buffers}"]

# threshold voltage
write_lines vt.tcl {"set slvt_cap_percent 32"}

# wire rc
# M1 to M7 and the vias take the kit's correlated figures. M8 and M9 have none
# there, so they take the extraction rules' resistance at minimum width
set rc_lines {}
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -(layer M[1-7]|via V[1-8]) } $line]} {
    lappend rc_lines $line
  }
}
close $file
set file [open $platform/rcx_patterns.rules]
set rules [read $file]
close $file
foreach metal {8 9} {
  if {![regexp "Metal $metal RESOVER 0\nDIST count \\d+ width \\S+\n\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
    error "the extraction rules give no resistance for M$metal"
  }
  lappend rc_lines "set_layer_rc -layer M$metal -resistance $resistance"
}
if {[llength $rc_lines] != 17} {
  error "expected 9 layers and 8 vias in the kit's rc figures, found [llength $rc_lines]"
}
# the kit's clock estimate of 51 ohm/um overstates a tree routed on M4 to M7,
# so clock wires are estimated as M5
set wire_lines {"set_wire_rc -signal -layers {M2 M3 M4 M5}" "set_wire_rc -clock -layer M5"}

# rc fitted to this block's extraction replaces the kit's where flow/scripts/rc_fit.tcl has written it
set fit_file [file join [file dirname [info script]] rc_fit.tcl]
if {[file exists $fit_file]} {
  set file [open $fit_file]
  set fit_lines [split [read $file] \n]
  close $file
  foreach line [lsearch -all -inline -regexp $fit_lines {^set_layer_rc -layer }] {
    lset rc_lines [lsearch -regexp $rc_lines "^set_layer_rc -layer [lindex $line 2] "] $line
  }
  set wire_lines [lsearch -all -inline -regexp $fit_lines {^set_wire_rc -(signal|clock) }]
  if {[llength $wire_lines] != 2} {
    error "$fit_file should give one set_wire_rc for -signal and one for -clock"
  }
  puts "rc from $fit_file"
}
write_lines wire_rc.tcl [concat $rc_lines $wire_lines]

# corners
set libraries $platform/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  set files {}
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files [glob $libraries/asap7sc7p5t_[format $group $flavor $process]]
    }
  }
  set corner_files($corner) $files
}
# the macros have one typical view, read at both corners
set macro_files {}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  lappend macro_files [glob $libraries/$macro.lib]
}
write_lines corners.tcl [list \
  "define_corners slow fast" \
  "foreach file {$corner_files(slow) $macro_files} { read_liberty -corner slow \$file }" \
  "foreach file {$corner_files(fast) $macro_files} { read_liberty -corner fast \$file }"]
