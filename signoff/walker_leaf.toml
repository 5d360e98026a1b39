include = "signoff/walker.limits.toml"
name = "walker-leaf"
design = "designs/walker_leaf.json"

[vars]
base = "build/walker"
results = "build/walker_leaf"
synth = "build/synth/walker_leaf"

[files]
synth = "$synth/dtt_walker.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/walker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/walker_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# walker port budgets: the outside share of the period at each port
[[timing.port]]
name = ["rst", "fill_*", "root_*", "cfg_*", "busy", "ev_*", "cc_valid", "cc_data", "pp_valid", "pp_data"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["cc_ready", "pp_ready", "scan_*"]
modes = ["func"]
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

[[allow]]
what = "constant_output"
names = ["pp_data[61]", "pp_data[62]", "pp_data[63]"]
reason = "bits 63 to 61 of a particle record are zero (Kasolite-DTT interface, Data formats)"

[[allow]]
what = "unread_input"
names = ["root_data[31]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]",
         "fill_data[118]", "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]",
         "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bit 31 of a root pair and bits 127 to 113 of a node are zero and ignored on input (Kasolite-DTT interface, Data formats)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches four chains after a first placement"

# activity for power from the sustained window of the workload run, in which every context is busy
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# the revision starts from the signed routed walker and is a metal-only change on its spares: the
# cells, fill included, stay as they are, and only V1, M2, V2 and M3 may differ. M1 is left off the
# list because this check counts every via from M1 to M2 on M1 too, and each spare pin is reached by
# one; the M1 mask is compared by the revised walker's layer check instead
[frozen]
start = "$base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]
reason = "the d_pp cone is wired onto the walker's free spares in new M2 and M3, and no cell is added, removed, resized or moved"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the router touched the change's nets alone: the 30 nets of its list (change_nets.txt in the build)
[[goal]]
figure = "nets_rerouted"
min = 30
max = 30
