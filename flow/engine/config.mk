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
export ECO_PIN_TRACKS       = 66
export ECO_TRACK_LAYER      = M4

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

# placement
export PLACE_DENSITY       = 0.55
export PLACE_SEED          = 1
export PLACE_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN  = 0
export PHYSICAL_CELLS      = TAPCELL*

# clock tree
export CLOCK_TREE_BUFFERS  = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# the trunk is SLVT: in LVT it reached the walkers' pins some 30 ps after the 250 ps budget
export CLOCK_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_SL
export CLOCK_PAD_BUFFER    = BUFx4_ASAP7_75t_L
export CLOCK_PAD_DELAY     = 25
export CLOCK_REPEAT        = 150.0
export WALKER_INSERTION    = 300
export CLOCK_SKEW_LIMIT    = 60
export HOLD_SLACK_MARGIN   = 3

# repair after the tree; the long channels already hold many repeaters, so hold repair needs more room
export REPAIR_BUFFER_PERCENT = 40
