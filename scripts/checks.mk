# checks beside sign-off, after tools/tools.mk and flow/common/platform.mk; they read built levels and build nothing

include tools/checks_tools.mk

CHECKS_DIR           := build/checks$(GRADE_SUFFIX)
WALKER_CHECK_STAGE   ?= 6_final
ENGINE_CHECK_STAGE   ?= 6_final
CHECK_MACRO_MODELS   := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
CHECK_LEFS            = $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(lef))

# engine revisions of the grade. The -eco ones are timed with the ECO's constraints, and the -leaf ones
# hold the revised walker in place of the released one.
ENGINE_REVISIONS := engine engine-eco engine-leaf engine-eco-leaf
CHECK_REVISIONS  ?= $(ENGINE_REVISIONS)
ifneq ($(filter-out $(ENGINE_REVISIONS),$(CHECK_REVISIONS)),)
$(error CHECK_REVISIONS takes $(ENGINE_REVISIONS), not $(filter-out $(ENGINE_REVISIONS),$(CHECK_REVISIONS)))
endif
revision = $(if $(filter $(1),$(ENGINE_REVISIONS)),$(1),$(error $(1) is no engine revision, which are $(ENGINE_REVISIONS)))

# result folders of a revision and of its walker. Any of them can be set for one revision on make's
# command line, as in ENGINE_DIR_engine-leaf=build/engine.
engine_dir     = $(or $(ENGINE_DIR_$(1)),build/engine$(GRADE_SUFFIX)$(subst -,_,$(patsubst engine%,%,$(1))))
walker_dir     = $(or $(WALKER_DIR_$(1)),build/walker$(GRADE_SUFFIX)$(if $(filter %-leaf,$(1)),_leaf))
engine_signoff = $(or $(ENGINE_SIGNOFF_$(1)),build/signoff/engine$(GRADE_SUFFIX)$(patsubst engine%,%,$(1)))
walker_signoff = $(or $(WALKER_SIGNOFF_$(1)),build/signoff/walker$(GRADE_SUFFIX)$(if $(filter %-leaf,$(1)),-leaf))
func_sdc       = $(or $(FUNC_SDC_$(1)),$(if $(filter engine-eco%,$(1)),eco/engine.sdc,constraints/engine.sdc))

# flat timing reads the netlists and parasitics that sign-off writes for each level
FLAT_NETLIST ?= layout/final.v
FLAT_SPEF    ?= parasitics/{corner}.spef

LEAF_VIEWS_TOLERANCE ?= 0.5

.PHONY: checks check-scan-shift check-xprop check-xprop-leaf check-flat-timing check-targets check-leaf-views check-spares check-spares-engine \
    check-leaf-layers

checks: check-scan-shift check-xprop check-xprop-leaf check-flat-timing check-targets check-leaf-views check-spares check-spares-engine \
    check-leaf-layers

# every listed revision is checked, and one that fails fails the check after the others have run
check-scan-shift check-flat-timing check-targets:
	@failed=""; \
	for revision in $(CHECK_REVISIONS); do \
	    $(MAKE) --no-print-directory $@-$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed on:$$failed"; exit 1; fi

# every chain of the revision's walker, then of the engine with its walkers. The reports go beside the
# work folders through tee, so a failed script fails the recipe only under the Makefile's pipefail.
check-scan-shift-%:
	@: $(call revision,$*)
	@mkdir -p $(CHECKS_DIR)/$*
	@echo "scan shift of $*: walker $(call walker_dir,$*), engine $(call engine_dir,$*)"
	@status=0; \
	$(PYTHON) scripts/scan_shift.py $(call walker_dir,$*)/$(WALKER_CHECK_STAGE).v --top dtt_walker --chains 4 \
	    $(foreach model,$(CHECK_MACRO_MODELS),--model $(model)) --cells $(PLATFORM_DIR)/verilog/stdcell \
	    --simulator '$(SIM_GATES)' --work $(CHECKS_DIR)/$*/scan_walker | tee $(CHECKS_DIR)/$*/scan_walker.txt || status=1; \
	$(PYTHON) scripts/scan_shift.py $(call engine_dir,$*)/$(ENGINE_CHECK_STAGE).v --top dtt_engine --chains 16 \
	    --block dtt_walker=$(call walker_dir,$*)/$(WALKER_CHECK_STAGE).v \
	    $(foreach model,$(CHECK_MACRO_MODELS),--model $(model)) --cells $(PLATFORM_DIR)/verilog/stdcell \
	    --simulator '$(SIM_GATES)' --work $(CHECKS_DIR)/$*/scan_engine | tee $(CHECKS_DIR)/$*/scan_engine.txt || status=1; \
	exit $$status

