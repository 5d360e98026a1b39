# laypnr settings of the engine's layout stages: the common ones, with three parts of the sign-off
# aim left out at this level
source [file join [file dirname [info script]] layout_hook.tcl]

# the repair of crosstalk noise runs only in the stages that NOISE_CURES_STAGES names: left on in
# every stage it put 4,621 buffers into the channels (1,550 without) and crowded the center channel
# past what the router could clear
set layout_stage [setting LAYOUT_STAGE]
set_signoff_parts -noise_cures [expr {$layout_stage ne "" && $layout_stage in [setting NOISE_CURES_STAGES]}]

# the crosstalk terms of the aim, which sign-off does not read, only in the stages that
# CROSSTALK_TERMS_STAGES names
set_signoff_parts -crosstalk_terms [expr {$layout_stage ne "" && $layout_stage in [setting CROSSTALK_TERMS_STAGES]}]

# every input keeps its buffer, which repair would otherwise take out where it does not pay
set_opt_config -keep_port_buffers 1

# repair closes the ends within reach even while the worst end is out of it (RSZ-9945)
set_opt_config -close_reachable 1
