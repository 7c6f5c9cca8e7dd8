include = "signoff/wfl_top.limits.toml"
design = "design.json"

# The chip divides axi_clk from the same source as clk, with each rising edge of axi_clk on every
# second rising edge of clk at the pins, and the SDC times the two as one synchronous pair.
related_clocks = [["core_clk", "axi_clk"]]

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_axi_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset clears the first flop of a synchronizer on axi_clk, whose two plain flops pass both edges on at axi_clk edges; the core domain takes that copy through a second such synchronizer on clk, a timed path between the related clocks"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi_regs.s_axi_bvalid*", "u_axi_regs.s_axi_rvalid*"]
modes = ["func"]
reason = "AXI requires bvalid and rvalid low while the reset is low, so the pin clears both at once; the master releases it just after an axi_clk edge with its valids low, so both inputs are low at the next edge, and the SDC bounds the path to one core period"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.first_stage"]
modes = ["func"]
reason = "the AXI reset clears the first flop of a synchronizer on axi_clk, whose two plain flops pass both edges on at axi_clk edges"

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
