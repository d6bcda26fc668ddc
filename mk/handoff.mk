# hand-off views of the signed-off block: GDS, netlist, SPEF, abstract LEF, late and early Liberty at SS
# and FF in the functional and shift modes, and stand-alone SDCs of both modes at both corners

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_RAW := $(HANDOFF)/raw
HANDOFF_SETS := func_ss func_ff shift_ss shift_ff
HANDOFF_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/7_2_eco.spef

.PHONY: handoff check-handoff check-handoff-bad

# set name to library: func_ss to koel_dbf_ss.lib, shift_ss to koel_dbf_shift_ss.lib
handoff_library = $(HANDOFF)/koel_dbf_$(patsubst func_%,%,$(1))$(2).lib

handoff: $(HANDOFF_INPUTS) \
  $(addprefix $(HANDOFF)/,koel_dbf.gds koel_dbf.v koel_dbf.spef koel_dbf.lef $(addsuffix .sdc,$(HANDOFF_SETS))) \
  $(foreach set,$(HANDOFF_SETS),$(call handoff_library,$(set)) $(call handoff_library,$(set),_early))

# copies
$(HANDOFF)/koel_dbf.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/koel_dbf.v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# The ECO stage passes the route stage's SPEF on when it adds no cells (only threshold-voltage swaps,
# as in r11), and finishing adds fillers only. The views' session fails on any loaded driver that the
# SPEF does not cover, so the copy waits for the SS model.
$(HANDOFF)/koel_dbf.spef: $(BUILD)/7_2_eco.spef $(HANDOFF)/koel_dbf_ss.lib
	cp $< $@

# Liberty and LEF
# One corner a session, or the fast model takes the slow clock-to-output, and from the SDC without
# its outside driver and load (see the script). The session writes the tool's model, which holds the
# latest clock-to-output, and the earliest arrival at each output, from which
# scripts/liberty_early_model.py writes the early (min) library. The LEF comes with the functional SS
# model.
# write_abstract_lef merges and bloats the block's own shapes on every layer, which leaves gaps on M5
# to M7 and adds the threshold-voltage layers, so the obstructions are redrawn for the chip: M1 to M7
# whole, M8 and M9 over the block's straps.
HANDOFF_VIEW_INPUTS := $(BUILD)/6_final.odb $(BUILD)/7_2_eco.spef scripts/handoff_views.tcl \
  scripts/liberty_early_model.py scripts/abstract_obstructions.py

# mode, corner, SDC, further settings
define handoff_views
@mkdir -p $(HANDOFF_RAW) $(LOGS)
@start=$$(date +%s); \
  MODE=$(1) CORNER=$(2) THREADS=$(THREADS) ODB_IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/7_2_eco.spef SDC=$(3) \
  VIEW_SDC=$(HANDOFF_RAW)/views_$(1)_$(2).sdc LIB_OUT=$(call handoff_library,$(1)_$(2)) \
  ARRIVALS_OUT=$(HANDOFF_RAW)/arrivals_$(1)_$(2).txt $(4) \
  $(OPENROAD) scripts/handoff_views.tcl 2>&1 | grep -v 'STA-1212' > $(LOGS)/handoff_$(1)_$(2).log; \
  echo "handoff_$(1)_$(2) $$(( $$(date +%s) - start )) s"
grep -q "handoff_views: wrote $(HANDOFF_RAW)/arrivals_$(1)_$(2).txt" $(LOGS)/handoff_$(1)_$(2).log
$(PYTHON) scripts/liberty_early_model.py $(call handoff_library,$(1)_$(2)) $(HANDOFF_RAW)/arrivals_$(1)_$(2).txt \
  $(call handoff_library,$(1)_$(2),_early)
endef

$(HANDOFF)/koel_dbf_ss.lib $(HANDOFF)/koel_dbf_ss_early.lib $(HANDOFF)/koel_dbf.lef &: $(HANDOFF_VIEW_INPUTS) $(FUNC_SDC) \
  views/sram_1w1r_64x64_ss.lib
	$(call handoff_views,func,ss,$(FUNC_SDC),LEF_OUT=$(HANDOFF_RAW)/abstract.lef)
	grep -q "handoff_views: wrote $(HANDOFF_RAW)/abstract.lef" $(LOGS)/handoff_func_ss.log
	$(PYTHON) scripts/abstract_obstructions.py $(HANDOFF_RAW)/abstract.lef $(HANDOFF)/koel_dbf.lef

$(HANDOFF)/koel_dbf_ff.lib $(HANDOFF)/koel_dbf_ff_early.lib &: $(HANDOFF_VIEW_INPUTS) $(FUNC_SDC) views/sram_1w1r_64x64_ff.lib
	$(call handoff_views,func,ff,$(FUNC_SDC))

$(HANDOFF)/koel_dbf_shift_ss.lib $(HANDOFF)/koel_dbf_shift_ss_early.lib &: $(HANDOFF_VIEW_INPUTS) $(SHIFT_SDC) \
  views/sram_1w1r_64x64_ss.lib
	$(call handoff_views,shift,ss,$(SHIFT_SDC))

