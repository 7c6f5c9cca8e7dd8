Integration notes
=================

``wfl_top`` is a rectangular block of 3078.72 x 2052.54 um, delivered in R0 with its origin at the
lower-left corner. It holds the four copies of the hardened partition ``wfl_part`` in a 2 x 2
cluster, the four SRAMs of the two result queues in a row along the south edge, and the top's own
logic in a strip on the west and east sides of the cluster and in a queue band between the cluster
and the SRAMs. The two channels between the partitions are 49.92 um (between the columns) and 49.14
um (between the rows) wide. They carry routes, and the one between the rows also three rows of
repeaters in its arms.

Release 3.0 is a full build of both levels from the RTL. Its top is ``top-final-9`` and its
partition ``part-route-5``. The main line since then is ``top-final-14`` on the same partition, with
the resets acting at clock edges (specification, section Resets). Every figure below names the run
in the runs table that made it.
The RTL itself now holds the read-only register ``QUEUE_LEVEL`` and the ``SLVERR`` response to a
write of a read-only register, and it counts every dropped update exactly (specification, sections
RTL freeze and Overflow counting). Both levels carry spare cells for changes in the metal layers
alone, and the top's outline was derived again with them and the new logic counted. The settings
nets to the north docks keep their two repeaters within 0.8 mm of the band's buffer, and the top's
clock nets are routed before the signal nets and held fixed while those are routed.

For the chip, release 3.0 differs from release 2.1 in these points:

* The top's ports, their order and their edges are those of release 2.1 (382 signal pins). The
  outline grew from 3076.32 x 2050.86 um, so the east-edge pins lie 2.40 um further east, and the
  ingress, hard-fail and host-log groups 2.10 um higher (see Pins).
* The register map is that of release 2.1 (interface document, sections Register map and Queue
  level), and a write to a read-only register still gets ``SLVERR``. ``OVERFLOW_COUNTn`` now counts
  every drop. Releases 2.0 and 2.1 could count fewer when both lanes of a partition dropped in the
  same cycles. A clear in a cycle with drops now leaves the count at that cycle's drops instead of
  one.
* The top has 4,717 flops and each partition 3,324, 18,013 in all, where release 2.1 had 4,709,
  3,327 and 18,017. The 20 chains keep their ports and clocks, but 15 of them change their length
  (see Scan), so the chip's scan patterns must be generated again.
* The partition's ``sts_overflow`` is now two bits wide, so the partition has 294 signal pins
  instead of 293. No port of the top changes with it.
* The top holds 333 spare cells and each partition 324, fixed in place (see Spare cells). The 55
  spare flops of both levels are on no chain and in no clock tree.

Release 2.1 (``eco1-final-1``) was an ECO on release 2.0's final top ``top-final-6`` with release
2.0's partition, on release 2.0's outline. Its records stay in the runs table, and no view of it is
part of release 3.0. The views that the chip team receives, and how each is checked before it
leaves, are listed under Hand-off.

Outline
-------

The outline follows the utilization rule of the specification: the four partitions as the partition
flow sized them (for 62 %), the top's own standard-cell area at 64 % of the core area that its SRAMs
leave, and the two channels, drawn as a 1.5:1 rectangle. The top's cell area is its placed area
(scan flops, port buffers, tie cells, the buffers held on the long routes, the reset tree,
placement repair and the spare cells, no clock tree).

On release 2.0's outline the placed top came to 64.54 % (``top-place-20``, with an earlier mix of
312 spares), over its figure, so the outline was derived again. The table takes the cell area of
``top-place-21``, which placed the final mix of 333 spares on the new outline. The 438,326 um2 of
``top-place-20`` lead to the same number of rows:

================================= ================= ==========================================
Item                              Area (um2)        Rule
================================= ================= ==========================================
four partitions                   4,752,443         4 x 1422.24 x 835.38 um
top standard cells                439,264           ``top-place-21``, 333 spare cells included
top core for cells at 64 %        686,350           439,264 / 0.64
top SRAMs                         602,601           4 x 685.49 x 219.77 um
channels                          225,635           49.92 x 1719.90 + 49.14 x 2844.48 um
core needed                       6,267,029
================================= ================= ==========================================

Release 2.0's 540 rows give 6,259,789 um2, so the core takes 541 rows (2044.98 um). With one row of
margin at the top and the bottom the die is 2052.54 um (4887 tracks of 0.42 um) tall, and at 1.5:1
it is 3078.72 um (6414 sites) wide, 1.49996:1 and 6,319,196 um2 against the ceiling of
6,400,000 um2. The core, inset by 4.80 um at the sides and 3.78 um at the top and bottom, is
6,276,289 um2. In ``top-place-21`` the top's 439,264 um2 of cells fill 63.15 % of the 695,610 um2
that the partitions, SRAMs and channels leave, as the floorplan check counts it. The placed top of
``top-final-9`` comes to the same 439,264 um2 and 63.15 %. The partition keeps its outline of
1422.24 x 835.38 um, and its placement in ``part-route-5`` comes to 61.51 % by the same count.

The west strip is 85.92 um wide and the east strip 88.80 um, and the queue band (below the cluster)
is 325.08 um tall, of which the SRAM row and its keep-out take 224.57 um.

