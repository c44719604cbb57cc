proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* - HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}
proc source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] || [string match DFF* $name]} {
      return $inst
    }
    if {![string match BUF* $name] && ![string match INV* $name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
