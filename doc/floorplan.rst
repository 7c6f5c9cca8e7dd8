Floorplan
---------

The die holds the four partitions in a 2 x 2 cluster, the top's SRAMs in a queue band along the
south edge, and the top logic in a strip on each side of the cluster. Every figure below names the
run in the runs table that made it.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area over the core area that the SRAM footprints leave. The cell
area counts scan flops, port buffers, tie cells, the buffers of placement repair and the spare
cells, and nothing of the clock tree, so it is measured on the placed database. The partition is
sized for 62 % and the top for 64 %. The floorplan check holds each level to a window of two points
below its figure, so that an outline that has grown too small or too large for its netlist fails.

Partition size
~~~~~~~~~~~~~~

The SRAM is 685.49 x 219.77 um (0.1507 mm2) by its LEF, with all signal pins on its south edge in
R0 and its supplies on Metal4. Two SRAMs side by side, 4.80 um apart, fix the width of the macro
block at 1375.78 um. We leave a strip of about 39 um west of it for the pin edge, and a margin of
3.84 um (8 sites) on each side and 3.78 um (one row) at the top and bottom of the core.

The height follows from the cell area. Run ``part-place-4`` (release 2.1's RTL, with
``sts_overflow`` two bits wide) placed 349,646 um2 of cells, of which the 324 spare cells take
3,701 um2 and synthesis with scan flops 323,930 um2:

* core area needed = 4 x 150,650 + 349,646 / 0.62 = 1,166,546 um2;
* core width = 1422.24 - 2 x 3.84 = 1414.56 um, so core height = 824.7 um;
* die height = 824.7 + 2 x 3.78 = 832.2 um, or 221 rows (61.51 %).

The outline therefore keeps its 221 rows. The row that was first held for RTL changes now holds
the spares, and later changes are meant to use them. The die area (1,188,111 um2) stays under the
locked ceiling of 1,199,000 um2, which would allow 223 rows.

=================== ================ ===============================================
Item                Value            Rule
=================== ================ ===============================================
die width           1422.24 um       2963 sites of 0.48 um
die height          835.38 um        221 rows of 3.78 um, 1989 tracks of 0.42 um
core                1414.56 x 827.82 um
utilization         61.51 %          ``part-place-4``, limit 62 %
=================== ================ ===============================================

Width and height on the site and row grid keep every pin on a track in all four orientations,
because a mirrored coordinate ``H - y`` is a multiple of the track pitch whenever ``y`` and ``H``
are.

The first synthesis (``part-synth-1``) gave 14,719 cells against the 25,000 first estimated. The
RTL grew to 16,065 cells (``part-place-3``), and release 2.1's RTL synthesizes to 15,668
(``part-place-4``). The partition is therefore smaller than the 1.46 x 0.86 mm first drawn, and
the planned size is now about 16,000 cells. ``LANES`` stays at
2, which the 20 SRAMs require.

Die outline
~~~~~~~~~~~

The cluster is 2 x 1422.24 + 50 = 2894.5 um wide and 2 x 835.38 + 50 = 1720.8 um tall, with
channels of at most 50 um. The die adds the top's own core (its cells at 64 % plus its four SRAMs)
around the cluster and is drawn at 1.5:1. The first estimate from the top's synthesis was 3.05 x
2.03 mm. The outline that the placed top uses, 3078.72 x 2052.54 um, is derived from its placed
cell area, spare cells included, in the integration notes, section Outline.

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

All 294 signal pins lie on the west edge of the logic band on Metal3, one every two tracks
(0.84 um), from y = 539.28 um down to 293.16 um (``part-place-4``). The list is centred on the
band, so the second bit of ``sts_overflow`` moved the pins above it half a pitch north and those
below it half a pitch south. Their centres are multiples of 0.42 um from the south edge, so they
stay on the top's tracks in R0, MX, MY and R180, which the floorplan check confirms at both levels.
From north to south the order is:

========================= ========================================================================
Group                     Pins, each bus from its high bit down
========================= ========================================================================
test                      ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
control and status        ``part_id``, ``cfg_hard_mask``, ``cfg_ret_mask``, ``cfg_dist_mask``,
                          ``cfg_set_id``, ``cfg_sweep``, ``sts_busy``, ``sts_sweep``,
                          ``sts_overflow`` (two bits)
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

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a functional change can be made in the metal layers alone.
They are placed in groups after the last detailed placement, on the free sites nearest a point that
the placement script finds at run time, and are fixed there. Each group has one of three mixes,
drawn from:

* gates: XOR2, XNOR2, A21OI, O21AI, A22OI, NAND2, NAND3, NOR2, NOR3, MUX2, inverters and buffers of
  drive 2 to 8 (the library has no adder cells);
* one scan flop (``sg13g2_sdfrbpq_1``);
* ``sg13g2_tielo`` cells that hold every input low, at most eight inputs to a tie because the
  library's fanout limit binds tie nets too, a tie of its own for the flop, and one
  ``sg13g2_tiehi`` left open for a change that needs a logic one.

========== ====== ====== ====== ====== ===================================================
Mix        Gates  Flops  Ties   Cells  Where
========== ====== ====== ====== ====== ===================================================
small      18     1      8      27     every partition group, and the top's groups in the
                                       strips and the band
queue      56     1      16     73     beside each queue's output stage
registers  60     1      18     79     beside the register file
========== ====== ====== ====== ====== ===================================================

Outputs are left open, so a spare draws only leakage. The gates, their ties and the tie nets are
``dont_touch``. The flop is not, because a ``dont_touch`` flop stops the tree builder. Its clock,
data, scan and reset pins sit on its own tie, so no clock reaches it and it holds 0. Every spare is
named ``spare_GROUP_N``. That name keeps it off the scan chains, out of the skew check's sinks and
the gated-flop share, and the planned size counts only the synthesized netlist.

The partition holds twelve groups of the small mix, 324 cells and 3,701 um2, about 2 % of its
cells (``part-place-4``). Eight stand on two lines across the logic band, at a third and two thirds
of its height and in four columns east of the pin strip. Four stand in the pin strip along the
span of the pins. The top holds 333 cells in seven groups, which the integration notes map.

The top's three clusters are sized for a change like release 2.1's, whose patch added 131 cells
(``eco1-final-1``). Each AND and OR form of that patch is counted as its inverting form, and each
four-input gate as two two-input gates, a third gate and an inverter:

=============================================== ================ ================
Kind                                            Release 2.1      Three clusters
=============================================== ================ ================
XOR2                                            12               13
XNOR2                                           9                10
A21OI (A21O and A21OI)                          20               22
O21AI                                           6                9
A22OI                                           2                3
NAND2 (with AND2, NAND2B and the four-input)    34               34
NAND3 (with AND3 and NAND3B)                    8                8
NOR2 (with NOR2B, OR2 and the four-input)       17               17
NOR3                                            2                2
inverters                                       9                22
buffers of drive 8                              20               20
buffers of drive 1 to 4                         7                8
=============================================== ================ ================

The 13 inverters left over give the polarity of the AND, OR and A21O forms where the next gate
cannot take it. The patch's two antenna diodes are not spares, because the router adds its own.

The floorplan check counts each group against its mix and fails if a group is missing or short,
or if a spare is not fixed, has an input off its group's ties, drives a net or stands in a channel.
``make wfl_part-check-spares-fails`` and ``make wfl_top-check-spares-fails`` take five cells out of
one group and must fail on that group alone.

Sign-off needs no entry for the spares. With them in place, its layout, logic, timing, deck and
gate-level checks and its goals pass on the partition (``part-route-5``) and on the top
(``top-final-7``), in runs of those checks alone and not in one whole sign-off run.

Clocking
--------

