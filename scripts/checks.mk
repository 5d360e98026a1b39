# checks beside sign-off, after tools/tools.mk and flow/common/platform.mk; they read built levels and build nothing

include tools/checks_tools.mk

CHECKS_DIR           := build/checks$(GRADE_SUFFIX)
WALKER_CHECK_STAGE   ?= 6_final
ENGINE_CHECK_STAGE   ?= 6_final
CHECK_MACRO_MODELS   := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
CHECK_LEFS            = $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(lef))

# flat timing reads the netlists and parasitics that sign-off writes for each level
FLAT_WALKER_NETLIST  ?= build/signoff/walker$(GRADE_SUFFIX)/layout/final.v
FLAT_WALKER_SPEF     ?= build/signoff/walker$(GRADE_SUFFIX)/parasitics/{corner}.spef
FLAT_ENGINE_NETLIST  ?= build/signoff/engine$(GRADE_SUFFIX)/layout/final.v
FLAT_ENGINE_SPEF     ?= build/signoff/engine$(GRADE_SUFFIX)/parasitics/{corner}.spef

.PHONY: checks check-scan-shift check-xprop check-flat-timing check-targets

checks: check-scan-shift check-xprop check-flat-timing check-targets

# every chain of each level shifted through its netlist; both levels run, and either failing fails the target
check-scan-shift:
	@status=0; \
	$(PYTHON) scripts/scan_shift.py build/walker$(GRADE_SUFFIX)/$(WALKER_CHECK_STAGE).v --top dtt_walker --chains 4 \
	    $(foreach model,$(CHECK_MACRO_MODELS),--model $(model)) --cells $(PLATFORM_DIR)/verilog/stdcell \
	    --simulator '$(SIM_GATES)' --work $(CHECKS_DIR)/scan_walker || status=1; \
	$(PYTHON) scripts/scan_shift.py build/engine$(GRADE_SUFFIX)/$(ENGINE_CHECK_STAGE).v --top dtt_engine --chains 16 \
	    --block dtt_walker=build/walker$(GRADE_SUFFIX)/$(WALKER_CHECK_STAGE).v \
	    $(foreach model,$(CHECK_MACRO_MODELS),--model $(model)) --cells $(PLATFORM_DIR)/verilog/stdcell \
	    --simulator '$(SIM_GATES)' --work $(CHECKS_DIR)/scan_engine || status=1; \
	exit $$status

# the engine's RTL from an unknown start through both resets
check-xprop:
	$(PYTHON) scripts/xprop.py --design designs/engine$(GRADE_SUFFIX).json --model tb/models/asap7_cells.sv \
	    $(foreach model,$(CHECK_MACRO_MODELS),--model $(model)) \
	    --simulator '$(SIM_SOURCE)' --work $(CHECKS_DIR)/xprop

# the engine timed flat in both modes at every corner
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --top dtt_engine --top-netlist $(FLAT_ENGINE_NETLIST) --top-spef '$(FLAT_ENGINE_SPEF)' \
	    --block dtt_walker --block-netlist $(FLAT_WALKER_NETLIST) --block-spef '$(FLAT_WALKER_SPEF)' \
	    --mode func=constraints/engine.sdc --mode shift=constraints/engine_shift.sdc \
	    --layout '$(RUN_LAYOUT)' --work $(CHECKS_DIR)/flat_timing

# Vt mix, walker utilization, engine outline and channels of the routed levels
check-targets:
	@status=0; \
	$(PYTHON) scripts/targets.py build/walker$(GRADE_SUFFIX)/$(WALKER_CHECK_STAGE).def --level walker --config flow/walker/config.mk \
	    $(CHECK_LEFS) || status=1; \
	$(PYTHON) scripts/targets.py build/engine$(GRADE_SUFFIX)/$(ENGINE_CHECK_STAGE).def --level engine --config flow/engine/config.mk \
	    $(CHECK_LEFS) --lef build/walker$(GRADE_SUFFIX)/views/dtt_walker.lef \
	    --block-def dtt_walker=build/walker$(GRADE_SUFFIX)/$(WALKER_CHECK_STAGE).def || status=1; \
	exit $$status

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
