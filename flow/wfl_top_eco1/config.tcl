# START
# The final layout of release 2.0, after its ECO round, as make rebuilds it from the frozen scripts.
set eco_start_def build/wfl_top/final/final.def
set eco_start_sha256 86f9a0d56e6306d927033ad506b0e1c032e0ce4ba9ba505087f113ab1f829090

# PATCH
set eco_netlist build/wfl_top_eco1/synth/synth.v
set eco_prefix eco1_
set eco_source_side {u_hf_queue.* u_hl_queue.*}   ;# the level sums stand beside the queues' output stages
set eco_ignore {port:scan_out* clockgate$_*/SCE}   ;# rewired by the scan stitching of the layout

# A net of the start layout that the new logic would take past the library's fanout limit of 8 gives
# its new loads one buffer of their own (in eco1-trial-18 a decode net of the register file went to
# 10 and a queue's capture_valid to 9).
set eco_max_fanout 8
set eco_fanout_buffer sg13g2_buf_2

# Each queue's sums stand at the median place of the registers that they read, or at the free sites
# nearest it. Registers named here would set the place of their block's sums instead.
set eco_stage_registers {}

# LONG NETS
# Each level bit leaves its adder through a buffer beside it, which drives the whole run to the
# register file (about 1.1 to 1.5 mm, under the 1.7 mm that the net table allows an sg13g2_buf_8).
set eco_long_net_cell sg13g2_buf_8

# SOURCES
# Of the registers that the level sums read, only the host-log queue's read_valid carries a path of
# release 2.0 with little slack (0.553 ns, to read_ptr[8]), and the band around it has no free site
# within 250 um. The sum reads it from the buffer that already stands beside it, on its way to the
# scan chain, which is the same signal in the functional mode; the load and wire to the sums then
# fall on that shift path, which has the 40 ns of the shift clock. With read_valid itself loaded the
# release 2.0 path missed by 0.341 to 0.506 ns (eco1-trial-12 to -15).
set eco_from_copy {u_hl_queue.read_valid$_DFF_PP0_}

# REPAIR
# Slew, capacitance and setup repair on the ECO's own nets, every other net held.
set eco_slew_margin 5
set eco_setup_margin 0.05
