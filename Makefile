FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# grade: base (core clock 1.0 GHz) or fast (1.1 GHz); each is built in a folder of its own from the
# same RTL, scripts and floorplan, and the constraints take the core period from ASRC_CLK_PERIOD
GRADE ?= base
ifeq ($(GRADE),base)
CLK_PERIOD = 1000
GRADE_DIR = build
CONFIG = asrc
else ifeq ($(GRADE),fast)
CLK_PERIOD = 909
GRADE_DIR = build/fast
CONFIG = asrc_fast
else
$(error GRADE is base or fast, not $(GRADE))
endif
export ASRC_CLK_PERIOD = $(CLK_PERIOD)
# each grade's setup margins per stage, generated from its own run's slacks (make margins)
export MARGINS = flow/stage_margins_$(GRADE).tcl

BUILD = $(GRADE_DIR)/asrc
STAMPS = $(GRADE_DIR)/stamps
TECH = $(GRADE_DIR)/tech
NETLIST = $(GRADE_DIR)/synth/asrc.v
SDC = constraints/asrc_func.sdc
SHIFT_SDC = constraints/asrc_shift.sdc

# threads: the routing, trim and eco stages and sign-off take WIDE_THREADS, the rest four, so that
# the two grades' pipelines side by side (make signoff) fit the machine's fifteen cores
WIDE_THREADS = 7
OPENROAD = openroad -no_init -no_splash -threads 4 -exit
OPENROAD8 = openroad -no_init -no_splash -threads $(WIDE_THREADS) -exit
export TECH_DIR = $(TECH)
export BUILD_DIR = $(BUILD)
export NETLIST
export SDC

.PHONY: all synth tech floorplan pdn scan place cts route trim eco final views signoff signoff-grade signoff-build checks check-clock check-clock-final \
  check-floorplan-final check-slvt check-scan check-reset check-reset-final check-rc check-margins check-slews \
  check-buffer-runs check-spares \
  rc-fit rc-analysis margins image ci ci-flow check-floorplan clean-flow hold-buffers integration-figures FORCE
all: place

# each stage depends on a stamp that holds the hashes of its inputs, rewritten only when a hash
# changes, so a stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

# the grade's period, a stamp input of synthesis and so of every later stage
$(STAMPS)/grade.txt: FORCE
	@mkdir -p $(@D)
	@echo "GRADE=$(GRADE) ASRC_CLK_PERIOD=$(CLK_PERIOD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis and technology setup
