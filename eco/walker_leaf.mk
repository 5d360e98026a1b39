# revised walker of the empty-leaf change: an ECO on the signed routed walker of the grade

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

BASE_DIR    := build/walker$(GRADE_SUFFIX)
LEAF_DESIGN := designs/walker$(GRADE_SUFFIX)_leaf.json
RTL         ?= $(call design_files,$(LEAF_DESIGN))
SYNTH_DIR   := build/synth/walker$(GRADE_SUFFIX)_leaf
NETLIST     := $(SYNTH_DIR)/dtt_walker.v
SIGNOFF_CONFIG := signoff/walker$(GRADE_SUFFIX)_leaf.toml
export RESULTS_DIR := build/walker$(GRADE_SUFFIX)_leaf
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOG_DIR     := $(RESULTS_DIR)/logs
export ECO_BASE    := $(BASE_DIR)
export SYNTH_NETLIST := $(NETLIST)
export LAYOUT_HOOK

# the register whose next state changes, and the share of the base's cells that the ECO may change
export LEAF_REGISTERS   = d_pp$$_DFF_P_
export LEAF_CHANGE_LIMIT = 0.5
export LEAF_CELL_RADIUS  = 6.0

# nets that only gain a pin keep their wires, and new cells stay clear of the port paths, so that
# the port arcs of the views the top was signed with hold
export LEAF_KEEP_INPUT_WIRES = 1
export LEAF_PORT_KEEP_OUT    = 2.0
export LEAF_PORT_CHAIN_LIMIT = 64

# at 850 MHz the revision is a metal-only change on the base's spares, wired on M2 and M3 alone;
# the 1000 MHz grade file turns it off, which keeps the fill-site method of release 1.2
export LEAF_METAL_ONLY       ?= 1
export LEAF_ROUTE_BOTTOM     ?= M2
export LEAF_ROUTE_TOP        ?= M3
export LEAF_SPARE_CANDIDATES ?= 4
# keep-out of the change's new wiring along clock wires and beneath them, in um (0: none), left
# open within LEAF_CLOCK_KEEP_OUT_PIN of the change's pins and set only within
# LEAF_CLOCK_KEEP_OUT_SPAN of them; and the least distance from a used spare to clock wiring on the
# change's layers, in um (0: any). Both were tried on the views' scan_out[3] arc and are off
export LEAF_CLOCK_KEEP_OUT      ?= 0
export LEAF_CLOCK_KEEP_OUT_PIN  ?= 0.5
export LEAF_CLOCK_KEEP_OUT_SPAN ?= 30
export LEAF_CLOCK_CLEARANCE     ?= 0
# the changed register's setup at SS and hold at FF after the read-back must reach this, in ps
export LEAF_REGISTER_MARGIN     ?= 0

SYNTH_SETTINGS := DONT_USE_CELLS SLOW_LIB_FILES NUM_CONTEXTS SYNTH_EFFORT CORE_PERIOD_PS
LAYOUT_VIEWS   := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
LAYOUT_SETTINGS := LEAF_METAL_ONLY LAYOUT_DONT_USE CORE_PERIOD_PS LEAF_REGISTERS LEAF_CHANGE_LIMIT LEAF_CELL_RADIUS LEAF_KEEP_INPUT_WIRES LEAF_PORT_KEEP_OUT LEAF_PORT_CHAIN_LIMIT LEAF_CELLS_AT_REGISTER \
    ECO_SETUP_MARGIN \
    ECO_HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS PHYSICAL_CELLS
STAMPS         := $(RESULTS_DIR)/stamps

.PHONY: synthesis route final gds views equiv timing signoff FORCE

# synthesis of the patched RTL with the released settings
synthesis: $(NETLIST)

$(SYNTH_DIR)/synth.sha: FORCE $(RTL) $(SDC_FILE) $(SYNTH_SCRIPT) flow/walker/config.mk
	$(call stamp,$(RTL) $(SDC_FILE) $(SYNTH_SCRIPT) flow/walker/config.mk,$(SYNTH_SETTINGS))

SNAPSHOT := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL)))

