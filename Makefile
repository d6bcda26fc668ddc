# koel_dbf build: synthesis with ORFS, then the own OpenROAD stages

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

VARIANT ?= base
N_ENGINES ?=
THREADS ?= 12
PLACE_DENSITY ?= 0.60

BUILD := build/flow/$(VARIANT)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD := openroad -no_init -threads $(THREADS) -exit

# The eco variant is release 1.1, whose RTL is the patched copy that mk/eco.mk makes.
ifeq ($(VARIANT),eco)
ifeq ($(wildcard build/eco/design.json),)
$(error the eco variant needs build/eco/design.json, which make eco-src writes)
endif
endif
DESIGN_JSON := $(if $(filter eco,$(VARIANT)),build/eco/design.json,design.json)
RTL_FILES ?= $(shell if [ -f $(DESIGN_JSON) ]; then \
  $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'; \
  else ls rtl/*.sv 2>/dev/null; fi)
VIEWS := views/sram_1w1r_64x64.lef $(foreach corner,ss tt ff,views/sram_1w1r_64x64_$(corner).lib) views/sram_1w1r_64x64.v
FUNC_SDC := flow/constraints/func.sdc
SHIFT_SDC := flow/constraints/shift.sdc

# ORFS runs with -j1: under make -j2 its synthesis recipe, which makes several files, ran twice at once into
# one folder (run r19).
# The platform overwrites DONT_USE_CELLS, so the full list goes on ORFS's command line. DFFHQx4 has
# no scan twin, so flops map to DFFHQN and are swapped for SDFH after the floorplan. ICG* only bars
# the mapper: the clock gates that the RTL instantiates stay in the netlist. RVT is loaded only for
# those RVT clock gates, so the mapper may not use it either.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/koel_dbf/base
ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) RTL_FILES="$(RTL_FILES)" N_ENGINES=$(N_ENGINES) NUM_CORES=$(THREADS) \
  SDC_FILE=$(abspath $(FUNC_SDC)) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all synth floorplan pdn scan place views ci-flow check-floorplan check-floorplan-bad ci-checks \
  ci-checks-func ci-checks-shift clean FORCE
all: place

# Content stamps: each holds the md5 of a stage's inputs and settings, and is rewritten only when that
# changes, so a stage reruns when what it reads changes and never for a new date alone.
define stamp
@mkdir -p $(@D)
@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Runs one own stage with its log and run time.
define stage
@mkdir -p $(LOGS) $(REPORTS)
@start=$$(date +%s); \
  $(2) THREADS=$(THREADS) REPORTS_DIR=$(REPORTS) $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(basename $(@F)).log; \
  echo "$(basename $(@F)) $$(( $$(date +%s) - start )) s" > $(REPORTS)/runtime_$(basename $(@F)).txt
endef

# views
views:
	$(PYTHON) scripts/sram_views.py

# synthesis
$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk $(FUNC_SDC) $(VIEWS),$(N_ENGINES) $(DONT_USE_CELLS))

$(BUILD)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS) $(REPORTS)
	rm -rf $(ORFS_WORK)
	@start=$$(date +%s); \
	  $(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log > /dev/null; \
	  echo "1_synth $$(( $$(date +%s) - start )) s" > $(REPORTS)/runtime_1_synth.txt
	cp $(ORFS_WORK)/reports/asap7/koel_dbf/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(BUILD)/synth.v

# The eco variant starts from the base variant's final database, so it has no stages of its own up
# to routing.
ifneq ($(VARIANT),eco)

# floorplan
$(STAMPS)/floorplan.md5: $(BUILD)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/setup.tcl $(FUNC_SDC) $(VIEWS),)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call stage,flow/floorplan.tcl,NETLIST=$(BUILD)/synth.v SDC=$(FUNC_SDC) ODB_OUT=$@)

floorplan: $(BUILD)/2_floorplan.odb

# power grid
$(STAMPS)/pdn.md5: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/setup.tcl,)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.md5
	$(call stage,flow/pdn.tcl,ODB_IN=$(BUILD)/2_floorplan.odb ODB_OUT=$@)

pdn: $(BUILD)/3_pdn.odb

# scan flop swap
$(STAMPS)/scan.md5: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/setup.tcl,)

$(BUILD)/4_scan.odb: $(STAMPS)/scan.md5
	$(call stage,flow/scan_swap.tcl,ODB_IN=$(BUILD)/3_pdn.odb ODB_OUT=$@)

scan: $(BUILD)/4_scan.odb

# placement
$(STAMPS)/place.md5: $(BUILD)/4_scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/setup.tcl $(FUNC_SDC),$(PLACE_DENSITY))

$(BUILD)/5_place.odb: $(STAMPS)/place.md5
	$(call stage,flow/place.tcl,ODB_IN=$(BUILD)/4_scan.odb SDC=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY) GPL_ODB=$(BUILD)/5_1_global_place.odb ODB_OUT=$@)

