include = "signoff/walker.limits.toml"
design = "designs/walker.json"

[files]
synth = "build/synth/walker/dtt_walker.v"
def = "build/walker/6_final.def"
gds = "build/walker/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches four chains after a first placement"
