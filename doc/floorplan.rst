Floorplan
---------

The die holds the four partitions in a 2 x 2 cluster, the top's SRAMs in a queue band along the
south edge, and the top logic in a strip on each side of the cluster. Every figure below names the
run in the runs table that made it.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area over the core area that the SRAM footprints leave. The cell
area counts scan flops, port buffers, tie cells and the buffers of placement repair, and nothing of
the clock tree, so it is measured on the placed database. The partition is sized for 62 % and the
top for 64 %. The floorplan check holds each level to a window of two points below its figure, so
that an outline that has grown too small or too large for its netlist fails.

Partition size
~~~~~~~~~~~~~~

The SRAM is 685.49 x 219.77 um (0.1507 mm2) by its LEF, with all signal pins on its south edge in
R0 and its supplies on Metal4. Two SRAMs side by side, 4.80 um apart, fix the width of the macro
block at 1375.78 um. We leave a strip of about 39 um west of it for the pin edge, and a margin of
3.84 um (8 sites) on each side and 3.78 um (one row) at the top and bottom of the core.

The height follows from the cell area. Run ``part-place-3`` placed 348,495 um2 of cells (327,448
um2 from synthesis with scan flops, the rest port buffers, tie cells and repair buffers):

* core area needed = 4 x 150,650 + 348,495 / 0.62 = 1,164,700 um2;
* core width = 1422.24 - 2 x 3.84 = 1414.56 um, so core height = 823.4 um;
* die height = 823.4 + 2 x 3.78 = 830.9 um, or 220 rows (61.9 %).

We take one row more, 221 rows, to leave room for the RTL that is still changing.

=================== ================ ===============================================
Item                Value            Rule
=================== ================ ===============================================
die width           1422.24 um       2963 sites of 0.48 um
die height          835.38 um        221 rows of 3.78 um, 1989 tracks of 0.42 um
core                1414.56 x 827.82 um
utilization         61.31 %          ``part-place-3``, limit 62 %
=================== ================ ===============================================

Width and height on the site and row grid keep every pin on a track in all four orientations,
because a mirrored coordinate ``H - y`` is a multiple of the track pitch whenever ``y`` and ``H``
are.

The first synthesis (``part-synth-1``) gave 14,719 cells against the 25,000 first estimated, and
the RTL has since grown to 16,065 cells (``part-place-3``). The partition is therefore smaller than
the 1.46 x 0.86 mm first drawn, and the planned size is now about 16,000 cells. ``LANES`` stays at
2, which the 20 SRAMs require.

Die outline
~~~~~~~~~~~

The cluster is 2 x 1422.24 + 50 = 2894.5 um wide and 2 x 835.38 + 50 = 1720.8 um tall, with
channels of at most 50 um. The die adds the top's own core (its cells at 64 % plus its four SRAMs)
around the cluster and is drawn at 1.5:1. The first estimate from the top's synthesis was 3.05 x
2.03 mm. The outline that the placed top uses, 3076.32 x 2050.86 um, is derived from its placed
cell area in the integration notes, section Outline.

Macros
~~~~~~

The SRAMs are found by their master and placed by their lane and way. Way 0 forms the north row in
R0, with its pins facing south into the logic band, and way 1 the south row in MX, with its pins
facing north. Lane 0 takes the west column and lane 1 the east column, and the macro block is
pushed against the east side of the core. Origins are on the site grid and on the row grid.

============================= ========= ================== ===========
Instance                      Orient    Origin (um)        Row
============================= ========= ================== ===========
``g_lane[0].u_lane.u_way0``   R0        42.24, 608.58      north
``g_lane[1].u_lane.u_way0``   R0        732.48, 608.58     north
``g_lane[0].u_lane.u_way1``   MX        42.24, 3.78        south
``g_lane[1].u_lane.u_way1``   MX        732.48, 3.78       south
============================= ========= ================== ===========

Each macro has a keep-out of 4.80 um at its sides and 7.56 um (two rows) above and below, where no
cell is placed and the rows are cut. The logic band between the two rows is 370 um tall. It holds
lane 0 under its SRAMs in the west half, lane 1 in the east half, and the record input, filter,
expander and sweep towards the pin edge, as placement puts them.

Each read capture flop (the flop whose D pin a DOUT pin drives, 32 per SRAM) is put in the first
row outside the keep-out, under its DOUT pin, before global placement, and is released for
legalization afterwards. The capture flops of one SRAM thus form one row along its pin edge, and in
``part-place-3`` every DOUT pin is within 20 um of its flop (17 um on average).

Pins
~~~~

All 293 signal pins lie on the west edge of the logic band on Metal3, one every two tracks
(0.84 um), from y = 538.86 um down to 293.58 um. Their centres are multiples of 0.42 um from the
south edge, so they stay on the top's tracks in R0, MX, MY and R180. From north to south the order
is:

========================= ========================================================================
Group                     Pins, each bus from its high bit down
========================= ========================================================================
test                      ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
control and status        ``part_id``, ``cfg_hard_mask``, ``cfg_ret_mask``, ``cfg_dist_mask``,
                          ``cfg_set_id``, ``cfg_sweep``, ``sts_busy``, ``sts_sweep``,
                          ``sts_overflow``
