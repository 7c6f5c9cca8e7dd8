Integration notes
=================

``wfl_top`` is a rectangular block of 3076.32 x 2050.86 um. It holds the four copies of the
hardened partition ``wfl_part`` in a 2 x 2 cluster, the four SRAMs of the two result queues in a
row along the south edge, and the top's own logic in a strip on the west and east sides of the
cluster and in a queue band between the cluster and the SRAMs. The two channels between the
partitions are 49.92 um (between the columns) and 49.14 um (between the rows) wide and carry
routes only. Top signals use Metal1 to TopMetal1, and TopMetal2 carries the chip's supply straps.

The figures below come from run ``top-place-14`` (see the runs table), which placed the top with the
abstract and timing views that the partition flow wrote from its routed partition
(``part-route-4``). They are placement figures, ideal clocks and wires estimated from the
placement, unless they name a global route. Every slack at a partition pin is an estimate.

Outline
-------

The outline follows the utilization rule of the specification: the four partitions as the
partition flow sized them (for 62 %), the top's own standard-cell area at 64 % of the core area
that its SRAMs leave, and the two channels, drawn as a 1.5:1 rectangle. The top's cell area is
its placed area in ``top-place-14`` (scan flops, port buffers, tie cells, the buffers held on the
long routes, the reset tree and placement repair, no clock tree). The outline was first drawn from
``top-place-5`` and grew by 4.32 x 2.94 um to bring the top under 64 %, and by one site and one track
more when the held buffers of the long routes (below) added about 2,600 um2. The reset tree and
the buffers held on the routes through the channels leave ``top-place-14`` within 121 um2 of
``top-place-12``, so the outline stays.

================================= ================= ==========================================
Item                              Area (um2)        Rule
================================= ================= ==========================================
four partitions                   4,752,443         4 x 1422.24 x 835.38 um
top standard cells                434,444           ``top-place-14``
top core for cells at 64 %        678,819           434,444 / 0.64
top SRAMs                         602,601           4 x 685.49 x 219.77 um
channels                          225,635           49.92 x 1719.90 + 49.14 x 2844.48 um
core needed                       6,259,498
================================= ================= ==========================================

The die is 6409 sites (3076.32 um) wide and 4883 tracks of 0.42 um (2050.86 um) tall, which is
1.5000:1. Its core, inset by 4.80 um at the sides, 3.78 um at the bottom and 5.88 um at the top,
holds 540 rows, 6,259,789 um2. In ``top-place-14`` the top's 434,444 um2 of cells fill 63.97 % of
the 679,110 um2 that the partitions, SRAMs and channels leave, as the floorplan check counts it.

The west strip is 85.92 um wide and the east strip 86.40 um, and the queue band (below the
cluster) is 321.30 um tall, of which the SRAM row and its keep-out take 224.57 um.

At 1.5:1 these sizes follow from the outline alone. The cluster with its channels is 2894.40 x
1719.90 um, and the core area and the aspect ratio fix both the die's width and its height. The
strips therefore share what the width leaves beside the cluster (172.32 um) and the band takes what
the height leaves below it. A lower band makes the whole die smaller and the strips narrower with
it: a band of 240 um would give strips of about 25 um and leave the top's cells less than half the
area that they take up. Only the split between west and east and the place of each unit are free. By
unit, ``top-place-14`` fills the three areas as follows (cells of no unit, mostly held and repair
buffers, are counted with the band):

================ ========================================== ============ ============
Area             Units                                      Cells (um2)  Density
================ ========================================== ============ ============
west strip       ``u_dock0``, ``u_dock1``                   98,721       68 %
east strip       ``u_dock2``, ``u_dock3``                   98,297       67 %
queue band       ingress, class counts, queues, arbiters,   237,426      66 %
                 sweep control, register file
================ ========================================== ============ ============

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
instead of wherever a strip has room. In ``top-place-14`` the nearest register to a partition pin
is on average 153 to 185 um away and at most 588 um.

Four kinds of net cross the die where no repeater can stand, and get buffers held at their ends
with the net between left alone by repair:

* each record net of the ingress (96 nets), through an ``sg13g2_buf_16`` held in the band under
  ``u_part1``, the 96 spread evenly across its width, up TopMetal1 over that partition and along
  the channel between the rows to an ``sg13g2_buf_8`` at each end of the channel, which feeds the
  two docks of that side;
