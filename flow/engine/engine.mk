# engine top level, with the walkers as placed blocks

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

NETLIST      ?= build/synth/engine$(GRADE_SUFFIX)/dtt_engine.v
WALKER_VIEWS ?= build/walker$(GRADE_SUFFIX)/views
WALKER_LEF   ?= $(WALKER_VIEWS)/dtt_walker.lef
WALKER_LIB   ?= $(WALKER_VIEWS)/dtt_walker_slow.lib
WALKER_LIB_TYPICAL ?= $(WALKER_VIEWS)/dtt_walker_typical.lib
WALKER_LIB_FAST ?= $(WALKER_VIEWS)/dtt_walker_fast.lib
WALKER_GDS   ?= build/walker$(GRADE_SUFFIX)/6_final.gds
SIGNOFF_CONFIG := signoff/engine$(GRADE_SUFFIX).toml
export RESULTS_DIR   ?= build/engine$(GRADE_SUFFIX)
export REPORTS_DIR   := $(RESULTS_DIR)/reports
export LOG_DIR       := $(RESULTS_DIR)/logs
export SYNTH_NETLIST := $(NETLIST)
export ADDITIONAL_LEFS := $(ADDITIONAL_LEFS) $(WALKER_LEF)
export SLOW_LIB_FILES  := $(SLOW_LIB_FILES) $(WALKER_LIB)
export TYPICAL_LIB_FILES := $(TYPICAL_LIB_FILES) $(WALKER_LIB_TYPICAL)
export FAST_LIB_FILES  := $(FAST_LIB_FILES) $(WALKER_LIB_FAST)
export WALKER_LIB
export LAYOUT_HOOK

LAYOUT_VIEWS    := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
LAYOUT_SETTINGS := LAYOUT_DONT_USE CORE_PERIOD_PS NOISE_CURES_STAGES CROSSTALK_TERMS_STAGES
COMMON_TCL      := flow/common/setup.tcl flow/common/checks.tcl
STAMPS          := $(RESULTS_DIR)/stamps

.PHONY: floorplan place cts route final gds timing views routed-picture picture check early sources shift-proof signoff crosstalk readings sessions channels pin-plan clean FORCE

# layout stages, each from the database of the one before
define layout_stage
$(STAMPS)/$(1).sha: FORCE $(2) $(3) $(COMMON_TCL) flow/engine/config.mk $(GRADE_CONFIG)
	$$(call stamp,$(2) $(3) $(COMMON_TCL) flow/engine/config.mk $(GRADE_CONFIG) $(LAYOUT_VIEWS),$(4) $(LAYOUT_SETTINGS))

