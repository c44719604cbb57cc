# one step up in drive strength within a cell's function, flavour and threshold, read by the eco
# returns the new master's name, or an empty string when the cell is at its function's largest usable
# size or its name does not parse
proc upsize_one_step {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)x(p?)([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(\S+)$} $master -> function fraction whole part suffix vt]} {
    return ""
  }
  set drive [expr {$fraction eq "p" ? "0.$whole" : "$whole[string map {p .} $part]"}]
  set best ""
  foreach cell [get_lib_cells -quiet "*/${function}x*_ASAP7_75t_$vt"] {
    set name [get_name $cell]
    if {![regexp "^${function}x(p?)(\[0-9\]+)(p\[0-9\]+)?${suffix}_ASAP7_75t_$vt\$" $name -> f w p]} continue
    if {[get_property $cell dont_use]} continue
    set size [expr {$f eq "p" ? "0.$w" : "$w[string map {p .} $p]"}]
    if {$size > $drive && ($best eq "" || $size < [lindex $best 0])} {
      set best [list $size $name]
    }
  }
  if {$best eq ""} {
    return ""
  }
  replace_cell $inst_name [lindex $best 1]
  return [lindex $best 1]
}
