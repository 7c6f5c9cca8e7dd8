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
