# the fast grade: core clock 1.1 GHz, built by make GRADE=fast from the same RTL, scripts and floorplan
include = ["signoff/asrc_fast.limits.toml", "signoff/asrc.bumps.toml", "signoff/asrc.common.toml"]
design = "design.json"

[files]
synth = "build/fast/synth/asrc.v"
odb = "build/fast/asrc/8_final.odb"
gds = "build/fast/asrc/8_final.gds"

# the modes, at the fast grade's core period (ASRC_CLK_PERIOD in ps, read by both SDCs)
[[mode]]
name = "func"
sdc = ["constraints/asrc_func.sdc"]
vars = { ASRC_CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/asrc_shift.sdc"]
vars = { ASRC_CLK_PERIOD = "909" }

# power on the bench's workload run at the grade's core period, which the bench takes as +period_ns
[power]
mode = "func"
workload = "test=workload +period_ns=0.909"

# drop-in: the fast grade keeps the base grade's ports, pins, pin order and outline, so that either
# grade takes the same place on the chip
[frozen]
start = "build/asrc/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