$(HANDOFF)/koel_dbf_shift_ff.lib $(HANDOFF)/koel_dbf_shift_ff_early.lib &: $(HANDOFF_VIEW_INPUTS) $(SHIFT_SDC) \
  views/sram_1w1r_64x64_ff.lib
	$(call handoff_views,shift,ff,$(SHIFT_SDC))

# stand-alone SDCs
# The project's SDCs count the port budgets from the register that at_mean_arrival picks when they
# are read, which needs the sign-off kit. Each mode and corner is read here as sign-off reads it,
# after the parasitics, and written with the picked registers in place of the kit. The same session
# lists the port slacks, which the SDC written must give again on its own.
$(HANDOFF)/%.sdc $(HANDOFF_CHECK)/slacks_project_%.txt: $(BUILD)/6_final.odb $(BUILD)/7_2_eco.spef \
  $(FUNC_SDC) $(SHIFT_SDC) scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK) $(LOGS)
	@start=$$(date +%s); \
	  STEP=write MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) THREADS=$(THREADS) \
	  ODB_IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/7_2_eco.spef SDC=flow/constraints/$(firstword $(subst _, ,$*)).sdc \
	  SDC_OUT=$(HANDOFF)/$*.sdc PICKS_OUT=$(HANDOFF_CHECK)/picks_$*.txt SLACKS_OUT=$(HANDOFF_CHECK)/slacks_project_$*.txt \
	  $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | grep -v 'STA-1212' > $(LOGS)/handoff_sdc_$*.log; \
	  echo "handoff_sdc_$* $$(( $$(date +%s) - start )) s"
	grep -q "handoff_sdc: port slacks in $(HANDOFF_CHECK)/slacks_project_$*.txt" $(LOGS)/handoff_sdc_$*.log

$(HANDOFF_CHECK)/slacks_standalone_%.txt: $(HANDOFF)/%.sdc $(BUILD)/7_2_eco.spef scripts/handoff_sdc.tcl
	@start=$$(date +%s); \
	  STEP=read MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) THREADS=$(THREADS) \
	  ODB_IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/7_2_eco.spef SDC=$< SLACKS_OUT=$@ \
	  $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | grep -v 'STA-1212' > $(LOGS)/handoff_sdc_read_$*.log; \
	  echo "handoff_sdc_read_$* $$(( $$(date +%s) - start )) s"
	grep -q "handoff_sdc: port slacks in $@" $(LOGS)/handoff_sdc_read_$*.log

# read-back check
# The flat figures come from the database, one mode and corner a session; the model figures from the
# views. A set is a mode and a corner, and func_ss stands for koel_dbf_ss.lib.
$(HANDOFF_CHECK)/flat_%.txt: $(BUILD)/6_final.odb $(BUILD)/7_2_eco.spef scripts/check_handoff.tcl
	@mkdir -p $(@D) $(LOGS)
	@start=$$(date +%s); \
	  STEP=flat MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) WORK=$(HANDOFF_CHECK) \
	  ODB_IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/7_2_eco.spef \
	  $(OPENROAD) scripts/check_handoff.tcl 2>&1 | grep -v 'STA-1212' > $(LOGS)/check_handoff_flat_$*.log; \
	  echo "check_handoff_flat_$* $$(( $$(date +%s) - start )) s"
	test -s $@

# set, late library, early library, work folder
define handoff_model
STEP=model MODE=$(firstword $(subst _, ,$(1))) CORNER=$(lastword $(subst _, ,$(1))) WORK=$(4) \
  LEF=$(HANDOFF)/koel_dbf.lef LIBERTY=$(2) LIBERTY_EARLY=$(3) $(OPENROAD) scripts/check_handoff.tcl 2>&1 \
  | grep -v 'STA-1212' > $(LOGS)/check_handoff_model_$(notdir $(4))_$(1).log \
  || { tail -1 $(LOGS)/check_handoff_model_$(notdir $(4))_$(1).log; exit 1; }
endef
HANDOFF_BANNER := '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'

check-handoff: handoff $(foreach set,$(HANDOFF_SETS),$(HANDOFF_CHECK)/flat_$(set).txt $(HANDOFF_CHECK)/slacks_standalone_$(set).txt)
	$(foreach set,$(HANDOFF_SETS),$(call handoff_model,$(set),$(call handoff_library,$(set)),$(call handoff_library,$(set),_early),$(HANDOFF_CHECK));)
	STEP=compare SETS="$(HANDOFF_SETS)" WORK=$(HANDOFF_CHECK) REPORT=$(HANDOFF)/check_handoff.rpt \
	  $(OPENROAD) scripts/check_handoff.tcl 2>&1 | tee $(LOGS)/check_handoff.log | grep -v $(HANDOFF_BANNER)
	STEP=compare REPORT=$(HANDOFF)/check_sdc.rpt PAIRS="$(foreach set,$(HANDOFF_SETS),$(subst _,:,$(set)):$(HANDOFF_CHECK)/slacks_project_$(set).txt:$(HANDOFF_CHECK)/slacks_standalone_$(set).txt)" \
	  $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(LOGS)/check_sdc.log | grep -v $(HANDOFF_BANNER)