# the engine's RTL from an unknown start through both resets
check-xprop:
	$(PYTHON) scripts/xprop.py --design designs/engine$(GRADE_SUFFIX).json --model tb/models/asap7_cells.sv \
	    $(foreach model,$(CHECK_MACRO_MODELS),--model $(model)) \
	    --simulator '$(SIM_SOURCE)' --work $(CHECKS_DIR)/xprop

# the same for the revised RTL, whose files make leaf-sources writes under build/leaf/rtl
check-xprop-leaf:
	$(PYTHON) scripts/xprop.py --design designs/engine$(GRADE_SUFFIX)_leaf.json --model tb/models/asap7_cells.sv \
	    $(foreach model,$(CHECK_MACRO_MODELS),--model $(model)) \
	    --simulator '$(SIM_SOURCE)' --work $(CHECKS_DIR)/xprop_leaf

# the revision timed flat in both modes at every corner, each walker instance from its own netlist
check-flat-timing-%:
	@: $(call revision,$*)
	@mkdir -p $(CHECKS_DIR)/$*/flat_timing
	$(PYTHON) scripts/flat_timing.py --top dtt_engine \
	    --top-netlist $(call engine_signoff,$*)/$(FLAT_NETLIST) --top-spef '$(call engine_signoff,$*)/$(FLAT_SPEF)' \
	    --block dtt_walker --block-netlist $(call walker_signoff,$*)/$(FLAT_NETLIST) \
	    --block-spef '$(call walker_signoff,$*)/$(FLAT_SPEF)' \
	    --mode func=$(call func_sdc,$*) --mode shift=constraints/engine_shift.sdc \
	    --layout '$(RUN_LAYOUT)' --work $(CHECKS_DIR)/$*/flat_timing | tee $(CHECKS_DIR)/$*/flat_timing/report.txt

# Vt mix, walker utilization, engine outline and channels of the revision's routed levels, and their
# readings with the crosstalk terms, which make readings writes; a crosstalk miss with a row in
# tb/pending is listed, not failed
check-targets-%:
	@: $(call revision,$*)
	@mkdir -p $(CHECKS_DIR)/$*
	@echo "targets of $*: walker $(call walker_dir,$*), engine $(call engine_dir,$*)"
	@status=0; \
	$(PYTHON) scripts/targets.py $(call walker_dir,$*)/$(WALKER_CHECK_STAGE).def --level walker --config flow/walker/config.mk \
	    $(CHECK_LEFS) | tee $(CHECKS_DIR)/$*/targets_walker.txt || status=1; \
	$(PYTHON) scripts/targets.py $(call engine_dir,$*)/$(ENGINE_CHECK_STAGE).def --level engine --config flow/engine/config.mk \
	    $(CHECK_LEFS) --lef $(call walker_dir,$*)/views/dtt_walker.lef \
	    --block-def dtt_walker=$(call walker_dir,$*)/$(WALKER_CHECK_STAGE).def | tee $(CHECKS_DIR)/$*/targets_engine.txt \
	    || status=1; \
	$(PYTHON) scripts/crosstalk_target.py --level walker$(GRADE_SUFFIX)$(if $(filter %-leaf,$*),-leaf) $(call walker_dir,$*)/reports \
	    --level $(subst engine,engine$(GRADE_SUFFIX),$*) $(call engine_dir,$*)/reports \
	    | tee $(CHECKS_DIR)/$*/targets_crosstalk.txt || status=1; \
	exit $$status