At 1.5:1 these sizes follow from the outline alone. The cluster with its channels is 2894.40 x
1719.90 um, and the core area and the aspect ratio fix both the die's width and its height. The
strips therefore share what the width leaves beside the cluster and the band takes what the height
leaves below it. A lower band makes the whole die smaller and the strips narrower with it: a band
of 240 um would give strips of about 25 um and leave the top's cells less than half the area that
they take up. Only the split between west and east and the place of each unit are free. By place,
``top-place-21`` puts the top's cells as follows (cells of no unit, mostly held and repair
buffers, are counted where they stand):

================ ========================================== ============
Area             Units                                      Cells (um2)
================ ========================================== ============
west strip       ``u_dock0``, ``u_dock1``                   80,347
east strip       ``u_dock2``, ``u_dock3``                   82,318
queue band       ingress, class counts, queues, arbiters,   275,952
                 sweep control, register file
================ ========================================== ============

Placement
---------

The partition's width is a whole number of 0.48 um sites and its height a whole number of 3.78 um
rows, and every partition origin lies on a site and row boundary of the top. A partition pin at a
multiple of 0.42 um from the partition's south edge therefore lands on a top track in every
orientation. The places below are those of the final DEF of ``top-final-9``.

================== ======== ====================== ============= ==============================
Instance           Orient   Origin (um)            Pin edge      Pins in top coordinates (um)
================== ======== ====================== ============= ==============================
``u_part0``        R0       90.72, 1213.38         west          x 90.72, y 1506.54 to 1752.66
``u_part1``        MX       90.72, 328.86          west          x 90.72, y 624.96 to 871.08
``u_part2``        MY       1562.88, 1213.38       east          x 2985.12, y 1506.54 to 1752.66
``u_part3``        R180     1562.88, 328.86        east          x 2985.12, y 624.96 to 871.08
================== ======== ====================== ============= ==============================

The queue SRAMs lie on the core's south edge in MX, pins facing north into the queue band, 10.03 um
apart, with the hard-fail pair nearest the east edge:

=================================== ======== ======================
Instance                            Orient   Origin (um)
=================================== ======== ======================
``u_hl_queue.u_sram_high.u_macro``  MX       296.64, 3.78
``u_hl_queue.u_sram_low.u_macro``   MX       992.16, 3.78
``u_hf_queue.u_sram_high.u_macro``  MX       1687.68, 3.78
``u_hf_queue.u_sram_low.u_macro``   MX       2383.20, 3.78
=================================== ======== ======================

Every SRAM has a keep-out of 4.80 um on each side, and every partition one of 0.96 um. The flow
finds the hard-fail pair as the SRAMs that share the most hierarchy with the registers that drive
``hf_valid``.

Synthesis leaves a unit's name on its registers only, so the flow gives a unit every cell that
meets the registers of that unit alone (through nets of up to 24 pins), and leaves the rest free.
Global placement then holds these units in regions:

============== ===================== ================================================================
Unit           Area                  Extent
============== ===================== ================================================================
``u_dock0``    west strip            from the channel level to the core's north edge
``u_dock1``    west strip            from the band to the channel level
``u_dock2``    east strip            from the channel level to the core's north edge
``u_dock3``    east strip            from the band to the channel level
``u_ingress``  band                  the corner west of the SRAMs, top rows, at 70 %
``u_axi_regs`` band                  at the foot of the channel between the columns, at 70 %
============== ===================== ================================================================

Each strip holds only its two docks. The ingress stands in the band corner, where it takes none
of the strip's height and its records leave over TopMetal1 (below). The register file stands below
the AXI4-Lite pins' channel, next to the class counts that it reads, so that none of its traffic
runs along a strip. The arbiters, queues, class counts and sweep control are left to the band. The
regions are dropped after global placement, so that repair's buffers stand next to their nets
instead of wherever a strip has room. In ``top-place-21`` the nearest register to a partition pin
is on average 198 to 276 um away and at most 542 um.

The nets that cross the die get repeaters in three rows of the channel between the partition rows,
cut over the west arm and the first 720 um of the east arm (floorplan chapter of the specification,
section Top channels and repeaters, with the net table and track count):

* each record net of the ingress (96 nets) rises through an ``sg13g2_buf_16`` held in the band under
  ``u_part1``, up TopMetal1 over that partition to an ``sg13g2_buf_16`` in the west arm, which feeds
  the west docks' head and an ``sg13g2_buf_8`` in the east arm that feeds the east docks' head;
* half of the result bus of ``u_dock0`` leaves its strip at the channel level, with an
  ``sg13g2_buf_16`` in the west arm near where it turns down over ``u_part1``, and the other half
  runs down the west strip to an ``sg13g2_buf_16`` at the foot of the band corner, which drives it
  east on Metal5 over the queue SRAMs; the bus of ``u_dock1`` takes the same way from an
  ``sg13g2_buf_8`` there; the bus of ``u_dock2`` leaves its strip at the channel level through an
  ``sg13g2_buf_16`` and turns down over ``u_part3`` without a repeater;
* each setting of the sweep control (44 nets) to the north docks leaves the band at the foot of the
  channel between the columns and gets an ``sg13g2_buf_8`` in each arm near the crossing, the two
  within 0.8 mm of the band's buffer together (at most 674 um together in ``top-final-9``, by the
  floorplan check);
* each AXI4-Lite port net (107 nets) runs between its pin above the channel between the columns and
  its port buffer at the channel's foot. The AXI4-Lite ports leave the top 8.2 ns of their 15.6 ns
  period, so the 1.7 mm without repeaters costs little.

