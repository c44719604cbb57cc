include = ["signoff/asrc.limits.toml", "signoff/asrc.bumps.toml", "signoff/asrc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/asrc.v"
odb = "build/asrc/8_final.odb"
gds = "build/asrc/8_final.gds"

# the modes, at the base grade's core period (ASRC_CLK_PERIOD in ps, read by both SDCs)
[[mode]]
name = "func"
sdc = ["constraints/asrc_func.sdc"]
vars = { ASRC_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/asrc_shift.sdc"]
vars = { ASRC_CLK_PERIOD = "1000" }

# power on the bench's workload run at the grade's core period
[power]
mode = "func"

# planted faults of the own scripts, each run directly on the built files
# every build step deletes what it rewrites before writing it, so that a file linked into the
# build is replaced and its target left alone
[[fault]]
name = "floorplan_signal_m8"
patch = "tests/cases/faults/floorplan_signal_m8.patch"
build = "rm -rf build/tech && openroad -no_init -no_splash -threads 4 -exit flow/tech.tcl"
command = "ODB=build/asrc/8_final.odb TECH_DIR=build/tech openroad -no_init -no_splash -threads 4 -exit flow/scripts/check_floorplan.tcl"
says = "the flow routes signals outside M2 to M7"
needs = ["build/asrc/8_final.odb"]
release = true

# the scan stage is rerun on the grid database, so the shift runs on 4_scan.odb
[[fault]]
name = "scan_sync_se_open"
patch = "tests/cases/faults/scan_sync_se_open.patch"
build = "rm -f build/asrc/4_scan.odb && BUILD_DIR=build/asrc openroad -no_init -no_splash -threads 4 -exit flow/scan.tcl"
command = "ODB=build/asrc/4_scan.odb CHECK_DIR=build/checks/scan python3 flow/scripts/gate_sim.py scan"
says = "SCAN SHIFT FAIL"
needs = ["build/asrc/3_pdn.odb", "build/asrc/4_scan.odb"]
release = true

[[fault]]
name = "reset_pslverr_unreset"
patch = "tests/cases/faults/reset_pslverr_unreset.patch"
build = "rm -f build/synth/asrc.v build/synth/asrc.odb build/synth/synth_stat.txt && make synth"
command = "CHECK_DIR=build/checks/reset python3 flow/scripts/gate_sim.py reset"
says = "RESET XPROP FAIL"
needs = ["build/synth/asrc.v"]
release = true

[[fault]]
name = "clock_root_weak"
build = "openroad -no_init -no_splash -threads 4 -exit tests/cases/faults/clock_root_weak.tcl"
command = "ODB=build/asrc/8_final.odb SPEF_SLOW=build/asrc/8_final_slow.spef SPEF_FAST=build/asrc/8_final_fast.spef TECH_DIR=build/tech SDC=constraints/asrc_func.sdc openroad -no_init -no_splash -threads 4 -exit flow/scripts/clock_report.tcl"
says = "clk misses its insertion or skew limit"
needs = ["build/asrc/8_final.odb", "build/asrc/8_final_slow.spef", "build/asrc/8_final_fast.spef"]
release = true

[[fault]]
name = "slvt_from_rvt"
build = "openroad -no_init -no_splash -threads 4 -exit tests/cases/faults/slvt_from_rvt.tcl"
command = "openroad -no_init -no_splash -python -exit flow/scripts/vt_share.py build/asrc/8_final.odb"
says = "is over the cap of 32%"
needs = ["build/asrc/8_final.odb"]
release = true

# the capacitance share is an open miss on a clean build as well, so this fault is aimed at the
# slack gap, which the doubled estimate pushes far past 25 ps
[[fault]]
name = "rc_signal_cap"
patch = "tests/cases/faults/rc_signal_cap.patch"
build = "rm -rf build/tech && openroad -no_init -no_splash -threads 4 -exit flow/tech.tcl"
command = "BUILD_DIR=build/asrc TECH_DIR=build/tech SDC=constraints/asrc_func.sdc openroad -no_init -no_splash -threads 4 -exit flow/scripts/rc_correlation.tcl"
says = "rc correlation: FAIL"
needs = ["build/asrc/6_cts.odb", "build/asrc/7_1_global.odb", "build/asrc/8_final.odb", "build/asrc/8_final_slow.spef"]
release = true

[[fault]]
name = "margins_final_rvt"
build = "openroad -no_init -no_splash -threads 4 -exit tests/cases/faults/margins_final_rvt.tcl"
command = "CHECK_MARGINS=1 BUILD_DIR=build/asrc TECH_DIR=build/tech SDC=constraints/asrc_func.sdc openroad -no_init -no_splash -threads 4 -exit flow/scripts/stage_margins.tcl"
says = "stage margins: FAIL"
needs = ["build/asrc/5_place.odb", "build/asrc/6_cts.odb", "build/asrc/7_1_global.odb", "build/asrc/7_route.odb", "build/asrc/7_route.spef", "build/asrc/8_final.odb", "build/asrc/8_final_slow.spef"]
release = true