$(RESULTS_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	LAYOUT_STAGE=$(1) $(RUN_LAYOUT) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^outline\|^region\|^ECO\|^scan\|^macros\|^supplies\|^worst\|^clock\|^global route\|^eco" $(LOG_DIR)/$(1).log || true
endef

FLOORPLAN_SETTINGS := WALKER_SIDE_REGIONS WALKER_ORDER WALKER_CHANNEL EDGE_CHANNEL END_STRIP MACRO_GRID MACRO_HALO MIN_ROW_WIDTH \
    TAP_CELL TAP_DISTANCE FILL_REGISTER_REGION PP_REGISTER_REGION ECO_PIN_TRACKS ECO_TRACK_LAYER \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
    STRAP_PITCH M7_STRAP_WIDTH M7_STRAP_PITCH TOP_STRAP_WIDTH TOP_STRAP_PITCH ENGINE_PIN_PLAN
$(eval $(call layout_stage,2_1_floorplan,flow/engine/floorplan.tcl,$(NETLIST) $(SDC_FILE) \
    $(addprefix flow/engine/,pins.tcl regions.tcl pdn.tcl eco_tracks.tcl) $(ENGINE_PIN_PLAN),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,2_2_scan,flow/engine/scan_swap.tcl,$(RESULTS_DIR)/2_1_floorplan.odb,SCAN_KEEP_PLAIN))
$(eval $(call layout_stage,3_1_stitch,flow/engine/scan_stitch.tcl,$(RESULTS_DIR)/2_2_scan.odb,SCAN_CHAINS SCAN_ORDER_BAND SCAN_OUT_BUFFER \
    SCAN_NOT_LAST PLACE_DENSITY PLACE_SEED))
SPARE_SETTINGS := SPARES SPARE_MIX SPARE_FLAVOUR SPARE_REACH SPARE_MARGIN SPARE_SPAN SPARE_TIE_LOADS
SPARE_TCL      := $(if $(filter 1,$(SPARES)),flow/common/spares.tcl flow/engine/spares.tcl flow/engine/channel_density.tcl)
$(eval $(call layout_stage,3_place,flow/engine/place.tcl,$(RESULTS_DIR)/3_1_stitch.odb flow/common/place_report.tcl \
    $(LAYOUT_HOOK) $(SPARE_TCL),PORT_BUFFER PLACE_OUTPUT_BUFFERS PLACE_DENSITY PLACE_SEED PLACE_REPAIR_TIMING SETUP_SLACK_MARGIN \
    PHYSICAL_CELLS $(SPARE_SETTINGS)))
MODES := flow/engine/modes.tcl constraints/engine_shift.sdc
export SHIFT_SDC := constraints/engine_shift.sdc
$(eval $(call layout_stage,4_cts,flow/engine/cts.tcl,$(RESULTS_DIR)/3_place.odb $(MODES) $(LAYOUT_HOOK) $(SPARE_TCL),CLOCK_TREE_BUFFERS CLOCK_TRUNK_BUFFER \
    CLOCK_PAD_BUFFER CLOCK_REPEAT CLOCK_PAD_DELAY WALKER_PIN_LIMIT CTS_ARGS HOLD_SLACK_MARGIN REPAIR_BUFFER_PERCENT SPARES))
$(eval $(call layout_stage,5_route,flow/engine/route.tcl,$(RESULTS_DIR)/4_cts.odb $(MODES) flow/engine/channel_density.tcl $(LAYOUT_HOOK) $(if $(filter 1,$(CROSSTALK_SPACING)),$(CROSSTALK_PROCS)),MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SETUP_SLACK_MARGIN ROUTE_HOLD_MARGIN ANTENNA_MARGIN ROUTE_ITERATIONS FILL_CELLS SLEW_MARGIN \
    CROSSTALK_SPACING CROSSTALK_PATHS CROSSTALK_MIN_SPAN CHANNEL_DENSITY_CAP))
$(eval $(call layout_stage,5_2_eco,flow/engine/eco.tcl,$(RESULTS_DIR)/5_route.odb $(MODES) flow/engine/channel_density.tcl $(LAYOUT_HOOK),ECO_ROUNDS ECO_SETUP_MARGIN \
    ECO_HOLD_MARGIN ECO_MAX_SLEW MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS SLEW_MARGIN OUTPUT_HOLD_MARGIN CHANNEL_DENSITY_CAP \
    PLACE_OUTPUT_BUFFERS PORT_BUFFER CLOCK_SINK_REACH CLOCK_SINK_SKEW SPARES \
    $(if $(filter-out 0,$(ECO_UNBUFFER_ROUNDS)),ECO_UNBUFFER_ROUNDS ECO_UNBUFFER_PORT_MARGIN ECO_UNBUFFER_HOLD_MARGIN)))
SHIFT_HOLD_TERMS_STAGE := 5_2_eco
SHIFT_HOLD_INPUTS      := $(MODES) $(COMMON_TCL) $(LAYOUT_HOOK) flow/engine/config.mk $(GRADE_CONFIG)
# the scan inputs take no port hold rounds: the rounds judge setup in func with scan_in held at 0,
# as the readings do, while sign-off times scan_in to the walkers' scan pins in func as well, and at
# 1000 MHz the shift rounds' hold buffers on six scan_in paths took that setup to -39.3 ps at SS
# (engine_1000_signoff_8)
export SHIFT_HOLD_SKIP_PORTS := scan_in*
include flow/engine/shift_hold.mk
$(eval $(call layout_stage,6_final,flow/engine/final.tcl,$(RESULTS_DIR)/$(FINAL_SOURCE).odb $(MODES) $(LAYOUT_HOOK) $(SPARE_TCL),PHYSICAL_CELLS \
    SHIFT_HOLD_ROUNDS SPARES))

floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
	@cat $(REPORTS_DIR)/place_figures.txt
cts: $(RESULTS_DIR)/4_cts.odb
	@cat $(REPORTS_DIR)/cts_figures.txt
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/engine_route.png
	@cat $(REPORTS_DIR)/final_figures.txt

# GDS: the routed DEF with the kit's cells and the walkers' own GDS, streamed by KLayout through the
# platform's layer map; only the walkers' SRAMs have no layout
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

# timing of the routed engine, one mode and one corner a session
export FUNC_SDC  := $(SDC_FILE)
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
timing: $(foreach run,$(TIMING_RUNS),$(REPORTS_DIR)/timing_$(run).txt)
	@for run in $(TIMING_RUNS); do echo "$$run: $$(tr '\n' ' ' < $(REPORTS_DIR)/timing_$$run.txt)"; done
$(REPORTS_DIR)/timing_%.txt: $(RESULTS_DIR)/6_final.odb flow/engine/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	$(RUN_LAYOUT) flow/engine/timing_report.tcl > $(LOG_DIR)/timing_$*.log 2>&1 || { tail -30 $(LOG_DIR)/timing_$*.log; exit 1; }

# views for the chip: abstract, netlist, and Liberty and parasitics for each corner, one corner a session
VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_CORNERS := slow typical fast
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dtt_engine_$(corner).lib)
$(VIEWS_DIR)/dtt_engine_%.lib: $(RESULTS_DIR)/6_final.odb flow/engine/views.tcl $(SDC_FILE)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(RUN_LAYOUT) flow/engine/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/views_$*.log; exit 1; }
$(VIEWS_DIR)/dtt_engine.lef $(VIEWS_DIR)/dtt_engine.v: $(VIEWS_DIR)/dtt_engine_slow.lib