The core reset synchronizer sits in the queue band under the crossing of the channels. Each
partition's ``rst_n`` has a branch of its own from the synchronizer, and the reset branches and the
scan chains of ``u_part2`` and ``u_part3`` run along the queue band and up the strip of their
partition, because no cell can stand over a partition.

The top's own reset pins (about 1,600) get a tree built after global placement. The loads are split
by place, eight to an ``sg13g2_buf_4``, and the buffers eight to the next level, in three levels.
A buffer whose loads lie more than 400 um apart (x plus y) is an ``sg13g2_buf_16``, and its net stays
without repeaters, because repair would string small ones along it. Left to repair, the reset
reached some docks through 22 buffers and missed recovery at global route. In ``top-groute-19`` the
worst recovery slack was +2.36 ns at global route, and sign-off of ``top-final-9`` gives +2.018 ns
at the slow corner.

Pins
----

Horizontal edges use Metal3 and Metal5 in turn, one pin every 0.84 um; the north edge uses Metal2
and Metal4 in turn, one pin every 0.48 um. Each bus runs from bit 0 upwards (west and east edges,
south to north) or eastwards (north edge).

============================ ======= ===================== =====================================
Group                        Edge    Span (um)             Order
============================ ======= ===================== =====================================
test                         west    y 94.08 to 128.52     ``scan_en``, ``test_mode``,
                                                           ``scan_in``, ``scan_out``
ingress                      west    y 235.20 to 316.68    ``in_ready``, ``in_valid``,
                                                           ``in_data``
hard-fail queue              east    y 248.64 to 303.24    ``hf_ready``, ``hf_valid``,
                                                           ``hf_data``
host log                     east    y 308.28 to 362.88    ``hl_ready``, ``hl_valid``,
                                                           ``hl_data``
clocks, resets, AXI4-Lite    north   x 1512.00 to 1564.32  ``clk``, ``rst_n``, ``axi_clk``,
                                                           ``axi_rst_n``, then the AW, W, B, AR
                                                           and R channels
============================ ======= ===================== =====================================

The ingress pins face the ingress in the band corner. The test ports face the corner below it,
beside the SRAM row, because the chains of the east partitions reach them along the band and the
band's rows take their repeaters. The north group lies above the channel between the columns, with
one pin every 0.48 um on Metal2 and Metal4 in turn. It is 52.32 um long, so its end pins stand about
1 um beyond the channel's edges and reach the channel along the die's top margin. ``clk`` reaches
both strips and the band through the channels, and the AXI4-Lite nets run down to the register file
in the band. The supply pins are described under Power. The hand-off lists every pin of the
partition abstract in order (see Hand-off).

The spans above are read from the final DEF of ``top-final-9``. Against release 2.1 the ingress,
hard-fail and host-log spans lie 2.10 um higher and the east edge 2.40 um further east, while the
test and north groups keep their places.

Spare cells
-----------

Both levels hold groups of spare cells for changes in the metal layers alone (mixes in the
floorplan chapter of the specification, section Spare cells). Every spare is named
``spare_GROUP_N``, its inputs are held low by tie cells of its own group and its outputs are open.
The groups are placed by query at the end of placement, around a point that the placement script
finds from the placed design, on the nearest free sites, and are fixed there. None stands in a
channel or a repeater row.

The top's groups, in top coordinates, as the final DEF of ``top-final-9`` holds them (the same
places as in ``top-place-21``):

============== ========== ====== ============================================= ==========================
Group          Mix        Cells  Placed around                                 Extent (um)
============== ========== ====== ============================================= ==========================
``hf_queue``   queue      73     the registers of ``u_hf_queue``'s output      x 2787 to 2841,
                                 stage (``u_hf_queue.out_*``)                  y 246 to 291
``hl_queue``   queue      73     the registers of ``u_hl_queue``'s output      x 2932 to 2980,
                                 stage (``u_hl_queue.out_*``)                  y 272 to 321
``axi_regs``   registers  79     the cells of ``u_axi_regs``                   x 1497 to 1561,
                                                                               y 238 to 280
``west_strip`` small      27     the west strip at the channel level           x 33 to 86, y 1153 to 1187
``east_strip`` small      27     the east strip at the channel level           x 2988 to 3072,
                                                                               y 1138 to 1236
``band_west``  small      27     the band's middle under ``u_part1``           x 783 to 822, y 257 to 295
``band_east``  small      27     the band's middle under ``u_part3``           x 2252 to 2292,
                                                                               y 268 to 299
============== ========== ====== ============================================= ==========================

The 333 cells cover 3,643 um2. Each partition holds twelve groups of the small mix (324 cells,
3,701 um2), in partition coordinates in R0 (final DEF of ``part-route-5``):

=================== ===================================================== =========================
Groups              Placed around                                         Extent (um)
=================== ===================================================== =========================
``band0`` to        a third of the logic band's height (y 352), at x      x 199 to 1258, y 333 to 378
``band3``           214, 558, 902 and 1246
``band4`` to        two thirds of its height (y 480), at the same x       x 184 to 1254, y 442 to 503
``band7``
``edge0`` to        the pin strip (x 23), at y 324, 386, 447 and 509      x 14 to 61, y 299 to 541
``edge3``
=================== ===================================================== =========================

