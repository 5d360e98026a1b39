# ECO revision of the engine, from the base revision's final database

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

BASE_DIR     ?= build/engine$(GRADE_SUFFIX)
WALKER_VIEWS ?= build/walker$(GRADE_SUFFIX)/views
WALKER_LEF   ?= $(WALKER_VIEWS)/dtt_walker.lef
WALKER_GDS   ?= build/walker$(GRADE_SUFFIX)/6_final.gds
SIGNOFF_CONFIG := signoff/engine$(GRADE_SUFFIX)_eco.toml
export RESULTS_DIR := build/engine$(GRADE_SUFFIX)_eco
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOG_DIR     := $(RESULTS_DIR)/logs
export ECO_BASE    := $(BASE_DIR)
export SDC_FILE    := eco/engine.sdc
export SHIFT_SDC   := constraints/engine_shift.sdc
export ADDITIONAL_LEFS   := $(ADDITIONAL_LEFS) $(WALKER_LEF)
export SLOW_LIB_FILES    := $(SLOW_LIB_FILES) $(WALKER_VIEWS)/dtt_walker_slow.lib
export TYPICAL_LIB_FILES := $(TYPICAL_LIB_FILES) $(WALKER_VIEWS)/dtt_walker_typical.lib
export FAST_LIB_FILES    := $(FAST_LIB_FILES) $(WALKER_VIEWS)/dtt_walker_fast.lib
export LAYOUT_HOOK

# pins that move, and their place on the south edge: a pin every ten M5 tracks from 2 um short of the
# south-east corner, so that the group stays beside the particle output register in that corner
export ECO_PINS        = pp_valid pp_data* pp_ready
export ECO_PIN_COUNT   = 66
export ECO_PIN_LAYER   = M5
export ECO_PIN_PITCH   = 0.48
export ECO_PIN_CORNER  = 2.0

# repair of the port paths on extracted wires, and the share of the base's cells that it may change
# with the crosstalk terms three rounds left the port paths at -5.8 ps and shift hold at -2.6 ps at FF
# (run engine_eco_route_8)
export PORT_REPAIR_ROUNDS = 5
# at 1000 MHz the session, which times both corners at once, read the fill inputs 8 ps better than
# a reading of the slow corner alone (+0.3 ps against -7.8 ps by plain tables, engine_1000_eco_route_7)
export PORT_SETUP_MARGIN  = $(if $(GRADE_SUFFIX),20,0)
export PORT_HOLD_MARGIN   = 5
export ECO_CHANGE_LIMIT   = 3.0
# rounds on the internal paths that the moved nets slow: an endpoint off the port paths that misses the
# margin and reads ECO_INTERNAL_LOSS ps or more below its base slack frees the cells of its worst path
# for repair; the base's slacks are kept up to ECO_INTERNAL_WINDOW ps above the margin. At 850 MHz the
# ECO read -1.3 ps at SS with the crosstalk terms on such a path without them (engine_eco_route_17)
# and +1.4 ps with two rounds (engine_eco_route_18)
export ECO_INTERNAL_ROUNDS        = 2
export ECO_INTERNAL_SETUP_MARGIN  = 0
export ECO_INTERNAL_LOSS          = 1
export ECO_INTERNAL_WINDOW        = 50

# the port buffers move beside the moved pins, and rounds after the repair take the port hold of the
# ECO's port paths at FF in sessions of the fast corner alone, as in the base. At 1000 MHz, with the
# buffers where the base has them, the ECO read -237.8 ps at SS with the crosstalk terms on pp_data
# (engine_1000_eco_route_11), and with them moved -151.2 ps (engine_1000_eco_route_12)
export ECO_PIN_BUFFERS   ?= 1
# the hold and repair buffers that feed a moved port buffer alone go with it
export ECO_PIN_CHAINS    ?= 1
# at 1000 MHz a logic cell or register that drives a moved chain from afar does so through a new buffer
# beside itself: the port paths then read -93.4 ps at SS with the crosstalk terms, against -229.7 ps
# without these buffers (engine_1000_eco_route_16 and _15); the 850 MHz ECO meets the target without them
export ECO_DRIVER_BUFFER ?= $(if $(GRADE_SUFFIX),BUFx4f_ASAP7_75t_SL)
export ECO_DRIVER_REACH  ?= 20
export SHIFT_HOLD_ROUNDS = 3
export SHIFT_HOLD_PORTS  = $(ECO_PINS) fill_valid fill_last fill_index* fill_data*

