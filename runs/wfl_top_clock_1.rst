clock-trial-1 to clock-trial-4: the top's clock nets routed first, held, and trimmed on their wires
=====================================================================================================

In ``top-final-6`` the spread of clock arrivals over both levels was 0.552 ns at the slow corner
(limit 0.7), between a host-log SRAM at 2.927 ns and a hard-fail arbiter flop at 3.479 ns. The tree
was balanced on estimated wires and routed with the signal nets, and the router moved its wires
with every change of the tree (run record ``wfl_top_route_41``). We now route the clock nets of
both trees before any signal net, hold them while the signals route, and trim the tree on its own
routed wires. Each trial ran in a build folder of its own from the global route and tree of
``top-final-6``, which the flow rebuilds to the same DEFs.

Stages
------

The new stage ``clock`` stands between ``cts`` and ``route``:

* It takes over from the route stage the partition edge diodes, the global route with its repair,
  the antenna diodes and the fill, so that no cell moves once the clock nets have wires.
* Trunks, the nets with three or more levels of the tree below them (240 of 1,314 nets), get the
  rule ``clock_trunk`` of double width and double spacing. The leaf nets and the two levels above
  them keep the default rule.
* The whole top is routed in a scratch session and only the clock wiring is kept. Three rounds
  then measure each of the 691 leaf nets at the slow corner, on sign-off's extraction of the
  clock wires together with the scratch signal route, and trim it (below). Only the changed clock
  nets are routed again, around the rest of the tree.
* The stage saves the clock wiring alone.

The route and ECO stages route every other net around the held clock nets. The ECO stage keeps
its round on sign-off's parasitics (SRAM clock lead, SRAM hold cells, limits, setup). A clock net
loses its wire there only where an edit changed one of its cells or put a cell under its Metal1 or
Metal2 wires. The final DEF holds the clock nets as ordinary routed nets (2 special nets, the
supplies, as before).

Held nets
---------

The router moves any wire that it can reach. Wire type FIXED and ``dont_touch`` change nothing,
and FIXED wires stall it. The flow therefore writes the DEF and routes it in a scratch session
(``flow/common/held_route.tcl``), read from the DEF because the same edit on a database read from
``.odb`` crashes. There each held net becomes special with its shapes as special wires. The
scratch session cures antennas with metal bridges only, since a diode put in there would not
exist in the stage's database. Its routed nets are then read back into the stage's database
segment by segment (``flow/common/routes.tcl``). In the final layout the router's check and
sign-off's routing check give no marker.

Two first attempts failed:

* Clock nets routed alone, with every signal net skipped in the detailed route, took tracks that
  the signal route then lacked. The route stage's global route (limit 20) had 197 gcell edges over
  capacity with the wide rule on all 623 nets that drive the tree's cells (211 when the signal nets
  were left out of the clock's global route too), 60 with it on two levels and up, 22 on three,
  and 4 with no wide rule.
* Clock wires routed before the route stage's repair shut in the pins of the cells that the
  repair moved or added (``DRT-0073``, no access point, first 1 pin, then 43).

Routing the whole top in the scratch session, after all placement changes, cured both. It had no
overflow and no marker.

Trim
----

The reference is set on the first measure, at the arrival that 99 % of the leaves can reach by
delay alone (3.416 ns at the slow corner). A register leaf aims at it. A partition pin aims at it
less the partition's own mean insertion (1.24 ns), and a queue SRAM aims at its lead (0.18 ns)
ahead of its capture flops, or ahead of the reference where they come earlier. An early leaf gets
an ``sg13g2_buf_8`` of its own between its driver and its sinks, and ``sg13g2_buf_2`` or delay cells
in front of that buffer, chosen by their delay. The trunk above keeps its wire, so that the leaf's
neighbours keep their arrival. A late leaf has its first trim cell made smaller, or taken out.

===================== ============== ============== ============== ==========================
Round                 Trim cells     Clock nets     Leaves late    Implied register arrival
                      added/changed  rerouted       by 0.04 ns     (ns, slow)
===================== ============== ============== ============== ==========================
0                     493            898            0 of 691       3.088 to 3.441
1                     12             39             60             3.316 to 3.601
2                     6              15             46             3.288 to 3.541
===================== ============== ============== ============== ==========================

The final tree has 382 leaf buffers and 118 ``sg13g2_buf_2`` of the trim. No delay cell was needed.

Trials
------

``clock-trial-1`` put the delay in front of the leaf driver, so that the trunk above was routed
again, and it set the reference anew in each round. The leaves of the same gate came up to 0.1 ns
later with each round, and the reference rose with them, from 3.379 to 3.430 ns. With the leaf's
own buffer its last form gave 0.527 ns. Two faults in it were mended for the later trials:

* The SRAM of ``u_hl_queue.u_sram_low`` led by only 0.078 ns, because it aimed at the reference,
  not at its capture flops.
* Its ECO round, on the long channel nets freed of ``dont_touch``, took the repeaters off a
  settings net and strung weak inverters in their place (setup -2.134 ns). The route stage now
  keeps those nets held, as the routed repair that used to come first is gone.

