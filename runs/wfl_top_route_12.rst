correlation-2 to top-route-20: via resistance, long wires, repair rounds and the SRAM clock lead
================================================================================================

These runs start from ``top-final-4`` (release 1.0), whose whole sign-off run failed two checks at
the top: setup by 0.710 ns on seven endpoints (the worst on a band path), and slew on 17 pins at the
slow corner (worst 3.27 ns against 2.507 ns) with two pins over the 300 fF capacitance limit. Each
run below is a trial in a build folder of its own, from a stage of ``top-final-4``; none of them
changed the committed flow.

Cause: vias and detours in the band (``correlation-2``)
-------------------------------------------------------

``correlation-2`` compares three readings of the routed top of ``top-final-4``, net by net: sign-off's
slow-corner SPEF (OpenROAD's extraction, capacitance x1.12), the router's own extraction with its
rules file, and the router's estimate from the global route of the same run.

============================= ======================== ================================
Nets by sign-off capacitance  Router's extraction      Global-route estimate
                              (sign-off / router)      (sign-off / estimate)
============================= ======================== ================================
under 50 fF (18,677)          C 0.95, R 5.54           C 0.89, R 1.98
50 to 150 fF (1,638)          C 1.00, R 2.68           C 1.11, R 1.31
150 to 400 fF (1,442)         C 1.00, R 2.45           C 1.14, R 1.10
over 400 fF (250)             C 1.00, R 2.07           C 1.22, R 1.00
============================= ======================== ================================

Figures are medians of the ratio per net; capacitance is sign-off's divided by 1.12. The counts are
those of the first comparison; the estimate, made on the database of the global-route stage, shares
16,538, 1,473, 1,360 and 229 of these nets. The router reads the capacitance as sign-off does, but
half the resistance on long nets. The difference lies in the vias: the technology LEF gives each cut
of Via1 to Via4 20 ohm, which sign-off's extractor takes, while the rules file that the router
extracts with holds no via resistance. The worst net in the slew report, ``net35246``
(``rebuffer35245``, an ``sg13g2_inv_4``, to ``u_hl_arb`` and ``u_hf_arb`` ``g_head[1].value[19]``,
1.44 mm apart), was routed with 167 vias (80 of them Via4) in 1.4 mm of band: 1,874 ohm in the
router's file, 4,648 ohm in sign-off's, a difference of 17 ohm a via if it all lies there. With the
router's option to take resistance from the LEF, its file gives 3,170 ohm, and the long nets' median
ratio falls to 1.23.

The estimate from the global route holds the median long net within 22 %, but not the nets that
fail: those were detoured in detailed routing through the crowded band, and came out with 1.5 to
2.7 times the estimated capacitance and 2 to 3 times the resistance (``net35246``: 286 fF estimated,
609 fF nominal routed). The global route of ``top-final-4`` had 20 single-track overflows, the
route stage's limit, along the band just above the SRAM row (y = 216 to 223 um) and at the channel
foot, so the band had no tracks to spare.

Trials
------

=================== ========== ======= ======================================================
Run                 Overflow   Router  What changed, and what it showed
                               markers
=================== ========== ======= ======================================================
``top-route-12``    20         0       the routed repair extracts with the LEF's resistance.
                                       It read setup -3.04 ns and 217 pins at or over limits,
                                       and undid most rounds because their cells did not route;
                                       final setup on sign-off's parasitics -1.285 ns
``top-route-13``    41         1,315   repair on the global route's wires also cuts every wire
                                       over 1,000 um: 678 buffers in 589 nets; detailed routing
                                       had 1,315 violations after 1,000 s, stopped
``top-route-14``    23         -       wires over 1,400 um cut: 295 buffers; setup -0.179 ns on
                                       the global route, where one new ``sg13g2_buf_1`` drove
                                       474 fF; stopped by the route stage's setup floor
``top-route-15``    45         1,127   wires over 1,500 um cut with the cells of drive 1 and 2
                                       barred: setup +0.255 ns on the global route, but 1,127
                                       violations after 900 s of detailed routing, stopped
``top-route-16``    22         0       a clock trim for three queue SRAMs (``top-cts-3``):
                                       routed clean with the overflow limit raised to 60, but
                                       sign-off's checks read slew up to 5.34 ns on 25 pins,
                                       setup -0.311 ns and recovery -0.259 ns on 34 reset
                                       endpoints; the tree came out unlike ``top-final-4``'s,
                                       with a spread of 1.132 ns over both levels
``top-route-17``    27         -       the trim with wires over 1,500 um cut; detailed routing
                                       did not settle, stopped
``top-route-18``    20         36      nets of 600 um and more (1,782) routed first; the first
                                       detailed route took 1,796 s against 142 s and left 36
                                       violations to the routed repair; stopped
``top-route-19``    20         532     nets of 1,000 um and more routed first; 532 violations
                                       after 1,080 s of the first detailed route, stopped
``top-eco-5``       -          15      ECO on sign-off's parasitics, limits only, no margin, and
                                       the router's cures against switching neighbours off: 11
                                       buffers and 12 resized cells, 34 nets routed again; the
                                       router left 15 markers
``top-eco-6``       -          2       the same with setup repaired, no margin: 349 nets routed
                                       again; 2 markers (TopMetal1 spacing at x = 2207 um, over
                                       the SRAM row's top edge) and 1 antenna net left
``top-eco-7``       -          3       three rounds that route the nets of the markers of
                                       ``top-eco-6`` again: 3 markers after each round
=================== ========== ======= ======================================================

On sign-off's parasitics (OpenROAD's slow SPEF of the unfinished ``top-eco-6`` layout, timed by the
router), ``top-eco-6`` left two pins over the slew limit (2.611 ns) and no capacitance miss, and the
band path to ``u_sweep_ctrl.sweep_start`` met; setup still missed on ``u_axi_regs.s_axi_rdata[14]``
(-0.28 ns against sign-off's -0.329 ns on ``top-final-4``), ``s_axi_rdata[9]`` (-0.13 ns) and three
partition inputs (worst -0.11 ns against -0.678 ns). It is the nearest of these runs to closure, but its
layout has router markers, so it was not signed off and did not land.

Queue SRAM clock lead
---------------------

On ``top-final-4`` three queue SRAMs lead their capture flops by less than the 0.1 ns that the slow
corner needs, and ``u_hf_queue.u_sram_high`` trails them by 7 ps at typical. Each queue SRAM has a
leaf buffer of its own, 0.16 to 0.24 ns of delay at the slow corner (sign-off's parasitics).

* ``top-cts-3`` asked the tree builder for 0.05 to 0.15 ns more lead on three SRAMs. It built a
  different tree: in ``top-route-16`` the leads were 0.262 to 0.298, 0.519 to 0.527, 0.183 to 0.227
  and -0.031 to -0.003 ns at the slow corner, and the spread over both levels 1.132 ns.
* ``top-cts-4`` kept the tree and moved the clock pins of ``u_hf_queue.u_sram_high``,
  ``u_hf_queue.u_sram_low`` and ``u_hl_queue.u_sram_low`` up to their leaf buffer's input net.
  In ``top-route-20`` (global route 22 edges over, so the limit of 20 was raised to 30; the first
  detailed route took 1,631 s) the leads at the slow corner were 0.216 to 0.257, 0.255 to 0.280,
  0.169 to 0.183 (unchanged SRAM) and 0.275 to 0.302 ns, and every lead at typical and fast was
  positive (least 0.052 ns). But ``u_hl_queue.u_sram_low`` ends 2 ps past 0.3 ns, the earlier SRAM
  clock pins stretch the spread over both levels to 0.727 ns at the slow corner, and sign-off's
  checks on that layout found slew up to 5.45 ns on 20 pins, setup -0.357 ns and recovery
  -0.329 ns, so it did not land.

Both trials changed routes across the band, and with them which long nets came out via-heavy: their
slew and setup misses differ from ``top-final-4``'s in place and not in kind.

Conclusion
----------

Every fix that adds cells or moves wires in the band needs tracks that the band does not have at
this outline: cutting long wires overflowed the global route or stalled detailed routing, routing
long nets first made the first detailed route twelve times as long, and repair rounds on sign-off's
parasitics, down to 11 buffers, left markers where the band's routes meet the SRAM row. The setup
and slew misses of ``top-final-4`` therefore stay open, with this cause: the router's extraction
gives vias no resistance, the router leads long band nets through crowded gcells with many of them,
and sign-off gives each cut 20 ohm. What would close them is more routing room in the band (a taller band, or units such as
``u_class_count`` moved out of it), which changes the floorplan of the specification. The SRAM lead
can be set by skipping leaf buffers (``top-cts-4``), but only together with that room, since every
trial that changed the band's routes also moved its slew misses.