The partition's clock enters at ``clk``, passes the root clock gate (``sg13g2_slgcp_1`` behind
``wfl_clock_gate``, enabled by ``clk_en``, with ``scan_en`` as its test enable) and reaches every
flop and SRAM of the partition, so all 3,324 flops of the partition (``part-place-4``) sit behind a
clock gate.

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
across the die gets 3.0 ns, leaving 4.58 ns for the partition's reset tree to its 3,324 flops.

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

Top channels and repeaters
--------------------------

The partitions form a 2 x 2 cluster with a channel of 49.92 um between the columns and one of 49.14
um (13 rows) between the rows. A partition owns Metal1 to Metal5 under its outline, so the top
crosses it only on TopMetal1, which runs north and south. East and west traffic therefore uses the
channel between the rows, the queue band and Metal5 over the top's SRAMs. The channels hold no
logic. Three rows (4 to 6, counted from the south) of the channel between the rows are cut for
repeaters, over the whole west arm (90.72 to 1512.96 um) and over the first 720 um of the east arm
(1562.88 to 2282.88 um). The crossing of the two channels has no row, because it carries the
vertical traffic of the channel between the columns. An exclusive region over the rows holds the
repeaters that the placement script puts there, so that no other cell, repair buffer, clock buffer
or spare cell can enter them. The rows' rails join the TopMetal2 straps that cross the channel
through the top grid's TopMetal1 straps.

Repeaters and their rows belong to the channel term of the outline. They are left out of the top's
utilization and held to a density of their own, at most 70 % over all the rows. The floorplan
check fails if any cell other than a buffer, an inverter, fill or an antenna diode stands in a
channel. Counted per 100 um of the west arm the density reaches 72 % (``top-place-21``), which the check does not see.

Net table
~~~~~~~~~

Every top net that crosses a channel or runs more than about 1.5 mm is listed below by group. A
driven segment is kept under 1.7 mm on an ``sg13g2_buf_8``, because in ``top-final-3`` at the slow
corner with sign-off's capacitance scaling 1.8 mm of wire gave 282 fF against its 300 fF limit. The
plan allowed 2.5 mm on an ``sg13g2_buf_16``, from a net of 3.6 mm that gave 4.07 ns of slew with the
wire setting it. Since wire slew grows about with the square of the length, that figure supports
about 2.8 mm at the limit, and less with margin: the foot repeaters of ``u_dock0`` drove 2.2 to
2.4 mm along the band, and in ``top-final-4`` their far ends reached up to 2.99 ns. They now stand at
the foot of the band corner and drive over the SRAMs, where Metal5 is three quarters free, so the
same length no longer meets crowded gcells (``top-final-5``: no pin over the limit). A repeater window
is the stretch in which a repeater keeps both of its segments within these lengths.

The settings' two repeaters share one driven segment from the band's buffer (0.87 mm up the channel
between the columns, and both offsets along the arms). The two offsets of a settings net, taken in
x from the band's buffer to each repeater, must therefore stay within 0.8 mm together, so that the
segment stays within the 1.7 mm of its ``sg13g2_buf_8``. The nets take the two arms in opposite
order, so that a net far out in the west arm stands near the crossing in the east arm. The
placement script puts each net's west repeater on the free site nearest its plan and then its east
repeater within what is left of the 0.8 mm, less 20 um for the band buffer's legalization. The
floorplan check holds every settings net to the 0.8 mm and fails otherwise (``make
wfl_top-check-settings-fails`` moves one repeater to the west end of its arm). The rule applies to
the settings nets alone, and the other rows keep their own windows.

