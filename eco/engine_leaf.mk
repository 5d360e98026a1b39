# engine revisions with the revised walker: the top's final database of the released revision as it
# is, with the revised walker's views and GDS in place of the released walker's

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
NUM_CORES   ?= 8
export NUM_CORES

include tools/tools.mk
LAYOUT_HOOK := $(ENGINE_LAYOUT_HOOK)
include flow/common/platform.mk
include flow/common/stamp.mk
include flow/common/grade.mk
include flow/engine/config.mk
GRADE_CONFIG := $(if $(GRADE_SUFFIX),flow/engine/config$(GRADE_SUFFIX).mk)
ifneq ($(GRADE_CONFIG),)
include $(GRADE_CONFIG)
endif

# base: the released pin plan; eco: the revised chip floorplan's
REVISION ?= base
ifeq ($(REVISION),base)
TOP_SUFFIX := 
export SDC_FILE := constraints/engine.sdc
else ifeq ($(REVISION),eco)
TOP_SUFFIX := _eco
export SDC_FILE := eco/engine.sdc
else
$(error REVISION must be base or eco, not $(REVISION))
endif

TOP_DIR      := build/engine$(GRADE_SUFFIX)$(TOP_SUFFIX)
WALKER_DIR   := build/walker$(GRADE_SUFFIX)_leaf
WALKER_VIEWS := $(WALKER_DIR)/views
WALKER_GDS   := $(WALKER_DIR)/6_final.gds
SIGNOFF_CONFIG := signoff/engine$(GRADE_SUFFIX)$(TOP_SUFFIX)_leaf.toml
export RESULTS_DIR := build/engine$(GRADE_SUFFIX)$(TOP_SUFFIX)_leaf
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOG_DIR     := $(RESULTS_DIR)/logs
export SHIFT_SDC   := constraints/engine_shift.sdc
export FUNC_SDC    := $(SDC_FILE)
export ADDITIONAL_LEFS   := $(ADDITIONAL_LEFS) $(WALKER_VIEWS)/dtt_walker.lef
export SLOW_LIB_FILES    := $(SLOW_LIB_FILES) $(WALKER_VIEWS)/dtt_walker_slow.lib
export TYPICAL_LIB_FILES := $(TYPICAL_LIB_FILES) $(WALKER_VIEWS)/dtt_walker_typical.lib
export FAST_LIB_FILES    := $(FAST_LIB_FILES) $(WALKER_VIEWS)/dtt_walker_fast.lib
export WALKER_LIB        := $(WALKER_VIEWS)/dtt_walker_slow.lib
export LAYOUT_HOOK

MODES := flow/engine/modes.tcl $(SDC_FILE) constraints/engine.sdc $(SHIFT_SDC)

.PHONY: final gds views timing signoff FORCE

# the top's database, netlist, constraints and parasitics, byte for byte; the walker's abstract has
# the released one's size, pins and obstructions (a revision read back from its DEF writes them in
# another order), so the top's database needs no change
TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef
final: $(addprefix $(RESULTS_DIR)/,$(TOP_FILES)) $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.%: FORCE
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	@$(PYTHON) scripts/compare_views.py --abstract-only build/walker$(GRADE_SUFFIX)/views $(WALKER_VIEWS) > $(LOG_DIR)/abstract.log \
	    || { cat $(LOG_DIR)/abstract.log; echo "the revised walker's abstract differs from the released one"; exit 1; }
	@cmp -s $(TOP_DIR)/6_final.$* $@ || cp $(TOP_DIR)/6_final.$* $@

# GDS merged with the revised walker's
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(WALKER_GDS) flow/engine/merge_gds.py
	$(KLAYOUT_PYTHON) flow/engine/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --block $(WALKER_GDS) --allow-empty 'fakeram.*' $(RESULTS_DIR)/6_final.def $@.new > $(LOG_DIR)/gds.log 2>&1 \
	    || { cat $(LOG_DIR)/gds.log; exit 1; }
	mv $@.new $@
	@cat $(LOG_DIR)/gds.log

# timing by mode and corner with the base flow's report
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
timing: $(foreach run,$(TIMING_RUNS),$(REPORTS_DIR)/timing_$(run).txt)
	@for run in $(TIMING_RUNS); do echo "$$run: $$(tr '\n' ' ' < $(REPORTS_DIR)/timing_$$run.txt)"; done
$(REPORTS_DIR)/timing_%.txt: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef flow/engine/timing_report.tcl $(MODES) $(WALKER_VIEWS)/dtt_walker_slow.lib
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	$(RUN_LAYOUT) flow/engine/timing_report.tcl > $(LOG_DIR)/timing_$*.log 2>&1 || { tail -30 $(LOG_DIR)/timing_$*.log; exit 1; }

# views of the revision, one corner a session, beside the top's files, which they refresh too
VIEWS_DIR := $(RESULTS_DIR)/views
views: $(addprefix $(RESULTS_DIR)/,$(TOP_FILES)) $(foreach corner,slow typical fast,$(VIEWS_DIR)/dtt_engine_$(corner).lib)
$(VIEWS_DIR)/dtt_engine_%.lib: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef flow/engine/views.tcl $(MODES) $(WALKER_VIEWS)/dtt_walker_%.lib
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(RUN_LAYOUT) flow/engine/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/views_$*.log; exit 1; }

# whole sign-off of the revision; the machine runs one at a time
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

FORCE:
.DELETE_ON_ERROR:

include flow/common/readings.mk
