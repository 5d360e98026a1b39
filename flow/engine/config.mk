# engine settings, by stage

export DESIGN_NAME   = dtt_engine
export SDC_FILE      = constraints/engine.sdc
export WALKER_MASTER = dtt_walker

# walker slots, top row west to east, then bottom row west to east: walkers c and c+4 share
# fill copy c and stand in one column, and the particle merge pairs 2k and 2k+1 within a row
export WALKER_ORDER = u_walker_0 u_walker_1 u_walker_2 u_walker_3 u_walker_4 u_walker_5 u_walker_6 u_walker_7

# floorplan
export WALKER_CHANNEL       = 10.0
export EDGE_CHANNEL         = 12.0
export END_STRIP            = 19.0
export MACRO_GRID           = 0.432
export MACRO_HALO           = 2.0
export MIN_ROW_WIDTH        = 14.0
export TAP_CELL             = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE         = 25
export FILL_REGISTER_REGION = 14.0 64.0
export PP_REGISTER_REGION   = 24.0 36.0
# the ECO's 66 moved nets leave side by side and are routed at double spacing, so the south channel
# keeps 131 M4 tracks for them
export ECO_PIN_TRACKS       = 131
# the top's stages beside the walkers may stand in fenced regions over the walkers that they serve,
# by kind (center, outer, merge, link); with every kind the fences left the south channel too little
# room for the particle buffer, which the legalizer then spread over half the die, and global
# routing ended 5,119 tracks short (run engine_route_14)
export WALKER_SIDE_REGIONS  =
export ECO_TRACK_LAYER      = M4

# pins: every signal pin where the released engine has it, in both grades, so that either drops into
# the same chip floorplan; placement by regions alone ordered the bits from the netlist and moved 387
# pins at 1000 MHz and 368 with the register stages of release 1.3 at 850 MHz
export ENGINE_PIN_PLAN = flow/engine/pin_plan.txt

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# power grid and bumps
export STRAP_PITCH     = 5.4
export M7_STRAP_WIDTH  = 0.544
export M7_STRAP_PITCH  = 10.8
export TOP_STRAP_WIDTH = 1.6
export TOP_STRAP_PITCH = 8.0
export BUMP_PITCH      = 40.0
export BUMP_SIZE       = 16.0

# scan
export SCAN_CHAINS     = 16
export SCAN_KEEP_PLAIN = DFFASRHQN*
export SCAN_ORDER_BAND = 10.0
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_NOT_LAST   = *sync.stage1*

# spare cells: groups placed after global placement along every strip and channel that holds top
# logic, so that every top register lies within SPARE_REACH um of a group's middle through the
# channels. The mix follows the cones of the control registers (scripts/spare_mix.py), and one tie
# cell of each kind serves a whole group.
export SPARES          = 1
export SPARE_MIX       = INVx1:2 BUFx2:1 NAND2x1:1 NOR2x1:1 AND2x2:2 AND3x1:1 AND4x1:1 AND5x1:1 OR3x1:1 OR4x1:1 \
                         OR5x1:1 NAND3x1:1 NOR3x1:1 AOI22x1:1 OAI22x1:2 XOR2x1:1 XNOR2x1:1 SDFHx1:2
export SPARE_FLAVOUR   = R
export SPARE_REACH     = 30
export SPARE_MARGIN    = 8
export SPARE_SPAN      = 16
export SPARE_TIE_LOADS = 40

# placement; at 0.55 the last particle merge stage crowded the center channel past what the router could clear
export PORT_BUFFER         = BUFx2_ASAP7_75t_R
# the list outputs leave the read muxes of their output buffers, and sign-off wants a buffer between
# logic and every port (engine_signoff_4 failed on 120 outputs); buffered at placement the top read
# -53.8 ps with the crosstalk terms (engine_route_19) against +19.9 ps without them there
# (engine_route_17), so the repair stage buffers the outputs on the routed database
export PLACE_OUTPUT_BUFFERS = 0
export PLACE_DENSITY       = 0.35
# with seed 1 the detailed router stayed at 219 M7 shorts from iteration 4 on (run engine_route_10);
# with the register stages of release 1.3, seed 2 stayed at 215 M7 shorts (engine_route_15) and
# seed 3 routed clean with the crosstalk target met (engine_route_17)
export PLACE_SEED          = 3
export PLACE_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN  = 0
export PHYSICAL_CELLS      = TAPCELL* FILLER* DECAP*