$(STAMPS)/synth.hash: FORCE $(wildcard rtl/*.sv) $(SDC) $(wildcard flow/synth/*) $(STAMPS)/grade.txt
	$(stamp)
$(NETLIST): $(STAMPS)/synth.hash
	$(MAKE) -f flow/synth/synth.mk SYNTH_OUT=$(GRADE_DIR)/synth SYNTH_WORK=$(abspath $(GRADE_DIR)/work/syn) -B $(NETLIST)
synth: $(NETLIST)

$(STAMPS)/tech.hash: FORCE flow/tech.tcl $(wildcard flow/rc_fit.tcl)
	$(stamp)
$(TECH)/corners.tcl: $(STAMPS)/tech.hash
	TECH_DIR=$(TECH) $(OPENROAD) flow/tech.tcl
tech: $(TECH)/corners.tcl
TECH_FILES = $(addprefix $(TECH)/,corners.tcl layers.tcl wire_rc.tcl cells.tcl dont_use.tcl vt.tcl)
$(filter-out $(TECH)/corners.tcl,$(TECH_FILES)): $(TECH)/corners.tcl ;

# floorplan, power grid, scan and placement
$(STAMPS)/floorplan.hash: FORCE flow/floorplan.tcl $(NETLIST)
	$(stamp)
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl
floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/pdn.hash: FORCE flow/pdn.tcl $(BUILD)/2_floorplan.odb
	$(stamp)
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl
pdn: $(BUILD)/3_pdn.odb

$(STAMPS)/scan.hash: FORCE flow/scan.tcl flow/scripts/scan_stitch.tcl flow/scripts/netlist_walk.tcl $(BUILD)/3_pdn.odb
	$(stamp)
$(BUILD)/4_scan.odb: $(STAMPS)/scan.hash
	$(OPENROAD) -log $(BUILD)/logs/4_scan.log flow/scan.tcl
scan: $(BUILD)/4_scan.odb

$(STAMPS)/place.hash: FORCE flow/place.tcl flow/fanout_trees.tcl flow/spares.tcl flow/scripts/netlist_walk.tcl $(MARGINS) $(BUILD)/4_scan.odb $(SDC) $(TECH_FILES)
	$(stamp)
$(BUILD)/5_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) -log $(BUILD)/logs/5_place.log flow/place.tcl
place: $(BUILD)/5_place.odb

# clock tree, routing and final
$(STAMPS)/cts.hash: FORCE flow/cts.tcl flow/clock_slew_tt.tcl flow/scripts/clock_branches.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/netlist_walk.tcl $(MARGINS) $(BUILD)/5_place.odb $(SDC) $(TECH_FILES)
	$(stamp)
$(BUILD)/6_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) -log $(BUILD)/logs/6_cts.log flow/cts.tcl
	$(OPENROAD) -log $(BUILD)/logs/6_cts_slew_tt.log flow/clock_slew_tt.tcl
cts: $(BUILD)/6_cts.odb

$(STAMPS)/route.hash: FORCE flow/route.tcl $(MARGINS) $(BUILD)/6_cts.odb $(SDC) $(TECH_FILES)
	$(stamp)
$(BUILD)/7_route.odb: $(STAMPS)/route.hash
	$(OPENROAD8) -log $(BUILD)/logs/7_route.log flow/route.tcl
route: $(BUILD)/7_route.odb

# delay buffers ahead of early macro taps, timed on the routed extraction and routed again before
# the eco, whose hold repair then sees them with their wires
$(STAMPS)/trim.hash: FORCE flow/clock_trim.tcl flow/scripts/routed_session.tcl flow/scripts/clock_branches.tcl flow/extract.tcl \
  $(BUILD)/7_route.odb $(SDC) $(TECH_FILES)
	$(stamp)
$(BUILD)/7_trim.odb: $(STAMPS)/trim.hash
	ODB=$(BUILD)/7_route.odb SPEF=$(BUILD)/7_route.spef $(OPENROAD8) -log $(BUILD)/logs/7_extract.log flow/extract.tcl
	$(OPENROAD8) -log $(BUILD)/logs/7_trim.log flow/clock_trim.tcl
	ODB=$(BUILD)/7_trim.odb SPEF=$(BUILD)/7_trim.spef $(OPENROAD8) -log $(BUILD)/logs/7_trim_extract.log flow/extract.tcl
trim: $(BUILD)/7_trim.odb

# eco on the trimmed database and its extraction, then threshold swaps on the new route's
# extraction, which keep every pin and wire in place
$(STAMPS)/eco.hash: FORCE flow/eco.tcl flow/scripts/routed_session.tcl flow/scripts/hold_repair.tcl flow/scripts/upsize.tcl \
  flow/scripts/macro_input_slew.tcl flow/eco_vt.tcl $(MARGINS) flow/extract.tcl \
  $(BUILD)/7_trim.odb $(SDC) $(TECH_FILES)
	$(stamp)
$(BUILD)/7_eco.odb: $(STAMPS)/eco.hash
	$(OPENROAD8) -log $(BUILD)/logs/7_eco.log flow/eco.tcl
	ODB=$(BUILD)/7_eco_route.odb SPEF=$(BUILD)/7_eco_route.spef $(OPENROAD8) -log $(BUILD)/logs/7_eco_extract.log \
	  flow/extract.tcl
	$(OPENROAD) -log $(BUILD)/logs/7_eco_vt.log flow/eco_vt.tcl
eco: $(BUILD)/7_eco.odb

# the views' constraints leave the clock ports undriven, because a driving cell on the clock port is
# counted into every arc of the timing model
$(BUILD)/8_final.sdc: $(SDC)
	@mkdir -p $(@D)
	sed 's/^set_driving_cell \(.*\) \[all_inputs\]$$/set_driving_cell \1 [all_inputs -no_clocks]/' $< > $@
	grep -q 'all_inputs -no_clocks' $@

$(STAMPS)/final.hash: FORCE flow/final.tcl $(BUILD)/7_eco.odb $(BUILD)/8_final.sdc $(TECH_FILES)
	$(stamp)
$(BUILD)/8_final.odb: $(STAMPS)/final.hash
	$(OPENROAD) -log $(BUILD)/logs/8_final.log flow/final.tcl
	VIEW_CORNER=slow $(OPENROAD) -log $(BUILD)/logs/8_view_slow.log flow/final.tcl
	VIEW_CORNER=fast $(OPENROAD) -log $(BUILD)/logs/8_view_fast.log flow/final.tcl
final: $(BUILD)/8_final.odb

# hand-off views
HANDOFF = $(GRADE_DIR)/handoff
define write_views
	@mkdir -p $(2)
	cp $(1)/8_final.gds $(2)/asrc.gds
	cp $(1)/8_final.lef $(2)/asrc.lef
	cp $(1)/8_final.v $(2)/asrc.v
	for corner in slow fast; do \
	  cp $(1)/8_final_$$corner.lib $(2)/asrc_$$corner.lib; \
	  cp $(1)/8_final_$$corner.spef $(2)/asrc_$$corner.spef; \
	  for mode in func shift; do \
	    BUILD_DIR=$(1) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) -log $(1)/logs/8_view_$${mode}_$$corner.log \
	      flow/view_sdc.tcl || exit 1; \
	    cp $(1)/8_view_$${mode}_$$corner.sdc $(2)/asrc_$${mode}_$$corner.sdc; \
	  done; \
	done
	ls -l $(2)
endef
views: $(BUILD)/8_final.odb
	$(call write_views,$(BUILD),$(HANDOFF))

# sign-off: the command in both modes at every corner, then the project's own scripts, each of which
# runs even when an earlier one fails, so one run gives every verdict; a target then fails when the
# command's verdict was FAIL (exit 1) or ERROR (exit 2), or when an own script failed
# make signoff builds both grades side by side from whatever build/ holds (empty for a release) up to
# their views and eco 1 with its views; then, again side by side, each grade signs off its build and
# then its eco 1 (the fast grade's [frozen] starts from the base grade's final database, so the
# sign-offs wait for both builds). at most two routers and two sign-off runs share the machine: on
# route-19, with both sign-offs beside both eco 1 routers, the kernel killed the fast grade's eco 1
# for memory. each part runs whatever another gave; each grade's output goes to
# build/signoff_base.log and build/signoff_fast.log
SIGNOFF_JOBS = 7
signoff:
	@mkdir -p build
	@echo "make signoff: base grade in build/signoff_base.log, fast grade in build/signoff_fast.log"
	@$(MAKE) GRADE=base views eco1-views > build/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) GRADE=fast views eco1-views > build/signoff_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$base || status=1; wait $$fast || status=1; \
	$(MAKE) GRADE=base signoff-grade >> build/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) GRADE=fast signoff-grade >> build/signoff_fast.log 2>&1 & fast=$$!; \
	wait $$base || status=1; wait $$fast || status=1; \
	grep -h "^SIGNOFF \|^make signoff\|^make\[1\]: \*\*\*" build/signoff_base.log build/signoff_fast.log; \
	exit $$status

signoff-grade:
	@status=0; $(MAKE) signoff-build || status=$$?; $(MAKE) signoff-eco1 || status=$$?; exit $$status

signoff-build: views
	@verdict=0; signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(CONFIG) || verdict=$$?; \
	checks=0; $(MAKE) -k checks || checks=$$?; \
	if [ $$verdict -ne 0 ]; then echo "make signoff-build: signoff run $(CONFIG) exited $$verdict (FAIL or ERROR)"; exit $$verdict; fi; \
	if [ $$checks -ne 0 ]; then echo "make signoff-build: an own script failed on $(CONFIG)"; exit $$checks; fi

checks: check-clock-final check-floorplan-final check-slvt check-scan check-reset check-reset-final check-rc \
  check-margins check-slews check-buffer-runs check-spares

# eco 1: STATUS.DRAINED, a metal-only change on release 1.4's final database
# the patches go on a copy of the released RTL, testbenches, cases and design.json, whose paths then
# lead into the copy; the copy's synthesis is the netlist that equivalence proves the eco against
ECO1 = $(GRADE_DIR)/eco1
ECO1_BUILD = $(ECO1)/asrc
ECO1_HANDOFF = $(ECO1)/handoff
.PHONY: eco1-copy eco1-synth eco1 eco1-final eco1-views signoff-eco1 eco1-checks eco1-check-clock eco1-check-scan \
  eco1-check-reset eco1-check-slvt eco1-check-slews eco1-check-spares eco1-check-floorplan

$(STAMPS)/eco1_copy.hash: FORCE design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(sort $(shell find tests/cases -type f)) \
  eco/eco1_rtl.patch eco/eco1_test.patch
	$(stamp)
$(ECO1)/design.json: $(STAMPS)/eco1_copy.hash
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/tests $@
	mkdir -p $(ECO1)/tests
	cp -r rtl tb $(ECO1)/
	cp -r tests/cases $(ECO1)/tests/
	patch -s -d $(ECO1) -p1 < eco/eco1_rtl.patch
	patch -s -d $(ECO1) -p1 < eco/eco1_test.patch
	sed -e 's|"rtl/|"$(ECO1)/rtl/|; s|"tb/|"$(ECO1)/tb/|; s|"tests/cases"|"$(ECO1)/tests/cases"|' \
	  -e 's|"\(+test=[^"]*\)"|"\1 +cases=$(ECO1)/tests/cases"|' design.json > $@.new
	mv $@.new $@
eco1-copy: $(ECO1)/design.json

$(ECO1)/synth/asrc.v: $(ECO1)/design.json $(wildcard flow/synth/*) $(SDC)
	$(MAKE) -f flow/synth/synth.mk RTL_DIR=$(ECO1)/rtl SYNTH_OUT=$(ECO1)/synth SYNTH_WORK=$(abspath $(ECO1)/work/syn) -B $@
eco1-synth: $(ECO1)/synth/asrc.v

$(STAMPS)/eco1.hash: FORCE flow/eco1.tcl flow/scripts/netlist_walk.tcl flow/scripts/routed_session.tcl $(BUILD)/8_final.odb $(ECO1)/synth/asrc.v $(SDC) \
  $(TECH_FILES)
	$(stamp)
$(ECO1_BUILD)/7_eco.odb: $(STAMPS)/eco1.hash
	@mkdir -p $(ECO1_BUILD)/logs
	BASE_DB=$(BUILD)/8_final.odb ECO_NETLIST=$(ECO1)/synth/asrc.v ECO_DIR=$(ECO1_BUILD) \
	  $(OPENROAD8) -log $(ECO1_BUILD)/logs/eco1.log flow/eco1.tcl
eco1: $(ECO1_BUILD)/7_eco.odb

$(STAMPS)/eco1_final.hash: FORCE flow/final.tcl $(ECO1_BUILD)/7_eco.odb $(BUILD)/8_final.sdc $(TECH_FILES)
	$(stamp)
$(ECO1_BUILD)/8_final.odb: $(STAMPS)/eco1_final.hash
	cp $(BUILD)/8_final.sdc $(ECO1_BUILD)/8_final.sdc
	BUILD_DIR=$(ECO1_BUILD) $(OPENROAD) -log $(ECO1_BUILD)/logs/8_final.log flow/final.tcl
	BUILD_DIR=$(ECO1_BUILD) VIEW_CORNER=slow $(OPENROAD) -log $(ECO1_BUILD)/logs/8_view_slow.log flow/final.tcl
	BUILD_DIR=$(ECO1_BUILD) VIEW_CORNER=fast $(OPENROAD) -log $(ECO1_BUILD)/logs/8_view_fast.log flow/final.tcl
eco1-final: $(ECO1_BUILD)/8_final.odb

eco1-views: $(ECO1_BUILD)/8_final.odb
	$(call write_views,$(ECO1_BUILD),$(ECO1_HANDOFF))

signoff-eco1: eco1-views
	@verdict=0; signoff run signoff/$(CONFIG)_eco1.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(CONFIG)_eco1 || verdict=$$?; \
	checks=0; $(MAKE) -k eco1-checks || checks=$$?; \
	if [ $$verdict -ne 0 ]; then echo "make signoff-eco1: signoff run $(CONFIG)_eco1 exited $$verdict (FAIL or ERROR)"; exit $$verdict; fi; \
	if [ $$checks -ne 0 ]; then echo "make signoff-eco1: an own script failed on $(CONFIG)_eco1"; exit $$checks; fi

# the own scripts on the eco's database, with the patched testbenches and the patched RTL's netlist
eco1-checks: eco1-check-clock eco1-check-scan eco1-check-reset eco1-check-slvt eco1-check-slews eco1-check-spares \
  eco1-check-floorplan
eco1-check-clock: $(ECO1_BUILD)/8_final.odb
	ODB=$< SPEF_SLOW=$(ECO1_BUILD)/8_final_slow.spef SPEF_FAST=$(ECO1_BUILD)/8_final_fast.spef \
	  $(OPENROAD) -log $(ECO1_BUILD)/logs/clock_8.log flow/scripts/clock_report.tcl
eco1-check-scan: $(ECO1_BUILD)/8_final.odb
	ODB=$< BENCH_DIR=$(ECO1)/tb CHECK_DIR=$(GRADE_DIR)/checks/eco1_scan python3 flow/scripts/gate_sim.py scan
eco1-check-reset: $(ECO1)/synth/asrc.v $(ECO1_BUILD)/8_final.odb
	NETLIST=$(ECO1)/synth/asrc.v BENCH_DIR=$(ECO1)/tb CHECK_DIR=$(GRADE_DIR)/checks/eco1_reset python3 flow/scripts/gate_sim.py reset
	ODB=$(ECO1_BUILD)/8_final.odb BENCH_DIR=$(ECO1)/tb CHECK_DIR=$(GRADE_DIR)/checks/eco1_reset_final \
	  python3 flow/scripts/gate_sim.py reset
eco1-check-slvt: $(ECO1_BUILD)/8_final.odb
	openroad -no_init -no_splash -python -exit flow/scripts/vt_share.py --settings $(TECH)/vt.tcl $<
eco1-check-slews: $(ECO1_BUILD)/8_final.odb
	ODB=$< SPEF=$(ECO1_BUILD)/8_final_slow.spef $(OPENROAD) -log $(ECO1_BUILD)/logs/pin_slews.log flow/scripts/pin_slews.tcl
eco1-check-spares: $(ECO1_BUILD)/8_final.odb
	ODB=$< $(OPENROAD) -log $(ECO1_BUILD)/logs/spare_cells.log flow/scripts/spare_cells.tcl
eco1-check-floorplan: $(ECO1_BUILD)/8_final.odb
	ODB=$< $(OPENROAD) -log $(ECO1_BUILD)/logs/check_floorplan.log flow/scripts/check_floorplan.tcl

# per-layer rc fitted to the extraction of the routed database, and setup margins per stage from the
# slack shifts of a run; both write committed files under flow/
rc-fit: $(BUILD)/7_eco.odb
	$(OPENROAD) -log $(BUILD)/logs/rc_fit.log flow/scripts/rc_fit.tcl
margins: $(BUILD)/8_final.odb
	$(OPENROAD) -log $(BUILD)/logs/stage_margins.log flow/scripts/stage_margins.tcl

# global-route capacitance against extraction, post-CTS slack against sign-off's, and the margins
check-rc: $(BUILD)/8_final.odb
	SIGNOFF_REPORT=build/signoff/$(CONFIG)/report.json $(OPENROAD) -log $(BUILD)/logs/rc_correlation.log \
	  flow/scripts/rc_correlation.tcl
check-margins: $(BUILD)/8_final.odb
	CHECK_MARGINS=1 $(OPENROAD) -log $(BUILD)/logs/check_margins.log flow/scripts/stage_margins.tcl

# the capacitance error of check-rc split into global route length and extracted capacitance per um
rc-analysis: $(BUILD)/8_final.odb
	$(OPENROAD) -log $(BUILD)/logs/rc_analysis.log flow/scripts/rc_analysis.tcl

# scan shift through every chain of the final database, and four-state runs after reset on the
# synthesized and the final netlists, all in icarus
check-scan: $(BUILD)/8_final.odb
	ODB=$< CHECK_DIR=$(GRADE_DIR)/checks/scan python3 flow/scripts/gate_sim.py scan
check-reset: $(NETLIST)
	CHECK_DIR=$(GRADE_DIR)/checks/reset python3 flow/scripts/gate_sim.py reset
check-reset-final: $(BUILD)/8_final.odb
	ODB=$< CHECK_DIR=$(GRADE_DIR)/checks/reset_final python3 flow/scripts/gate_sim.py reset

# hold buffers of each stage, by the class of pin that each reaches, and the integration notes' figures
hold-buffers: $(BUILD)/8_final.odb
	openroad -no_init -no_splash -exit flow/scripts/hold_buffers.tcl
integration-figures: $(BUILD)/8_final.odb
	ODB=$< LEF=$(BUILD)/8_final.lef SPEF=$(BUILD)/8_final_slow.spef $(OPENROAD) \
	  -log $(BUILD)/logs/integration_figures.log flow/scripts/integration_figures.tcl

# tie nets' fanout and slew, and the switching macro inputs' slews against their views' range, at SS
check-slews: $(BUILD)/8_final.odb
	ODB=$< SPEF=$(BUILD)/8_final_slow.spef $(OPENROAD) -log $(BUILD)/logs/pin_slews.log flow/scripts/pin_slews.tcl

# buffers and inverters in series on the worst setup paths of func at SS
check-buffer-runs: $(BUILD)/8_final.odb
	STAGE=final $(OPENROAD) -log $(BUILD)/logs/buffer_runs.log flow/scripts/buffer_runs.tcl

# spare cells: reach of the spare flops from every register, flavour, placement status and ties
check-spares: $(BUILD)/8_final.odb
	ODB=$< $(OPENROAD) -log $(BUILD)/logs/spare_cells.log flow/scripts/spare_cells.tcl

check-floorplan-final: $(BUILD)/8_final.odb
	ODB=$(BUILD)/8_final.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan_8.log flow/scripts/check_floorplan.tcl

check-slvt: $(BUILD)/8_final.odb
	openroad -no_init -no_splash -python -exit flow/scripts/vt_share.py --settings $(TECH)/vt.tcl $(BUILD)/8_final.odb

# feed points of the chip's bumps, committed, and rebuilt when the grid changes
signoff/asrc.bumps.toml: $(BUILD)/3_pdn.odb flow/scripts/bumps.tcl
	ODB=$< OUT=$@ $(OPENROAD) -log $(BUILD)/logs/bumps.log flow/scripts/bumps.tcl

# clock figures at the slow corner, on the estimate after the tree and on extracted parasitics at the end
check-clock: $(BUILD)/6_cts.odb
	ODB=$(BUILD)/6_cts.odb $(OPENROAD) -log $(BUILD)/logs/clock_6.log flow/scripts/clock_report.tcl
check-clock-final: $(BUILD)/8_final.odb
	ODB=$(BUILD)/8_final.odb SPEF_SLOW=$(BUILD)/8_final_slow.spef SPEF_FAST=$(BUILD)/8_final_fast.spef \
	  $(OPENROAD) -log $(BUILD)/logs/clock_8.log flow/scripts/clock_report.tcl

# checks
# the shift constraints are held to their names only, because OpenSTA passes no clock through an ICG
# whose SE is held at 1 and so reports the gated registers of shift mode as unconstrained
ci-flow: $(BUILD)/4_scan.odb $(TECH)/corners.tcl
	ODB=$(BUILD)/4_scan.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan_4.log flow/scripts/check_floorplan.tcl
	ODB=$(BUILD)/4_scan.odb $(OPENROAD) -log $(BUILD)/logs/check_func.log flow/scripts/check_constraints.tcl
	ODB=$(BUILD)/4_scan.odb SDC=$(SHIFT_SDC) NAMES_ONLY=1 \
	  $(OPENROAD) -log $(BUILD)/logs/check_shift.log flow/scripts/check_constraints.tcl

# the goals wait for the whole run, because the outline goal is measured on the layout. the fast
# configurations run lock with design, since a run that judges nothing fails where no lock is found
ci:
	python3 model/check_model.py
	signoff run signoff/asrc.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function
	$(MAKE) eco1-copy
	signoff run signoff/asrc_eco1.toml --only lock,design,bench,coverage -j 8 --out build/signoff/ci-eco1
	signoff run signoff/asrc_fast.toml --only lock,design -j 8 --out build/signoff/ci-fast
	$(MAKE) GRADE=fast eco1-copy
	signoff run signoff/asrc_fast_eco1.toml --only lock,design -j 8 --out build/signoff/ci-fast-eco1
	$(MAKE) ci-flow
	signoff run signoff/asrc.toml --early $(BUILD)/4_scan.odb -j 8 --out build/signoff/ci-early

check-floorplan: $(BUILD)/5_place.odb
	ODB=$(BUILD)/5_place.odb $(OPENROAD) -log $(BUILD)/logs/check_floorplan_5.log flow/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD) $(STAMPS)/floorplan.hash $(STAMPS)/pdn.hash $(STAMPS)/scan.hash $(STAMPS)/place.hash

# layout picture for the README, from the placed database
$(BUILD)/5_place.def: $(BUILD)/5_place.odb
	echo "read_db $<; write_def $@" | openroad -no_init -no_splash -exit
runs/asrc_place.png: $(BUILD)/5_place.def flow/scripts/layout_png.py
	klayout -zz -rd def_file=$< -rd png_file=$@ -r flow/scripts/layout_png.py
# the routed picture draws macros, cells, the clock tree and the trunk from the final database
runs/asrc_route.png: $(BUILD)/8_final.odb flow/scripts/floorplan_shapes.py flow/scripts/floorplan_png.py
	ODB=$< OUT=$(BUILD)/floorplan_shapes.json openroad -no_init -no_splash -python -exit flow/scripts/floorplan_shapes.py
	klayout -zz -rd shapes_file=$(BUILD)/floorplan_shapes.json -rd png_file=$@ -r flow/scripts/floorplan_png.py
runs/asrc_eco1.png: $(ECO1_BUILD)/8_final.odb flow/scripts/floorplan_shapes.py flow/scripts/floorplan_png.py
	ODB=$< OUT=$(ECO1)/floorplan_shapes.json openroad -no_init -no_splash -python -exit flow/scripts/floorplan_shapes.py
	klayout -zz -rd shapes_file=$(ECO1)/floorplan_shapes.json -rd png_file=$@ -r flow/scripts/floorplan_png.py
runs/asrc_fast_route.png: build/fast/asrc/8_final.odb flow/scripts/floorplan_shapes.py flow/scripts/floorplan_png.py
	ODB=$< OUT=build/fast/floorplan_shapes.json openroad -no_init -no_splash -python -exit flow/scripts/floorplan_shapes.py
	klayout -zz -rd shapes_file=build/fast/floorplan_shapes.json -rd png_file=$@ -r flow/scripts/floorplan_png.py
image: runs/asrc_place.png runs/asrc_route.png runs/asrc_eco1.png runs/asrc_fast_route.png
