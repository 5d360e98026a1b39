# walker partition

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
NUM_CORES   ?= 8
export NUM_CORES

include tools/tools.mk
include flow/common/platform.mk
include flow/common/stamp.mk
include flow/common/grade.mk
include flow/walker/config.mk
GRADE_CONFIG := $(if $(GRADE_SUFFIX),flow/walker/config$(GRADE_SUFFIX).mk)
ifneq ($(GRADE_CONFIG),)
include $(GRADE_CONFIG)
endif

RTL         := $(call design_files,designs/walker.json)
SYNTH_DIR   := build/synth/walker$(GRADE_SUFFIX)
NETLIST     := $(SYNTH_DIR)/dtt_walker.v
SIGNOFF_CONFIG := signoff/walker$(GRADE_SUFFIX).toml
export RESULTS_DIR := build/walker$(GRADE_SUFFIX)
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOG_DIR     := $(RESULTS_DIR)/logs
export SYNTH_NETLIST := $(NETLIST)
export LAYOUT_HOOK

SYNTH_SETTINGS := DONT_USE_CELLS SLOW_LIB_FILES NUM_CONTEXTS SYNTH_EFFORT CORE_PERIOD_PS
LAYOUT_VIEWS   := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)
LAYOUT_SETTINGS := LAYOUT_DONT_USE CORE_PERIOD_PS
COMMON_TCL     := flow/common/setup.tcl flow/common/checks.tcl
STAMPS         := $(RESULTS_DIR)/stamps

.PHONY: synthesis floorplan place cts route final timing gds views routed-picture spare-picture signoff picture equiv early clean FORCE

# synthesis
synthesis: $(NETLIST)

$(SYNTH_DIR)/synth.sha: FORCE $(RTL) $(SDC_FILE) $(SYNTH_SCRIPT) flow/walker/config.mk
	$(call stamp,$(RTL) $(SDC_FILE) $(SYNTH_SCRIPT) flow/walker/config.mk,$(SYNTH_SETTINGS))

# synthesis reads a copy of the RTL, which the equivalence check reads too
SNAPSHOT := $(addprefix $(SYNTH_DIR)/,$(RTL))

$(NETLIST): $(SYNTH_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL) $(SYNTH_DIR)/rtl/
	DESIGN_TOP=$(DESIGN_NAME) DESIGN_FILES="$(SNAPSHOT)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_LIBS="$(filter-out $(MACRO_LIBS),$(SLOW_LIB_FILES))" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_PARAMETERS="NUM_CONTEXTS=$(NUM_CONTEXTS)" \
	SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(call RUN_SYNTH,$(SYNTH_DIR)/synth) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/common/cell_mix.py $@ --top $(DESIGN_NAME) | tee $(SYNTH_DIR)/cell_mix.txt

# layout stages, each from the database of the one before
define layout_stage
$(STAMPS)/$(1).sha: FORCE $(2) $(3) $(COMMON_TCL) flow/walker/config.mk $(GRADE_CONFIG)
	$$(call stamp,$(2) $(3) $(COMMON_TCL) flow/walker/config.mk $(GRADE_CONFIG) $(LAYOUT_VIEWS),$(4) $(LAYOUT_SETTINGS))

$(RESULTS_DIR)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(RUN_LAYOUT) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^outline\|^scan\|^macros\|^supplies\|^clock\|^global route\|^eco" $(LOG_DIR)/$(1).log || true
endef

SPARE_SETTINGS := SPARES SPARE_MIX SPARE_FLAVOUR SPARE_REACH SPARE_MARGIN SPARE_SPAN SPARE_TIE_LOADS
SPARE_TCL      := flow/common/spares.tcl
FLOORPLAN_SETTINGS := WALKER_UTILIZATION WALKER_CORE_DEPTH ROUTED_GROWTH CORE_MARGIN MACRO_CHANNEL MACRO_GAP STACK_COLUMN LEAST_BAND MACRO_HALO \
    TAP_CELL TAP_DISTANCE M5_STRAP_PITCH MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
    $(SPARE_SETTINGS)
