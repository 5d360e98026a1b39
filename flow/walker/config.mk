# walker partition settings, by stage

export DESIGN_NAME  = dtt_walker
export SDC_FILE     = constraints/walker.sdc

# the RTL's default (in the walker or its package), unless make's command line gives another
ifndef NUM_CONTEXTS
NUM_CONTEXTS := $(shell sed -n 's/^ *\(local\)\{0,1\}param\(eter\)\{0,1\} int NUM_CONTEXTS *= *\([0-9][0-9]*\).*/\3/p' \
    rtl/dtt_walker.sv rtl/dtt_pkg.sv | head -1)
endif
$(if $(NUM_CONTEXTS),,$(error no default NUM_CONTEXTS found in rtl/dtt_walker.sv or rtl/dtt_pkg.sv))
export NUM_CONTEXTS

# synthesis
export SYNTH_EFFORT = medium

# floorplan: the depth follows from the netlist, the width from the macro row
export WALKER_UTILIZATION    = 56
# the walker keeps the outline of release 1.3 with its spares (56.97% routed): one row pair deeper
# (55.92%) moved the top's placement, whose particle buffer then spread round the south-east corner
# with its clock gates there, and the top missed 100 ps of flat skew at SS by 5 ps (run
# engine_route_24)
export WALKER_CORE_DEPTH     = 110.16
export ROUTED_GROWTH         = 1.145
export CORE_MARGIN           = 0.54
export MACRO_CHANNEL         = 14.0
export MACRO_GAP             = 0.54
export STACK_COLUMN          = 14.0
export LEAST_BAND            = 14.0
export MACRO_HALO            = 1.0
export TAP_CELL              = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE          = 25
export M5_STRAP_PITCH        = 2.7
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

# spare cells: groups placed after global placement in each region that the macros bound, so that
# every register lies within SPARE_REACH um of a group in its own region; the library sets no load
# limit on its tie cells, so SPARE_TIE_LOADS bounds their fanout
export SPARES          = 1
export SPARE_MIX       = INVx1:2 BUFx2:1 NAND2x1:1 NOR2x1:1 AND2x2:1 OR2x2:1 AND3x1:1 OR3x1:1 NAND3x1:1 NOR3x1:1 \
                         AND4x1:2 OR4x1:1 AND5x1:2 OR5x1:1 AOI22x1:1 OAI22x1:1 XOR2x1:1 XNOR2x1:1 SDFHx1:2
export SPARE_FLAVOUR   = R
export SPARE_REACH     = 20
export SPARE_MARGIN    = 1.0
export SPARE_SPAN      = 14
export SPARE_TIE_LOADS = 24

# placement
export PORT_BUFFER         = BUFx2_ASAP7_75t_R
export PLACE_DENSITY       = 0.60
export PLACE_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN  = 0
export PHYSICAL_CELLS      = TAPCELL* FILLER* DECAP*

# clock tree
export CLOCK_WIRE_LAYER  = M5
export CLOCK_BUFFERS     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_SKEW_LIMIT  = 30
export CLOCK_SLEW        = 35
export SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export SRAM_CLOCK_LATE   = 8
export HOLD_SLACK_MARGIN = 3

# routing, on M2 to M6 with pin access on M1
export ANTENNA_MARGIN    = 10
export ROUTE_ITERATIONS  = 64
export ROUTE_HOLD_MARGIN = 0
export FILL_CELLS        = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# repair on extracted wires
export ECO_ROUNDS       = 3
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 2
