# the eco's patched copy is synthesized with its own RTL_DIR, SYNTH_OUT and SYNTH_WORK
RTL_DIR ?= rtl
SYNTH_OUT ?= build/synth
SYNTH_WORK ?= $(abspath build/work/syn)
# the grade's core period in ps for abc, which the platform would otherwise read off the SDC's
# -period, now a variable there
ASRC_CLK_PERIOD ?= 1000
SYNTH_RESULTS = $(SYNTH_WORK)/results/asap7/asrc/base
SYNTH_REPORTS = $(SYNTH_WORK)/reports/asap7/asrc/base

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 joins the platform's list because it has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: synth
synth: $(SYNTH_OUT)/asrc.v

$(SYNTH_OUT)/asrc.v: $(wildcard $(RTL_DIR)/*.sv) constraints/asrc_func.sdc flow/synth/config.mk flow/synth/synth.tcl flow/synth/synth.mk
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/synth/config.mk) WORK_HOME=$(SYNTH_WORK) \
	  RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=4 DONT_USE_CELLS='$(SYNTH_DONT_USE)' ABC_CLOCK_PERIOD_IN_PS=$(ASRC_CLK_PERIOD) \
	  clean_synth synth
	mkdir -p $(SYNTH_OUT)
	cp $(SYNTH_RESULTS)/1_synth.odb $(SYNTH_OUT)/asrc.odb
	cp $(SYNTH_REPORTS)/synth_stat.txt $(SYNTH_OUT)/synth_stat.txt
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@

.PHONY: tech
tech: build/tech/corners.tcl

build/tech/corners.tcl: flow/tech.tcl
	openroad -exit -no_init flow/tech.tcl

.PHONY: synth-report
synth-report: build/synth/asrc.v build/tech/corners.tcl
	openroad -threads 4 -exit -no_init flow/synth/report.tcl > build/synth/report.txt
	python3 flow/scripts/vt_share.py build/synth/asrc.v >> build/synth/report.txt
