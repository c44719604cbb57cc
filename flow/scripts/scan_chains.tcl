set_thread_count 2
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/asrc/8_final.odb"}]
set out [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/work/checks/scan"}]
file mkdir $out
read_db $odb
source flow/scripts/netlist_walk.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# netlist without physical-only cells
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/asrc.v
puts "wrote $out/asrc.v from $odb"
if {[info exists ::env(NETLIST_ONLY)]} {
  exit
}

# chains, walked back from each scan_out through the SI pins
# spare flops keep off the chains, with scan enable tied low
set scan_flops [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    dict set scan_flops $inst ""
  }
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

set table [open $out/chains.txt w]
set order [open $out/chain_flops.txt w]
for {set index 0} {$index < 16} {incr index} {
  set chain {}
  set inversions 0
  set reached ""
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$net eq "NULL"} {
    fail "chain $index: scan_out\[$index\] is unconnected"
  }
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set reached [$bterm getName]
      }
    }
    if {$reached ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "chain $index: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDF* {
        if {![dict exists $scan_flops $inst]} {
          fail "chain $index: runs through spare flop [$inst getName]"
          break
        }
        if {[dict get $scan_flops $inst] eq $index} {
          fail "chain $index: loops back to [$inst getName]"
          break
        }
        if {[dict get $scan_flops $inst] ne ""} {
          fail "chain $index: [$inst getName] is also on chain [dict get $scan_flops $inst]"
          break
        }
        dict set scan_flops $inst $index
        lappend chain $inst
        incr inversions
        set next [$inst findITerm SI]
      }
      BUF* - HB* {
        set next [$inst findITerm A]
      }
      INV* {
        incr inversions
        set next [$inst findITerm A]
      }
      default {
        fail "chain $index: stops at [$inst getName] ($master pin [[$driver getMTerm] getName])"
        break
      }
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      fail "chain $index: [$inst getName]/[[$next getMTerm] getName] is unconnected"
    }
  }
  if {$reached eq ""} {
    continue
  }
  if {$reached ne "scan_in\[$index\]"} {
    fail "chain $index: scan_out\[$index\] leads back to $reached"
    continue
  }
  if {![llength $chain]} {
    fail "chain $index: no scan flop between scan_in\[$index\] and scan_out\[$index\]"
    continue
  }

  # one clock per chain
  set chain [lreverse $chain]
  set clocks [lsort -unique [lmap flop $chain {clock_root [[$flop findITerm CLK] getNet]}]]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk pclk}} {
    fail "chain $index: flops clocked from '[join $clocks {', '}]'"
    continue
  }

  puts $table "$index [llength $chain] $inversions $clocks"
  set position 0
  foreach flop $chain {
    puts $order "$index [incr position] [$flop getName]"
  }
  puts [format "chain %2d: %4d flops, %4d inversions, %s" $index [llength $chain] $inversions $clocks]
}
close $table
close $order

# scan is full, so every scan flop must be on a chain
set stray {}
dict for {flop chain} $scan_flops {
  if {$chain eq ""} {
    lappend stray [$flop getName]
  }
}
if {[llength $stray]} {
  fail "[llength $stray] scan flops on no chain, first [lindex $stray 0]"
}
foreach flop $spare_flops {
  set enable [[$flop findITerm SE] getNet]
  set driver [expr {$enable eq "NULL" ? "" : [driver_of $enable]}]
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    fail "spare flop [$flop getName] has its scan enable on [expr {$enable eq "NULL" ? "no net" : [$enable getName]}]"
  }
}
puts "spare flops off the chains: [llength $spare_flops]"

if {$failures} {
  file delete $out/chains.txt
  error "$failures chain trace failures"
}
puts "traced [dict size $scan_flops] scan flops on 16 chains"