The floorplan checks of the placed ``top-final-9`` and ``part-route-5`` find every group full and
fixed, every spare input on a tie of its own group, and no spare in a channel.

The spare flops (one in each group, 55 in all) are scan flops with their clock, data, scan and
reset pins tied low. They are on no scan chain and in no clock tree, so the chain lengths and the
clock checks do not count them. A change that uses a spare flop must connect its clock and reset
and leave it off the chains, or stitch it in and change the chip's scan patterns.

Layers
------

=================== =========================================== ==============================================
Layer               Top                                         Partitions
=================== =========================================== ==============================================
Metal1              cell pins and rails                         cell pins and rails
Metal2 to Metal5    signals, and Metal5 supply straps over      signals, and Metal5 supply straps over the
                    the queue SRAMs                             SRAMs
TopMetal1           signals and supply straps                   supply straps, which are its supply pins, with
                                                                the top's vertical wires between them
TopMetal2           supply straps across the whole die          not used
=================== =========================================== ==============================================

No layer is left free over the outline. The top routes its signals from Metal2 to TopMetal1 with no
capacity reduction and no blockage, so wires of the top may lie anywhere under the outline, and
TopMetal2 carries the supply straps. We have not written an abstract of the top, so the chip must
treat Metal1 to TopMetal2 as taken over the whole outline and may only continue the TopMetal2 straps
at the west and east edges.

The top's route in ``top-final-9`` ends with no marker of the router, and sign-off finds no pin
over its slew, capacitance or fanout limit at any corner. Setup is met by 0.133 ns at the slow
corner and hold by 0.095 ns at the fast corner (see What was run). At the slow corner the pin
closest to its slew limit is ``B_DIN[7]`` of ``u_hl_queue.u_sram_high.u_macro``, with 0.347 ns
against the SRAM's 0.595 ns, and the largest load is 269.1 fF against 300 fF, on the output of
``u_hl_arb.push_data[58]``. In ``top-final-4``, 17 pins of long result and settings nets in the
queue band had reached 3.27 ns of slew at the slow corner, and setup had missed by up to 0.710 ns.
The layouts tried on the way there are in the run records.

Power
-----

The partitions bring their supply to their TopMetal1 straps (4.0 um wide, 68.4 um apart for each
net). The top builds:

* Metal1 rails on its own rows;
* TopMetal1 straps, 4.0 um wide, one for each net every 75 um, over its strips and the queue band,
  kept off the partitions;
* Metal5 straps, 2.0 um wide, one for each net every 60 um, over the queue SRAMs, joined to their
  Metal4 supply stripes (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and to TopMetal1;
* TopMetal2 straps across the whole die, 10 um wide, 27 for each net, one every 37.8 um
  alternating ``VSS`` (lower edge at y = 18.78 um) and ``VDD`` (lower edge at y = 56.58 um), joined
  by TopVia2 to every TopMetal1 strap of the top and of the partitions.

The supply pins ``VDD`` and ``VSS`` are the 10 um ends of the TopMetal2 straps on the west and east
die edges, on TopMetal2. The chip's mesh continues there, and the IR-drop analysis feeds the grid at
those ends. The core supply is 1.2 V at the typical corner. Of the 3 % static drop, each level
has 1.5 %: the top from these ends to the partition pins, and the partition from its pins.

=================== ============ ============== ===================================
Level               Share        Static drop    Run
=================== ============ ============== ===================================
top                 1.5 %        0.15 %         ``top-final-14`` sign-off (1.81 mV)
partition           1.5 %        1.08 %         ``part-route-5`` sign-off (13.0 mV)
=================== ============ ============== ===================================

Clocks
------

``clk`` (128 MHz, ``core_clk`` in the constraints) clocks everything but the register file, and
``axi_clk`` (64 MHz) clocks the AXI4-Lite register file and scan chain 19. The chip divides
``axi_clk`` from the core clock by two, and each rising edge of ``axi_clk`` must coincide with every
second rising edge of ``clk`` at the logger's pins. The two are timed as one synchronous pair, and
no synchronizer stands between them, so the chip must keep the two pins in phase. Any offset
between them adds to the skew between the domains, which the specification limits to 0.7 ns across
both levels, and to the hold requirement of every crossing. The logger uses only rising edges of
``axi_clk``.

The clock trees start at the two pins. The top's clock nets are routed before its signal nets and
held while those are routed, and the tree is balanced on its own routed wires (floorplan chapter of
the specification, section Clock balance across the levels). The mean insertion delay at the top's
own registers is the reference of every port budget (see Port budgets):

=============== ============ ============ ============
Clock           slow (ns)    typ (ns)     fast (ns)
=============== ============ ============ ============
``core_clk``    3.403        2.284        1.633
``axi_clk``     3.396        2.186        1.521
=============== ============ ============ ============

These are the means over the top's own clock pins (4,614 of ``core_clk``, eight of them on the queue
SRAMs, and 114 of ``axi_clk``) in the ``skew`` check of ``top-final-14``. The budgets' reference is
sign-off's mean over the registers alone; its distance from these figures was read to be within
2 ps on ``top-final-9`` and was not read again. Over both levels and both clocks the spread is
0.335 ns at the slow corner, 0.280 ns at the typical and 0.270 ns at the fast corner, against the
limit of 0.7 ns. The partitions' registers and SRAMs see the clock on average 1.333 ns after the
partition's clock pin at the slow corner. Results across both levels,
section Skew and insertion delay, gives the spread of each leaf group and partition for the run
that its tables name.

