# clock branch procedures for the tree stage: a cell's driven net, the clock arrival at a pin,
# the registers below a tree net and their mean arrival, read from the loaded parasitics at the
# slow corner

proc gate_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# late arrival at the slow corner, in ps, from the loaded extraction
proc gate_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# register clock pins below a net, through the tree's buffers and inverters; clock gates and
# macros are left out, so that a gate's own registers do not count as the free registers
proc gate_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set below [gate_output_net [$iterm getInst]]
      if {$below ne "NULL"} {
        lappend found {*}[gate_registers $below]
      }
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc gate_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [gate_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}
