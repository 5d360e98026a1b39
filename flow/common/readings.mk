# readings of a routed level with the layout tool's crosstalk terms, one mode, corner and check a
# session: setup at the slow corner in func, hold at the slow and fast corners in func and shift.
# The estimate is the layout tool's; sign-off does not make it. Needs RESULTS_DIR, REPORTS_DIR,
# LOG_DIR, FUNC_SDC and SHIFT_SDC; scripts/crosstalk_classes.py sorts the failing paths.
READINGS := func_slow_setup func_slow_hold func_fast_hold shift_slow_hold shift_fast_hold
READING_INPUTS ?= $(FUNC_SDC) $(SHIFT_SDC)

.PHONY: readings
readings: $(foreach reading,$(READINGS),$(REPORTS_DIR)/reading_$(reading).tsv)
$(REPORTS_DIR)/reading_%.tsv: $(RESULTS_DIR)/6_final.odb $(CROSSTALK_READING) $(READING_INPUTS)
	READING_MODE=$(word 1,$(subst _, ,$*)) READING_CORNER=$(word 2,$(subst _, ,$*)) READING_CHECK=$(word 3,$(subst _, ,$*)) \
	READING_OUT=$@ $(RUN_LAYOUT) $(CROSSTALK_READING) > $(LOG_DIR)/reading_$*.log 2>&1 || { tail -30 $(LOG_DIR)/reading_$*.log; exit 1; }
