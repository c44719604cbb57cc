# hold buffers by stage and by endpoint class
# reads the databases of the tree stage, the global route, the trim stage and the final stage, takes
# as a stage's hold buffers the hold* cells that its database holds and the one before it does not,
# and sorts each on the final database: a port path when its input comes from an input port or its
# output reaches an output port through buffers, else a scan-in path when its output reaches a scan-in
# pin, else a macro input path when its output reaches a macro's input, else a functional path (a
# register's data or other pin); the macro inputs are counted apart because the trim stage delays
# macro clocks after the global route's hold repair
set build_dir $::env(BUILD_DIR)
set stages {
  cts 6_cts.odb
  global_route 7_1_global.odb
  trim 7_trim.odb
  eco 8_final.odb
}
proc hold_cells {file} {
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  odb::dbDatabase_destroy $db
  return [lsort $names]
}
set previous {}
set added [dict create]
foreach {stage file} $stages {
  set names [hold_cells $build_dir/$file]
  set seen [dict create]
  foreach name $previous {
    dict set seen $name 1
  }
  dict set added $stage [lmap name $names {expr {[dict exists $seen $name] ? [continue] : $name}}]
  set previous $names
}

read_db $build_dir/8_final.odb
set block [ord::get_db_block]
proc endpoint_class {net depth} {
  set classes {}
  foreach bterm [$net getBTerms] {
    lappend classes port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && $depth < 16} {
      lappend classes {*}[endpoint_class [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend classes scan_in
    } elseif {[[$inst getMaster] isBlock]} {
      lappend classes macro_in
    } else {
      lappend classes functional
    }
  }
  return $classes
}
# a buffer whose input comes from an input port through buffers and inverters serves a port path
proc from_port {net depth} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $depth < 16} {
        return [from_port [[$inst findITerm A] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return 0
}
puts [format "%-13s %6s %8s %11s %8s %6s" stage buffers scan_in functional macro_in ports]
set total 0
foreach {stage file} $stages {
  set count(scan_in) 0
  set count(functional) 0
  set count(macro_in) 0
  set count(port) 0
  set present 0
  foreach name [dict get $added $stage] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    incr present
    set classes [lsort -unique [endpoint_class [[$inst findITerm Y] getNet] 0]]
    if {[from_port [[$inst findITerm A] getNet] 0]} {
      lappend classes port
    }
    # a buffer that reaches several classes counts once, in the first of port, macro input,
    # functional, scan-in
    foreach class {port macro_in functional scan_in} {
      if {$class in $classes} {
        incr count($class)
        break
      }
    }
  }
  puts [format "%-13s %6d %8d %11d %8d %6d   (%d added, %d left in the final database)" $stage $present \
    $count(scan_in) $count(functional) $count(macro_in) $count(port) [llength [dict get $added $stage]] $present]
  incr total $present
}
puts "hold buffers in the final database: $total"
