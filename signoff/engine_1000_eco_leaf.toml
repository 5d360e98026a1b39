include = ["signoff/engine_1000_eco.limits.toml", "flow/engine/power_sources.toml"]
name = "engine_1000-eco-leaf"
design = "designs/engine_1000_leaf.json"

[vars]
top = "build/engine_1000_eco"
results = "build/engine_1000_eco_leaf"
synth = "build/synth/engine_1000"
walker = "build/walker_1000_leaf"
func_sdc = "eco/engine.sdc"

[files]
synth = "$synth/dtt_engine.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dtt_walker"
lef = "$walker/views/dtt_walker.lef"
gds = "$walker/6_final.gds"
lib = { slow = "$walker/views/dtt_walker_slow.lib", typical = "$walker/views/dtt_walker_typical.lib", fast = "$walker/views/dtt_walker_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the core reset synchronizer for its scan twin and stitches sixteen chains through the walkers"

[[allow]]
what = "constant_output"
names = ["pp_data[61]", "pp_data[62]", "pp_data[63]"]
reason = "bits 63 to 61 of a particle record are zero (Kasolite-DTT interface, Data formats)"

[[allow]]
what = "unread_input"
names = ["root_data[31]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bit 31 of a root pair and bits 127 to 113 of a node are zero and ignored on input (Kasolite-DTT interface, Data formats)"

[[allow]]
what = "unread_input"
names = ["hsize[0]", "hsize[1]", "hsize[2]", "haddr[0]", "haddr[1]", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a word access decoded from haddr[11:2], IDLE and BUSY differ only in htrans[0], and no register holds more than 16 written bits (Kasolite-DTT interface, AHB-Lite registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.configured", "u_core_link.ack", "u_fabric_link.req"]
reason = "request, acknowledge and configured flag of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_reset_sync.u_first", "u_reset_tree.u_reset_sync.u_second"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_link.core_up"]
reason = "the core's out-of-reset flag, synchronized into hclk, ends fabric accesses with ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.answer_bundle"]
to = ["u_ahb_regs.count_high", "u_ahb_regs.hrdata"]
reason = "held answer bundle, loaded only while the handshake is idle and sampled after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_link.request_bundle"]
to = ["u_core_link.request"]
reason = "held request bundle, loaded only while the handshake is idle and taken after the synchronized request rises"

# the top is the released ECO revision's byte for byte, so [frozen] is that revision's own: the
# check refuses a start layout equal to the final one, and the revision's limits size the ECO
# against the base; the make step that copies the top fails unless its abstract is the released one
[frozen]
start = "build/engine_1000/6_final.def"
keep = ["logic", "ports", "clock_tree", "outline", "pins", "pin_order"]
except = ["pp_*", "cc_data[128]"]
reason = "the top is engine_1000-eco's, whose 66 particle-list pins move from the east edge to the eastern half of the south edge, so cc_data[128], the east pin above them, now follows the corner, in its own unchanged place; the walker's change is inside its own layout"
