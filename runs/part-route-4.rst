part-route-4: no overflow at global routing
============================================

The global routes of ``part-route-3`` ended with one Metal2 gcell edge one track over its adjusted
capacity. The router reported it as an edge with free tracks left and went on to detailed routing,
which closed without violations:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    comment: capacity:17 usage:18 congestion:1
    bbox = (1101.6000, 489.6000) - (1108.8000, 496.8000) on Layer -

The edge lies in the fullest part of the logic band (lane 1, about 95 % of what detailed routing can
fill). More rounds of rip-up did not clear it: with 100 rounds allowed, the router still stopped
after six. The Metal2 adjustment of 0.65 keeps two thirds of the layer's tracks for pin access, a
figure meant to shorten detailed routing on large blocks. Here detailed routing takes seconds, so we
gave Metal2 0.60. Global routing then ends without overflow. The route stage now also stops before
detailed routing if the global router writes any congestion marker, in the same way as it stops on
setup worse than -0.05 ns.

=================== =============== ===============
Item                part-route-3    part-route-4
=================== =============== ===============
Metal2 adjustment   0.65            0.60
overflow            1 track         0
fullest gcell       94 %            96 %
router violations   0               0
setup, slow         +0.578 ns       +0.579 ns
hold, fast          +0.119 ns       +0.117 ns
routed hold buffers 139             134
cell area           361,882 um2     361,828 um2
=================== =============== ===============

Slacks are the flow's. The clock tree is the same as in ``part-route-3``, with the SRAMs 0.298 ns
ahead of the registers at the slow corner and 0.130 ns at the fast one. The whole layout flow after
synthesis, GDS and views included, took 55 s.

Sign-off (``--only timing,layout``) passed all 15 checks on this run, in both modes:

=================== ============ ============ ============
Slack (ns)          slow         typical      fast
=================== ============ ============ ============
setup, func         +0.583       +2.358       +3.145
hold, func          +0.348       +0.193       +0.113
setup, shift        +31.805      +33.580      +34.367
hold, shift         +0.348       +0.193       +0.113
=================== ============ ============ ============

Clock latency 1.382 ns, skew 0.041 ns, port skew 0.019 ns, clock slew 52.5 ps, IR drop 0.99 %,
19.3 mW on the bench's workload, no router violations. The decks (``--only drc,lvs``) passed on this
run's GDS: drc with the kit's main and extra rules in 19 minutes (density not checked), and lvs with
the SRAMs as black boxes.

.. figure:: part-route-4.png

   The routed partition: the four SRAMs in two rows, the logic band between them and the pin edge on
   the west side (``make wfl_part-final-image``).