# the shift mode's hold exceptions end only on scan flops that ignore D while scan_en holds them in shift
SEQ_LIBS := $(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(SLOW_LIB_FILES))
shift-proof: $(RESULTS_DIR)/6_final.odb flow/engine/shift_proof.py $(SHIFT_SDC)
	$(PYTHON) flow/engine/shift_proof.py --sdc $(SHIFT_SDC) $(foreach lib,$(SEQ_LIBS),--lib $(lib)) $(RESULTS_DIR)/6_final.v

# the layout tool's estimate of crosstalk on the routed engine, with no repair; sign-off does not judge it
crosstalk: $(REPORTS_DIR)/crosstalk.txt
	@cat $<
$(REPORTS_DIR)/crosstalk.txt: $(RESULTS_DIR)/6_final.odb $(CROSSTALK_SCRIPT) $(CROSSTALK_PROCS) $(SDC_FILE)
	FUNC_SDC=$(SDC_FILE) CROSSTALK_REPORT=$@ $(RUN_LAYOUT) $(CROSSTALK_SCRIPT) > $(LOG_DIR)/crosstalk.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/crosstalk.log; exit 1; }

# the port paths' hold at the fast corner as the repair sessions read it, with both corners loaded,
# and as sign-off and the readings do, with the fast corner alone
sessions: $(REPORTS_DIR)/sessions_slow_fast.tsv $(REPORTS_DIR)/sessions_fast.tsv
	@cat $^
$(REPORTS_DIR)/sessions_%.tsv: $(RESULTS_DIR)/6_final.odb $(PORT_SESSIONS) eco/port_groups.tcl flow/engine/modes.tcl $(SDC_FILE) $(SHIFT_SDC)
	SESSION_CORNERS="$(subst _, ,$*)" SESSION_REPORT=$@ $(RUN_LAYOUT) $(PORT_SESSIONS) > $(LOG_DIR)/sessions_$*.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/sessions_$*.log; exit 1; }

# picture of the routed engine
routed-picture: $(RESULTS_DIR)/engine_route.png
$(RESULTS_DIR)/engine_route.png: $(RESULTS_DIR)/6_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_PNG=$@ \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LOG_DIR)/routed_picture.log 2>&1

# picture of the placed engine
picture: $(RESULTS_DIR)/engine_place.png
$(RESULTS_DIR)/engine_place.png: $(RESULTS_DIR)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$@ PICTURE_PLACED=1 PICTURE_RESOLUTION=0.25 \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# placed design and settings against the floorplan and scan targets
check: $(RESULTS_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level engine --config flow/engine/config.mk \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(RESULTS_DIR)/3_place.def

# constraints and taps of the placed engine, as CI judges them
early: $(RESULTS_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(RESULTS_DIR)/early --early $(RESULTS_DIR)/3_place.def

# the released engine's pin plan, kept in the repository for both grades: written from the 850 MHz
# engine of release 1.2, and only again after a change of the released pin plan
PIN_PLAN_FILE := flow/engine/pin_plan.txt
pin-plan: $(RESULTS_DIR)/6_final.odb flow/engine/pin_plan.tcl
	PIN_PLAN_DEF=$(RESULTS_DIR)/6_final.def PIN_PLAN=$(PIN_PLAN_FILE) $(RUN_LAYOUT) flow/engine/pin_plan.tcl \
	    > $(LOG_DIR)/pin_plan.log 2>&1 || { tail -30 $(LOG_DIR)/pin_plan.log; exit 1; }
	@tail -1 $(LOG_DIR)/pin_plan.log

# feed points of the bumps for the IR-drop analysis, kept in the repository: run after a change of the outline or grid
sources: $(RESULTS_DIR)/2_1_floorplan.odb flow/engine/bump_sources.py
	$(PYTHON) flow/engine/bump_sources.py --config flow/engine/config.mk $(RESULTS_DIR)/2_1_floorplan.def \
	    > $(RESULTS_DIR)/power_sources.toml
	cp $(RESULTS_DIR)/power_sources.toml flow/engine/power_sources.toml

# whole sign-off of the routed engine, which needs the walker's own run on the same GDS; the machine runs one at a time
signoff: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(RESULTS_DIR)

FORCE:
.DELETE_ON_ERROR:

include flow/common/readings.mk

# standard-cell density of each channel and strip, at any saved stage
channels: $(REPORTS_DIR)/channels_3_place.tsv $(REPORTS_DIR)/channels_6_final.tsv
$(REPORTS_DIR)/channels_%.tsv: $(RESULTS_DIR)/%.odb flow/engine/channels.tcl flow/engine/channel_density.tcl
	CHANNEL_STAGE=$* CHANNEL_REPORT=$@ $(RUN_LAYOUT) flow/engine/channels.tcl > $(LOG_DIR)/channels_$*.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/channels_$*.log; exit 1; }
