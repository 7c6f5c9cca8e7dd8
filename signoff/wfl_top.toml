include = "signoff/wfl_top.limits.toml"
design = "design.json"

[files]
synth = "build/wfl_top/synth/synth.v"
def = "build/wfl_top/final/final.def"
gds = "build/wfl_top/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "wfl_part"
lef = "build/wfl_part/views/wfl_part.lef"
gds = "build/wfl_part/final/final.gds"
lib = { slow = "build/wfl_part/views/wfl_part_slow.lib", typical = "build/wfl_part/views/wfl_part_typ.lib", fast = "build/wfl_part/views/wfl_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wfl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfl_top.shift.sdc"]

# PORT BUDGETS
# Test ports, shift mode and the clock and reset pins: the chip's test controller sits beside the west edge.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin after the floorplan and stitches the chains by location, so scan_out is rewired from the RTL's feedthrough"