* each result bus output of the north docks (``u_dock0`` and ``u_dock2``) towards the band, through
  an ``sg13g2_buf_8`` in the strip at the channel level, so that the router can take it along the
  channel and down TopMetal1 over the south partition (66 nets a dock from ``top-place-16`` on, 128
  before);
* each setting of the sweep control (masks and ``set_id``, 44 nets) on its way to the north docks,
  through an ``sg13g2_buf_8`` at the foot of the channel between the columns, up that channel and
  along the channel between the rows to an ``sg13g2_buf_8`` at each end, so that the strips carry
  only the branches to the south docks;
* each AXI4-Lite port net (107 nets), between its pin above the channel between the columns and
  its port buffer held at the channel's foot. The output buffers are ``sg13g2_buf_8``. The AXI4-Lite
  ports leave the top 8.2 ns of their 15.6 ns period, so the 1.7 mm without repeaters costs little.

The core reset synchronizer sits in the queue band under the crossing of the channels. Each
partition's ``rst_n`` has a branch of its own from the synchronizer, and the reset branches and the
scan chains of ``u_part2`` and ``u_part3`` run along the queue band and up the strip of their
partition, because no repeater can stand over a partition or in a channel.

The top's own reset pins (about 1,600) get a tree built after global placement. The loads are split
by place, eight to an ``sg13g2_buf_4``, and the buffers eight to the next level, in three levels.
A buffer whose loads lie more than 400 um apart (x plus y) is an ``sg13g2_buf_16``, and its net stays
without repeaters, because repair would string small ones along it. Left to repair, the reset
reached some docks through 22 buffers and missed recovery at global route. In ``top-groute-19`` the
worst recovery slack is +2.36 ns.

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
ingress                      west    y 233.10 to 314.58    ``in_ready``, ``in_valid``,
                                                           ``in_data``
hard-fail queue              east    y 246.54 to 301.14    ``hf_ready``, ``hf_valid``,
                                                           ``hf_data``
host log                     east    y 306.18 to 360.78    ``hl_ready``, ``hl_valid``,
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
in the band. The supply pins are described under Power.

Routing
-------

Top signals are routed on Metal1 to TopMetal1, with no capacity reduction on any layer. The
partition abstract obstructs Metal1 to Metal5 over the whole partition and leaves TopMetal1 open
between its supply straps (4.0 um wide, one every 34.2 um), so the top has no horizontal layer over
a partition. A wire reaches TopMetal1 over a south partition only from the channel between the
rows or from the band. The global router offers about 7 TopMetal1 tracks in each strap period
there, where the spacing rules leave room for 12, and it does not follow a per-net layer range.

The global route of ``top-place-14`` (``top-groute-19``, held to the tracks) ends with 1,886 tracks
of overflow, and 18 % of the die asks for more than it has, against 38,475 and 32 % for the flow of
``top-place-12`` on the same partition views (``top-groute-7``). Three moves took the traffic out
of the strips: the register file into the band below the AXI4-Lite pins, the north docks' settings
through the channels, and the ingress into the band corner with its records rising over TopMetal1.
Each strip now holds its two docks at 67 % and carries 244 to 339 nets at a cut, against the 358
vertical tracks on Metal2 and Metal4 and about 30 on TopMetal1 that it offers. What is left lies
mostly in the band west of the channel's foot (572 tracks), where the results of all four docks
run to the arbiters, the host-log data runs to the east edge and the register file reads the class
counts, and where the router spills onto Metal5 over the SRAMs. Smaller parts lie where the south
docks' results leave their strips and in front of the partition pins. Other placements of the
class counts, the ingress, the settings and the buffers were tried and were worse (the run records
give them).

The outline rule fixes the strips' width and the band's height (see Outline), so routing the top
needed fewer wires between the docks and the band. Each dock carried two result buses, ``hard_*``
and ``log_*`` of 65 bits, from the partition pins to the arbiters, although a partition sends at
most one result a cycle. From ``top-synth-5`` on, each dock sends at most one result a cycle on one
bus of 66 bits to a register for each queue and dock at the arbiters, and gets one credit back for
each queue (the specification, section Result path). The partition's ports are unchanged. The
global route of ``top-place-16`` (``top-groute-25``) ends with 8 tracks of overflow, all of them
vertical edges in the gcell row over the pins of ``u_hl_queue.u_sram_low``, and 6.9 % of the die
asks for more than it has. Its cells fill 63.70 % by the floorplan check, against 63.97 % for
``top-place-14``, so the outline stays.