In shift both clocks run at 40 ns and rise together.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain, both active low. Either pin can
fall at any moment. ``rst_n`` can rise at any moment, and ``axi_rst_n`` rises just after an
``axi_clk`` edge, as AXI requires, so at least one ``axi_clk`` edge samples it low. Each passes
through a synchronizer whose first flip-flop the pin clears, so a low pulse of ``rst_n`` of any
length is seen, and whose next two flip-flops pass both edges on, so every register enters and
leaves reset just after an edge of its clock. The exceptions are ``s_axi_bvalid`` and
``s_axi_rvalid``, which fall with ``axi_rst_n`` itself, as AXI requires. Both clocks must run while
a reset is held. The core reset is synchronized on ``axi_clk`` first, and the core domain takes that
copy two core edges later, so the register file has stopped its channels before a core register
changes. The constraints bound each reset pin's path to its synchronizer, and that of
``axi_rst_n`` to the two response registers, by one core period (7.8125 ns, or 40 ns in shift)
without clock latency, and check no hold on it. ``test_mode`` bypasses every synchronizer, so in
test the reset pins act directly.

A reset of one domain alone does the following (the specification, section Resets, gives the
edges):

* Core reset alone: the register file answers every transfer up to the third ``axi_clk`` edge after
  ``rst_n`` falls, and a read returns the value at its transfer. The core domain then resets.
  Records, updates and results in flight are lost, both queues empty, the class, overflow and
  parity counts, the sticky events and the sweep counter return to zero, and a pending or running
  sweep is abandoned. ``in_ready``, ``hf_valid`` and ``hl_valid`` are low, and after the release
  every partition clears its tables in 512 cycles, during which ``in_ready`` stays low. No channel
  is ready until the AXI-domain copy of the core reset is released, and no command follows the
  reset.
* AXI reset alone: the master must hold its valid outputs low. ``s_axi_bvalid`` and
  ``s_axi_rvalid`` fall as soon as ``axi_rst_n`` falls, so a waiting response is lost, and stay
  low until the response of a transaction that transfers after the release. The masks return to
  their reset values at the second ``axi_clk`` edge, any AXI transaction in flight is abandoned and
  no AXI channel is ready until the release. The core domain runs on, and a command written before the
  reset runs with the masks in force at its write. Events and counts are kept.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the top's registers of its
clock, so the chip's own flip-flops must see the clock edge at about the insertion delays above.
Inputs must hold for 0 ns after that arrival. Every input is driven by an ``sg13g2_buf_4`` and every
output drives 20 fF, in both modes.

========================================== ============ =================== ===================
Ports                                      Clock        func                shift
========================================== ============ =================== ===================
``in_valid``, ``in_data``, ``in_ready``    ``core_clk`` 3.5 ns              3.5 ns
``hf_ready``, ``hf_valid``, ``hf_data``    ``core_clk`` 4.3 ns              4.3 ns
``hl_ready``, ``hl_valid``, ``hl_data``    ``core_clk`` 3.9 ns              3.9 ns
``s_axi_*``                                ``axi_clk``  7.0 ns              7.0 ns
``scan_in``, ``scan_out``, chains 0 to 18  ``core_clk`` 3.5 ns              3.5 ns
``scan_in[19]``, ``scan_out[19]``          ``axi_clk``  3.5 ns              3.5 ns
``rst_n``, ``axi_rst_n``                   none         7.8125 ns at most   40 ns at most
``scan_en``, ``test_mode``                 none         held at 0           held at 1
========================================== ============ =================== ===================

A budget is the part of the period outside the logger: the latest input arrival, or the time the
chip needs after an output leaves, both counted from the mean arrival. The shift constraints keep
the functional budgets, while sign-off's configuration gives every port 3.5 ns in shift. At 40 ns
either leaves ample time.

Flat timing of both levels on ``top-final-14`` meets these budgets in both modes at the slow and
fast corners. The worst setup slack is +0.066 ns (functional mode, slow corner, from the input
``scan_in[12]`` to a scan input of ``u_part3``) and the worst hold slack +0.061 ns (fast corner,
from ``u_hf_queue.out_data[2]`` to the output ``hf_data[2]``). Every path from an
input has at least that hold slack, so every input meets the 0 ns hold budget and the chip needs
no extra hold margin at the logger's inputs.

Partition port budgets at the top
---------------------------------

The partition's budgets are derived in the floorplan chapter of the specification: 2.0 ns outside
the partition for every port but ``rst_n``, which has 3.0 ns, counted from the mean clock arrival at
the partition's registers. At the top, the outside part of an input is the arrival at the partition
pin, and that of an output is the period less the setup uncertainty less the pin's required time.
Estimates of these on the placed top, and a proposal to widen the handshake outputs' budgets, are in
the run records. The proposal was not taken, because the routed top meets the specification's
budgets.

On ``top-final-14`` flat timing of both levels, with each partition's own parasitics under its four
instances, gives every partition port positive slack in all four placements. The smallest setup
slacks are at the scan ports of the east partitions (+0.066 ns at ``scan_in[0]`` of ``u_part3``,
+0.242 ns at ``scan_in[2]`` of ``u_part2``, and +0.481 ns at ``scan_out[3]`` of ``u_part2``),
``rst_n`` has at least +0.531 ns (``u_part0``), and the smallest hold slack is +0.177 ns
(``cfg_set_id[1]`` at ``u_part1``). Both bits of ``sts_overflow`` have at least +5.313 ns of setup
and +0.231 ns of hold slack.

