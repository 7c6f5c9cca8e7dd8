Runs
====

Each row is one run of the flow. Slacks are at the slow corner (setup) and the fast corner (hold),
with 5 % derates and the specification's uncertainties; before the clock tree they rest on ideal
clocks and placement wire estimates. Area is the standard-cell area without the SRAMs, and
utilization is counted as in the floorplan chapter of the specification. A dash marks a figure
that the stage reached does not give.

=================== ============ ========= ======== ========= ========== ====== ============================
Run                 Stage        WNS (ns)  TNS (ns) Hold (ns) Overflow   DRC    Area
=================== ============ ========= ======== ========= ========== ====== ============================
``part-synth-1``    synthesis    -0.295    -        -         -          -      265,842 um2, 14,719 cells
``part-place-1``    placement    +0.344    0.000    -0.419    -          -      339,136 um2, 53.1 %
``part-place-2``    placement    +0.344    0.000    -0.521    -          -      338,763 um2, 61.3 %
``part-place-3``    placement    +0.267    0.000    -0.480    -          -      348,495 um2, 61.3 %
``part-route-1``    routing      +0.574    0.000    +0.013    0          0      360,975 um2, 63.5 %
``part-route-2``    routing      +0.514    0.000    +0.107    0          0      363,272 um2, 63.9 %
``part-route-3``    routing      +0.578    0.000    +0.119    1          0      361,882 um2, 63.7 %
``part-route-4``    routing      +0.579    0.000    +0.117    0          0      361,828 um2, 63.7 %
``top-synth-1``     synthesis    -0.089    -        -         -          -      374,569 um2, 20,983 cells
``top-synth-2``     synthesis    -0.762    -1.563   -         -          -      311,313 um2, 13,580 cells
``top-place-1``     placement    -8.527    -543.973 -         -          -      504,247 um2 (early netlist)
``top-place-2``     placement    -0.061    -0.161   -         -          -      485,689 um2 (early netlist)
``top-place-3``     placement    -2.084    -46.578  -         -          -      482,864 um2 (early netlist)
``top-place-4``     placement    +0.185    0.000    -         -          -      482,114 um2 (early netlist)
``top-place-5``     placement    -1.088    -6.351   -0.264    -          -      429,699 um2, 65.3 %
``top-place-6``     placement    +0.339    0.000    -0.256    -          -      432,373 um2, 63.8 %
``top-place-7``     placement    +0.320    0.000    -0.264    -          -      431,938 um2, 63.7 %
``top-groute-1``    global route -1.835    -35.898  -         78,416     -      as ``top-place-6``
``top-groute-3``    global route -4.039    -135.990 -0.274    101,076    -      as ``top-place-7``
``top-place-8``     global route -2.982    -151.393 -0.265    108,546 *  -      429,928 um2, 63.4 %
``top-place-9``     global route -3.290    -96.598  -0.266    126,948 *  -      436,634 um2, 64.4 %
``top-place-10``    global route -2.295    -11.140  -0.272    35,016     -      428,859 um2, 63.2 %
``top-place-11``    global route -1.897    -21.172  -0.264    28,058     -      434,057 um2, 64.0 %
``top-groute-4``    global route -3.937    -21.229  -0.264    35,253     -      pin trial, estimate
``top-groute-5``    global route -1.513    -12.529  -0.264    29,528     -      pin trial, estimate
``top-place-12``    placement    +0.339    0.000    -0.269    -          -      434,565 um2, 64.0 %
``top-groute-6``    global route -1.969    -22.827  -0.271    29,598     -      as ``top-place-12``
``top-groute-7``    global route -1.177    -15.367  -0.269    38,475     -      as ``top-place-12``, new views
``top-groute-8``    global route -1.252    -26.503  -0.274    7,184      -      trial: register file in band
``top-groute-9``    global route -0.986    -4.776   -0.269    10,146     -      trial: strips 95.52/76.80 um
``top-groute-10``   global route -0.676    -4.039   -0.268    5,324      -      trial: settings via channels
``top-groute-11``   global route -0.964    -8.680   -0.268    5,258      -      trial: reset tree trunks
``top-groute-12``   global route -0.617    -2.785   -0.273    6,090      -      trial: ingress pins spread
``top-groute-13``   global route -0.524    -2.150   -0.270    6,164      -      trial: ingress in band corner
``top-groute-14``   global route -1.026    -8.346   -0.250    12,144     -      trial: records at one place
``top-place-13``    placement    +0.340    0.000    -0.263    -          -      432,972 um2, 63.8 %
``top-groute-15``   global route +0.011    0.000    -0.262    8,545      -      trial: dock in band corner
``top-groute-16``   global route +0.333    0.000    -0.268    4,843      -      as ``top-place-13``
``top-groute-17``   global route +0.328    0.000    -0.249    8,855      -      trial: strips 95.52/76.80 um
``top-groute-18``   global route +0.331    0.000    -0.267    3,517      -      trial: records over both
``top-place-14``    placement    +0.340    0.000    -0.262    -          -      434,444 um2, 64.0 %
``top-groute-19``   global route +0.310    0.000    -0.271    1,886      -      as ``top-place-14``
``top-groute-20``   global route +0.325    0.000    -0.272    1,807      -      trial: buffers spread
``top-groute-21``   global route +0.205    0.000    -0.248    4,576      -      trial: class counts west
``top-groute-22``   global route +0.300    0.000    -0.261    4,181      -      trial: all settings via channels
``top-groute-23``   global route +0.302    0.000    -0.268    2,897      -      trial: records over half width
``top-synth-3``     synthesis    -0.311    -0.511   -         -          -      322,156 um2, 13,491 cells
``top-synth-4``     synthesis    +0.375    0.000    -         -          -      317,305 um2, 14,069 cells
``top-place-15``    placement    +0.337    0.000    -0.255    -          -      435,490 um2, 64.13 %
``top-groute-24``   global route +0.322    0.000    -0.253    14         -      trial: skid, both ports at once
``top-synth-5``     synthesis    +0.375    0.000    -         -          -      314,804 um2, 13,801 cells
``top-place-16``    placement    +0.333    0.000    -0.260    -          -      432,564 um2, 63.70 %
``top-groute-25``   global route +0.295    0.000    -0.259    8          -      as ``top-place-16``
``top-groute-26``   global route +0.329    0.000    -0.252    1          -      TopMetal1 straps every 75 um
``top-cts-1``       clock tree   +0.531    0.000    +0.100    -          -      427 hold buffers
``top-route-1``     global route -         -        -         22         -      from ``top-cts-1``, stopped
``top-cts-2``       clock tree   +0.446    0.000    +0.100    -          -      99 SRAM delay cells, root rules
``top-route-2``     routing      -1.288    -11.173  -0.180    29         25     trial from ``top-cts-2``, stopped
``top-route-3``     global route -1.632    -        -         231        -      trial: no TopMetal1 over SRAMs
``top-route-4``     routing      -1.491    -4.654   -0.407    8          8      trial: Metal5 straps every 60 um
``top-route-5``     routing      +0.446    0.000    +0.100    8          0      repair on route wires
``top-final-1``     final        +0.447    0.000    +0.101    -          0      ``top-route-5`` with its ECO
``top-route-6``     routing      -         -        -         15         404315 trial: axi_clk delay, stopped
``top-final-2``     final        -0.465    -1.246   +0.041    11         0      signals from Metal2, sign-off
``top-route-7``     routing      -         -        -         11         -      trial: repair at +12 % capacitance, stopped
``top-route-8``     routing      +0.031    0.000    +0.043    11         0      trial: repair as fill to come, sign-off
``top-place-17``    global route -         -        -         370        -      trial: repeaters in the channel, stopped
``top-place-18``    global route -         -        -         369        -      trial: heads of u_dock0 moved west, stopped
``top-final-3``     final        +0.031    0.000    +0.043    11         0      hooks, ``top-route-8`` rebuilt, sign-off
``correlation-1``   final        +0.029    0.000    +0.043    -          0      ``top-final-3`` on sign-off's parasitics
``top-groute-27``   global route +0.316    0.000    -0.645    627        -      trial: repeater rows, u_dock0 bus via strip
``top-groute-28``   global route +0.320    0.000    -0.617    223        -      trial: strong foot repeater held, 64.11 %
``top-groute-29``   global route +0.320    0.000    -0.617    1032       -      trial: u_dock0 heads in the west arm
``top-route-9``     routing      -         -        -         46         -      trial: band clock lead, stopped
``top-route-10``    routing      -         -        -         49         -      trial: no band clock lead, stopped
``top-route-11``    routing      +0.359    0.000    +0.079    19         -      trial: three rows, u_dock0 bus split
``top-final-4``     final        -0.710    -1.971   +0.025    20         0      repeater rows, band lead, sign-off
``top-eco-1``       ECO          -         -        -         -          -      trial: setup and hold on SPEF, stopped
``top-eco-2``       ECO          -         -        -         -          48     trial: setup and limits on SPEF
``top-eco-3``       ECO          -         -        -         -          -      trial: no setup margin, stopped
``top-eco-4``       ECO          -         -        -         -          211    trial: limits only, stopped
``correlation-2``   final        -0.710    -1.971   +0.025    20         0      ``top-final-4`` read three ways
``top-route-12``    routing      -1.285    -3.504   +0.041    20         0      trial: repair on the LEF's resistance
``top-route-13``    routing      -         -        -         41         1315   trial: wires over 1,000 um cut, stopped
``top-route-14``    global route -0.179    -0.179   +0.074    23         -      trial: wires over 1,400 um cut, stopped
``top-route-15``    routing      +0.255    0.000    +0.017    45         1127   trial: over 1,500 um, weak cells barred
``top-cts-3``       clock tree   -1.936    -4.101   +0.100    -          -      trial: clock trims of three SRAMs
``top-route-16``    routing      -0.311    -0.311   +0.033    22         0      trial: from ``top-cts-3``, sign-off's checks
``top-route-17``    routing      +0.063    0.000    -0.018    27         -      trial: trims and long wires cut, stopped
``top-route-18``    routing      -         -        -         20         36     trial: long nets routed first, stopped
``top-route-19``    routing      -         -        -         20         532    trial: nets of 1,000 um first, stopped
``top-eco-5``       ECO          -         -        -         -          15     trial: limits on SPEF, no cures
``top-eco-6``       ECO          -0.282    -        -         -          2      trial: setup and limits on SPEF, no margin
``top-eco-7``       ECO          -         -        -         -          3      trial: markers routed again, 3 rounds
``top-cts-4``       clock tree   -1.309    -2.699   +0.101    -          -      trial: three SRAMs skip their leaf buffer
``top-route-20``    routing      -0.357    -0.548   +0.007    22         0      trial: from ``top-cts-4``, sign-off's checks
``top-place-19``    placement    -         -        -         -          -      463,512 um2, 68 %, stopped
``top-route-21``    routing      -         -        -         20         24     trial: long band nets bounded, stopped
``top-route-22``    global route -         -        -         3,095      -      trial: band 20 % closed, stopped
``top-route-23``    global route -         -        -         5,233      -      trial: band 35 % closed, stopped
``top-route-24``    final        -0.394    -        +0.070    17         0      trial: west results over the SRAMs
``top-route-25``    global route -         -        -         39         -      trial: results below TopMetal1, stopped
``top-route-26``    routing      -         -        -         -          -      trial: routes off the tracks, not judged
``top-route-27``    final        -0.031    -        +0.047    0          0      trial: chains along one way
``top-route-28``    final        -0.088    -        +0.058    0          0      trial: no chain ends on a first stage
``top-eco-8``       ECO          -0.107    -        +0.090    -          0      trial: repair on sign-off's parasitics
``top-route-29``    final        -0.067    -        +0.054    0          0      trial: routed repair on LEF resistance
``top-route-30``    final        +0.121    0.000    +0.053    0          0      trial: routed repair margins
``top-route-31``    final        +0.086    0.000    +0.055    0          0      trial: both of the two before
``top-route-32``    global route -         -        -         25         -      trial: east arm repeaters, stopped
``top-route-33``    final        -0.017    -        +0.069    15         0      trial: east arm repeaters spread
``top-route-34``    final        -0.103    -        +0.045    0          0      trial: strong east result buffers
``top-route-35``    final        +0.199    0.000    +0.010    0          0      trial: chains from the scan ports
``top-route-36``    final        +0.082    0.000    +0.096    0          0      trial: band clock lead 0.10 ns
``top-route-37``    final        -0.372    -        +0.075    0          0      trial: band clock lead 0.20 ns
``top-route-38``    final        +0.184    0.000    +0.073    0          0      trial: band clock lead 0.25 ns
``top-eco-9``       ECO          +0.203    0.000    -0.339    -          0      trial: tree repair, skew 0.3 ns
``top-eco-10``      ECO          +0.052    0.000    -0.067    -          0      trial: tree repair, skew 0.15 ns
``top-route-39``    final        +0.211    0.000    +0.017    -          -      trial: ungated lead 0.45 ns
``top-route-40``    final        +0.095    0.000    +0.045    -          -      trial: ungated lead 0.30 ns
``top-eco-11``      ECO          +0.260    0.000    -0.387    -          0      trial: late clock branches moved
``top-final-5``     final        +0.184    0.000    +0.073    0          0      chains along one way, sign-off
``top-route-41``    final        -         -        -         -          0      trial: tree on extraction rules
``top-route-42``    final        -         -        -         -          0      trial: tree of drive 4 and up
``top-route-43``    global route -0.143    -        -         -          -      trial: rules, 300 um cells, stopped
``top-route-44``    final        -         -        -         -          0      trial: 300 um between clock cells
``top-route-45``    final        +0.006    0.000    +0.063    -          0      trial: drive 4 up, SRAM lead 0.18
``top-route-46``    final        -         -        -         -          0      trial: drive 4 up and rules
``top-route-47``    final        -         -        -         -          0      trial: drive 4 up, rules, lead 0.18
``top-eco-12``      ECO          +0.005    0.000    -0.021    -          0      trial: SRAM clock lead trimmed
``top-eco-13``      ECO          -0.205    -        +0.008    -          0      trial: and hold cells and limits
``top-eco-14``      ECO          +0.172    0.000    +0.098    -          0      trial: and setup repair
``top-final-6``     final        +0.172    0.000    +0.098    0          0      tree of drive 4 up, ECO round
``eco1-trial-1``    ECO          -         -        -         916        stop   162 cells added, 95 removed
``eco1-trial-4``    ECO          -         -        -         131        -      98 added, 7 removed (kept nets)
``eco1-trial-7``    ECO          -1.120    -        +0.086    -          0      legalizer's places
``eco1-trial-9``    ECO          -0.664    -        +0.086    -          0      nearest free sites
``eco1-trial-11``   ECO          -0.506    -        -         -          0      sums in one cluster
``eco1-trial-16``   ECO          +0.098    0.000    +0.088    -          0      read_valid from its copy
``eco1-trial-17``   ECO          -0.134    -0.150   +0.082    -          0      repair on loaded nets
``eco1-trial-20``   ECO          +0.023    0.000    +0.080    -          0      fanout buffers, 1,613 rerouted
``eco1-trial-21``   ECO          -         -        -         -          0      neighbours held, 1,640 rerouted
``eco1-trial-22``   ECO          +0.095    0.000    +0.071    -          0      no overflow rounds, 1,273 rerouted
``eco1-trial-23``   ECO          -         -        -         -          stop   neighbours special: 29 pins unreachable
``eco1-final-1``    ECO          +0.095    0.000    +0.071    -          0      release 2.1, 131 added, 7 removed
``part-place-4``    placement    +0.344    0.000    -0.224    -          -      349,646 um2, 61.51 %, spares
``part-route-5``    routing      +0.426    0.000    +0.100    0          0      362,022 um2, 63.7 %, sign-off
``top-place-20``    placement    -         -        -         -          -      release 2.0's outline: 64.54 %
``top-place-21``    placement    +0.337    0.000    -0.665    -          -      439,264 um2, 63.15 %, spares
``top-groute-30``   global route +0.331    0.000    -0.665    0          -      as ``top-place-21``
``top-groute-31``   global route -         -        -         -          -      trial: no register-file spares
``top-final-7``     final        +0.142    0.000    +0.087    0          0      spares, tree on estimates, sign-off
``clock-trial-1``   final        -0.123    -        +0.092    -          0      clock routed first (2.0's netlist)
``clock-trial-2``   clock        -         -        -         -          -      trial: stronger drivers, stopped
``clock-trial-3``   final        +0.081    0.000    +0.095    -          0      trial: ECO slew margin 5 %
``clock-trial-4``   final        +0.081    0.000    +0.100    -          0      clock routed first, held, trimmed
``top-final-8``     final        +0.005    0.000    +0.100    0          0      clock stage, spares, sign-off
``clock-trial-5``   final        +0.022    0.000    +0.091    0          0      trial: SRAMs aimed at the earliest flop
``top-final-9``     final        +0.133    0.000    +0.095    0          0      release 3.0, sign-off
``spare-trial-1``   metal ECO    -2.272    -8.099   +0.092    -          0      hard-fail sum on its spares
``spare-trial-2``   metal ECO    -1.565    -11.498  +0.092    -          4      both sums, 1,140 nets rerouted
``spare-trial-3``   metal ECO    -2.524    -18.472  +0.092    -          85     both sums, 241 nets rerouted
``top-final-10``    final        +0.033    0.000    +0.095    -          0      reset-crossing mend, checks
``top-final-11``    final        -0.036    -0.036   +0.026    -          0      INIT_BUSY set from reset
``top-final-12``    final        +0.075    0.000    +0.095    -          0      capture leaves on buffers
``top-final-13``    final        +0.063    0.000    +0.095    -          0      late SRAM leaves trimmed, sign-off
``top-final-14``    final        +0.065    0.000    +0.094    -          0      AXI responses cleared at the pin
=================== ============ ========= ======== ========= ========== ====== ============================

Synthesis slacks are its own estimate, by ideal clocks and fan-out wires before any repair. Hold
before the clock tree is shown only to size the later hold repair: the worst endpoints are the
SRAMs' write-port inputs. Routed slacks are the flow's, on its nominal extraction, and the area of a
routed run counts the clock tree and the hold buffers. Overflow is that of global routing (counted on tracks from ``top-groute-3`` on; a star marks a count off tracks), and DRC
is the router's count. From ``correlation-1`` on, a final stage's slacks are timed on sign-off's
parasitics (OpenROAD's extraction, scaled per corner). Of the trials from ``correlation-2`` on,
``top-route-12`` gives its final stage's slacks, ``top-route-16`` and ``top-route-20`` sign-off's
own slack check,
``top-route-14``, ``top-route-15`` and ``top-route-17`` the global route's estimate before detailed
routing, and ``top-eco-6`` the slow corner on OpenROAD's extraction of its unfinished layout. From
``top-route-24`` on, a trial's slacks are those of sign-off's own slack check on its final DEF, the
worst of setup and recovery in the WNS column. The overflow and router markers of ``top-route-39`` and ``top-route-40``
were not read; their dashes mean that. Of ``top-route-41`` to ``top-eco-14``, only ``top-route-45`` and the
three ECO trials went through sign-off's slack check; the others were judged by the skew check alone,
their overflow was not read, and their final stage, which stops on any router marker, ended.
``top-route-43`` gives the flow's setup on global routes, where the route stage stopped.

Of the release 3.0 runs, ``part-route-5``, ``top-final-7``, ``clock-trial-3``, ``clock-trial-4``,
``top-final-8`` and ``top-final-9`` give sign-off's slack check (the WNS of ``top-final-8`` is a recovery check on a
reset of ``u_dock0``), ``clock-trial-1`` and ``clock-trial-5`` the flow's own report on sign-off's
parasitics, and the
placement and global route rows the flow's estimates. The ``clock-trial`` runs were made on release
2.0's netlist and outline, the others on release 3.0's. The overflow of ``top-groute-30`` is that
after the global router's own rounds (39,925 tracks on the first routes), and ``top-groute-31`` was
judged by its congestion map alone.

Of the ``eco1`` runs, the slacks of trials 16, 17, 20 and 22 and of ``eco1-final-1`` are sign-off's,
and the others are the flow's own report on sign-off's SPEF; trials 1 and 23 stopped before a
route, and the ECO stage reads no overflow after its incremental global route.

The sign-off command writes ``signoff.csv`` in this folder when it runs with ``--record``, and
``signoff-wfl_part.txt`` and ``signoff-wfl_top.txt`` hold the check lines of each level's whole
sign-off run of ``top-final-14`` (``make signoff`` in the working build at commit f2376d2); those of
release 3.0 are in the files at its commit, and its verdict lines in its release record.
``signoff-wfl_top_eco1.txt`` holds those of release 2.1's ECO configuration on ``eco1-final-1``,
run with ``--record``.

Of ``top-final-10`` to ``top-final-14``, the slacks of ``top-final-10``, ``top-final-11``,
``top-final-13`` and ``top-final-14`` are sign-off's slack check, those of ``top-final-12`` the flow's
own report on sign-off's parasitics. Their overflow was not read.

Records of the runs that decided something:

* ``part-synth-1``: first synthesis of the partition, and its size against the plan;
* ``part-place-1``: the planned outline was too large for the netlist;
* ``part-place-3``: the RTL grew past the outline, and the placed worst paths;
* ``part-route-1``: routing took the hold margin at the SRAM write ports;
* ``part-route-3``: the SRAM clock lead (with ``part-route-2``) and the routed partition;
* ``part-route-4``: no overflow at global routing;
* ``top-synth-1``: inferred clock gates fell short of the gated-flop target.
* ``top-place-1`` to ``top-place-4``: dock regions and repair after global placement;
* ``top-place-5`` to ``top-place-7``: the outline from the utilization rule, and the placed top;
* ``top-groute-1``: the side strips overflow at global routing;
* ``top-groute-3`` to ``top-groute-6``: units held by region and long buses led through the channel;
* ``top-groute-7`` to ``top-groute-23``: the split of the top's area is fixed at 1.5:1, traffic moved
  out of the strips, what is left, and the change of the architecture that would route.
* ``top-synth-3`` to ``top-groute-25``: one result bus from each dock to the queue band.
* ``top-groute-26`` to ``top-final-1``: the top's clock trees, routing and GDS.
* ``top-route-7`` to ``top-final-3``: repair at sign-off's slow-corner capacitance, the slew of the
  long result and record nets, and the gate-level bench.
* ``top-groute-27`` to ``top-eco-4``: repeater rows in the channel, the clock balance between the
  levels, and an ECO on sign-off's parasitics (run record ``wfl_top_final_4``).
* ``correlation-2`` to ``top-route-20``: the vias that sign-off prices and the router does not, why
  cutting long wires, routing them first and ECO rounds did not fit the queue band, and the SRAM
  clock lead moved by skipping leaf buffers (run record ``wfl_top_route_12``).
* ``top-place-19`` to ``top-final-5``: what filled the band, the top's scan chains that crossed the
  die, the west result buses led over the SRAMs, and the routed repair's margins (run record
  ``wfl_top_place_19``).
* ``top-route-41`` to ``top-final-6``: where the registers behind no clock gate lost their time, the
  clock tree without cells of drive 1 and 2, and the SRAM clock lead trimmed in an ECO round on
  sign-off's parasitics (run record ``wfl_top_route_41``).
* ``eco1-trial-1`` to ``eco1-final-1``: release 2.1 as an ECO on release 2.0's final top, the patch
  computed from a new synthesis, the new cells in a full band, and the nets that the router moves
  besides the ECO's own (run record ``wfl_top_eco1``).
* ``part-place-4`` to ``top-final-7``: spare cells at both levels, the outlines derived again with
  them, and the settings repeaters within 0.8 mm (floorplan chapter, Spare cells and Outline).
* ``clock-trial-1`` to ``clock-trial-4``: the top's clock nets routed before the signal nets, held,
  and trimmed on their own routed wires (run record ``wfl_top_clock_1``).
* ``top-final-8`` to ``top-final-9``: the first full builds of release 3.0 with the clock stage,
  and the queue SRAMs' clock lead aimed at the middle of their capture flops (run record
  ``wfl_top_final_9``).
* ``spare-trial-1`` to ``spare-trial-3``: release 2.1's level sums rebuilt on the spare clusters of
  ``top-final-9`` in the metal layers alone (run record ``spare_trial_1``).
* ``top-final-10`` to ``top-final-13``: the reset-crossing mend laid out, the queue SRAMs' capture
  leaves trimmed with buffers alone and late SRAM leaves trimmed in the ECO round (run record
  ``wfl_top_final_13``).
* ``top-final-14``: the AXI reset's response registers cleared at the pin, laid out with the flow
  of ``top-final-13`` (run record ``wfl_top_final_14``).
* ``release_1_0``, ``release_2_0``, ``release_2_1`` and ``release_3_0``: the four releases, each
  made from a clean clone.