$(eval $(call layout_stage,2_1_floorplan,flow/walker/floorplan.tcl,$(NETLIST) $(SDC_FILE) flow/walker/pins.tcl flow/walker/pdn.tcl $(SPARE_TCL),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,2_2_scan,flow/walker/scan_swap.tcl,$(RESULTS_DIR)/2_1_floorplan.odb $(SDC_FILE),SCAN_EXCLUDE))
$(eval $(call layout_stage,3_1_stitch,flow/walker/scan_stitch.tcl,$(RESULTS_DIR)/2_2_scan.odb $(SDC_FILE),SCAN_CHAINS SCAN_ORDER_BAND SCAN_OUT_BUFFER PLACE_DENSITY SCAN_HEAD_AT_PIN))
$(eval $(call layout_stage,3_place,flow/walker/place.tcl,$(RESULTS_DIR)/3_1_stitch.odb $(SDC_FILE) flow/common/place_report.tcl $(LAYOUT_HOOK) $(SPARE_TCL),PLACE_DENSITY PLACE_REPAIR_TIMING SETUP_SLACK_MARGIN PHYSICAL_CELLS PORT_BUFFER $(SPARE_SETTINGS)))

CTS_SETTINGS := CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_SKEW_LIMIT CLOCK_SLEW CTS_ARGS SRAM_CLOCK_BUFFER \
    SRAM_CLOCK_LATE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FAST_LIB_FILES SPARES
$(eval $(call layout_stage,4_cts,flow/walker/cts.tcl,$(RESULTS_DIR)/3_place.odb $(SDC_FILE) flow/common/clock_report.tcl $(LAYOUT_HOOK) $(SPARE_TCL),$(CTS_SETTINGS)))

ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER CLOCK_WIRE_LAYER SETUP_SLACK_MARGIN \
    ROUTE_HOLD_MARGIN ANTENNA_MARGIN ROUTE_ITERATIONS FILL_CELLS FAST_LIB_FILES
$(eval $(call layout_stage,5_route,flow/walker/route.tcl,$(RESULTS_DIR)/4_cts.odb $(SDC_FILE) $(LAYOUT_HOOK),$(ROUTE_SETTINGS)))

$(eval $(call layout_stage,5_2_eco,flow/walker/eco.tcl,$(RESULTS_DIR)/5_route.odb $(SDC_FILE) $(LAYOUT_HOOK),ECO_ROUNDS ECO_SETUP_MARGIN \
    ECO_HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS FAST_LIB_FILES))
$(eval $(call layout_stage,6_final,flow/walker/final.tcl,$(RESULTS_DIR)/5_2_eco.odb $(SDC_FILE) flow/common/clock_report.tcl $(LAYOUT_HOOK) $(SPARE_TCL),PHYSICAL_CELLS SPARES))

floorplan: $(RESULTS_DIR)/2_2_scan.odb
place: $(RESULTS_DIR)/3_place.odb
	@cat $(REPORTS_DIR)/place_figures.txt
cts: $(RESULTS_DIR)/4_cts.odb
	@cat $(REPORTS_DIR)/cts_figures.txt
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds
	@cat $(REPORTS_DIR)/final_figures.txt

# timing of the routed walker, one mode and one corner a session
export FUNC_SDC  := $(SDC_FILE)
export SHIFT_SDC := constraints/walker_shift.sdc
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
timing: $(foreach run,$(TIMING_RUNS),$(REPORTS_DIR)/timing_$(run).txt)
	@for run in $(TIMING_RUNS); do echo "$$run: $$(tr '\n' ' ' < $(REPORTS_DIR)/timing_$$run.txt)"; done
$(REPORTS_DIR)/timing_%.txt: $(RESULTS_DIR)/6_final.odb flow/walker/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	$(RUN_LAYOUT) flow/walker/timing_report.tcl > $(LOG_DIR)/timing_$*.log 2>&1 || { tail -30 $(LOG_DIR)/timing_$*.log; exit 1; }

