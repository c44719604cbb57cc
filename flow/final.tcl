set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(BUILD_DIR)

# timing view of one corner
# each view is written in a session that holds only its own corner's Liberty, because with both loaded
# the fast view takes the slow clock-to-output
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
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
  read_sdc $out/8_final.sdc
  read_spef $out/8_final_$corner.spef
  write_timing_model -library_name asrc_$corner -cell_name asrc $out/8_final_$corner.lib
  exit
}

source $::env(TECH_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/7_eco.odb

# fill
# decap cells are left out, because after routing they can break spacing to the wires
# each threshold flavor has its own implant, so each takes fillers of its own flavor
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

# database, netlist and abstract
write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out/8_final.v
write_abstract_lef -bloat_occupied_layers $out/8_final.lef

# parasitics
# the kit has one extraction rule set, so both corners take the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $out/8_final_$corner.spef
}

# timing on extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $out/8_final_$corner.spef
}
report_tns
report_wns
report_worst_slack -min
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -fields {fanout cap slew} -digits 1
report_design_area

# gds
# the layer map is the one in the platform's technology file, and the run-time copy of that file
# gives its LEF paths from the build folder, because klayout reads them from the DEF's folder
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  lappend lefs $platform/lef/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out/klayout.lyt --reference-dir $out --lef-files {*}$lefs
set gds_files [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=asrc -rd in_def=$out/8_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$out/8_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
