part-route-1: routing took the hold margin at the SRAM write ports
===================================================================

The first run of the partition through clock tree, routing and the final stage built the tree from
the root gate with leaves of at most 8 sinks, a skew bound of 0.15 ns and the SRAM clock pins asked
0.30 ns ahead of the registers. Hold was repaired after the tree with a margin of 0.1 ns at both
corners. The route stage had no repair of its own.

Global routing ended without overflow, and detailed routing without violations in four iterations.
Setup held through routing, but the hold margin did not:

=================== =============== =============== ===============
Item                clock tree      routed (flow)   sign-off
=================== =============== =============== ===============
setup, slow         +0.577 ns       +0.574 ns       +0.573 ns
hold, fast          +0.097 ns       +0.013 ns       +0.005 ns
hold, typical       -               -               +0.027 ns
hold, slow          +0.160 ns       +0.017 ns       +0.056 ns
=================== =============== =============== ===============

Every one of the thin hold ends is an SRAM write-port input, from the lane's write data registers:

::

    0.0049  g_lane[1].u_lane.w_data[30]  ->  g_lane[1].u_lane.u_way1.u_macro  (fast)
    0.0276  g_lane[1].u_lane.w_data[31]  ->  g_lane[1].u_lane.u_way0.u_macro
    0.0295  g_lane[1].u_lane.w_data[31]  ->  g_lane[1].u_lane.u_way1.u_macro

The clock lead of the SRAM over its write data register stayed at 0.075 ns, but the data path
changed. On the worst end (measured again on the tree of ``part-route-3``, routed without repair), placement estimated 0.055 pF on the register's output and the routed net
has 0.034 pF, so the data arrived 0.09 ns sooner. Its sharper edge also raised the SRAM's hold time
from 0.30 to 0.34 ns. Sign-off extracts the fast corner with 0.88 times the nominal capacitance,
which takes a few picoseconds more. The route
stage therefore repairs setup and hold again on extracted wires, with the same margins, and routes
the touched nets again (``part-route-3``).

The SRAMs came out 0.312 ns ahead of the registers at the slow corner and 0.134 ns at the fast one,
just over the 0.3 ns that the read path is given. Sign-off passed all timing and layout checks on
this run.