# GDS: the routed DEF with the kit's cells, streamed by KLayout through the platform's layer map; the
# SRAMs have no layout and stay as empty cells
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/common/def_to_gds.py
	$(KLAYOUT_PYTHON) flow/common/def_to_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' $(RESULTS_DIR)/6_final.def $@.new > $(LOG_DIR)/gds.log 2>&1 || { cat $(LOG_DIR)/gds.log; exit 1; }
	mv $@.new $@
	@cat $(LOG_DIR)/gds.log

# views for the engine: abstract, netlist, and Liberty and parasitics for each corner, one corner a session
VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_CORNERS := slow typical fast
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dtt_walker_$(corner).lib)
$(VIEWS_DIR)/dtt_walker_%.lib: $(RESULTS_DIR)/6_final.odb flow/walker/views.tcl $(SDC_FILE)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(RUN_LAYOUT) flow/walker/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -30 $(LOG_DIR)/views_$*.log; exit 1; }
$(VIEWS_DIR)/dtt_walker.lef $(VIEWS_DIR)/dtt_walker.v: $(VIEWS_DIR)/dtt_walker_slow.lib

# picture of the routed walker
routed-picture: $(RESULTS_DIR)/walker_route.png
$(RESULTS_DIR)/walker_route.png: $(RESULTS_DIR)/6_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_PNG=$@ \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LOG_DIR)/routed_picture.log 2>&1

# picture of the routed walker's cells with the spare groups picked out
spare-picture: $(RESULTS_DIR)/walker_spares.png
$(RESULTS_DIR)/walker_spares.png: $(RESULTS_DIR)/6_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_PLACED=1 PICTURE_RESOLUTION=0.05 \
	PICTURE_HIGHLIGHT='spare_*' openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LOG_DIR)/spare_picture.log 2>&1

# picture of the placed walker
picture: $(RESULTS_DIR)/walker_place.png
$(RESULTS_DIR)/walker_place.png: $(RESULTS_DIR)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$@ PICTURE_PLACED=1 PICTURE_RESOLUTION=0.05 \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# equivalence of the placed netlist with the RTL, scan held off and its outputs left out
EQUIV_DIR := $(RESULTS_DIR)/equiv
equiv: $(EQUIV_DIR)/passed
$(EQUIV_DIR)/passed: $(RESULTS_DIR)/3_place.odb $(NETLIST) flow/common/drop_ports.py flow/common/equiv_job.py
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(RUN_SYNTH_REF) --top $(DESIGN_NAME) -G NUM_CONTEXTS=$(NUM_CONTEXTS) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SNAPSHOT) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) flow/common/drop_ports.py $(RESULTS_DIR)/3_place.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(PYTHON) flow/common/equiv_job.py --top $(DESIGN_NAME) --clock clk --constant scan_en=0 \
	    --findings $(EQUIV_DIR)/in/findings.txt $(SLOW_LIB_FILES) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(RUN_EQUIV) job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	tail -3 $(EQUIV_DIR)/equiv.log
	touch $@

# constraints and taps of the placed walker, as CI judges them
early: $(RESULTS_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(RESULTS_DIR)/early --early $(RESULTS_DIR)/3_place.def

# whole sign-off of the routed walker (SIGNOFF_FLAGS=--release for the release bars); the machine runs one at a time
signoff: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(RESULTS_DIR) $(SYNTH_DIR)

FORCE:

include flow/common/readings.mk

# slews, arrivals and parasitics of the cells on one view arc, read from the database as the views
# session reads it (ARC_SOURCE=odb) or from the DEF (ARC_SOURCE=def), with the database's timing
# settings (ARC_READING=kept), without its crosstalk terms (terms_off) or without its aim (aim_off)
ARC_SOURCE ?= odb
ARC_READING ?= kept
.PHONY: arc-detail
arc-detail: $(RESULTS_DIR)/6_final.odb
	ARC_SOURCE=$(ARC_SOURCE) ARC_READING=$(ARC_READING) ARC_REPORT=$(REPORTS_DIR)/arc_$(ARC_SOURCE)_$(ARC_READING).txt \
	    $(RUN_LAYOUT) $(ARC_DETAIL) > $(LOG_DIR)/arc_$(ARC_SOURCE)_$(ARC_READING).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/arc_$(ARC_SOURCE)_$(ARC_READING).log; exit 1; }
