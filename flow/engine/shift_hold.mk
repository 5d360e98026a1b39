# port hold at FF, repaired after the repair stage (5_2_eco) in sessions of the fast corner and one mode
# alone, in the modes that SHIFT_HOLD_MODES names (shift when it is unset); while SHIFT_HOLD_ROUNDS is
# above 0 the final stage reads this stage's database. The including file sets RESULTS_DIR, LOG_DIR,
# REPORTS_DIR, STAMPS, SHIFT_HOLD_TERMS_STAGE (the stage whose crosstalk terms the sessions take),
# SHIFT_HOLD_INPUTS and, for an ECO, SHIFT_HOLD_CHANGES
SHIFT_HOLD   := $(filter-out 0,$(SHIFT_HOLD_ROUNDS))
FINAL_SOURCE := $(if $(SHIFT_HOLD),5_3_port_hold,5_2_eco)
export FINAL_SOURCE

SHIFT_HOLD_SCRIPTS  := flow/engine/shift_hold.py flow/engine/shift_hold.tcl flow/engine/slow_setup.tcl
SHIFT_HOLD_SETTINGS := SHIFT_HOLD_ROUNDS SHIFT_HOLD_MODES SHIFT_HOLD_MARGIN SHIFT_HOLD_PORTS SHIFT_HOLD_SKIP_PORTS SHIFT_HOLD_TERMS_STAGE MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER FILL_CELLS PHYSICAL_CELLS LAYOUT_DONT_USE CROSSTALK_TERMS_STAGES NOISE_CURES_STAGES
export SHIFT_HOLD_MODES SHIFT_HOLD_MARGIN SHIFT_HOLD_PORTS SHIFT_HOLD_SKIP_PORTS

ifneq ($(SHIFT_HOLD),)
$(STAMPS)/5_3_port_hold.sha: FORCE $(RESULTS_DIR)/5_2_eco.odb $(SHIFT_HOLD_SCRIPTS) $(SHIFT_HOLD_INPUTS)
	$(call stamp,$(RESULTS_DIR)/5_2_eco.odb $(SHIFT_HOLD_SCRIPTS) $(SHIFT_HOLD_INPUTS) $(LAYOUT_VIEWS),$(SHIFT_HOLD_SETTINGS))

$(RESULTS_DIR)/5_3_port_hold.odb: $(STAMPS)/5_3_port_hold.sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	LAYOUT_STAGE=$(SHIFT_HOLD_TERMS_STAGE) $(PYTHON) flow/engine/shift_hold.py --layout '$(RUN_LAYOUT)' \
	    --source $(RESULTS_DIR)/5_2_eco --target $(RESULTS_DIR)/5_3_port_hold --rounds $(SHIFT_HOLD_ROUNDS) \
	    --reports $(REPORTS_DIR) --logs $(LOG_DIR) $(if $(SHIFT_HOLD_CHANGES),--changes $(SHIFT_HOLD_CHANGES)) \
	    > $(LOG_DIR)/5_3_port_hold.log 2>&1 || { tail -30 $(LOG_DIR)/5_3_port_hold.log; exit 1; }
	@cat $(LOG_DIR)/5_3_port_hold.log
$(RESULTS_DIR)/5_3_port_hold.def $(RESULTS_DIR)/5_3_port_hold.spef: $(RESULTS_DIR)/5_3_port_hold.odb
endif
