suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $::env(ODB)
set misses 0

# names that match nothing
tee -variable messages -quiet [list read_sdc $::env(SDC)]
foreach line [split $messages \n] {
  if {[regexp {not found} $line]} {
    puts "MISS $line"
    incr misses
  }
}

if {[info exists ::env(NAMES_ONLY)]} {
  if {$misses} {
    exit 1
  }
  puts "every name in $::env(SDC) matches"
  exit 0
}

# endpoints without a constraint
tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $report \n] {
  if {[string trim $line] ne ""} {
    puts "     $line"
  }
}
if {[regexp {(\d+) unconstrained endpoints} $report -> count] && $count > 0} {
  puts "MISS $count unconstrained endpoints"
  incr misses
}
if {[regexp {(\d+) register/latch pins? with no clock} $report -> count] && $count > 0} {
  puts "MISS $count register pins without a clock"
  incr misses
}

if {$misses} {
  exit 1
}
puts "constraints of $::env(SDC) match and cover every endpoint"
exit 0