The table below gives each port's budget, its flat slack (setup at the slow corner / hold at the
fast corner) in each placement, and the pin order of the abstract. It is written by ``make
port-budgets`` from the flat timing of ``top-final-14``. A bus's bare name in the constraints
(``sts_overflow``) gives its budget to every bit, as in the timer.

.. include:: port_budgets.rst

The scan ports of the partition are wired straight to the top's ``scan_in`` and ``scan_out``
ports, whose own budgets are 3.5 ns in both modes, so the partition's 2.0 ns cannot hold for them
in either mode as a budget of its own. In flat timing the whole path from the top's port to the
partition's first flop is timed, and it passes in ``top-final-14``. The closest is ``scan_in[12]``
to a flop of ``u_part3``, with +0.066 ns of setup slack in the functional mode at the slow corner.

Scan
----

Every flip-flop of both levels but the spare flops is a scan flop on one of 20 chains, stitched by
location after the first placement. In the partition the chains run in a serpentine over bands of
30.24 um. At the top they follow one way that starts beside the scan ports in the band corner, runs
up and down the west strip, east along the queue band in columns of 30.24 um, and up and down the
east strip, so that no chain steps between the two side strips. No chain ends on a reset
synchronizer's first stage. ``scan_en`` high makes every flop take its scan input and every clock
gate pass its clock. ``test_mode`` high bypasses the reset synchronizers. In shift both are high,
and both clocks run at 40 ns. No capture mode is constrained, so capture with ``test_mode`` high is
not timed.

=========== ============ ============================================== ==========================
Chains      Clock        Flops                                          Length
=========== ============ ============================================== ==========================
0 to 15     ``core_clk`` chain ``i`` of ``u_partN`` for chain ``4*N+i``   831
16, 17, 18  ``core_clk`` the top's own flops on the core clock          1535
19          ``axi_clk``  the register file                              112
=========== ============ ============================================== ==========================

The 18,013 flops are the 4 x 3,324 of the partitions and the 4,717 of the top. No chain inverts.
On the final layouts of ``top-final-9`` and ``part-route-5`` the scan check finds every flop of
both levels on the chains with these lengths, and the scan-shift simulation on both final netlists
shifts every chain by its length (``make scan-shift``, 7,987 shift cycles). Release 2.1 had 4 x
3,327 and 4,709 flops, with partition chains of 832 flops (831 for ``i`` = 3) and top chains of
1533, 1533 and 1531.

SRAM models and estimates
-------------------------