LAYOUT_VIEWS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
COMMON_TCL   := flow/common/setup.tcl flow/common/checks.tcl
MODES        := flow/engine/modes.tcl $(SDC_FILE) constraints/engine.sdc $(SHIFT_SDC)
STAMPS       := $(RESULTS_DIR)/stamps
ECO_SETTINGS := ECO_PINS ECO_PIN_COUNT ECO_PIN_LAYER ECO_PIN_PITCH ECO_PIN_CORNER ECO_PIN_BUFFERS ECO_PIN_CHAINS ECO_DRIVER_BUFFER ECO_DRIVER_REACH ECO_TRACK_LAYER PORT_REPAIR_ROUNDS \
    PORT_SETUP_MARGIN PORT_HOLD_MARGIN ECO_CHANGE_LIMIT OUTPUT_HOLD_MARGIN SLEW_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS PHYSICAL_CELLS LAYOUT_DONT_USE \
    CROSSTALK_TERMS_STAGES NOISE_CURES_STAGES ECO_INTERNAL_ROUNDS ECO_INTERNAL_SETUP_MARGIN ECO_INTERNAL_LOSS ECO_INTERNAL_WINDOW

.PHONY: route final gds timing views equiv frozen signoff crosstalk sessions FORCE

# the ECO's repair takes the crosstalk terms as the base's repair rounds do, at 850 MHz; at 1000 MHz
# it repairs without them: with them it changed 2,022 of 57,114 cells, over its limit of 3% (run
# engine_1000_eco_route_5), and with the port buffers moved it read -326.5 ps with the terms and
# -115.2 ps by plain tables (engine_1000_eco_route_13); the grade's results folder keeps the two apart
ECO_CROSSTALK_TERMS ?= $(if $(GRADE_SUFFIX),0,1)
ECO_STAGE := $(if $(filter 0,$(ECO_CROSSTALK_TERMS)),io_eco,5_2_eco)

# the ECO runs again whenever the bytes of the base database change
ECO_INPUTS := $(BASE_DIR)/6_final.odb eco/layout.tcl eco/port_groups.tcl $(MODES) $(COMMON_TCL) $(LAYOUT_HOOK) \
    flow/engine/config.mk $(GRADE_CONFIG)
$(STAMPS)/5_2_eco.sha: FORCE $(ECO_INPUTS)
	$(call stamp,$(ECO_INPUTS) $(LAYOUT_VIEWS),$(ECO_SETTINGS))

route: $(RESULTS_DIR)/5_2_eco.odb
	@cat $(REPORTS_DIR)/eco_figures.txt $(REPORTS_DIR)/eco_ports.txt
$(RESULTS_DIR)/5_2_eco.odb: $(STAMPS)/5_2_eco.sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	LAYOUT_STAGE=$(ECO_STAGE) $(RUN_LAYOUT) eco/layout.tcl > $(LOG_DIR)/5_2_eco.log 2>&1 || { tail -30 $(LOG_DIR)/5_2_eco.log; exit 1; }
	@grep -h "^eco\|^macros\|^supplies" $(LOG_DIR)/5_2_eco.log || true

# shift-hold rounds on the ECO's port paths, within its change limit
SHIFT_HOLD_TERMS_STAGE := $(ECO_STAGE)
SHIFT_HOLD_INPUTS      := $(MODES) $(COMMON_TCL) $(LAYOUT_HOOK) flow/engine/config.mk $(GRADE_CONFIG)
SHIFT_HOLD_CHANGES     := $(REPORTS_DIR)/eco_figures.txt
include flow/engine/shift_hold.mk

# the base flow's last stage, on the ECO's database
FINAL_INPUTS := $(RESULTS_DIR)/$(FINAL_SOURCE).odb flow/engine/final.tcl $(MODES) $(COMMON_TCL) $(LAYOUT_HOOK)
$(STAMPS)/6_final.sha: FORCE $(FINAL_INPUTS)
	$(call stamp,$(FINAL_INPUTS) $(LAYOUT_VIEWS),PHYSICAL_CELLS SHIFT_HOLD_ROUNDS)

final: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds
	@cat $(REPORTS_DIR)/final_figures.txt
$(RESULTS_DIR)/6_final.odb: $(STAMPS)/6_final.sha
	$(RUN_LAYOUT) flow/engine/final.tcl > $(LOG_DIR)/6_final.log 2>&1 || { tail -30 $(LOG_DIR)/6_final.log; exit 1; }
$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb

# GDS merged with the walkers' own, as for the base
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(WALKER_GDS) flow/engine/merge_gds.py
	$(KLAYOUT_PYTHON) flow/engine/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --block $(WALKER_GDS) --allow-empty 'fakeram.*' $(RESULTS_DIR)/6_final.def $@.new > $(LOG_DIR)/gds.log 2>&1 \
	    || { cat $(LOG_DIR)/gds.log; exit 1; }
	mv $@.new $@
	@cat $(LOG_DIR)/gds.log

