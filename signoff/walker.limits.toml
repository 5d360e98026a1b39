kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: the macro row and the logic band at 56% utilization, within one point
[[goal]]
figure = "die_area_um2"
min = 13130
max = 13380