Every SRAM is the kit's ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 16 in the partitions and four in the
queues, with BIST pins tied off and ``A_DLY`` and ``B_DLY`` tied to 1. The layouts use the kit's
LEF and GDS of it, timing uses its Liberty at each corner (slow 1.08 V and 125 C, typical 1.2 V and
25 C, fast 1.32 V and -55 C, where the cells' fast corner is at -40 C), and every simulation uses
the kit's Verilog model with its behavioural core, which has no timing.

Some figures rest on a reduced view and are estimates:

* The idle-power check computes power and the idle ratio at the slow corner alone (1.08 V and
  125 C), with the slow views of the cells and the SRAM and both levels' slow parasitics. The ratio
  is 6.02 % on ``top-final-14`` (on ``top-final-9`` it was 5.67 %, and 5.57 % at the typical
  corner), and no fast figure exists.
* Sign-off times the top with the partition's Liberty views, so its setup and hold slacks of the top
  (+0.065 ns and +0.094 ns in ``top-final-14``) leave out every path inside the partitions. Flat
  timing of both levels (``flat-timing``) times those paths, and passes on ``top-final-14`` with
  +0.066 ns of setup and +0.061 ns of hold slack.
* Sign-off's clock checks of the top count its own registers only. The skew over both levels is
  ours (``skew``), and stays within the limit at every corner on ``top-final-14``.
* A reset's clear arcs are not timed, so a path from a reset synchronizer through a register's clear
  to a register of the other domain rests on reasoning (specification, section Resets). So does the
  path from ``axi_rst_n`` through the clear of ``s_axi_bvalid`` and ``s_axi_rvalid`` to the ready
  registers, which can go metastable at the first edge after the fall while the master's valids
  are low, and which the synchronized reset clears one edge later. Sign-off's crossings check takes
  the pin's path to the two response registers as a listed crossing that it does not verify.
* The top's abstract of the partition covers its outline, pins and obstructions. Sign-off's LVS and
  DRC of the top ran on the merged GDS with the partition and the SRAMs as black boxes, and the
  partition passed both in its own sign-off (``part-route-5``).

What was run
------------

``top-final-14`` was built in the working build with one ``make signoff`` at commit f2376d2: both
levels' whole sign-off, then the project's own checks. Release 3.0's own runs are in its release
record.

============================= ================== =================================================================
Check                         Run                Result
============================= ================== =================================================================
partition, whole sign-off     ``part-route-5``   SIGNOFF PASS, 29 checks, setup +0.426 ns, hold +0.100 ns
top, whole sign-off           ``top-final-14``   SIGNOFF PASS, 30 checks, setup +0.065 ns, hold +0.094 ns
equivalence, both levels      ``top-final-14``   final netlists equivalent to the RTL, with ``scan_en`` held at 0
flat timing, both levels      ``top-final-14``   setup +0.066 ns (func, slow), hold +0.061 ns (fast), both modes
skew, both levels             ``top-final-14``   0.335 ns slow, 0.280 ns typical, 0.270 ns fast, limit 0.7 ns
queue SRAM clock lead         ``top-final-14``   0.185 to 0.282 ns at slow (window 0.10 to 0.30 ns), at least
                                                 0.043 ns at fast (``u_hf_queue.u_sram_low``)
idle power, slow corner       ``top-final-14``   6.02 % of full load, limit 15 %
gated flip-flops              ``top-final-14``   98.13 % (17,679 of 18,016), limit 92 %
scan shift, 20 chains         ``top-final-14``   every chain shifts its length
top DRC, kit's extra rules    ``top-final-14``   no marker, partitions and SRAMs as black boxes (1,295 s)
four-state runs, both levels  RTL                every output known after reset
floorplan checks              ``top-final-14``,  pass at both levels
                              ``part-route-5``
regression, seeds 1 to 10     RTL                110 of 110 runs pass
============================= ================== =================================================================

The release runs of sign-off (``--release``) were not made on ``top-final-14``. The partition SRAMs
lead their capture flops within their windows at every corner.

The top's whole sign-off of ``top-final-14`` gives a workload power of 90.61 mW at the typical
corner, the partitions included.

Design rules were checked as follows:

* The top's DRC in sign-off of ``top-final-14`` ran the kit's main rules (590) on the merged GDS
  (``extra_rules = false``), as sign-off does at a release of a block of over 10,000 cells, with the
  partitions and SRAMs as black boxes, and found nothing.
* The partition's DRC passed in its whole sign-off run (``part-route-5``) with the rule set that its
  configuration gives (862 rules).
* The kit's extra rules ran on earlier tops, each time with 0 markers. On the GDS of
  ``top-final-3`` (862 rules, 12.5 minutes) and of ``top-final-6`` (862 rules, 828 s) the
  partitions were black boxes. On that of ``top-final-4``, and of ``eco1-final-1`` (862 rules,
  7,918 s), the partitions were checked inside. On that of ``top-final-9`` they ran with the partitions checked
  inside (``make wfl_top-drc-extra-inside``, 8,010 s) and found nothing. On that of
  ``top-final-14`` they ran with the partitions as black boxes (``make wfl_top-drc-extra``, 1,295 s)
  and found nothing.
* No density check and no metal fill were run at either level.
* Sign-off's antenna check passed at both levels (the top in ``top-final-14``, the partition in
  ``part-route-5``). A stricter copy of the kit's antenna deck, which does not credit a driver joined
  only by a higher metal, ran once on the top's GDS of ``top-final-3`` and gave no marker. It was
  not run on a later layout, and it was never tried on a layout with a known antenna fault, so its
  silence shows little.
* LVS passed at both levels in sign-off (the top in ``top-final-14``, the partition in
  ``part-route-5``).

The top's GDS of ``top-final-9`` holds the kit's cells twice: under their own names for the top's
instances, and under names ending in ``$1`` for those of the partition's GDS, which the merge takes
whole.

Hand-off
--------

``make handoff`` gathers the views below into ``build/handoff/``. It first looks for every layout
file of both levels and fails when one is missing, without making anything. It then brings both
levels up to date through their own make rules, which may run stages whose inputs have changed,
writes the partition port budget table again from flat timing of the handed-off top (``make
port-budgets``), copies every view into a staging folder, writes the constraint files, reads each
copy back, and writes ``MANIFEST.tsv``. The staging folder replaces ``build/handoff/`` only when
every read-back has passed. ``make handoff-views`` does the same without making the levels or
writing the budget table first.

The budget table that is handed off is the one that this run of ``make port-budgets`` writes under
``build/timing/``, beside its log.

====================================== ============================================================
File                                   Contents
====================================== ============================================================
``wfl_part/wfl_part.gds``              the partition's GDS
``wfl_part/wfl_part.lef``              the partition abstract
``wfl_part/wfl_part_*.lib``            the partition's Liberty at the slow, typical and fast corners
``wfl_part/wfl_part.v``                the partition's final netlist, fill removed, antenna diodes
                                       kept
``wfl_part/wfl_part_physical.v``       the same with every cell of the layout, fill included
``wfl_part/wfl_part_*.spef``           the partition's parasitics at each corner
``wfl_part/wfl_part.MODE.CORNER.sdc``  the partition's constraints for ``func`` and ``shift`` at the
                                       slow, typical and fast corners (six files)
``wfl_part/wfl_part_pins.tsv``         every signal pin of the abstract, north to south
``wfl_top/wfl_top.gds``                the merged GDS of the top
``wfl_top/wfl_top.v``                  the top's final netlist, fill removed, decap and antenna
                                       cells kept
``wfl_top/wfl_top_physical.v``         the same with every cell of the layout, fill included
``wfl_top/wfl_top_*.spef``             the top's parasitics at each corner
``wfl_top/wfl_top.MODE.CORNER.sdc``    the top's constraints for ``func`` and ``shift`` at the slow,
                                       typical and fast corners (six files)