# timing by mode and corner with the base flow's report, and the port paths of both revisions side by side
export FUNC_SDC := $(SDC_FILE)
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
timing: $(foreach run,$(TIMING_RUNS),$(REPORTS_DIR)/timing_$(run).txt) $(REPORTS_DIR)/ports_base.txt $(REPORTS_DIR)/ports_eco.txt
	@for run in $(TIMING_RUNS); do echo "$$run: $$(tr '\n' ' ' < $(REPORTS_DIR)/timing_$$run.txt)"; done
	@cat $(REPORTS_DIR)/ports_base.txt $(REPORTS_DIR)/ports_eco.txt
$(REPORTS_DIR)/timing_%.txt: $(RESULTS_DIR)/6_final.odb flow/engine/timing_report.tcl $(MODES)
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	$(RUN_LAYOUT) flow/engine/timing_report.tcl > $(LOG_DIR)/timing_$*.log 2>&1 || { tail -30 $(LOG_DIR)/timing_$*.log; exit 1; }

# the base under its own constraints, and the ECO under the new ones
$(REPORTS_DIR)/ports_base.txt: $(BASE_DIR)/6_final.odb eco/port_slack.tcl eco/port_groups.tcl $(MODES)
	PORT_SLACK_DB=$(BASE_DIR)/6_final.odb PORT_SLACK_SPEF=$(BASE_DIR)/6_final.spef PORT_SLACK_LABEL=base \
	SDC_FILE=constraints/engine.sdc PORT_SLACK_REPORT=$@ \
	$(RUN_LAYOUT) eco/port_slack.tcl > $(LOG_DIR)/ports_base.log 2>&1 || { tail -30 $(LOG_DIR)/ports_base.log; exit 1; }
$(REPORTS_DIR)/ports_eco.txt: $(RESULTS_DIR)/6_final.odb eco/port_slack.tcl eco/port_groups.tcl $(MODES)
	PORT_SLACK_DB=$(RESULTS_DIR)/6_final.odb PORT_SLACK_SPEF=$(RESULTS_DIR)/6_final.spef PORT_SLACK_LABEL=eco \
	PORT_SLACK_REPORT=$@ \
	$(RUN_LAYOUT) eco/port_slack.tcl > $(LOG_DIR)/ports_eco.log 2>&1 || { tail -30 $(LOG_DIR)/ports_eco.log; exit 1; }

# the layout tool's estimate of crosstalk on the routed ECO revision, with no repair
crosstalk: $(REPORTS_DIR)/crosstalk.txt
	@cat $<
$(REPORTS_DIR)/crosstalk.txt: $(RESULTS_DIR)/6_final.odb $(CROSSTALK_SCRIPT) $(CROSSTALK_PROCS) $(MODES)
	FUNC_SDC=$(SDC_FILE) CROSSTALK_REPORT=$@ $(RUN_LAYOUT) $(CROSSTALK_SCRIPT) > $(LOG_DIR)/crosstalk.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/crosstalk.log; exit 1; }

# the port paths' hold at the fast corner as the repair's session reads it, with both corners loaded,
# and as sign-off and the readings do, with the fast corner alone
sessions: $(REPORTS_DIR)/sessions_slow_fast.tsv $(REPORTS_DIR)/sessions_fast.tsv
	@cat $^
$(REPORTS_DIR)/sessions_%.tsv: $(RESULTS_DIR)/6_final.odb $(PORT_SESSIONS) eco/port_groups.tcl $(MODES)
	SESSION_CORNERS="$(subst _, ,$*)" SESSION_REPORT=$@ $(RUN_LAYOUT) $(PORT_SESSIONS) > $(LOG_DIR)/sessions_$*.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/sessions_$*.log; exit 1; }

# views of the ECO revision, one corner a session
VIEWS_DIR := $(RESULTS_DIR)/views
views: $(foreach corner,slow typical fast,$(VIEWS_DIR)/dtt_engine_$(corner).lib)
$(VIEWS_DIR)/dtt_engine_%.lib: $(RESULTS_DIR)/6_final.odb flow/engine/views.tcl $(MODES)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(RUN_LAYOUT) flow/engine/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/views_$*.log; exit 1; }

# equivalence of the ECO's netlist with the frozen RTL and the base's synthesis netlist, and what the
# ECO left as it was; both are sign-off's own checks, run alone
equiv: $(RESULTS_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only equiv,rtl --out $(RESULTS_DIR)/equiv
frozen: $(RESULTS_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only frozen --out $(RESULTS_DIR)/frozen

# whole sign-off of the ECO revision; the machine runs one at a time
signoff: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

FORCE:
.DELETE_ON_ERROR:

include flow/common/readings.mk
