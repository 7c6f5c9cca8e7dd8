Integration notes
=================

``wfl_top`` is a rectangular block of 3076.32 x 2050.86 um. It holds the four copies of the
hardened partition ``wfl_part`` in a 2 x 2 cluster, the four SRAMs of the two result queues in a
row along the south edge, and the top's own logic in a strip on the west and east sides of the
cluster and in a queue band between the cluster and the SRAMs. The two channels between the
partitions are 49.92 um (between the columns) and 49.14 um (between the rows) wide and carry
routes only. Top signals use Metal1 to TopMetal1, and TopMetal2 carries the chip's supply straps.

The figures below come from run ``top-place-12`` (see the runs table), which placed the top with the
abstract and timing views that the partition flow wrote from its routed partition
(``part-route-3``). They are placement figures, ideal clocks and wires estimated from the
placement, unless they name a global route.

Outline
-------

The outline follows the utilization rule of the specification: the four partitions as the
partition flow sized them (for 62 %), the top's own standard-cell area at 64 % of the core area
that its SRAMs leave, and the two channels, drawn as a 1.5:1 rectangle. The top's cell area is
its placed area in ``top-place-12`` (scan flops, port buffers, tie cells, the buffers held on the
long routes and placement repair, no clock tree). The outline was first drawn from ``top-place-5``
and grew by 4.32 x 2.94 um to bring the top under 64 %, and by one site and one track more when the
held buffers of the long routes (below) added about 2,600 um2.

================================= ================= ==========================================
Item                              Area (um2)        Rule
================================= ================= ==========================================
four partitions                   4,752,443         4 x 1422.24 x 835.38 um
top standard cells                434,565           ``top-place-12``
top core for cells at 64 %        679,008           434,565 / 0.64
top SRAMs                         602,601           4 x 685.49 x 219.77 um
channels                          225,635           49.92 x 1719.90 + 49.14 x 2844.48 um
core needed                       6,259,687
================================= ================= ==========================================

The die is 6409 sites (3076.32 um) wide and 4883 tracks of 0.42 um (2050.86 um) tall, which is
1.5000:1. Its core, inset by 4.80 um at the sides, 3.78 um at the bottom and 5.88 um at the top,
holds 540 rows, 6,259,789 um2. In ``top-place-12`` the top's 434,565 um2 of cells fill 63.99 % of
the 679,110 um2 that the partitions, SRAMs and channels leave, as the floorplan check counts it.

The west strip is 85.92 um wide and the east strip 86.40 um, and the queue band (below the
cluster) is 321.30 um tall, of which the SRAM row and its keep-out take 224.57 um.

The outline does not route yet (see Routing below).

Placement
---------

The partition's width is a whole number of 0.48 um sites and its height a whole number of 3.78 um
rows, and every partition origin lies on a site and row boundary of the top. A partition pin at a
multiple of 0.42 um from the partition's south edge therefore lands on a top track in every
orientation.

================== ======== ====================== ============= ==============================
Instance           Orient   Origin (um)            Pin edge      Pins in top coordinates (um)
================== ======== ====================== ============= ==============================
``u_part0``        R0       90.72, 1209.60         west          x 90.72, y 1503.08 to 1748.36
``u_part1``        MX       90.72, 325.08          west          x 90.72, y 621.50 to 866.78
``u_part2``        MY       1562.88, 1209.60       east          x 2984.32, y 1503.08 to 1748.36
``u_part3``        R180     1562.88, 325.08        east          x 2984.32, y 621.50 to 866.78
================== ======== ====================== ============= ==============================

The queue SRAMs lie on the core's south edge in MX, pins facing north into the queue band, 10.03 um
apart, with the hard-fail pair nearest the east edge:

=================================== ======== ======================
Instance                            Orient   Origin (um)
=================================== ======== ======================
``u_hl_queue.u_sram_high.u_macro``  MX       294.24, 3.78
``u_hl_queue.u_sram_low.u_macro``   MX       989.76, 3.78
``u_hf_queue.u_sram_high.u_macro``  MX       1685.28, 3.78
``u_hf_queue.u_sram_low.u_macro``   MX       2380.80, 3.78
=================================== ======== ======================

Every SRAM has a keep-out of 4.80 um on each side, and every partition one of 0.96 um. The flow
finds the hard-fail pair as the SRAMs that share the most hierarchy with the registers that drive
``hf_valid``.

Synthesis leaves a unit's name on its registers only, so the flow gives a unit every cell that
meets the registers of that unit alone (through nets of up to 24 pins), and leaves the rest free.
Global placement then holds these units in regions:

============== ===================== ================================================================
Unit           Strip                 Height
============== ===================== ================================================================
``u_ingress``  west                  centred on the channel between the partition rows, at 70 %
``u_dock0``    west                  from the ingress to the core's north edge
``u_dock1``    west                  from the band to the ingress
``u_axi_regs`` east                  the north end, under the AXI4-Lite pins, at 70 %
``u_dock2``    east                  from the channel level to the register file
``u_dock3``    east                  from the band to the channel level
============== ===================== ================================================================

The ingress faces the channel, so its records leave north, south and east from there. The arbiters,
queues, class counts and sweep control are left to the band. The regions are dropped after global
placement, so that repair's buffers stand next to their nets instead of wherever a strip has room.
In ``top-place-12`` the nearest register to a partition pin is on average 126 to 163 um away and at
most 512 um.

Two kinds of net cross the die where no repeater can stand, and get a buffer held at one end with
the net left alone by repair:

* each record net from the ingress to the east docks, through an ``sg13g2_buf_16`` at the ingress,
  along the channel between the partition rows (96 nets);
* each result output of the north docks (``u_dock0`` and ``u_dock2``) towards the arbiters, through
  an ``sg13g2_buf_8`` in the strip at the channel level, so that the router can take it along the
  channel and down TopMetal1 over the south partition (128 nets a dock).

The core reset synchronizer sits in the queue band under the crossing of the channels. Each
partition's ``rst_n`` has a branch of its own from the synchronizer, and the reset branches and the
scan chains of ``u_part2`` and ``u_part3`` run along the queue band and up the strip of their
partition, because no repeater can stand over a partition or in a channel.

Pins
----

Horizontal edges use Metal3 and Metal5 in turn, one pin every 0.84 um; the north edge uses Metal2
and Metal4 in turn, one pin every 0.48 um. Each bus runs from bit 0 upwards (west and east edges,
south to north) or eastwards (north edge).

============================ ======= ===================== =====================================
Group                        Edge    Span (um)             Order
============================ ======= ===================== =====================================
ingress                      west    y 1144.08 to 1225.56  ``in_ready``, ``in_valid``,
                                                           ``in_data``
test                         west    y 256.62 to 291.06    ``scan_en``, ``test_mode``,
                                                           ``scan_in``, ``scan_out``
hard-fail queue              east    y 246.54 to 301.14    ``hf_ready``, ``hf_valid``,
                                                           ``hf_data``
host log                     east    y 306.18 to 360.78    ``hl_ready``, ``hl_valid``,
                                                           ``hl_data``
core clock and reset         north   x 1537.44 to 1538.40  ``clk``, ``rst_n``
AXI4-Lite                    north   x 2987.52 to 3038.88  ``axi_clk``, ``axi_rst_n``, then the
                                                           AW, W, B, AR and R channels
============================ ======= ===================== =====================================

The ingress faces the channel between the partition rows, which is where its records leave for
the east docks. The test ports face the queue band, south of the ingress, because the chains of the
east partitions reach them along the band. ``clk`` enters above the channel between the columns,
from where the tree reaches both strips and the band through the channels. The supply pins are
described under Power.

Routing
-------

Top signals are routed on Metal1 to TopMetal1, with no capacity reduction on any layer. The
partition abstract obstructs Metal1 to Metal5 over the whole partition and leaves TopMetal1 open
between its supply straps (4.0 um wide, one every 34.2 um), so the top has no horizontal layer over
a partition. A wire reaches TopMetal1 over a south partition only from the channel between the
rows or from the band. The global router offers about 7 TopMetal1 tracks in each strap period
there, where the spacing rules leave room for 12, and it does not follow a per-net layer range.

The global route of ``top-place-12`` (``top-groute-6``, held to the tracks) ends with 29,598 tracks
of overflow, and 29 % of the die asks for more than it has, against 101,076 and 54 % for
``top-place-7`` routed the same way (``top-groute-3``). Most of what is left lies in the east strip
and spills over the partitions within 600 um of the east edge. Each strip offers 358 vertical tracks
on Metal2 and Metal4 and about 30 on TopMetal1, and cuts through the east strip count 366 to 408
vertical nets: the dock's own buses, the south-east dock's results, the sweep masks, the register
file's traffic to the class counts, and the part of the north dock's results that the router still
sends down the strip. A different partition pin order did not help in two trials (the run records
give them). The outline rule fixes the strips at about 86 um, and routing the top needs either
wider strips or fewer wires across the strips, for example registers for the north docks' results
at the channel level or a narrower path from each dock to the arbiters. Neither is in this flow.

The global route is the last stage of the top flow (``make wfl_top-groute``). It keeps its route
even where it overflows, so that its congestion report shows where, and no detailed route, clock
tree or routed timing of the top exists yet.

Clocks
------

