# engine settings of the 1000 MHz grade, over those of flow/engine/config.mk

# routing: long nets whose crosstalk estimate is larger than their path's slack get double spacing
export CROSSTALK_SPACING  = 1
export CROSSTALK_PATHS    = 2000
export CROSSTALK_MIN_SPAN = 40

# clock tree: a gate whose registers stand in groups more than 50 um apart gets a copy beside each
# further group; with one gate an entry of the particle buffer, whose registers stood in two groups
# 130 um apart, was reached at 543.1 ps and the flat skew was 114.8 ps (run engine_1000_route_18)
export CLOCK_GATE_SPAN = 50

# power grid: M7 straps at twice the density; at 10.8 um the walkers' supply nodes dropped 2.54%
# (run engine_1000_signoff_1) and straps twice as wide at that pitch 2.30%, against 2.25% at the top
export M7_STRAP_PITCH = 5.4

# repair on extracted wires: the flat check reads the list outputs' hold about 51 ps later at FF
# than sign-off does (cc_data[95] at -0.2 ps flat, +50.7 ps in sign-off, run engine_1000_flat_1),
# but a margin of 60 ps for it drove the rounds to -350 ps once the pins kept the released plan
# (run engine_1000_route_6), so the rounds hold the outputs to the budget alone
export OUTPUT_HOLD_MARGIN = 0

# outputs buffered by the repair stage, as at 850 MHz: buffered at placement the top read -130.5 ps
# with the crosstalk terms (engine_1000_route_13), against -79.4 ps (engine_1000_route_10)

# port hold at FF in sessions of the fast corner alone, in func only: the repair stage, which loads
# both corners, left pp_ready at -3.6 ps in func with the crosstalk terms (engine_1000_route_19), and
# with a func round the reading at FF is +2.8 ps (engine_1000_route_21). A shift round as well put
# two hold buffers on root_valid (-2.1 ps in shift), whose func setup then read +14.1 ps in sign-off
# and -2.9 ps flat at SS (engine_1000_signoff_9, engine_1000_flat_7); the scan inputs take no rounds
export SHIFT_HOLD_MODES    = func

# no spare cells and no hold buffers taken out after the repair stage in this grade
export SPARES              = 0
export ECO_UNBUFFER_ROUNDS = 0
