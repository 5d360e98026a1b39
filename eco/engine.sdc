# the base revision's constraints, then the budgets that the ECO revision changes
source constraints/engine.sdc

# node fill inputs, west edge
budget core 0.50 [get_ports {fill_valid fill_last fill_index* fill_data*}] {}

# particle list outputs, moved to the eastern half of the south edge
budget core 0.55 {} [get_ports {pp_valid pp_data*}]
