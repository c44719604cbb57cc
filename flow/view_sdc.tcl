set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
set out $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# one corner's liberty and parasitics, as in the timing views
set file [open $::env(TECH_DIR)/corners.tcl]
set corners [read $file]
close $file
if {![regexp "foreach file \{(\[^\}\]*)\} \{ read_liberty -corner $corner " $corners -> libraries]} {
  error "no Liberty files for the corner $corner"
}
foreach library $libraries {
  read_liberty $library
}
read_db $out/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/asrc_$mode.sdc
read_spef $out/8_final_$corner.spef
sta::worst_slack_cmd max

# the mode's constraints as the tool holds them
set resolved $out/8_view_${mode}_$corner.sdc.raw
write_sdc -no_timestamp $resolved
set file [open $resolved]
set text [read $file]
close $file
file delete $resolved

# port delays counted from a register's clock pin become numbers from the clock port, by adding
# that pin's clock arrival on this layout: early for -min, late for -max
proc arrival {pin_name side} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    error "no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}
set lines {}
set count 0
foreach line [split $text \n] {
  if {[regexp {^(set_(?:input|output)_delay) (-?[\d.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
      -> command delay before pin after]} {
    set side [expr {[string match *-min* "$before $after"] ? "min" : "max"}]
    if {![string match *-min* "$before $after"] && ![string match *-max* "$before $after"]} {
      error "port delay without -min or -max: $line"
    }
    set line [format "%s %.2f %s%s" $command [expr {$delay + [arrival $pin $side]}] $before $after]
    incr count
  } elseif {[string match *-reference_pin* $line]} {
    error "unparsed reference pin: $line"
  }
  lappend lines $line
}
set file [open $out/8_view_${mode}_$corner.sdc w]
puts $file "# asrc, mode $mode, corner $corner: port delays resolved on this layout's clock tree"
puts $file [join $lines \n]
close $file
puts "mode $mode, corner $corner: $count port delays resolved"
