include = "signoff/wfl_top.limits.toml"
design = "designs/wfl_top_eco1.json"
name = "wfl_top_eco1"

# The chip divides axi_clk from the same source as clk, with each rising edge of axi_clk on every
# second rising edge of clk at the pins, and the SDC times the two as one synchronous pair.
related_clocks = [["core_clk", "axi_clk"]]

# RELEASE 2.1
# An ECO on release 2.0's final top: the queue levels at 0x024 and SLVERR on writes to read-only
# registers. The synthesis of the patched copy is the reference of the equivalence check.
[files]
synth = "build/wfl_top_eco1/synth/synth.v"
def = "build/wfl_top_eco1/eco1/eco1.def"
gds = "build/wfl_top_eco1/eco1/eco1.gds"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_axi_reset_sync.first_stage", "u_core_axi_reset_sync.second_stage", "u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset is asserted at once and released through two-flop synchronizers, one for each clock"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.first_stage", "u_axi_reset_sync.second_stage"]
modes = ["func"]
reason = "the AXI reset is asserted at once and released through a two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the chip's test controller drives the resets directly in shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]",
  "s_axi_awaddr[1]",
  "s_axi_araddr[0]",
  "s_axi_araddr[1]",
  "s_axi_wdata[8]",
  "s_axi_wdata[9]",
  "s_axi_wdata[10]",
  "s_axi_wdata[11]",
  "s_axi_wdata[12]",
  "s_axi_wdata[13]",
  "s_axi_wdata[14]",
  "s_axi_wdata[15]",
  "s_axi_wdata[16]",
  "s_axi_wdata[17]",
  "s_axi_wdata[18]",
  "s_axi_wdata[19]",
  "s_axi_wdata[20]",
  "s_axi_wdata[21]",
  "s_axi_wdata[22]",
  "s_axi_wdata[23]",
  "s_axi_wdata[24]",
  "s_axi_wdata[25]",
  "s_axi_wdata[26]",
  "s_axi_wdata[27]",
  "s_axi_wdata[28]",
  "s_axi_wdata[29]",
  "s_axi_wdata[30]",
  "s_axi_wdata[31]",
  "s_axi_wstrb[1]",
  "s_axi_wstrb[2]",
  "s_axi_wstrb[3]",
]
reason = "addresses are of 32-bit words, so bits 1:0 are ignored, and every writable register field lies in bits 7:0, which only the first write strobe enables"

# DRC
# The kit's main rules only, as sign-off runs them at a release for a block of over 10,000 cells. With
# the extra rules the run on the merged GDS was killed after 81 minutes.
[decks]
extra_rules = false

# FROZEN
# Everything of release 2.0's final top but the cells that the ECO removes. The cells that it adds
# (all named eco1_*) stand on free sites and change nothing that the check keeps, so they need no
# entry here.
[frozen]
start = "build/wfl_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_11908_",
  "_11909_",
  "_11910_",
  "_11911_",
  "_11912_",
  "_11913_",
  "_11917_"
]
reason = "the ECO removes the write decode of release 2.0, which answered OKAY to writes to read-only registers, and replaces it with one that answers SLVERR; the level sums, the buffers at the start of each level bit's run to the register file and the read term and decodes of the register file are added on free sites"

# ECO GOALS
# The change needs two sums of a 10-bit count and four flags, a buffer for each of the 20 level bits,
# a term in each of the 20 read data bits and the new decodes: about 130 cells. No cell of release
# 2.0 moves, and only the nets on the new and removed cells are routed again.
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