.. list-table::
   :header-rows: 1
   :widths: 16 6 30 14 34

   * - Group
     - Nets
     - Way
     - Length (mm)
     - Repeaters and their window
   * - records to the docks
     - 96
     - from the ingress in the band up TopMetal1 over ``u_part1`` to the channel, then west to the
       west docks' head and east to the east docks' head
     - 3.9 to 4.3 unbuffered
     - an ``sg13g2_buf_16`` in the west arm where the rise meets the channel (any point of the
       arm, since its segments are 0.85 mm up and at most 1.5 mm on each side), and an
       ``sg13g2_buf_8`` in the east arm from 1563 to 2283 um (window 1563 to 2300 um)
   * - settings to the north docks
     - 44
     - from the sweep control at the foot of the channel between the columns up that channel to
       the crossing, then to both ends of the channel between the rows
     - 3.9 to 4.2 unbuffered
     - an ``sg13g2_buf_8`` in each arm near the crossing, in opposite order in the two arms, both
       offsets within 0.8 mm together (``top-place-21``: 416 to 674 um, west arm 894 to
       1502 um, east arm 1568 to 1918 um)
   * - result bus of ``u_dock0``, first half
     - 33
     - from the dock at the channel level east along the west arm and down TopMetal1 over
       ``u_part1`` to the arbiters in the band
     - 2.2 to 4.5 unbuffered
     - an ``sg13g2_buf_16`` in the west arm from 960 to 1410 um (window 950 to 1513 um)
   * - result bus of ``u_dock0``, second half
     - 33
     - down the west strip into the band corner, then east on Metal5 over the queue SRAMs and up
       to the arbiters
     - 2.2 to 4.5 unbuffered (1.9 to 2.7 routed from the buffer)
     - an ``sg13g2_buf_16`` held at the foot of the band corner, with the strip's rows free to
       repair above it
   * - result bus of ``u_dock1``
     - 66
     - from the dock at the foot of the west strip into the band corner, then as the bus above
     - 1.8 to 2.8 routed
     - an ``sg13g2_buf_8`` held at the foot of the band corner
   * - result bus of ``u_dock2``
     - 66
     - from the dock at the channel level west along the east arm and down TopMetal1 over
       ``u_part3``
     - 1.1 to 1.8 (up to 2.2 routed)
     - an ``sg13g2_buf_16`` at the channel level drives the whole way
   * - ends of scan chains 16 to 18
     - 6
     - between the scan ports in the band corner and the chains' ends; chain 16 starts and ends in
       the corner, the others start or end in the band or at the foot of the east strip
     - 0.2 to 0.4, and 2.7 to 3.5 routed
     - buffers in the band, placed by repair
   * - AXI4-Lite ports
     - 107
     - from the north pins down the channel between the columns to the port buffers at its foot
     - 1.8 to 2.1
     - none needed: the pins' drivers are outside the top
   * - resets, scan and clock branches
     - about 30
     - along the strips and the band
     - 1.5 to 2.2
     - buffers in the strips and the band, placed by the flow and its repair
   * - queue levels
     - 20
     - in release 3.0 the placer stands each queue's level sum beside the register file, so the
       long run is in the sum's inputs: the stored count and the valid flags of the queue's output
       stage, from the band's east end west to the foot of the channel between the columns
     - up to 1.10 (hard-fail) and 0.88 (host-log) from the farthest flag flop to the sum's last
       cell, and 0.02 to 0.17 from the sum to the read data register, as Manhattan distances
       between the cells (``top-final-9``), not routed lengths
     - none held: the flow's repair buffers them, and sign-off's slew and capacitance checks pass
       on them (``top-final-9``). Release 2.1's ECO (``eco1-final-1``) put an ``sg13g2_buf_8``
       beside each sum instead, with runs of 0.76 to 1.34 mm.

Track count
~~~~~~~~~~~

A stretch of the channel between the rows has 117 tracks on each of its horizontal signal layers
(Metal3 and Metal5, at 0.42 um over 49.14 um). Metal1 carries the rows' rails and the cells' pins
and is no signal layer of the top, so the rows cost it nothing that the routes use. Where the rows
stand, the via stacks that join their rails to TopMetal1 every 37.5 um block about two tracks on
each horizontal layer at each of the four rails, and the repeaters' pins take Metal2 and a short
piece of Metal3. We count 117 tracks a layer off the rows and about 109 over them. The channel
between the columns has 104 vertical tracks on each of Metal2 and Metal4 (at 0.48 um over
49.92 um), and TopMetal1 over it shares its pitch with one supply strap.

