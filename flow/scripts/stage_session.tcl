# session on one stage's database with sign-off's func mode at the slow corner, read by
# flow/scripts/stage_margins.tcl and flow/scripts/buffer_runs.tcl
# STAGE names the stage; ODB and SPEF replace its database and extraction. the SDC is read as
# committed, so scan_en stays at 0
set build_dir $::env(BUILD_DIR)
set stage_databases {
  place 5_place.odb
  cts 6_cts.odb
  global_route 7_1_global.odb
  detailed_route 7_route.odb
  final 8_final.odb
}
set stage $::env(STAGE)
if {![dict exists $stage_databases $stage]} {
  error "unknown stage $stage"
}
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/[dict get $stage_databases $stage]"}]
if {![file exists $database]} {
  error "$stage: $database does not exist"
}
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
source $::env(TECH_DIR)/corners.tcl
read_db $database
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(TECH_DIR)/layers.tcl
source $::env(TECH_DIR)/wire_rc.tcl

switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  detailed_route - final {
    set spef [dict get {detailed_route 7_route.spef final 8_final_slow.spef} $stage]
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/$spef"}]
    if {![file exists $spef]} {
      error "$stage: $spef does not exist"
    }
    read_spef -corner slow $spef
  }
}
