top-groute-7 to top-groute-23: traffic out of the strips
=========================================================

These runs place the netlist of ``top-synth-2`` with the partition views that the partition flow
wrote from ``part-route-4``, so every slack at a partition pin is an estimate. Each placement is
followed by a global route on Metal1 to TopMetal1, held to the tracks, with no capacity reduction.
The outline is that of ``top-place-12`` (3076.32 x 2050.86 um) in every run.

The split of the top's area
---------------------------

The first plan was to spend less of the top's area on the queue band and more on the strips. At
1.5:1 that split is not free. The cluster with its channels is 2894.40 x 1719.90 um, and the die is
fixed by its core area (the partitions, the SRAMs, the channels and the top's cells at 64 %) and by
its aspect ratio. The strips get what the die width leaves beside the cluster (172.32 um together)
and the band what the die height leaves below it (321.30 um). A band of 240 um (the SRAM row, its
keep-out and five rows) gives a die of 2954 x 1970 um with strips of 25 um, and leaves the top's
cells less than half the area that they take up. Only the choice between west and east and the
place of each unit within the band and the strips are ours, so the runs below move units and
traffic, not the outline.

By unit, ``top-place-12`` filled the west strip to 85 % (ingress and two docks), the east strip to
75 % (two docks and the register file) and the band to 56 %.

Baseline
--------

``top-groute-7`` is the flow of ``top-place-12`` on the new views. It ends with 38,475 tracks of
overflow (29,598 on the views of ``part-route-3``), most of it in the east strip and spilled over
the east partitions. Counting the nets that cross the east strip at several heights showed 40 to 60
nets of the register file running its whole length, between its registers at the north end and its
read logic beside the class counts in the band, and 44 settings nets of the sweep control, each with
loads in all four docks, running from the band to both east docks. The same settings run up the
west strip.

What was changed
----------------

Each run keeps the one before it unless the row says otherwise:

* ``top-groute-8`` moves the AXI4-Lite pins to the north edge above the channel between the
  columns, beside ``clk`` and ``rst_n``, holds their port buffers at the channel's foot and the
  register file in the band next to the class counts. The port nets run the channel unbuffered (at
  64 MHz they have 8 ns), and the east strip loses the register file's traffic. It also builds the
  top's reset tree by place (eight loads to a buffer) instead of the 22-deep chain that repair made.
  Overflow fell to 7,184. The tree's upper nets were then chained again by repair, and recovery at
  ``u_dock2`` missed by 0.46 ns.
* ``top-groute-10`` sends the settings to the north docks up the channel between the columns and
  along the channel between the rows, through a buffer held at the channel's foot and one at each
  end of the row channel. The strips then carry only the branches to the south docks: 5,324.
* ``top-groute-11`` makes the reset tree's upper levels strong buffers with unbuffered nets wherever
  a buffer's loads lie more than 400 um apart. Recovery went from -0.46 to +2.60 ns, and the
  overflow stayed at 5,258.
* ``top-groute-16`` (``top-place-13``) adds three fixes for what the route showed: the AXI4-Lite
  output buffers are ``sg13g2_buf_8`` (the ``sg13g2_buf_1`` from port buffering broke the capacitance
  limit on the channel), each record net to the east docks ends at a buffer held at the east end of
  the row channel (the unsplit nets reached a slew of 4.1 ns at the dock slots), and the global
  route stage repairs slew and setup twice on the route's wires and routes the touched nets again.
  It left 4,843, nearly all in the west strip. The ingress took 435 um of that strip, so the two
  west docks were packed into 643 um each, and 128 results of the north-west dock came down
  through the ingress to the channel.
* ``top-groute-18`` moves the ingress into the band corner west of the SRAMs, with its pins facing
  it, and gives each west dock half the strip. Every record net now rises from the band through a
  buffer held under a south partition, up TopMetal1 and along the channel between the rows to a
  buffer at each end of the channel that feeds the two docks of that side: 3,517. The west strip
  cleared, and the records running along the band to the rising buffers under ``u_part3`` crowded
  the band's middle.
* ``top-groute-19`` (``top-place-14``) has all records rise under ``u_part1``, spread over its
  width: 1,886. This is the flow as it stands.

Tried and dropped:

* ``top-groute-9``: ``top-groute-8`` with the cluster 9.60 um east (strips of 95.52 and 76.80 um):
  10,146. ``top-groute-12``: ``top-groute-11`` with strips of 90.72 and 81.60 um and the ingress pins
  spread over 330 um: 6,090. ``top-groute-17``: ``top-groute-16`` with strips of 95.52 and 76.80 um:
  8,855. A narrower east strip overflows at once, and the west strip gains little.
* ``top-groute-13``: ``top-groute-11`` with the ingress in the band corner and the records leaving
  it up the west strip: 6,164. ``top-groute-14``: the same with the records rising through one
  place under ``u_part1``: 12,144. TopMetal1 at that place overflowed.
* ``top-groute-15``: ``top-groute-11`` with one round of repair on the route's wires and the
  south-west dock also given the band corner: 8,545. The dock spread out, and its own buses grew
  longer in the strip.
* ``top-groute-20``: ``top-groute-19`` with the AXI4-Lite port buffers and the settings buffers
  spread along the band instead of held at two places: 1,807, no gain.
* ``top-groute-21``: ``top-groute-19`` with the class counts held in the band corner and the west
  part of the band: 4,576. The band there became too dense.
* ``top-groute-22``: ``top-groute-19`` with the settings of all four docks sent through the channels:
  4,181. The settings of the south docks then come down through their partitions' pins.
* ``top-groute-23``: ``top-groute-19`` with the records rising under the west half of ``u_part1``
  only: 2,897. The band's hot spot stayed as it was, so the records along the band are not its
  cause, and TopMetal1 over that half and the west strip filled up.

Results
-------

=================== ======== ======== ======== ========== ========== ========== ================
Run                 Placed   Routed   Routed   Overflow   Over       Hold,      Note
                    WNS (ns) WNS (ns) TNS (ns) on tracks  capacity   fast (ns)
=================== ======== ======== ======== ========== ========== ========== ================
``top-groute-7``    +0.335   -1.177   -15.367  38,475     32 %       -0.269     baseline
``top-groute-8``    +0.339   -1.252   -26.503  7,184      20 %       -0.274     AXI4-Lite, tree
``top-groute-9``    +0.341   -0.986   -4.776   10,146     22 %       -0.269     dropped
``top-groute-10``   +0.341   -0.676   -4.039   5,324      17 %       -0.268     settings
``top-groute-11``   +0.341   -0.964   -8.680   5,258      17 %       -0.268     tree trunks
``top-groute-12``   +0.337   -0.617   -2.785   6,090      18 %       -0.273     dropped
``top-groute-13``   +0.340   -0.524   -2.150   6,164      18 %       -0.270     dropped
``top-groute-14``   -0.116   -1.026   -8.346   12,144     26 %       -0.250     dropped
``top-groute-15``   +0.340   +0.011   0.000    8,545      18 %       -0.262     dropped
``top-groute-16``   +0.340   +0.333   0.000    4,843      17 %       -0.268     ``top-place-13``
``top-groute-17``   +0.330   +0.328   0.000    8,855      24 %       -0.249     dropped
``top-groute-18``   +0.339   +0.331   0.000    3,517      21 %       -0.267     records rise
``top-groute-19``   +0.340   +0.310   0.000    1,886      18 %       -0.271     ``top-place-14``
``top-groute-20``   +0.334   +0.325   0.000    1,807      20 %       -0.272     dropped
``top-groute-21``   +0.341   +0.205   0.000    4,576      21 %       -0.248     dropped
``top-groute-22``   +0.333   +0.300   0.000    4,181      20 %       -0.261     dropped
``top-groute-23``   +0.337   +0.302   0.000    2,897      21 %       -0.268     dropped
=================== ======== ======== ======== ========== ========== ========== ================

Slacks are at the slow corner with ideal clocks, routed ones on the global route's wires. From
``top-groute-15`` on, the routed figures follow repair on the route's wires. Overflow counts come
from the router's final congestion report, the share of the die over capacity from its first route.
The first route of ``top-groute-19`` had 1,795 tracks of overflow, and 1,745 with 100 rounds of
rip-up in place of the router's early end, so more rounds do not clear it. The stage times of
``top-groute-19`` are 1 s each for floorplan, pins and power grid, about 40 s for placement and
20 s for the global route with its repair.

By unit, ``top-place-14`` now fills both strips alike:

================ ========================================== ============ ============
Area             Units                                      Cells (um2)  Density
================ ========================================== ============ ============
west strip       ``u_dock0``, ``u_dock1``                   98,721       68 %
east strip       ``u_dock2``, ``u_dock3``                   98,297       67 %
queue band       ingress, class counts, queues, arbiters,   237,426      66 %
                 sweep control, register file
================ ========================================== ============ ============

Cells of no unit (19,810 um2, mostly held and repair buffers) are counted with the band.
``top-groute-19`` by region and direction:

::

    region        direction  gcells  overflow
    band          vertical       417       572   (x 1,000 to 1,500 um, partly over the SRAMs)
    band          horizontal      53       123
    partitions    horizontal     564       590   (spill in front of the pins)
    west strip    vertical       241       361   (y 400 to 500 and 700 to 800 um)
    east strip    vertical        68       100
    partitions    vertical        65        69

No slew, capacitance or fanout limit is broken on the route's wires, and the worst recovery slack is
+2.36 ns. Hold at the fast corner is -0.271 ns into the SRAM write ports, before any clock tree.

Cause
-----

What is left lies mostly in the band west of the channel's foot, where the band, 96 um of rows
above the SRAMs at 70 to 83 % density, carries the results of all four docks to the two arbiters,
the host-log data from its SRAMs to the east edge, the register file's reads of the class counts
and its port nets, and the router spills onto Metal5 over the SRAMs. Cuts through the strips count
244 to 339 nets against 358 tracks on Metal2 and Metal4 and about 30 on TopMetal1, and each strip
still overflows by a few hundred tracks where a south dock's results leave for the band. The
channels and TopMetal1 over the south partitions carry the records, the register file, the
settings and the north docks' results, and none of the placements tried could move more traffic
out of the band without filling one of these.

The outline cannot give the strips or the band more room, so a top that routes needs fewer wires
between each dock and the band. The docks carry two result buses each, ``hard_*`` and ``log_*`` of
65 bits, from the partition pins to the arbiters, although a partition sends at most one result a
cycle. One result bus per dock, with the class telling the queue, would take about 64 nets out of
every cut below the south partitions' pins and out of TopMetal1 over the south partitions. With the
two arbiters side by side in the band, it would also halve the result nets that run along the band.
That is a change of the partition's ports and of the docks and arbiters, and was not made here.

``signoff run --early`` on the placed DEF of ``top-place-14`` gives SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed, and ``make wfl_top-check-floorplan`` passes on ``top-place-14``
(63.97 %).

Not done: no clock tree, no detailed route. The reset tree and repair on the route's wires were
judged at global route only. All runs but ``top-groute-16`` and ``top-groute-19`` ran from edited
copies of the flow in the build folder.