records                   ``rec_valid``, ``rec_data``, ``rec_ready``
clock                     ``clk``, ``rst_n``, ``clk_en``
results                   ``hard_ready``, ``hard_valid``, ``hard_data``, ``log_ready``,
                          ``log_valid``, ``log_data``
========================= ========================================================================

The clock pins sit near the middle of the edge, next to the root clock gate.

Power grid
~~~~~~~~~~

The partition's grid has three layers:

* Metal1 rails, 0.44 um wide, on every row;
* TopMetal1 vertical straps, 4.0 um wide, one net every 34.2 um (68.4 um for each net), over the
  whole partition, which are the partition's supply pins;
* Metal5 horizontal straps, 2.0 um wide at a pitch of 37.8 um, over the SRAMs only, joined to the
  SRAMs' Metal4 stripes (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and to the TopMetal1 straps.

The rails reach TopMetal1 through via stacks where the straps cross them. Metal5 straps are left off
the logic band, where they would run parallel to the rails and connect to nothing below, and would
take horizontal tracks from the signals. The top joins the TopMetal1 straps with its TopMetal2
straps. The partition has 1.5 % of the 3 % IR drop budget from its pins.

Routing layers
~~~~~~~~~~~~~~

Partition signals use Metal2 to Metal5. Metal1 carries the rails and the cells' own shapes, and
TopMetal1 is left to the supply and to the top's vertical wires over the partition.

Clocking
--------

The partition's clock enters at ``clk``, passes the root clock gate (``sg13g2_slgcp_1`` behind
``wfl_clock_gate``, enabled by ``clk_en``, with ``scan_en`` as its test enable) and reaches every
flop and SRAM of the partition, so all 3,327 flops of the partition sit behind a clock gate.

SRAM read path
~~~~~~~~~~~~~~

The read data of a lane is captured straight from DOUT. At the slow corner with the 5 % late
derate, run ``part-place-3`` gives:

=============================== ===========
Item                            ns
=============================== ===========
clock period                    7.812
setup uncertainty               -0.234
capture flop setup              -0.333
SRAM clock to DOUT (derated)    -6.900
wire from DOUT to the flop      0.000
slack with ideal clocks         0.344
=============================== ===========

Only the expander's ``in_ready`` path (0.267 ns) has less slack in the placed partition. The clock tree must not clock the SRAMs later
than the capture flops, and it should clock them 0.1 to 0.3 ns earlier, which adds that much to the
read path and eases hold into the SRAM inputs.

Port budgets
------------

Every partition port but ``clk`` meets a register next to its pin, and on the other side a dock
register of the top, which is placed in the strip next to that partition's pin edge. The distance
from the dock to the pins is therefore short and about the same in all four placements, so one set
of budgets holds for every partition. Delays count from the mean clock arrival at the partition's
registers, so that the partition's own insertion delay is not part of them.

The outside part of an input path is the dock flop's clock-to-output (about 0.45 ns at the slow
corner, derated), a buffer and up to 150 um of wire (about 0.25 ns), and the clock skew between the
dock and the partition's mean (up to 0.35 ns, half the skew limit). That is about 1.05 ns, and we
give the top 2.0 ns. The partition's own part, a port buffer and a short wire to the register, is
well under the 5.58 ns that remain. Outputs are budgeted alike, since the dock register's setup
takes the place of the clock-to-output.

The reset comes from the top's reset synchronizer, which drives all four partitions. Its route
across the die gets 3.0 ns, leaving 4.58 ns for the partition's reset tree to its 3,327 flops.

Hold budgets are 0 ns on both sides: the partition holds its inputs with its own paths alone, and
the top's paths from and to the docks must be at least as long as the skew between them.

==================================================== ======= ========== ========= =========
Ports                                                Dir     Clock      Max (ns)  Min (ns)
==================================================== ======= ========== ========= =========
``rec_valid``, ``rec_data``                          in      core_clk   2.0       0.0
``rec_ready``                                        out     core_clk   2.0       0.0
``hard_ready``, ``log_ready``                        in      core_clk   2.0       0.0
``hard_valid``, ``hard_data``, ``log_valid``,        out     core_clk   2.0       0.0
``log_data``
``part_id``, ``cfg_*``                               in      core_clk   2.0       0.0
``sts_busy``, ``sts_sweep``, ``sts_overflow``        out     core_clk   2.0       0.0
``clk_en``                                           in      core_clk   2.0       0.0
``rst_n``                                            in      core_clk   3.0       0.0
``scan_in``                                          in      core_clk   2.0       0.0
``scan_out``                                         out     core_clk   2.0       0.0
==================================================== ======= ========== ========= =========

``clk_en`` is checked at the root gate, which is clocked ahead of the registers by the partition's
insertion delay (about 1.3 ns at the slow corner), so its inside part is about 4.3 ns. ``scan_en``
and ``test_mode`` are held by case analysis in both modes. Every port is driven by an
``sg13g2_buf_4`` and every output drives 20 fF. The same budgets hold in shift at 40 ns.
