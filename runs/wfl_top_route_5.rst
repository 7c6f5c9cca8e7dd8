top-groute-26 to top-final-1: clock trees, routing and GDS of the top
=====================================================================

These runs take the top from ``top-groute-25`` to a routed layout and a GDS that holds the
partition's own GDS. The partition views are those of ``part-route-4``. Setup WNS and TNS of the
global-route rows are on the global route's wires at the slow corner; routed rows use the flow's
nominal extraction.

Global route
------------

``top-groute-25`` left 8 single-track overflows over the pins of ``u_hl_queue.u_sram_low``. The
guides show that they are TopMetal1 edges: routes that cross the queue band on Metal5 over the SRAM
row change tracks there on TopMetal1, whose straps of the top grid stood every 25 um. The straps now
stand every 37.5 um (pitch 75 um for each pair), and the row pieces between the SRAMs, which lie
wholly under their keep-outs, are removed so that no strap has to land on them. The first global
route of ``top-groute-26`` has no overflow, and one edge is left after the repairs on the route's
wires.

Clock trees
-----------

``top-cts-1`` built both trees and repaired hold with a margin of 0.10 ns, which the partition's
SRAM write ports needed at sign-off. It placed 427 hold buffers, 64 of them on the ``B_DIN`` pins of
the hard-fail SRAMs, in strings beside the pins. With them the first global route of ``top-route-1``
had 22 overflows along the SRAM pin row and at the foot of the channel between the columns, where
the AXI4-Lite nets and the tree's trunk turn into the band. ``top-cts-2`` gives each SRAM input that
is short of hold one delay cell (``sg13g2_dlygate4sd3_1``) at its driver, 99 in all, and gives the
wider rule to the trunk alone. Hold repair then adds 317 buffers.

Routing
-------

``top-route-2`` was a trial from ``top-cts-2`` that went on past its 29 overflows. Detailed routing
fell from 1,138 markers to 25 in five iterations and then stayed there for ten minutes, all of them
over the SRAM row (same-net spacing on Metal5 and shorts on TopMetal1 near its vias), with six at
the channel's foot:

::

    violation type: Short
        srcs: net:net39306 net:net40626
        bbox = (864.9400, 211.2800) - (866.5800, 216.8200) on Layer TopMetal1

``top-route-3`` kept TopMetal1 over the SRAMs for the straps alone. Global routing then overflowed
on 231 edges and lost 1.6 ns on detours, so that was dropped. ``top-route-4`` spaced the SRAM grid's
Metal5 straps 60 um apart instead of 20 um, which frees Metal5 over the SRAMs, and widened the
register file's region at the channel's foot from 70 % to 50 % density. The global route fell to 8
overflows and detailed routing to 8 markers, but setup was -1.49 ns on the global route: after the
tree moved cells, a few weak gates on the class-count read path drove detoured wires.

``top-route-5`` repairs slew and setup once more on the route's wires ahead of detailed routing, as
the global-route stage does. It starts from 8 single-track overflows and +0.081 ns on the route's
wires, and detailed routing ends with no marker:

::

    route: 8 gcell edges over capacity
    slow corner: worst slack 0.081 ns, total negative slack 0.000 ns, hold -0.233 ns
    [INFO DRT-0199]   Number of violations = 0.
    slow corner: worst slack 0.446 ns, total negative slack 0.000 ns, hold 0.213 ns
    fast corner: worst slack 2.482 ns, total negative slack 0.000 ns, hold 0.100 ns

The flow now lets detailed routing start from at most ten single-track overflows over the SRAM row,
the case that these runs showed it to clear. Any other overflow still stops the stage.

ECO and GDS
-----------

One antenna violation was left on ``s_axi_araddr[8]``, an AXI4-Lite port net that runs down the
channel under dont_touch, which keeps the router's own cure off it. The ECO stage lifts dont_touch
(no repair follows), inserts diodes and routes again, and reroutes any net that a router marker
names (none in this run). ``top-final-1`` has no router marker and no antenna violation. The GDS
merges the partition's GDS, 96 masters and 301,686 instances.

Results
-------

=================== ========== ========= ========= =========== ======= ========================
Run                 Overflow   Setup     Hold      Markers     Wire    Note
                                (ns)      (ns)                  (m)
=================== ========== ========= ========= =========== ======= ========================
``top-groute-25``   8          +0.295    -         -           -       before
``top-route-2``     29         -1.288    -         25          -       trial, stopped
``top-route-4``     8          -1.491    -         8           -       trial, stopped
``top-route-5``     8          +0.446    +0.100    0           3.87    routed
=================== ========== ========= ========= =========== ======= ========================

Open after these runs:

* The clock arrivals at the routed top's registers spread from 3.533 to 4.028 ns at the slow corner,
  against 3.587 to 3.701 ns after the tree: routing and hold repair widened them. The SRAMs are
  0.27 ns ahead of the mean and the partition pins 2.288 ns, which with the partition's own
  insertion delay of 0.97 to 1.29 ns may exceed the 0.7 ns limit across both levels. The skew script
  decides this.
* axi_clk reaches its registers 1.8 ns before core_clk at the slow corner, since each clock has its
  own tree. Paths between the two clocks are timed with it and meet, but the trees are not balanced
  against each other.
* The strict antenna deck of the kit was not run on the top's GDS.