# crosstalk: the noise cures run at placement, where the density target counts their buffers, and
# the repairs from the tree on take the crosstalk terms. With the terms from the tree on and no cures
# the released top read -61.7 ps with the terms and put 5,715 buffers into the center channel (run
# engine_si_1); with the terms at placement too it read -516.7 ps (engine_si_2); this way it read
# -32.1 ps with 3,009 buffers there (engine_si_3)
export NOISE_CURES_STAGES     = 3_place
export CROSSTALK_TERMS_STAGES = 4_cts 5_route 5_2_eco
# the repair rounds stop once a channel's cells pass the placement's density target
export CHANNEL_DENSITY_CAP    = $(PLACE_DENSITY)

# clock tree
# the registers' tree is SLVT as well: in LVT it reached them at 465 to 495 ps, later than the walkers'
# registers, and could not be padded back
export CLOCK_TREE_BUFFERS  = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# the trunk is SLVT: in LVT it reached the walkers' pins some 30 ps after the 250 ps budget
export CLOCK_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_SL
# pads are SLVT like the trees they delay, so that they track them from corner to corner (in LVT the
# padded hclk tree came 85 ps before the clk registers at FF)
export CLOCK_PAD_BUFFER    = BUFx4_ASAP7_75t_SL
export CLOCK_PAD_DELAY     = 25
export CLOCK_REPEAT        = 150.0
# 595 ps of insertion less the walker's latest register (about 206 ps at SS)
export WALKER_PIN_LIMIT    = 380
export CLOCK_SKEW_LIMIT    = 60
export HOLD_SLACK_MARGIN   = 3

# repair after the tree; the long channels already hold many repeaters, so hold repair needs more room
export REPAIR_BUFFER_PERCENT = 40

# routing, with fill placed before the detailed route
# sign-off read slews up to 14% above the layout timer on the same nets (run engine_timing_6), so
# repairs after global routing keep that much of each limit in hand
export SLEW_MARGIN       = 15
export ANTENNA_MARGIN    = 10
export ROUTE_ITERATIONS  = 64
export ROUTE_HOLD_MARGIN = 0
export FILL_CELLS        = $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# repair on extracted wires
export ECO_ROUNDS       = 3
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 2
# sign-off read 369 ps on a routed fanout net that this flow's timer put under the 320 ps limit
# (run engine_timing_7)
export ECO_MAX_SLEW     = 270

# after the rounds, hold buffers come out of the paths that miss setup with the crosstalk terms, and of
# output paths within 20 ps of it, wherever every path through them keeps 10 ps of hold at FF without
# them, and the rounds' repair runs again; the third round had left -27.8 ps on the cell-cell list's
# outputs, whose paths kept up to five hold buffers with 38 to 62 ps of hold in hand (engine_route_29),
# and the layout then read -20.0 ps at SS with the terms; with this, +1.9 ps (engine_route_35)
export ECO_UNBUFFER_ROUNDS      = 2
export ECO_UNBUFFER_PORT_MARGIN = 20
export ECO_UNBUFFER_HOLD_MARGIN = 10

# port hold in shift at FF, repaired after the rounds above in sessions of the fast corner alone and
# undone where a session of the slow corner alone then reads setup below 0; the rounds above load both
# corners, whose port budgets share one reference register, and there the outputs' shift hold read
# about 10 ps better than with the fast corner alone (engine_eco_sessions_1)
export SHIFT_HOLD_ROUNDS = 3
export SHIFT_HOLD_MARGIN = 3
export SHIFT_HOLD_PORTS  =
