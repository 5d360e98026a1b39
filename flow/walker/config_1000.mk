# walker settings of the 1000 MHz grade, over those of flow/walker/config.mk

# scan: each chain starts at the flop nearest its input pin, which shortens the engine's scan input paths
export SCAN_HEAD_AT_PIN = 1

# no spare cells in this grade, which stays as released
export SPARES = 0
export WALKER_CORE_DEPTH =

# empty-leaf revision with its new cells in fill sites, as released
export LEAF_METAL_ONLY       = 0
export LEAF_ROUTE_BOTTOM     =
export LEAF_ROUTE_TOP        =
export LEAF_SPARE_CANDIDATES =
