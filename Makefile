# Kasolite-DTT build: synthesis and layout by level. The commands of the tools are in tools/tools.mk.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
NUM_CORES   ?= 8
export NUM_CORES PYTHON

include tools/tools.mk
include flow/common/platform.mk
include flow/common/stamp.mk
include flow/common/grade.mk
include scripts/checks.mk
include eco/eco.mk
include eco/leaf.mk

.PHONY: all synth synth-walker synth-engine walker-floorplan walker-place walker-picture walker-equiv \
        walker-early walker-cts walker-route walker-final walker-timing walker-gds walker-views walker-routed-picture walker-spare-picture walker-signoff \
        ci-walker engine-floorplan engine-place engine-cts engine-route engine-final engine-gds engine-picture engine-routed-picture \
        engine-check engine-early engine-sources engine-timing engine-views engine-shift-proof engine-signoff engine-crosstalk engine-pin-plan tool-versions \
        clean-walker FORCE
all: walker-place

synth: synth-walker synth-engine

# walker partition
synth-walker:
	$(MAKE) --no-print-directory -f flow/walker/walker.mk synthesis

walker-floorplan walker-place walker-picture walker-equiv walker-early walker-cts walker-route walker-final walker-gds \
walker-timing walker-views walker-routed-picture walker-spare-picture walker-signoff walker-readings clean-walker:
	$(MAKE) --no-print-directory -f flow/walker/walker.mk $(patsubst %-walker,%,$(patsubst walker-%,%,$@))

ci-walker:
	$(MAKE) --no-print-directory -f flow/walker/walker.mk place picture equiv early

# engine top level: synthesis here, layout in flow/engine
ENGINE_RTL   = $(call design_files,designs/engine.json)
ENGINE_SYNTH := build/synth/engine$(GRADE_SUFFIX)
ENGINE_SDC   := constraints/engine.sdc
ENGINE_WALKER_LIB := build/walker$(GRADE_SUFFIX)/views/dtt_walker_slow.lib

synth-engine: $(ENGINE_SYNTH)/dtt_engine.v

# the walker's own make decides whether its views are up to date
$(ENGINE_WALKER_LIB): FORCE
	$(MAKE) --no-print-directory -f flow/walker/walker.mk views

$(ENGINE_SYNTH)/synth.sha: FORCE $(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) $(ENGINE_WALKER_LIB)
	$(call stamp,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) $(ENGINE_WALKER_LIB),DONT_USE_CELLS SLOW_LIB_FILES CORE_PERIOD_PS)

# the walker is a hard macro at this level, so synthesis keeps it as a box, timed by its slow view;
# the core reset synchronizer needs the asynchronous-clear flops that the walker bars
$(ENGINE_SYNTH)/dtt_engine.v: $(ENGINE_SYNTH)/synth.sha
	DESIGN_TOP=dtt_engine DESIGN_FILES="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_LIBS="$(filter-out $(MACRO_LIBS),$(SLOW_LIB_FILES))" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(ENGINE_WALKER_LIB)" \
	SYNTH_DONT_USE="$(filter-out DFFASRHQN*,$(DONT_USE_CELLS))" SYNTH_BLACKBOXES=dtt_walker \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ENGINE_SYNTH) SYNTH_STAGES=$(ENGINE_SYNTH)/stages \
	$(call RUN_SYNTH,$(ENGINE_SYNTH)/synth) > $(ENGINE_SYNTH)/synth.log 2>&1 || { tail -20 $(ENGINE_SYNTH)/synth.log; exit 1; }

engine-floorplan engine-place engine-cts engine-route engine-final engine-gds engine-picture engine-routed-picture engine-check \
engine-early engine-sources engine-timing engine-views engine-shift-proof engine-signoff engine-crosstalk engine-readings engine-sessions engine-channels engine-pin-plan: synth-engine
	$(MAKE) --no-print-directory -f flow/engine/engine.mk $(patsubst engine-%,%,$@)

# hand-off views of the walker and of both engine revisions: GDS, abstract, netlist, and Liberty and
# parasitics for each corner; the constraints of each mode are the committed ones
.PHONY: views views-grade
views-grade: walker-views walker-gds engine-views engine-gds eco-views eco-gds \
    walker-leaf-views walker-leaf-gds engine-leaf-views engine-leaf-gds eco-leaf-views eco-leaf-gds

views:
	$(MAKE) --no-print-directory views-grade GRADE=850
	$(MAKE) --no-print-directory views-grade GRADE=1000

# readings of every routed level of a grade with the crosstalk terms, which the targets check reads
.PHONY: readings readings-grade
readings-grade: walker-readings engine-readings eco-readings walker-leaf-readings engine-leaf-readings eco-leaf-readings

readings:
	$(MAKE) --no-print-directory readings-grade GRADE=850
	$(MAKE) --no-print-directory readings-grade GRADE=1000

tool-versions:
	@$(TOOL_VERSIONS)

FORCE:

# every level of a grade to GDS from a clean checkout, the released levels and the revisions with the
# revised walker, then the whole sign-off of each level one at a time and the project's own checks;
# a failure of one step does not hide the next
.PHONY: signoff signoff-grade
signoff-grade:
	@status=0; \
	$(MAKE) --no-print-directory walker-signoff || status=1; \
	$(MAKE) --no-print-directory engine-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory walker-leaf-signoff || status=1; \
	$(MAKE) --no-print-directory engine-leaf-signoff || status=1; \
	$(MAKE) --no-print-directory eco-leaf-signoff || status=1; \
	$(MAKE) --no-print-directory -k readings-grade || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# both speed grades, the released 850 MHz first; SIGNOFF_FLAGS=--release holds every run to the release bars
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-grade GRADE=850 || status=1; \
	$(MAKE) --no-print-directory signoff-grade GRADE=1000 || status=1; \
	exit $$status