The global route stage repairs slew and setup twice on the route's wires and routes the touched
nets again, because the route's detours round crowded gcells cost the arbiters' grant loop up to
a nanosecond. ``top-groute-19`` then has no slew, capacitance or fanout violation and a worst setup
slack of +0.310 ns. With the arbiters' inputs now registered in the band, the worst setup slack of
``top-groute-25`` (+0.295 ns) lies on the read path from a queue SRAM to its capture flops. The
global route is the last stage of the top flow (``make wfl_top-groute``). It
keeps its route even where it overflows, so that its congestion report shows where, and no detailed
route, clock tree or routed timing of the top exists yet.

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
pins), ``top-place-12`` (whole docks held in their strips) and ``top-place-14`` (the ingress and the
register file in the band). The proposed budget adds about 0.8 ns to the worse of the first two for
the clock skew between dock and partition and for the detours of a congested route, rounded up to
half a nanosecond, and ``top-place-14`` stays within it. ``hard_valid`` and the scan ports are held
at 6.5 ns, which leaves the partition 1.08 ns for its register and port buffer. These are estimates
on the partition's abstract, and the constraints still carry the specification's budgets.

=================================================== ======== ============= ============= ============= ==========
Ports                                               Budget   top-place-7   top-place-12  top-place-14  Proposed
=================================================== ======== ============= ============= ============= ==========
``rec_valid``, ``rec_data``                         2.0      1.08          0.82          0.93          2.0
``clk_en``                                          2.0      1.45          0.88          0.96          2.5
``hard_ready``, ``log_ready``                       2.0      0.77          0.70          0.67          2.0
``cfg_*``                                           2.0      0.89          0.98          0.83          2.0
``hard_data``                                       2.0      1.59          1.13          1.14          2.5
``log_data``                                        2.0      2.68          0.99          1.13          3.5
``sts_busy``, ``sts_sweep``, ``sts_overflow``       2.0      1.59          0.95          1.50          2.5
``log_valid``                                       2.0      4.03          3.50          3.00          5.0
``rec_ready``                                       2.0      4.57          2.01          1.94          5.5
``hard_valid``                                      2.0      5.91          1.85          3.05          6.5
``rst_n``                                           3.0      2.04          -             -             3.0
``scan_in``                                         2.0      6.20          -             -             6.5
``scan_out``                                        2.0      6.00          -             -             6.5
=================================================== ======== ============= ============= ============= ==========

The handshake outputs of the partition (``hard_valid``, ``log_valid`` and ``rec_ready``) feed logic
in the dock (the clock enable, the dock's idle state and the enables of its result buffers) before
they reach a register, so the top needs far more than 2.0 ns after those pins. Holding each dock
whole beside its pins brought them down to 1.85 to 3.50 ns, but the placement of the dock logic is
not firm until the top routes, so the proposal keeps the larger of the two figures. The partition
can meet it, because each of these ports leaves a register next to its pin.

On the routed top (``top-final-3``) the budgets of the specification hold: flat timing of both
levels, with each partition's own parasitics under its four instances, gives every partition port
positive slack in all four placements. The smallest setup slacks are at the scan outputs of the
east partitions (+0.064 ns at ``u_part3``) and at ``rst_n`` (+0.535 ns at ``u_part2``), and the
smallest hold slack is +0.233 ns. The proposal above is therefore not taken. The table below gives each
port's budget, its flat slack (setup at the slow corner / hold at the fast corner) in each placement,
and the pin order of the abstract. It is written by ``make port-budgets``.

.. include:: port_budgets.rst

The scan ports of the partition are wired straight to the top's ``scan_in`` and ``scan_out``
ports, whose own budgets are 3.5 ns in both modes, so the partition's 2.0 ns cannot hold for them
in either mode. Their budgets need the top's 3.5 ns plus the route across the die (up to about
2.7 ns to the east partitions in ``top-place-7``). In shift, at 40 ns, that leaves the partition
ample time. The reports of ``top-place-12`` and ``top-place-14`` do not trace the reset and scan
pins, so their ``top-place-7`` figures stand.