# spare cells of the routed walker and of its revision, whose spare list marks the spares that the
# change took: reach of every register to a free spare and the clock path of every spare flop. A grade
# whose walker settings turn spares off must hold none.
check-spares:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for revision in engine engine-leaf; do \
	    dir=$$(case $$revision in engine) echo $(call walker_dir,engine);; *) echo $(call walker_dir,engine-leaf);; esac); \
	    echo "spares of $$dir"; \
	    $(PYTHON) scripts/spare_check.py --def $$dir/$(WALKER_CHECK_STAGE).def \
	        --netlist $$dir/$(WALKER_CHECK_STAGE).v --spares $$dir/spares.csv \
	        --config flow/walker/config.mk $(if $(GRADE_SUFFIX),--config flow/walker/config$(GRADE_SUFFIX).mk) \
	        $(CHECK_LEFS) | tee $(CHECKS_DIR)/spares_$$(basename $$dir).txt || status=1; \
	done; \
	exit $$status

# the masks of the revised walker against its base, where the grade makes it a metal-only change
check-leaf-layers:
	@mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory -f eco/walker_leaf.mk layers-check | tee $(CHECKS_DIR)/leaf_layers.txt

# spare cells of the routed engine: every top register within reach of a group through the channels,
# no group in the ECO's keepouts, and every spare flop clocked from clk through buffers alone
SPARE_ENGINE_DIR = $(call engine_dir,engine)
check-spares-engine:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_check.py --level engine --top dtt_engine --def $(SPARE_ENGINE_DIR)/$(ENGINE_CHECK_STAGE).def \
	    --netlist $(SPARE_ENGINE_DIR)/$(ENGINE_CHECK_STAGE).v --spares $(SPARE_ENGINE_DIR)/spares.csv \
	    --config flow/engine/config.mk $(if $(GRADE_SUFFIX),--config flow/engine/config$(GRADE_SUFFIX).mk) \
	    $(CHECK_LEFS) --lef $(call walker_dir,engine)/views/dtt_walker.lef | tee $(CHECKS_DIR)/spares_engine.txt

# the revised walker's timing views and abstract against the released ones; a table over the tolerance
# with a row in tb/pending is listed, not failed
check-leaf-views:
	@mkdir -p $(CHECKS_DIR)/leaf_views
	$(PYTHON) scripts/compare_views.py $(call walker_dir,engine)/views $(call walker_dir,engine-leaf)/views --cell dtt_walker \
	    --level walker$(GRADE_SUFFIX)-leaf --tolerance $(LEAF_VIEWS_TOLERANCE) | tee $(CHECKS_DIR)/leaf_views/report.txt

# continuous integration: the steps of scripts/run_ci.sh
.PHONY: ci unit-pair-test walker-check
ci:
	scripts/run_ci.sh

unit-pair-test:
	mkdir -p build/unit_pair_test
	$(PYTHON) tests/unit/pair_test/make_vectors.py -o build/unit_pair_test/vectors.hex
	verilator --binary --timing --assert -Wall -Wno-fatal -j 4 --Mdir build/unit_pair_test/obj \
	    --top-module dtt_pair_test_tb tests/unit/pair_test/dtt_pair_test_tb.sv \
	    rtl/dtt_pair_test.sv rtl/dtt_leading_zeros.sv > build/unit_pair_test/build.log
	build/unit_pair_test/obj/Vdtt_pair_test_tb +vectors=build/unit_pair_test/vectors.hex

# the placed walker held to its floorplan and scan targets
walker-check:
	$(PYTHON) scripts/check_floorplan.py --level walker --config flow/walker/config.mk $(CHECK_LEFS) build/walker$(GRADE_SUFFIX)/3_place.def