``clk`` (128 MHz) and ``axi_clk`` (64 MHz) are timed as one synchronous pair, with both clocks
ideal at their pins and no synchronizer between them. The chip must deliver ``axi_clk`` divided
from the same source as ``clk``, with each rising edge of ``axi_clk`` on every second rising edge
of ``clk`` at the logger's pins. The clock trees start at the two pins, so any offset that
the chip leaves between the two pins adds directly to the skew between the domains, which the
specification limits to 0.7 ns across both levels, and to the hold requirement of every crossing.
The logger uses only rising edges of ``axi_clk``.

Power
-----

The partitions bring their supply to their TopMetal1 straps (4.0 um wide, 68.4 um apart for each
net). The top builds:

* Metal1 rails on its own rows;
* TopMetal1 straps, 4.0 um wide, one for each net every 50 um, over its strips and the queue band,
  kept off the partitions;
* Metal5 straps, 2.0 um wide, one for each net every 20 um, over the queue SRAMs, joined to
  their Metal4 supply stripes (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and to TopMetal1;
* TopMetal2 straps across the whole die, 10 um wide, 27 for each net, one every 37.8 um
  alternating ``VSS`` (first at y = 18.78 um) and ``VDD`` (first at y = 56.58 um), joined by
  TopVia2 to every TopMetal1 strap of the top and of the partitions.

The supply pins ``VDD`` and ``VSS`` are the 10 um ends of the TopMetal2 straps on the west and east
die edges. The chip's mesh continues there, and the IR-drop analysis feeds the grid at those ends.
Of the 3 % static drop, the top takes 1.5 % from these ends to the partition pins and the
partition 1.5 % from its pins.

What the top needs of the partition abstract
--------------------------------------------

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

Partition port budgets at the top
---------------------------------

The partition's budgets are derived in the floorplan chapter of the specification: 2.0 ns outside
the partition for every port but ``rst_n``, which has 3.0 ns. At the top, the outside part of an
input is the arrival at the partition pin, and that of an output is the period less the setup
uncertainty less the pin's required time. The worst of each group over all four partitions, with
ideal clocks and placement wires, is below for ``top-place-7`` (port registers held in front of the
pins) and ``top-place-12`` (whole docks held in their strips). The proposed budget adds about 0.8 ns
to the worse of the two for the clock skew between dock and partition and for the detours of a
congested route, rounded up to half a nanosecond. ``hard_valid`` and the scan ports are held at 6.5
ns, which leaves the partition 1.08 ns for its register and port buffer. These are estimates on the
partition's abstract, and the constraints still carry the specification's budgets.

=================================================== ======== ============= ============= ==========
Ports                                               Budget   top-place-7   top-place-12  Proposed
=================================================== ======== ============= ============= ==========
``rec_valid``, ``rec_data``                         2.0      1.08          0.82          2.0
``clk_en``                                          2.0      1.45          0.88          2.5
``hard_ready``, ``log_ready``                       2.0      0.77          0.70          2.0
``cfg_*``                                           2.0      0.89          0.98          2.0
``hard_data``                                       2.0      1.59          1.13          2.5
``log_data``                                        2.0      2.68          0.99          3.5
``sts_busy``, ``sts_sweep``, ``sts_overflow``       2.0      1.59          0.95          2.5
``log_valid``                                       2.0      4.03          3.50          5.0
``rec_ready``                                       2.0      4.57          2.01          5.5
``hard_valid``                                      2.0      5.91          1.85          6.5
``rst_n``                                           3.0      2.04          -             3.0
``scan_in``                                         2.0      6.20          -             6.5
``scan_out``                                        2.0      6.00          -             6.5
=================================================== ======== ============= ============= ==========

The handshake outputs of the partition (``hard_valid``, ``log_valid`` and ``rec_ready``) feed logic
in the dock (the clock enable, the dock's idle state and the enables of its result buffers) before
they reach a register, so the top needs far more than 2.0 ns after those pins. Holding each dock
whole beside its pins brought them down to 1.85 to 3.50 ns, but the placement of the dock logic is
not firm until the top routes, so the proposal keeps the larger of the two figures. The partition
can meet it, because each of these ports leaves a register next to its pin.

The scan ports of the partition are wired straight to the top's ``scan_in`` and ``scan_out``
ports, whose own budgets are 3.5 ns in both modes, so the partition's 2.0 ns cannot hold for them
in either mode. Their budgets need the top's 3.5 ns plus the route across the die (up to about
2.7 ns to the east partitions in ``top-place-7``). In shift, at 40 ns, that leaves the partition
ample time. The report of ``top-place-12`` does not trace the reset and scan pins, so their
``top-place-7`` figures stand.
