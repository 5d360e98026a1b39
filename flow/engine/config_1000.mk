# engine settings of the 1000 MHz grade, over those of flow/engine/config.mk

# routing: long nets whose crosstalk estimate is larger than their path's slack get double spacing
export CROSSTALK_SPACING  = 1
export CROSSTALK_PATHS    = 2000
export CROSSTALK_MIN_SPAN = 40
