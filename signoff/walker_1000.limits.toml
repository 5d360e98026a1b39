# walker at the 1000 MHz speed grade: the 850 MHz limits with the core period at 1.0 ns and
# the macros' stated power scaled with the clock; outline as at the 1000 MHz RTL freeze
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.12
macro_mw.fakeram7_256x32 = 1.18

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at the 1000 MHz RTL freeze: 118.908 by 111.780 um at 56.54%; 56% within one point
[[goal]]
figure = "die_area_um2"
min = 13180
max = 13400
