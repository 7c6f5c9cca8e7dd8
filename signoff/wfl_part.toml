include = "signoff/wfl_part.limits.toml"
design = "designs/wfl_part.json"

[files]
synth = "build/wfl_part/synth/synth.v"
def = "build/wfl_part/final/final.def"
gds = "build/wfl_part/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/wfl_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfl_part.shift.sdc"]

# PORT BUDGETS
# The docks are top registers next to the partition's pin edge (doc/floorplan.rst, section Partition port budgets).
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rec_data[93]", "rec_data[94]", "rec_data[95]"]
reason = "the record's parity is checked at the top, and its bank group is the partition's own part_id"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or test logic of its own; the port stays for the chip's test controller"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin after the floorplan and stitches the chains by location, so scan_out is rewired from the RTL's feedthrough"
