# engine top level, with the walkers as placed blocks

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
NUM_CORES   ?= 8
export NUM_CORES

include tools/tools.mk
include flow/common/platform.mk
include flow/common/stamp.mk
include flow/engine/config.mk

NETLIST      ?= build/synth/engine/dtt_engine.v
WALKER_VIEWS ?= build/walker/views
WALKER_LEF   ?= $(WALKER_VIEWS)/dtt_walker.lef
WALKER_LIB   ?= $(WALKER_VIEWS)/dtt_walker_slow.lib
WALKER_LIB_FAST ?= $(WALKER_VIEWS)/dtt_walker_fast.lib
export RESULTS_DIR   ?= build/engine
export REPORTS_DIR   := $(RESULTS_DIR)/reports
export LOG_DIR       := $(RESULTS_DIR)/logs
export SYNTH_NETLIST := $(NETLIST)
export ADDITIONAL_LEFS := $(ADDITIONAL_LEFS) $(WALKER_LEF)
export SLOW_LIB_FILES  := $(SLOW_LIB_FILES) $(WALKER_LIB)
export FAST_LIB_FILES  := $(FAST_LIB_FILES) $(WALKER_LIB_FAST)
export LAYOUT_HOOK

LAYOUT_VIEWS    := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
LAYOUT_SETTINGS := LAYOUT_DONT_USE
COMMON_TCL      := flow/common/setup.tcl flow/common/checks.tcl
STAMPS          := $(RESULTS_DIR)/stamps

.PHONY: floorplan place cts picture check early sources clean FORCE

# layout stages, each from the database of the one before
define layout_stage
$(STAMPS)/$(1).sha: FORCE $(2) $(3) $(COMMON_TCL) flow/engine/config.mk
	$$(call stamp,$(2) $(3) $(COMMON_TCL) flow/engine/config.mk $(LAYOUT_VIEWS),$(4) $(LAYOUT_SETTINGS))

$(RESULTS_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(RUN_LAYOUT) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^outline\|^region\|^ECO\|^scan\|^macros\|^supplies\|^worst\|^clock" $(LOG_DIR)/$(1).log || true
endef

FLOORPLAN_SETTINGS := WALKER_ORDER WALKER_CHANNEL EDGE_CHANNEL END_STRIP MACRO_GRID MACRO_HALO MIN_ROW_WIDTH \
    TAP_CELL TAP_DISTANCE FILL_REGISTER_REGION PP_REGISTER_REGION ECO_PIN_TRACKS ECO_TRACK_LAYER \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
    STRAP_PITCH M7_STRAP_WIDTH M7_STRAP_PITCH TOP_STRAP_WIDTH TOP_STRAP_PITCH
$(eval $(call layout_stage,2_1_floorplan,flow/engine/floorplan.tcl,$(NETLIST) $(SDC_FILE) \
    $(addprefix flow/engine/,pins.tcl regions.tcl pdn.tcl eco_tracks.tcl),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,2_2_scan,flow/engine/scan_swap.tcl,$(RESULTS_DIR)/2_1_floorplan.odb,SCAN_KEEP_PLAIN))
$(eval $(call layout_stage,3_1_stitch,flow/engine/scan_stitch.tcl,$(RESULTS_DIR)/2_2_scan.odb,SCAN_CHAINS SCAN_ORDER_BAND SCAN_OUT_BUFFER \
    SCAN_NOT_LAST PLACE_DENSITY PLACE_SEED))
$(eval $(call layout_stage,3_place,flow/engine/place.tcl,$(RESULTS_DIR)/3_1_stitch.odb flow/common/place_report.tcl \
    $(LAYOUT_HOOK),PLACE_DENSITY PLACE_SEED PLACE_REPAIR_TIMING SETUP_SLACK_MARGIN PHYSICAL_CELLS))
$(eval $(call layout_stage,4_cts,flow/engine/cts.tcl,$(RESULTS_DIR)/3_place.odb,CLOCK_TREE_BUFFERS CLOCK_TRUNK_BUFFER CLOCK_PAD_BUFFER \
    CLOCK_REPEAT CLOCK_PAD_DELAY WALKER_INSERTION CLOCK_SKEW_LIMIT HOLD_SLACK_MARGIN REPAIR_BUFFER_PERCENT))

floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
	@cat $(REPORTS_DIR)/place_figures.txt
cts: $(RESULTS_DIR)/4_cts.odb

# picture of the placed engine
picture: $(RESULTS_DIR)/engine_place.png
$(RESULTS_DIR)/engine_place.png: $(RESULTS_DIR)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$@ \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# placed design and settings against the floorplan and scan targets
check: $(RESULTS_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level engine --config flow/engine/config.mk \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(RESULTS_DIR)/3_place.def

# constraints and taps of the placed engine, as CI judges them
early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/engine.toml -j $(NUM_CORES) --out $(RESULTS_DIR)/early --early $(RESULTS_DIR)/3_place.def

# feed points of the bumps for the IR-drop analysis, kept in the repository: run after a change of the outline or grid
sources: $(RESULTS_DIR)/2_1_floorplan.odb flow/engine/bump_sources.py
	$(PYTHON) flow/engine/bump_sources.py --config flow/engine/config.mk $(RESULTS_DIR)/2_1_floorplan.def \
	    > $(RESULTS_DIR)/power_sources.toml
	cp $(RESULTS_DIR)/power_sources.toml flow/engine/power_sources.toml

clean:
	rm -rf $(RESULTS_DIR)

FORCE:
.DELETE_ON_ERROR:
