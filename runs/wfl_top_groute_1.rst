top-groute-1 and top-groute-2: the side strips do not route
===========================================================

``top-groute-1`` is a trial global route of the placed ``top-place-6``, on Metal1 to TopMetal1 with
no capacity reduction on any layer, and with the same partition views as that run. It ended with
overflow on every layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          223079        141208           63.30%             0 / 18 / 20571
    Metal4          255860        171334           66.96%             0 / 15 / 23164
    TopMetal1       162481         99634           61.32%             0 /  4 / 13354
    Total          1474193        819867           55.61%             8 / 37 / 78416
    [INFO GRT-9011] Tightest area (100.8, 648.0) (129.6, 676.8) um: 791% of what detailed routing can fill; 49.1% of the die is above 100%.

Sorted by place, the overflow lies in the two side strips (about 10,000 vertical tracks each), in
the queue band (4,600), and over the partitions within 500 um of their pin edges (31,000), where
the router put the wires that the strips could not take. The partitions offer no horizontal layer,
and a wire in a strip cannot reach TopMetal1 over a partition without one, so that overflow is
real.

Counting the nets of the placement explains it. About 400 nets cross the level of the channel
between the partition rows in each strip (among them the results of the north docks going to the
band, the records of the north docks coming from the ingress, their masks and controls, and the
chains),
and a strip of 85.92 um has 358 vertical tracks on Metal2 and Metal4 and about 30 on TopMetal1,
before the cells of the strip take their share. A further 585 nets cross the die from west to
east.

``top-groute-2`` placed and routed the same netlist on a trial outline of 3204.00 x 2136.12 um, with
strips of 149.76 um and a top utilization of 31 %, far outside the specification's 64 %:

=================== ================ ================
Item                top-groute-1     top-groute-2
=================== ================ ================
outline (um)        3075.84 x        3204.00 x
                    2050.44          2136.12
side strips (um)    85.92            149.76
placed slack (ns)   +0.339           +0.345
routed slack (ns)   -1.835           -1.488
overflow (tracks)   78,416           12,717
die over capacity   49 %             10 %
wire length (mm)    7,171            5,005
=================== ================ ================

The wider strips remove most of it. What remains lies in the strips in front of the pins of the
south partitions (``u_part1`` and ``u_part3``), where about 280 pins, one every 0.84 um on Metal3
alone, meet the port registers and the traffic to the band.

Nothing was decided on the outline. The choices are wider strips, which break the 64 % of the
utilization rule, or fewer or better spread wires: partition pins spread over more height and on
Metal3 and Metal5 in turn, and the top's traffic between the north docks and the band reduced.
Neither routing run went further than the global route. The routed slacks are by the global routes'
wires, with their detours around the overflow; the worst paths were not read.