The planned nets are those of the net table. The routed figures count the nets that cross a cut
across the channel in run ``top-final-4``.

=========================== ============== =========== =============== ======================
Stretch                     Tracks         Planned     Routed          Routed share
=========================== ============== =========== =============== ======================
west arm, west end (200 um) 2 x 109        173 + few   199 (106 + 93)  91 %
west arm, middle (1000 um)  2 x 109        173 + few   193 (97 + 96)   89 %
west arm, east end (1450)   2 x 109        173 + few   181 (94 + 87)   83 %
crossing (1538 um)          2 x 117        140 + few   163 (82 + 81)   70 %
east arm, rows (1900 um)    2 x 109        140 + 66    160 (86 + 74)   73 %
east arm, east end (2800)   2 x 117        206 + few   202 (105 + 97)  86 %
column channel, south arm   2 x 104 + TM1  151         144 (46 + 92)   69 %
column channel, north arm   2 x 104 + TM1  107         75 (17 + 57)    36 %
=========================== ============== =========== =============== ======================

The west arm is the tightest stretch. The whole result bus of ``u_dock0`` (66 nets) would have
taken it to 206 planned nets on 218 tracks, and a trial with all of it there overflowed at the arm's
west end, so half of that bus runs through the west strip and the band instead. The figures are
counted on the routed DEF by scripts/channel_tracks.py (cuts at the x and y positions given), not by the router.

Clock balance across the levels
-------------------------------

Skew counts every flip-flop and SRAM clock pin of both levels and must stay within 0.7 ns at every
corner. The partition's views give its insertion delay at each corner (from its clock pin, 1.14 ns
to the first SRAM, 1.34 ns on average and 1.38 ns to the latest flop at the slow corner, on
sign-off's parasitics, ``part-route-5``), so each partition pin is clocked that much ahead of the
top's registers.

The tree is built on estimated wires, which came out 0.36 to 0.75 ns short of the routed tree,
mostly from the coupling of the signal wires around it (run record ``wfl_top_clock_1``). Balanced
on that estimate, the routed spread moved by 0.3 ns for small changes of the tree. From release
3.0 the tree is therefore balanced on its own routed wires:

* The clock stage, between the tree and the signal route, routes the whole top in a scratch
  session and keeps only the wiring of the clock nets of both trees, down to the leaf nets. The
  trunks (nets with three or more levels of the tree below them) get a rule of double width and
  double spacing.
* Three rounds then time every leaf net at the slow corner on sign-off's extraction of those
  wires, with the scratch signal route in place for its coupling. An early leaf gets a buffer of
  its own with small buffers or delay cells in front of it, a late one loses trim cells, and only
  the changed clock nets are routed again. Registers aim at the arrival that 99 % of the leaves
  can reach, each partition pin at that less the partition's mean insertion from its pin
  (1.34 ns at the slow corner, ``part-route-5``), and each queue SRAM at a lead of 0.22 ns ahead of
  the middle of its capture flops' arrivals, so that the lead on the earliest and on the latest of
  them stays inside the window (run record ``wfl_top_final_9``). The leaves of the queue SRAMs and
  of their capture flops take ``sg13g2_buf_2`` alone, because a delay cell's delay scales over the
  corners unlike a buffer's, and the lead must hold at every corner (run record
  ``wfl_top_final_13``).
* The route and ECO stages route every other net around the clock wires, which are held as
  special wires in a scratch session read from the DEF and copied back segment by segment. The ECO
  round routes a clock net again only where it changed one of the net's cells or put a cell under
  its wires. On sign-off's parasitics it delays a queue SRAM that leads by more than 0.25 ns, and
  takes trim cells off the leaf of one that leads by less than 0.12 ns, while the lead on its
  latest flop stays inside the window.

The SRAM lead of 0.1 to 0.3 ns holds at the slow corner, and at the typical and fast corners no
SRAM may be clocked after its capture flops. The skew script checks all of this on the final
netlists of both levels at every corner.
