source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# reset tree and synchronizers
# flat synthesis merges equal registers, which would leave one reset register
# for all units and put the east port's reset synchronizer into the core's
setattr -set keep 1 w:*rst_q %ci1 t:\$dff %i
setattr -set keep 1 asrc_reset_sync\$*/t:\$*dff
setattr -set keep 1 asrc_sync\$*/t:\$dff

# coarse
set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $::env(DESIGN_NAME) -run :fine -extra-map $adders {*}$::env(SYNTH_ARGS)

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# fine
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $adders {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# flops keep their register's name, for equivalence and the crossing list: each flop takes the
# name of the register bit that it drives, without the cell type as suffix, which goes to the wire
# instead, so that the RTL match pairs registers by name alone (route-11's whole run paired 4 of the
# netlist's registers with none of the RTL's, and the check alone on the same build paired them all)
# (Tcl's own rename hides the Yosys command)
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
