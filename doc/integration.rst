Integration notes
=================

``wfl_top`` is a rectangular block of 3075.84 x 2050.44 um. It holds the four copies of the
hardened partition ``wfl_part`` in a 2 x 2 cluster, the four SRAMs of the two result queues in a
row along the south edge, and the top's own logic in a strip on the west and east sides of the
cluster and in a queue band between the cluster and the SRAMs. The two channels between the
partitions are 49.92 um (between the columns) and 49.14 um (between the rows) wide and carry
routes only. Top signals use Metal1 to TopMetal1, and TopMetal2 carries the chip's supply straps.

The figures below come from run ``top-place-7`` (see the runs table), which placed the top with the
abstract and timing views that the partition flow wrote from its routed partition
(``part-route-3``). They are placement figures: ideal clocks and wires estimated from the
placement.

Outline
-------

The outline follows the utilization rule of the specification: the four partitions as the
partition flow sized them (for 62 %), the top's own standard-cell area at 64 % of the core area
that its SRAMs leave, and the two channels, drawn as a 1.5:1 rectangle. The top's cell area is
its placed area in ``top-place-7`` (scan flops, port buffers, tie cells and placement repair, no
clock tree). The outline was first drawn from ``top-place-5`` and grew by 4.32 x 2.94 um to bring
the top under 64 %.

================================= ================= ==========================================
Item                              Area (um2)        Rule
================================= ================= ==========================================
four partitions                   4,752,443         4 x 1422.24 x 835.38 um
top standard cells                431,938           ``top-place-7``
top core for cells at 64 %        674,903           431,938 / 0.64
top SRAMs                         602,601           4 x 685.49 x 219.77 um
channels                          225,635           49.92 x 1719.90 + 49.14 x 2844.48 um
core needed                       6,255,582
================================= ================= ==========================================

The die is 6408 sites (3075.84 um) wide and 4882 tracks of 0.42 um (2050.44 um) tall, which is
1.5001:1. Its core, inset by 4.80 um at the sides, 3.78 um at the bottom and 5.46 um at the top,
holds 540 rows, 6,258,809 um2. In ``top-place-7`` the top's 431,938 um2 of cells fill 63.7 % of
the 678,130 um2 that the partitions, SRAMs and channels leave.

The side strips are 85.92 um wide each, and the queue band (below the cluster) is 321.30 um tall,
of which the SRAM row and its keep-out take 224.57 um.

The outline is not final. A trial global route of ``top-place-6`` (``top-groute-1``) overflows in
the side strips, which carry about 400 nets past the level of the channel on 358 vertical tracks,
so the width may still grow.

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
``u_hl_queue.u_sram_high.u_macro``  MX       293.76, 3.78
``u_hl_queue.u_sram_low.u_macro``   MX       989.28, 3.78
``u_hf_queue.u_sram_high.u_macro``  MX       1684.80, 3.78
``u_hf_queue.u_sram_low.u_macro``   MX       2380.32, 3.78
=================================== ======== ======================

Every SRAM has a keep-out of 4.80 um on each side, and every partition one of 0.96 um. The flow
finds the hard-fail pair as the SRAMs that share the most hierarchy with the registers that drive
``hf_valid``.

Within the strips, the registers that meet a partition's pins (up to three cells from a pin) are
held in a region of the strip in front of that partition's pins. In ``top-place-7`` the nearest
such register is on average 101 to 150 um from its pin and at most 385 um, in all four placements.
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
uncertainty less the pin's required time. The worst of each group over all four partitions in
``top-place-7`` (ideal clocks, placement wires):

=================================================== ======== =========== ========================
Ports                                               Budget   Top part    Verdict
=================================================== ======== =========== ========================
``rec_valid``, ``rec_data``                         2.0      1.08        holds
``clk_en``                                          2.0      1.45        holds
``hard_ready``, ``log_ready``                       2.0      0.77        holds
``cfg_*``                                           2.0      0.89        holds
``hard_data``                                       2.0      1.59        holds
``log_data``                                        2.0      2.68        exceeds
``sts_busy``, ``sts_sweep``, ``sts_overflow``       2.0      1.59        holds
``log_valid``                                       2.0      4.03        exceeds
``rec_ready``                                       2.0      4.57        exceeds
``hard_valid``                                      2.0      5.91        exceeds
``rst_n``                                           3.0      2.04        holds
``scan_in``                                         2.0      6.20        exceeds
``scan_out``                                        2.0      6.00        exceeds
=================================================== ======== =========== ========================

The handshake outputs of the partition feed logic in the dock (the clock enable, the dock's idle
state and the enables of its result buffers) before they reach a register, so the top needs far
more than 2.0 ns after those pins. Either the dock registers them at its side of the port, or the
budgets of ``hard_valid``, ``log_valid``, ``rec_ready`` and ``log_data`` give the top about 6 ns,
which the partition can meet because each of these ports leaves a register next to its pin.

The scan ports of the partition are wired straight to the top's ``scan_in`` and ``scan_out``
ports, whose own budgets are 3.5 ns in both modes, so the partition's 2.0 ns cannot hold for them
in either mode. Their budgets need the top's 3.5 ns plus the route across the die (up to about
2.7 ns to the east partitions in ``top-place-7``). In shift, at 40 ns, that leaves the partition
ample time.