``doc/port_budgets.rst``               the partition port budgets against flat slack
``doc/pin_order.rst``                  the partition's pin order from the floorplan chapter
``doc/flat-timing.log``                the summary of flat timing of both levels
``doc/idle-power.log``                 the idle-power result
``readback/``                          the log of every read-back, the constraint drafts and the
                                       references that they resolved to
``MANIFEST.tsv``                       every file with its size, SHA-256, the log of the stage that
                                       wrote it, that log's time and whether that stage's inputs
                                       have changed since, under the commit of the hand-off
====================================== ============================================================

Every constraint file stands alone, one for each level, mode and corner (for example
``wfl_top/wfl_top.func.slow.sdc``). The level's port constraints are written in, and the sign-off
command's budget procedures are no longer sourced. Each call of those procedures placed the port
delays at the mean clock arrival at the level's registers. The hand-off resolves every call on the
final layout at the file's corner and writes it as a literal ``-reference_pin``, the clock pin of
one register whose arrival lies within 0.5 ps of that mean. The header of each file names the
layout by its SHA-256, and each reference pin with its arrival. Each SPEF names nets as the netlist
beside it does, and a partition's SPEF is read under each instance (``read_spef -path u_partN``).

Every view is read back once from its copy:

* Each GDS in KLayout: one top cell of the level's name, the bounding box equal to the outline,
  one instance for every component of the final DEF, every SRAM and partition at its DEF place and
  orientation, 4 or 20 SRAMs through the hierarchy, and no placed master without layout.
* The abstract in the router: a block of the partition's outline, ``VDD`` and ``VSS`` on
  TopMetal1 alone, and 294 signal pins on Metal3 at the west edge on the 0.42 um tracks, from
  ``scan_en`` to ``log_data[0]``.
* Each Liberty file in the router's timer: one cell ``wfl_part`` in a library named for its corner,
  the abstract's signal pins with their directions, ``clk`` as a clock pin, and timing arcs.
* Each SPEF in the router's timer, with the netlist beside it: every driver of a net with loads
  annotated whole. The functional constraints of the slow corner are read with the slow files and
  the shift constraints of the fast corner with the fast, and every name in them must match.
* Each constraint file alone in the timer, on its level's copies (the top's with the partition's
  Liberty and abstract): propagated clocks, no message and nothing sourced. Its worst setup and
  hold slack must come within 5 ps of sign-off's for the same mode and corner, from a report of the
  same layout, constraints and partition views (sign-off of ``top-final-14`` for the top and of
  ``part-route-5`` for the partition).
* The netlists in the simulator: the testbench's workload on both final netlists, and again on both
  physical netlists, must end in ``BENCH PASS``.
* The flat timing and idle-power results must hold their verdict line and be newer than the
  netlists and parasitics they were made from. They are handed over whatever their verdict.

The hand-off of ``top-final-14`` passed in the working build at commit f2376d2. Its read-backs gave
these results:

=============================== =====================================================================
Read-back                       Result in the hand-off of ``top-final-14``
=============================== =====================================================================
GDS, partition                  outline 1422.24 x 835.38 um, 40,155 instances as in the DEF, 4 SRAMs
GDS, top                        outline 3078.72 x 2052.54 um, 43,288 instances as in the DEF, 8 macros
                                in place, 20 SRAMs through the hierarchy
abstract                        outline and supply pins as required, 294 signal pins
Liberty, three corners          294 pins with their directions, ``clk`` the clock pin, 582 timing
                                arc sets each
SPEF, both levels, all corners  every loaded driver annotated, every name of the slow and fast
                                constraints matched
constraint files, 12            every worst setup and hold slack within 0.0 ps of sign-off's
netlists in the simulator       ``BENCH PASS`` on the final and on the physical netlists
flat timing, idle power         verdict PASS, newer than their inputs
manifest                        33 files and 102 read-back records under ``f2376d2-dirty`` (the
                                documents were being edited), none from a stale stage
=============================== =====================================================================

``make handoff-fails`` shows the hand-off failing: on a missing partition view before any level is
made, on an abstract one site too wide (the LEF check and the top's GDS check fail, and no
hand-off is written), and on a partition SPEF without its second half of nets. It also reads a
partition constraint file back with the budget procedures sourced again, with every port delay
moved as a reference 0.2 ns late would move it, and against a sign-off report of another name and
layout that lacks the figures of its mode and corner, and each of these must fail on its fault.

Partition views
---------------

The top reads these views of the partition:

* LEF: a size of whole 0.48 um sites by whole 3.78 um rows; every signal pin on one edge (west in
  R0) on Metal3, centred on a multiple of 0.42 um from the south edge; obstructions on Metal1 to
  Metal5 over the whole block; nothing on TopMetal1 but the ``VDD`` and ``VSS`` straps, which are the
  supply pins, so that the top can land TopVia2 on them and run vertical wires between them;
  nothing on TopMetal2.
* Liberty for the slow, typical and fast corners (``wfl_part_slow.lib``, ``wfl_part_typ.lib`` and
  ``wfl_part_fast.lib``), each written in a session with that corner alone, from constraints
  without a driving cell, with propagated clocks, so that the partition's clock insertion delay is
  in its arcs.
* The antenna areas of every signal pin, which the top's antenna repair needs at the partition's
  edge.
* All of these in ``build/wfl_part/views/``, where the partition flow's ``wfl_part-views`` target
  writes them. The top flow reads them from ``WFL_PART_VIEWS``, which points there by default.
