include = ["signoff/asrc_fast.limits.toml", "signoff/asrc.bumps.toml", "signoff/asrc.common.toml"]
design = "build/fast/eco1/design.json"

[files]
synth = "build/fast/eco1/synth/asrc.v"
odb = "build/fast/eco1/asrc/8_final.odb"
gds = "build/fast/eco1/asrc/8_final.gds"

# the modes, at the fast grade's core period (ASRC_CLK_PERIOD in ps, read by both SDCs)
[[mode]]
name = "func"
sdc = ["constraints/asrc_func.sdc"]
vars = { ASRC_CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/asrc_shift.sdc"]
vars = { ASRC_CLK_PERIOD = "909" }

# power on the bench's workload run at the grade's core period, which the bench takes as +period_ns.
# the eco's copy of design.json gives every run +cases, so the run is named test=workload,cases=cases
# (route-20's sign-off stopped power and ir with an error on the name test=workload)
[power]
mode = "func"
workload = "test=workload,cases=cases +period_ns=0.909"

# eco 1 on the fast grade, by the same flow/eco1.tcl and patches. metal only: the fast build's cells,
# places, pins, outline and clock tree stay; the logic changes at the three spare flops that eco 1
# takes and at the read data register that takes STATUS[3]. the eco takes the nearest unused spare
# flops by query on the database it is given, so their names follow the database and are given here
# as the spare flops' pattern; flow/eco1.tcl's log names the three it took
[frozen]
start = "build/fast/asrc/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
except = ["spare_*_flop_*", "apb_prdata[3]_reg"]
reason = "eco 1 forms STATUS.DRAINED: one spare flop holds status_level[9] in the core, two more are its two-flop pclk synchronizer, and apb_prdata[3]_reg loads the synchronized bit on a STATUS read through a spare AO21 ahead of its D pin"

# the eco's status register bit, kept under its spare name; unused spare flops drive nothing
[[crossing]]
scheme = "synchroniser"
from = ["spare_*_flop_*"]
reason = "STATUS.DRAINED registered in the core on a spare flop, into a two-flop pclk synchronizer of spare flops"

# the drained run, over the bench's twelve runs, which the command allows no more of
[[extra_bench]]
top = "asrc_tb"
files = ["build/fast/eco1/tb/asrc_tb.sv"]
plusargs = ["+test=drained +cases=build/fast/eco1/tests/cases"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
