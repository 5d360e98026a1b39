# empty-leaf change: the released sources copied to build/leaf with eco/empty_leaf.patch applied.
# The released rtl/, model/, tb/ and tests/ stay as they are.

LEAF_DIR     := build/leaf
LEAF_PATCH   := eco/empty_leaf.patch
LEAF_STAMP   := build/leaf.sha
LEAF_SOURCES  = $(shell git ls-files rtl model tb tests)
LEAF_DESIGN  ?= designs/engine_leaf.json

.PHONY: leaf-sources leaf-bench leaf-unit leaf-demo

leaf-sources: $(LEAF_DIR)/sources.done

$(LEAF_STAMP): FORCE
	$(call stamp,$(LEAF_SOURCES) $(LEAF_PATCH) eco/leaf.mk,)

# the copy's cases are all written again, so that every expected file comes from the patched model
$(LEAF_DIR)/sources.done: $(LEAF_STAMP)
	rm -rf $(LEAF_DIR) && mkdir -p $(LEAF_DIR)
	git ls-files -z rtl model tb tests | xargs -0 cp --parents -t $(LEAF_DIR)
	patch -p1 -s --no-backup-if-mismatch -d $(LEAF_DIR) -i $(CURDIR)/$(LEAF_PATCH)
	rm -rf $(LEAF_DIR)/tests/cases
	$(PYTHON) $(LEAF_DIR)/model/make_cases.py --out $(LEAF_DIR)/tests/cases > $(LEAF_DIR)/cases.log
	touch $@

# the simulator builds with four threads here, to leave room for the layout runs beside it
leaf-bench leaf-unit leaf-demo: NUM_CORES = 4

# every run of the design file on the patched bench, RTL and cases
leaf-bench: leaf-sources
	$(PYTHON) eco/leaf_bench.py --design $(LEAF_DESIGN) --rtl $(LEAF_DIR)/rtl --tb $(LEAF_DIR)/tb \
	    --cases $(LEAF_DIR)/tests/cases --simulator '$(SIM_SOURCE)' --work build/leaf_bench

leaf-unit: leaf-sources
	$(PYTHON) $(LEAF_DIR)/tests/unit/walker/run.py --rtl $(LEAF_DIR)/rtl --build build/leaf_unit --threads $(NUM_CORES)
	$(PYTHON) -m pytest -q $(LEAF_DIR)/model/test_model.py

# each bench against the other RTL must fail, in exactly the runs that read the leafpairs case.
# LEAF_DEMO_REVISION=. stands for the change without its patch, and then both benches pass.
LEAF_DEMO_DIR      ?= build/leaf_demo
LEAF_DEMO_REVISION ?= $(LEAF_DIR)
LEAF_DEMO_FAILS    := leafpairs config core_reset fabric_reset

leaf-demo: leaf-sources
	@status=0; \
	$(PYTHON) eco/leaf_bench.py --design $(LEAF_DESIGN) --rtl $(LEAF_DEMO_REVISION)/rtl --tb tb --cases tests/cases \
	    --simulator '$(SIM_SOURCE)' --work $(LEAF_DEMO_DIR)/released_bench --expect-fail $(LEAF_DEMO_FAILS) || status=1; \
	$(PYTHON) eco/leaf_bench.py --design $(LEAF_DESIGN) --rtl rtl --tb $(LEAF_DEMO_REVISION)/tb \
	    --cases $(LEAF_DEMO_REVISION)/tests/cases --simulator '$(SIM_SOURCE)' --work $(LEAF_DEMO_DIR)/patched_bench \
	    --expect-fail $(LEAF_DEMO_FAILS) || status=1; \
	exit $$status

# revised walker of each grade, an ECO on its signed routed database, and the engine revisions that
# take its views: base (the released pin plan) and eco (the revised chip floorplan)
.PHONY: walker-leaf-synthesis walker-leaf-route walker-leaf-final walker-leaf-gds walker-leaf-views walker-leaf-timing \
        walker-leaf-equiv walker-leaf-signoff walker-leaf-readings walker-leaf-spare-trial engine-leaf-final engine-leaf-gds engine-leaf-views engine-leaf-timing \
        engine-leaf-signoff engine-leaf-readings eco-leaf-final eco-leaf-gds eco-leaf-views eco-leaf-timing eco-leaf-signoff eco-leaf-readings

walker-leaf-synthesis walker-leaf-route walker-leaf-final walker-leaf-gds walker-leaf-views walker-leaf-timing \
walker-leaf-equiv walker-leaf-signoff walker-leaf-readings walker-leaf-spare-trial: leaf-sources walker-final
	$(MAKE) --no-print-directory -f eco/walker_leaf.mk $(patsubst walker-leaf-%,%,$@)

engine-leaf-final engine-leaf-gds engine-leaf-views engine-leaf-timing engine-leaf-signoff engine-leaf-readings: walker-leaf-views walker-leaf-gds engine-final
	$(MAKE) --no-print-directory -f eco/engine_leaf.mk REVISION=base $(patsubst engine-leaf-%,%,$@)

eco-leaf-final eco-leaf-gds eco-leaf-views eco-leaf-timing eco-leaf-signoff eco-leaf-readings: walker-leaf-views walker-leaf-gds eco-final
	$(MAKE) --no-print-directory -f eco/engine_leaf.mk REVISION=eco $(patsubst eco-leaf-%,%,$@)
