# the limits of the 1000 MHz engine's ECO revision: equal to the engine_1000 limits of the
# specification but for the input budget of fill_* (50%) and the output budget of pp_* (55%), which
# the revised chip floorplan gives; the ECO's own targets follow as goals
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 40]

[[timing.port]]
name = ["root_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["cc_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["pp_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 55]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# 1000 MHz grade: same outline and pin plan as the 850 MHz engine
[[goal]]
figure = "die_area_um2"
max = 149000

[[goal]]
figure = "pair_rate_to_plan"
value = "bench_tests_per_cycle / (8 * min(bench_contexts, 11) / 11)"
min = 1.0

[[goal]]
figure = "giga_tests_per_s"
value = "bench_tests_per_cycle / period_ns"
min = 8.0

# ECO size: cells added, removed, resized or moved against the level's placed instances
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0