# The check must reject an SS model with one arc scaled by 1.5 (tests/cases/bad_handoff_lib.py), an SS
# early library that holds the late clock-to-output, as release 1.0's single model did
# (tests/cases/bad_handoff_early.py), and a missing model. The SDC read-back must reject the FF corner's SDC at SS, whose reference
# registers are not the SS picks, and the LEF rewrite an abstract without straps (the SRAM's).
HANDOFF_BAD := $(HANDOFF)/bad
check-handoff-bad: handoff $(HANDOFF_CHECK)/flat_func_ss.txt $(HANDOFF_CHECK)/slacks_project_func_ss.txt
	@mkdir -p $(HANDOFF_BAD)/scaled $(HANDOFF_BAD)/early
	$(PYTHON) tests/cases/bad_handoff_lib.py $(HANDOFF)/koel_dbf_ss.lib $(HANDOFF_BAD)/scaled/koel_dbf_ss.lib
	cp $(HANDOFF)/koel_dbf_ss_early.lib $(HANDOFF_BAD)/scaled/
	cp $(HANDOFF)/koel_dbf_ss.lib $(HANDOFF_BAD)/early/
	$(PYTHON) tests/cases/bad_handoff_early.py $(HANDOFF)/koel_dbf_ss.lib $(HANDOFF_BAD)/early/koel_dbf_ss_early.lib
	for case in scaled early; do \
	  cp $(HANDOFF_CHECK)/flat_func_ss.txt $(HANDOFF_BAD)/$$case/; \
	  $(call handoff_model,func_ss,$(HANDOFF_BAD)/$$case/koel_dbf_ss.lib,$(HANDOFF_BAD)/$$case/koel_dbf_ss_early.lib,$(HANDOFF_BAD)/$$case); \
	  ! STEP=compare SETS=func_ss WORK=$(HANDOFF_BAD)/$$case REPORT=$(HANDOFF_BAD)/$$case/check_handoff.rpt \
	    $(OPENROAD) scripts/check_handoff.tcl > $(LOGS)/check_handoff_bad_$$case.log 2>&1; \
	done
	grep -q "check_handoff: FAIL func ss late clock to output .* beyond the tolerance" $(LOGS)/check_handoff_bad_scaled.log
	grep -q "check_handoff: FAIL func ss early clock to output .* beyond the tolerance" $(LOGS)/check_handoff_bad_early.log
	grep "check_handoff: FAIL" $(LOGS)/check_handoff_bad_scaled.log $(LOGS)/check_handoff_bad_early.log | tail -n 4
	! STEP=model MODE=func CORNER=ss WORK=$(HANDOFF_BAD) LEF=$(HANDOFF)/koel_dbf.lef LIBERTY=$(HANDOFF_BAD)/missing.lib \
	  LIBERTY_EARLY=$(HANDOFF)/koel_dbf_ss_early.lib \
	  $(OPENROAD) scripts/check_handoff.tcl > $(LOGS)/check_handoff_missing.log 2>&1
	grep -q "check_handoff: FAIL missing" $(LOGS)/check_handoff_missing.log
	STEP=read MODE=func CORNER=ss THREADS=$(THREADS) ODB_IN=$(BUILD)/6_final.odb SPEF=$(BUILD)/7_2_eco.spef \
	  SDC=$(HANDOFF)/func_ff.sdc SLACKS_OUT=$(HANDOFF_BAD)/slacks_ff_sdc_at_ss.txt \
	  $(OPENROAD) scripts/handoff_sdc.tcl > $(LOGS)/handoff_sdc_bad_read.log 2>&1
	! STEP=compare REPORT=$(HANDOFF_BAD)/check_sdc.rpt \
	  PAIRS="func:ss:$(HANDOFF_CHECK)/slacks_project_func_ss.txt:$(HANDOFF_BAD)/slacks_ff_sdc_at_ss.txt" \
	  $(OPENROAD) scripts/handoff_sdc.tcl > $(LOGS)/check_sdc_bad.log 2>&1
	grep -q "handoff_sdc: FAIL port slacks differ" $(LOGS)/check_sdc_bad.log
	grep "handoff_sdc: FAIL" $(LOGS)/check_sdc_bad.log | tail -n 3
	! $(PYTHON) scripts/abstract_obstructions.py views/sram_1w1r_64x64.lef $(HANDOFF_BAD)/sram.lef \
	  > $(LOGS)/abstract_obstructions_bad.log 2>&1
	grep -q "abstract_obstructions: FAIL no obstruction on M8 or M9" $(LOGS)/abstract_obstructions_bad.log
	@echo "check_handoff rejected the scaled arc, the late arcs as early ones and the missing model, the SDC"
	@echo "read-back the FF corner's SDC at SS, and the LEF rewrite a LEF without straps"
