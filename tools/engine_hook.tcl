# laypnr settings of the engine's layout stages: the common ones, with three parts of the sign-off
# aim left out at this level
source [file join [file dirname [info script]] layout_hook.tcl]

# the repair of crosstalk noise, which no limit asks for; at placement it put 4,621 buffers into the
# channels (1,550 without) and crowded the center channel past what the router could clear
set_signoff_parts -noise_cures 0

# the crosstalk terms of the aim, which sign-off does not read: with them the layout timer put the
# routed fill broadcast 530 ps below sign-off, and repair rounds chasing that rerouted thousands of
# nets round the crowded channel
set_signoff_parts -crosstalk_terms 0

# every input keeps its buffer, which repair would otherwise take out where it does not pay
set_opt_config -keep_port_buffers 1