$(NETLIST): $(SYNTH_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL) $(SYNTH_DIR)/rtl/
	DESIGN_TOP=$(DESIGN_NAME) DESIGN_FILES="$(SNAPSHOT)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_LIBS="$(filter-out $(MACRO_LIBS),$(SLOW_LIB_FILES))" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_PARAMETERS="NUM_CONTEXTS=$(NUM_CONTEXTS)" \
	SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(call RUN_SYNTH,$(SYNTH_DIR)/synth) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# the changed registers' fan-in cones, as cells and connections for the layout session
CONE := $(RESULTS_DIR)/cone.tcl
$(CONE): $(NETLIST) $(BASE_DIR)/6_final.v eco/cone.py
	@mkdir -p $(RESULTS_DIR)
	$(PYTHON) eco/cone.py --netlist $(NETLIST) --base $(BASE_DIR)/6_final.v --top $(DESIGN_NAME) \
	    $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) $(foreach reg,$(LEAF_REGISTERS),--register '$(reg)') \
	    --tcl $@.new --report $(RESULTS_DIR)/cone.txt
	mv $@.new $@
	@cat $(RESULTS_DIR)/cone.txt

# the cone moved onto the base's free spares in memory: the group taken and the timing at SS on
# placement estimates, with nothing written back
.PHONY: spare-trial
spare-trial: $(CONE) $(BASE_DIR)/6_final.odb eco/spare_trial.tcl flow/common/spares.tcl
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	LEAF_CONE=$(CONE) TRIAL_REPORT=$(REPORTS_DIR)/spare_trial.txt $(RUN_LAYOUT) eco/spare_trial.tcl \
	    > $(LOG_DIR)/spare_trial.log 2>&1 || { tail -30 $(LOG_DIR)/spare_trial.log; exit 1; }
	@head -12 $(REPORTS_DIR)/spare_trial.txt

ifeq ($(LEAF_METAL_ONLY),1)
# the cone on the base's free spares, wired in new metal alone: the edits on the base's database,
# the change's nets routed in a scratch session where every other net is held, their wiring spliced
# into the patched DEF, and the spliced DEF read back as the stage's database
SPARE_LIST := $(BASE_DIR)/spares.csv
EDITS      := $(RESULTS_DIR)/spare_edits.tcl
SPARE_SETTINGS := LEAF_REGISTERS LEAF_SPARE_CANDIDATES LEAF_CLOCK_CLEARANCE LEAF_ROUTE_BOTTOM LEAF_ROUTE_TOP MACRO_HALO SLOW_LIB_FILES
METAL_SETTINGS := LEAF_METAL_ONLY LEAF_REGISTERS LEAF_ROUTE_BOTTOM LEAF_ROUTE_TOP LEAF_CLOCK_KEEP_OUT LEAF_CLOCK_KEEP_OUT_PIN LEAF_CLOCK_KEEP_OUT_SPAN LEAF_REGISTER_MARGIN LEAF_REROUTE_NETS ROUTE_ITERATIONS CORE_PERIOD_PS
METAL_INPUTS := $(EDITS) $(BASE_DIR)/6_final.odb $(SPARE_LIST) eco/metal_patch.tcl eco/metal_route.tcl eco/def_splice.py \
    eco/metal_read.tcl $(WIRING_PROCS) flow/common/setup.tcl flow/common/checks.tcl $(SDC_FILE)
METAL_FILES := LEAF_SPARE_LIST=$(SPARE_LIST) LEAF_CHANGE_NETS=$(RESULTS_DIR)/change_nets.txt \
    LEAF_PATCH_DEF=$(RESULTS_DIR)/5_1_patch.def LEAF_ROUTED_DEF=$(RESULTS_DIR)/5_1_route.def \
    LEAF_SPLICED_DEF=$(RESULTS_DIR)/5_1_splice.def LEAF_JUNCTIONS=$(RESULTS_DIR)/junctions.txt

SPARE_INPUTS := $(NETLIST) $(BASE_DIR)/6_final.v $(BASE_DIR)/6_final.def $(SPARE_LIST) eco/spare_map.py eco/cone.py scripts/netlist.py
$(STAMPS)/spare_map.sha: FORCE $(SPARE_INPUTS)
	$(call stamp,$(SPARE_INPUTS),$(SPARE_SETTINGS))