# The GUI renders offscreen, as no display is needed for save_image.
$(REPORTS)/place.png: $(BUILD)/5_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen ODB_IN=$< IMAGE=$@ timeout 300 openroad -no_init -gui flow/image.tcl > $(LOGS)/5_image.log 2>&1

place: $(BUILD)/5_place.odb $(REPORTS)/place.png

# scan stitching, clock trees, routing and finishing
$(STAMPS)/stitch.md5: $(BUILD)/5_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/setup.tcl $(FUNC_SDC),)

$(BUILD)/5_2_stitch.odb: $(STAMPS)/stitch.md5
	$(call stage,flow/scan_stitch.tcl,ODB_IN=$(BUILD)/5_place.odb SDC=$(FUNC_SDC) ODB_OUT=$@)

stitch: $(BUILD)/5_2_stitch.odb

$(STAMPS)/cts.md5: $(BUILD)/5_2_stitch.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/setup.tcl $(FUNC_SDC) $(SHIFT_SDC),)

$(BUILD)/6_cts.odb: $(STAMPS)/cts.md5
	$(call stage,flow/cts.tcl,ODB_IN=$(BUILD)/5_2_stitch.odb SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) ODB_OUT=$@)

cts: $(BUILD)/6_cts.odb

$(STAMPS)/route.md5: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/setup.tcl $(FUNC_SDC),)

$(BUILD)/7_route.odb: $(STAMPS)/route.md5
	$(call stage,flow/route.tcl,ODB_IN=$(BUILD)/6_cts.odb SDC=$(FUNC_SDC) GRT_ODB=$(BUILD)/7_1_grt.odb ODB_OUT=$@)

route: $(BUILD)/7_route.odb

# The route stage's own report reads the SDC before the SPEF; this one reads them the other way round.
$(REPORTS)/route_summary_extracted.rpt: $(BUILD)/7_route.odb flow/route_report.tcl
	ODB_IN=$< SPEF=$(BUILD)/7_route.spef SDC=$(FUNC_SDC) THREADS=$(THREADS) REPORTS_DIR=$(REPORTS) \
	  $(OPENROAD) flow/route_report.tcl 2>&1 | tee $(LOGS)/route_report.log
	test -s $@

route-report: $(REPORTS)/route_summary_extracted.rpt

# The ECO stage repairs what extraction shows on the routed database; it passes the database on
# unchanged when setup and hold are within their margins.
$(STAMPS)/eco.md5: $(BUILD)/7_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/hold_vt_swap.tcl flow/setup.tcl $(FUNC_SDC),)

$(BUILD)/7_2_eco.odb: $(STAMPS)/eco.md5
	$(call stage,flow/eco.tcl,ODB_IN=$(BUILD)/7_route.odb SPEF=$(BUILD)/7_route.spef SDC=$(FUNC_SDC) ODB_OUT=$@)

eco: $(BUILD)/7_2_eco.odb

endif

# The eco variant finishes from its setup swap (mk/eco.mk).
FINISH_IN = $(if $(filter eco,$(VARIANT)),$(BUILD)/7_3_swap.odb,$(BUILD)/7_2_eco.odb)

$(STAMPS)/finish.md5: $(FINISH_IN) FORCE
	$(call stamp,$< flow/finish.tcl flow/setup.tcl views/sram_1w1r_64x64.lef,)

$(BUILD)/6_final.odb: $(STAMPS)/finish.md5
	$(call stage,flow/finish.tcl,ODB_IN=$(FINISH_IN) ODB_OUT=$@)

# Side products of the stages, named so that a parallel make waits for their stage.
$(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.def: $(BUILD)/6_final.odb ;
$(BUILD)/7_2_eco.spef: $(BUILD)/7_2_eco.odb ;

$(REPORTS)/final.png: $(BUILD)/6_final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen ODB_IN=$< IMAGE=$@ timeout 300 openroad -no_init -gui flow/image.tcl > $(LOGS)/6_image.log 2>&1

finish: $(BUILD)/6_final.odb $(REPORTS)/final.png

.PHONY: stitch cts route route-report eco finish

# checks
check-floorplan: $(BUILD)/5_place.odb
	ODB_IN=$< FLOORPLAN_REPORT=$(REPORTS)/floorplan.rpt SCAN_REPORT=$(REPORTS)/scan_swap.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The checker must reject a layout that breaks the floorplan: tests/cases/bad_floorplan.tcl moves a
# macro off the north edge, turns another, and puts a subarray pin on the west edge.
check-floorplan-bad: $(BUILD)/5_place.odb
	ODB_IN=$< ODB_OUT=$(BUILD)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	! ODB_IN=$(BUILD)/bad_floorplan.odb FLOORPLAN_REPORT=$(REPORTS)/floorplan.rpt SCAN_REPORT=$(REPORTS)/scan_swap.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1
	grep -q "FAIL: frozen outline changed" $(LOGS)/check_floorplan_bad.log
	grep -q "FAIL: macro .*not flush with the north core edge" $(LOGS)/check_floorplan_bad.log
	! ODB_IN=$< FLOORPLAN_REPORT=$(BUILD)/missing.rpt SCAN_REPORT=$(REPORTS)/scan_swap.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check_floorplan rejected both bad inputs"

# Constraints in both modes; macros and supplies in the functional run.
ci-checks: ci-checks-func ci-checks-shift

ci-checks-func ci-checks-shift: ci-checks-%: $(BUILD)/5_place.odb
	ODB_IN=$< SDC=flow/constraints/$*.sdc REPORTS_DIR=$(REPORTS) THREADS=$(THREADS) \
	  $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks_$*.log

# Run with -j3 to take the checks side by side.
ci-flow: ci-checks check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)

