include = ["signoff/engine.limits.toml", "flow/engine/power_sources.toml"]
design = "designs/engine.json"

[files]
synth = "build/synth/engine/dtt_engine.v"
def = "build/engine/6_final.def"
gds = "build/engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dtt_walker"
lef = "build/walker/views/dtt_walker.lef"
gds = "build/walker/6_final.gds"
lib = { slow = "build/walker/views/dtt_walker_slow.lib", typical = "build/walker/views/dtt_walker_typical.lib", fast = "build/walker/views/dtt_walker_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the core reset synchronizer for its scan twin and stitches sixteen chains through the walkers"