$(EDITS): $(STAMPS)/spare_map.sha
	$(PYTHON) eco/spare_map.py --netlist $(NETLIST) --base $(BASE_DIR)/6_final.v --base-def $(BASE_DIR)/6_final.def \
	    --spares $(SPARE_LIST) --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    $(foreach lef,$(ADDITIONAL_LEFS),--lef $(lef)) $(foreach reg,$(LEAF_REGISTERS),--register '$(reg)') \
	    --halo $(MACRO_HALO) --candidates $(LEAF_SPARE_CANDIDATES) --clock-clearance $(LEAF_CLOCK_CLEARANCE) \
	    --layers $(LEAF_ROUTE_BOTTOM),$(LEAF_ROUTE_TOP) --tcl $@.new --report $(RESULTS_DIR)/spare_map.txt
	mv $@.new $@
	@cat $(RESULTS_DIR)/spare_map.txt

$(STAMPS)/5_2_eco.sha: FORCE $(METAL_INPUTS)
	$(call stamp,$(METAL_INPUTS) $(LAYOUT_VIEWS),$(METAL_SETTINGS))

$(RESULTS_DIR)/5_2_eco.odb: $(STAMPS)/5_2_eco.sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	LEAF_EDITS=$(EDITS) $(METAL_FILES) $(RUN_LAYOUT) eco/metal_patch.tcl > $(LOG_DIR)/5_1_patch.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/5_1_patch.log; exit 1; }
	$(METAL_FILES) $(RUN_LAYOUT) eco/metal_route.tcl > $(LOG_DIR)/5_1_route.log 2>&1 || { tail -30 $(LOG_DIR)/5_1_route.log; exit 1; }
	$(PYTHON) eco/def_splice.py --patched $(RESULTS_DIR)/5_1_patch.def --routed $(RESULTS_DIR)/5_1_route.def \
	    --nets $(RESULTS_DIR)/change_nets.txt --junctions $(RESULTS_DIR)/junctions.txt --lef $(TECH_LEF) \
	    --top $(LEAF_ROUTE_TOP) --output $(RESULTS_DIR)/5_1_splice.def
	$(METAL_FILES) $(RUN_LAYOUT) eco/metal_read.tcl > $(LOG_DIR)/5_2_eco.log 2>&1 || { tail -30 $(LOG_DIR)/5_2_eco.log; exit 1; }
	@grep -h "^metal" $(LOG_DIR)/5_1_patch.log $(LOG_DIR)/5_1_route.log $(LOG_DIR)/5_2_eco.log || true
else
# the ECO on the base's routed database, then the final stage as in the walker's flow
$(STAMPS)/5_2_eco.sha: FORCE $(CONE) $(BASE_DIR)/6_final.odb eco/walker_leaf.tcl flow/common/setup.tcl flow/common/checks.tcl $(SDC_FILE)
	$(call stamp,$(CONE) $(BASE_DIR)/6_final.odb eco/walker_leaf.tcl flow/common/setup.tcl flow/common/checks.tcl $(SDC_FILE) $(LAYOUT_VIEWS),$(LAYOUT_SETTINGS))

$(RESULTS_DIR)/5_2_eco.odb: $(STAMPS)/5_2_eco.sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	LEAF_CONE=$(CONE) $(RUN_LAYOUT) eco/walker_leaf.tcl > $(LOG_DIR)/5_2_eco.log 2>&1 || { tail -30 $(LOG_DIR)/5_2_eco.log; exit 1; }
	@grep -h "^leaf" $(LOG_DIR)/5_2_eco.log || true
endif

$(STAMPS)/6_final.sha: FORCE $(RESULTS_DIR)/5_2_eco.odb flow/walker/final.tcl flow/common/clock_report.tcl
	$(call stamp,$(RESULTS_DIR)/5_2_eco.odb flow/walker/final.tcl flow/common/clock_report.tcl,PHYSICAL_CELLS)

$(RESULTS_DIR)/6_final.odb: $(STAMPS)/6_final.sha
	$(RUN_LAYOUT) flow/walker/final.tcl > $(LOG_DIR)/6_final.log 2>&1 || { tail -30 $(LOG_DIR)/6_final.log; exit 1; }

route: $(RESULTS_DIR)/5_2_eco.odb
final: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds

# GDS, as in the walker's flow
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/common/def_to_gds.py
	$(KLAYOUT_PYTHON) flow/common/def_to_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' $(RESULTS_DIR)/6_final.def $@.new > $(LOG_DIR)/gds.log 2>&1 || { cat $(LOG_DIR)/gds.log; exit 1; }
	mv $@.new $@

# views for the engine revisions, one corner a session
VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_CORNERS := slow typical fast
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dtt_walker_$(corner).lib)
ifeq ($(LEAF_METAL_ONLY),1)
views: $(VIEWS_DIR)/spares.csv
$(VIEWS_DIR)/spares.csv: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(RESULTS_DIR)/spares.csv $@

# the layers, nets and cells in which the revised walker differs from its base, by DEF and GDS;
# layers-check reads the built levels as they are, for the project's checks
.PHONY: layers layers-check
layers: $(RESULTS_DIR)/6_final.gds
	$(LAYER_CHECK)
layers-check:
	$(LAYER_CHECK)
LAYER_CHECK = $(KLAYOUT_PYTHON) eco/layer_diff.py --base-def $(BASE_DIR)/6_final.def --revised-def $(RESULTS_DIR)/6_final.def \
    --base-gds $(BASE_DIR)/6_final.gds --revised-gds $(RESULTS_DIR)/6_final.gds --lef $(TECH_LEF) \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --bottom $(LEAF_ROUTE_BOTTOM) --top $(LEAF_ROUTE_TOP) \
    --nets $(RESULTS_DIR)/change_nets.txt --json $(REPORTS_DIR)/layers.json | tee $(REPORTS_DIR)/layers.txt
else
.PHONY: layers layers-check
layers layers-check:
	@echo "the revised walker of this grade takes fill sites and is no metal-only change: no layers to compare, N/A"
endif
$(VIEWS_DIR)/dtt_walker_%.lib: $(RESULTS_DIR)/6_final.odb flow/walker/views.tcl $(SDC_FILE)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(RUN_LAYOUT) flow/walker/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -30 $(LOG_DIR)/views_$*.log; exit 1; }
$(VIEWS_DIR)/dtt_walker.lef $(VIEWS_DIR)/dtt_walker.v: $(VIEWS_DIR)/dtt_walker_slow.lib

# timing of the revised walker, one mode and one corner a session
export FUNC_SDC  := $(SDC_FILE)
export SHIFT_SDC := constraints/walker_shift.sdc
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
timing: $(foreach run,$(TIMING_RUNS),$(REPORTS_DIR)/timing_$(run).txt)
	@for run in $(TIMING_RUNS); do echo "$$run: $$(tr '\n' ' ' < $(REPORTS_DIR)/timing_$$run.txt)"; done
$(REPORTS_DIR)/timing_%.txt: $(RESULTS_DIR)/6_final.odb flow/walker/timing_report.tcl $(FUNC_SDC) $(SHIFT_SDC)
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	$(RUN_LAYOUT) flow/walker/timing_report.tcl > $(LOG_DIR)/timing_$*.log 2>&1 || { tail -30 $(LOG_DIR)/timing_$*.log; exit 1; }

# equivalence of the revised netlist with the patched RTL, scan held off and its outputs left out
EQUIV_DIR := $(RESULTS_DIR)/equiv
equiv: $(EQUIV_DIR)/passed
$(EQUIV_DIR)/passed: $(RESULTS_DIR)/6_final.odb $(NETLIST) flow/common/drop_ports.py flow/common/equiv_job.py
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(RUN_SYNTH_REF) --top $(DESIGN_NAME) -G NUM_CONTEXTS=$(NUM_CONTEXTS) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SNAPSHOT) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) flow/common/drop_ports.py $(RESULTS_DIR)/6_final.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(PYTHON) flow/common/equiv_job.py --top $(DESIGN_NAME) --clock clk --constant scan_en=0 \
	    --findings $(EQUIV_DIR)/in/findings.txt $(SLOW_LIB_FILES) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(RUN_EQUIV) job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	tail -3 $(EQUIV_DIR)/equiv.log
	touch $@

# whole sign-off of the revised walker (SIGNOFF_FLAGS=--release for the release bars)
signoff: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

FORCE:

# a session of one's own on the revised walker's settings (make -f eco/walker_leaf.mk session SCRIPT=...)
session:
	$(RUN_LAYOUT) $(SCRIPT)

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

include flow/common/readings.mk
