# walker partition settings, by stage

export DESIGN_NAME  = dtt_walker
export SDC_FILE     = constraints/walker.sdc
export NUM_CONTEXTS ?= 12

# synthesis
export SYNTH_EFFORT = medium

# floorplan: the depth follows from the netlist, the width from the macro row
export WALKER_UTILIZATION    = 56
export ROUTED_GROWTH         = 1.10
export CORE_MARGIN           = 0.54
export MACRO_CHANNEL         = 14.0
export STACK_COLUMN          = 14.0
export LEAST_BAND            = 14.0
export MACRO_HALO            = 1.0
export TAP_CELL              = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE          = 25
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# scan
export SCAN_CHAINS     = 4
export SCAN_ORDER_BAND = 10.0
export SCAN_EXCLUDE    =
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# placement
export PLACE_DENSITY       = 0.60
export PLACE_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN  = 0
export PHYSICAL_CELLS      = TAPCELL*