``clock-trial-2`` also gave a late leaf a stronger driver. The larger input slowed the net above,
and the leaves of one clock gate came later with each size (``clknet_leaf_3__00904_``: 3.418,
3.504, 3.550 ns). It was stopped after the clock stage, whose own measure gave 3.327 to 3.635 ns
at the registers. ``clock-trial-3`` takes a trim cell out where that comes nearer and never resizes
a driver. Its ECO round, with a slew margin of 5 %, left an unbuffered net of 610 um at 2.382 ns
against its limit of 2.507 ns (``_18270_/B``). ``clock-trial-4`` repairs slew in that round with a
margin of 20 %, as the routed repair did before. ``make wfl_top-final`` at this commit gives its
final DEF again, byte for byte.

================ ================ ================ ============== ============== ======== =====================
Run              Skew slow / typ  Setup slow /     Router         Queue SRAM     Clock    Note
                 / fast (ns)      hold fast (ns)   markers        lead, slow     stage
================ ================ ================ ============== ============== ======== =====================
``top-final-6``  0.552 / 0.343    +0.172 / +0.098  0              0.125 to 0.271 (none)   tree routed with the
                 / 0.222                                                                  signals
clock-trial-1    0.527 / 0.302    -0.123 / +0.092  0              one at 0.078   about    flow's report on
                 / 0.220          (flow)                                         300 s    sign-off's SPEF
clock-trial-2    not routed       -                -              -              about    stronger drivers,
                                                                                 300 s    stopped
clock-trial-3    0.394 / 0.216    +0.081 / +0.095  0              0.121 to 0.268 296 s    worst slew 2.382 of
                 / 0.200          (sign-off)                                              2.507 ns
clock-trial-4    0.394 / 0.217    +0.081 / +0.100  0              0.121 to 0.265 296 s    ECO slew margin 20 %
                 / 0.195          (sign-off)
================ ================ ================ ============== ============== ======== =====================

Stage times at 8 threads (final at 4): clock 296 s (four full routes of about 50 s each and four
extractions), route 36 s, ECO 53 s, final 27 s (``clock-trial-3``, and the ECO and final of
``clock-trial-4``). ``make wfl_top-final`` from the floorplan took 6 min 50 s in all. In
``top-final-6`` the route stage took 46 s and the ECO 35 s.

Arrivals against the estimate
-----------------------------

By unit at the slow corner, mean / least / latest in ns. The estimate is the tree stage's, on
placement wires. The clock stage's figures are the untrimmed first route and the trimmed tree,
each on sign-off's extraction with the scratch signal route. The final figures are sign-off's
extraction of the final DEF of ``clock-trial-4``. The reset synchronizers (six registers) are left
out.

======================= ===== ===================== ===================== ===================== ===================== =====================
Group                   Pins  Estimate (cts)        Clock stage, first    Clock stage, trimmed  Final                 top-final-6
======================= ===== ===================== ===================== ===================== ===================== =====================
queue SRAMs             8     2.486 / 2.461 / 2.542 3.056 / 2.938 / 3.148 3.229 / 3.174 / 3.298 3.227 / 3.168 / 3.291 3.097 / 2.927 / 3.200
partition pins          4     1.690 / 1.688 / 1.692 2.104 / 2.077 / 2.130 2.171 / 2.141 / 2.204 2.171 / 2.141 / 2.203 2.035 / 2.009 / 2.060
``u_axi_regs``          108   2.957 / 2.931 / 2.970 3.321 / 3.304 / 3.331 3.432 / 3.339 / 3.487 3.427 / 3.334 / 3.484 3.196 / 3.177 / 3.205
``u_class_count``       1024  2.669 / 2.640 / 2.709 3.229 / 3.084 / 3.442 3.403 / 3.320 / 3.537 3.403 / 3.327 / 3.534 3.140 / 2.978 / 3.404
``u_dock0``             489   2.879 / 2.851 / 2.902 3.338 / 3.301 / 3.397 3.401 / 3.362 / 3.455 3.402 / 3.362 / 3.455 3.242 / 3.201 / 3.305
``u_dock1``             489   2.899 / 2.878 / 2.925 3.363 / 3.336 / 3.398 3.393 / 3.360 / 3.435 3.394 / 3.362 / 3.439 3.253 / 3.232 / 3.285
``u_dock2``             489   2.897 / 2.876 / 2.929 3.288 / 3.252 / 3.316 3.412 / 3.364 / 3.475 3.413 / 3.370 / 3.463 3.285 / 3.243 / 3.330
``u_dock3``             489   2.912 / 2.890 / 2.931 3.306 / 3.278 / 3.329 3.423 / 3.363 / 3.454 3.423 / 3.362 / 3.448 3.282 / 3.244 / 3.322
``u_hf_arb``            341   2.679 / 2.657 / 2.696 3.359 / 3.322 / 3.419 3.421 / 3.374 / 3.509 3.416 / 3.367 / 3.506 3.387 / 3.310 / 3.479
``u_hf_queue``          224   2.673 / 2.660 / 2.699 3.225 / 3.111 / 3.397 3.392 / 3.351 / 3.435 3.391 / 3.353 / 3.433 3.229 / 3.097 / 3.438
``u_hl_arb``            341   2.695 / 2.673 / 2.718 3.359 / 3.322 / 3.401 3.408 / 3.349 / 3.463 3.402 / 3.348 / 3.460 3.387 / 3.332 / 3.441
``u_hl_queue``          224   2.677 / 2.656 / 2.732 3.266 / 3.097 / 3.395 3.392 / 3.337 / 3.475 3.390 / 3.331 / 3.519 3.244 / 3.080 / 3.428
``u_ingress``           311   2.667 / 2.651 / 2.703 3.156 / 3.129 / 3.200 3.375 / 3.324 / 3.434 3.374 / 3.325 / 3.429 3.052 / 3.017 / 3.114
``u_sweep_ctrl``        174   2.704 / 2.680 / 2.887 3.336 / 3.159 / 3.404 3.387 / 3.338 / 3.480 3.381 / 3.329 / 3.477 3.336 / 3.048 / 3.430
======================= ===== ===================== ===================== ===================== ===================== =====================

The estimate came out 0.36 to 0.75 ns short of the routed tree, and most of that is the coupling
of the signal wires: in ``clock-trial-1`` the clock wires alone, extracted before any signal net
was routed, gave the partition pins 1.79 ns against 2.12 ns once the signals were routed around
them, and the band's registers 0.45 to 0.5 ns less. The clock stage therefore measures with a scratch signal route.
Its trimmed tree foretold the final layout within 0.008 ns in every group's mean and 0.044 ns in
every latest arrival (``u_hl_queue``, 3.475 against 3.519 ns). The ECO round routed 16 clock nets
again, 11 of them because a new cell stood under their wires.

Result
------

=============================== ====================== ======================
Figure                          ``top-final-6``        ``clock-trial-4``
=============================== ====================== ======================
skew spread, slow (limit 0.7)   0.552 ns               0.394 ns
skew spread, typical            0.343 ns               0.217 ns
skew spread, fast               0.222 ns               0.195 ns
top registers, slow             3.241 ns mean          3.399 ns mean
                                (2.978 to 3.479)       (3.325 to 3.534)
queue SRAM leads, slow          0.125 to 0.271 ns      0.121 to 0.265 ns
queue SRAM leads, typ / fast    at or above 0          0.068 / 0.034 ns least
sign-off setup, slow            +0.172 ns              +0.081 ns
sign-off hold, fast             +0.098 ns              +0.100 ns
worst slew against its limit    0.301 of 0.595 ns      2.230 of 2.507 ns
                                (SRAM input)           (``load_slew40495/A``)
worst capacitance               261.7 fF               261.7 fF
flat timing, setup / hold       +0.116 / +0.098 ns     +0.071 / +0.092 ns
clock nets                      1,314                  1,814
=============================== ====================== ======================

The spread now runs from a partition SRAM (``u_part1``, 3.141 ns) to a register of the class counts
(3.534 ns). The figures of ``clock-trial-4`` come from ``make skew``, ``make flat-timing`` and
``signoff run signoff/wfl_top.toml --only slack,electrical`` (both checks pass) on the layout of
``make wfl_top-final`` at this commit. Sign-off's ``routing`` (6 items), ``antenna`` and ``clocks``
(16 items) checks passed on the layouts of ``clock-trial-3`` and ``clock-trial-4``::

    PASS  routing      6 of 6 items passed, 119 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 190 s

Open items
----------

* Of sign-off, only the checks named above ran. DRC, LVS, sign-off's own equivalence, power and IR
  drop were not run on this layout. Of the project's checks, the equivalence of the final netlist
  with the RTL (``make wfl_top-equiv``), scan shift through all 20 chains and the gated share
  (98.39 %) pass. Idle power passes at 5.49 % of full load, against 5.25 % in ``top-final-6``, since
  the trim adds 500 clock buffers. The four-state runs and the floorplan checks were not run.
* The ECO of release 2.1 starts from release 2.0's final DEF, which its stage checks by SHA-256.
  This change gives release 2.0 a new final DEF, so that start check now fails until release 2.1
  is made again from it.
* The specification's section on clock balance, the integration notes and the runs table still
  describe the tree balanced on estimated wires.
* A late leaf can only lose trim cells. The latest registers (3.534 ns, 0.12 ns over the
  reference) sit on leaves that no round could make earlier, and those leaves set the top of the
  spread.
* The route stage no longer repairs on its routed wires. The ECO round on sign-off's parasitics
  does it, and the long channel nets stay held through it, so that their slew is no longer
  repaired: the worst pin is now at 89 % of its limit (``load_slew40495/A``), against 51 % in
  ``top-final-6``.
* Sign-off's routing check holds the trunks to the LEF's spacing, not to their wide rule, so the
  double spacing is the router's alone.
* The partition's insertion (1.24 ns) is a setting taken from ``top-final-6``. A new partition
  needs it measured again.