FORCE:

# function checks and early sign-off
SIGNOFF_JOBS ?= 4

ci-function:
	signoff run signoff/koel_dbf.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

ci-early: $(BUILD)/5_place.odb
	signoff run signoff/koel_dbf.toml --early $< --out build/signoff/ci-early -j $(SIGNOFF_JOBS)

check-reset-x:
	scripts/check_reset_x.sh --short

# The test command of the project: function checks beside the flow through placement.
ci: ci-function ci-flow ci-early check-reset-x ci-eco-function

.PHONY: ci ci-function ci-early check-reset-x

# sign-off of the final layout, every group in both modes; SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-run: finish
	signoff run signoff/koel_dbf.toml -D variant=$(VARIANT) --out build/signoff/$(VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Own checks of the final layout, for what sign-off does not measure. Each script is also run on its
# bad input here, and must reject it.
FINAL_CHECKS := $(BUILD)/final_checks
SCAN_CHAINS := $(REPORTS)/scan_chains.rpt

scan-sim: finish
	ODB=$(BUILD)/6_final.odb CHAINS=$(SCAN_CHAINS) WORK=$(FINAL_CHECKS)/scan_sim THREADS=$(THREADS) \
	  scripts/scan_shift_sim.sh 2>&1 | tee $(LOGS)/scan_sim.log

scan-sim-bad: finish
	! BREAK_CHAIN=5 ODB=$(BUILD)/6_final.odb CHAINS=$(SCAN_CHAINS) WORK=$(FINAL_CHECKS)/scan_sim_break5 \
	  THREADS=$(THREADS) scripts/scan_shift_sim.sh 2>&1 | tee $(LOGS)/scan_sim_break5.log
	@echo "scan_shift_sim rejected the broken chain"

reset-x-final: finish
	scripts/check_reset_x.sh --netlist $(BUILD)/6_final.v 2>&1 | tee $(LOGS)/reset_x_final.log

final-report: finish
	@mkdir -p $(FINAL_CHECKS)
	ODB_IN=$(BUILD)/6_final.odb openroad -no_init -exit scripts/vt_share.tcl 2>&1 | tee $(FINAL_CHECKS)/vt_share.log
	ODB_IN=$(BUILD)/6_final.odb STAGE=final openroad -no_init -exit scripts/utilization.tcl 2>&1 | tee $(FINAL_CHECKS)/utilization.log
	ODB_IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/7_2_eco.spef openroad -no_init -exit scripts/tree_report.tcl 2>&1 \
	  | tee $(FINAL_CHECKS)/tree_report.log
	for corner in ss ff; do \
	  ODB_IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/7_2_eco.spef CORNER=$$corner openroad -no_init -exit \
	    scripts/port_skew.tcl 2>&1 | tee $(FINAL_CHECKS)/port_skew_$$corner.log; \
	done

include mk/tree.mk mk/handoff.mk mk/eco.mk

# Every result from the committed files: release 1.0's layout, its own checks, the tree page and the
# hand-off views with their read-back check, then release 1.1's ECO on that database with the same
# checks and views (mk/eco.mk), and last the full sign-off run of each release, side by side. The
# command runs last, so that the own checks' reports are in place when it is read. SIGNOFF_ARGS=--release
# runs the release bars, which compare the figures with runs/signoff.csv, so --record must go in a
# sign-off run of its own. Under make -j2, release 1.1's stages, named first, run beside release 1.0's own
# checks.
signoff: release11 scan-sim scan-sim-bad reset-x-final final-report tree-doc tree-doc-bad check-handoff \
  check-handoff-bad route-report
	$(MAKE) --no-print-directory -j2 signoff-runs

signoff-runs: signoff-run eco-signoff-run

.PHONY: signoff-runs

.PHONY: signoff signoff-run scan-sim scan-sim-bad reset-x-final final-report
