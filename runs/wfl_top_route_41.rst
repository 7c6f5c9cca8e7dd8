top-route-41 to top-final-6: the clock tree's cells, and the SRAM clock lead trimmed by ECO
==========================================================================================

``top-final-5`` passed sign-off at both levels, but the project's skew check missed at the slow
corner: the clock arrivals over both levels spread by 0.896 ns (limit 0.7), and the latest sinks
were the 277 top registers behind no clock gate (record ``wfl_top_place_19``). Each trial below ran
in a build folder of its own from the global route of ``top-final-5`` (the stages before the clock
tree are unchanged), and was judged by the skew check at the three corners and, where the skew came
near, by sign-off's slack, electrical and crossings checks on its final DEF.

Where the ungated registers lose their time
-------------------------------------------

A script read the clock arrival of every top register at the slow corner twice: on the tree's stage
with the placement estimates that the tree was balanced on, and on the final layout with sign-off's
slow SPEF. It walked each register's clock path up to the port.

================================= ================ ================ ===========================
Registers                         Tree's estimate  Routed, slow     Routed less estimate
================================= ================ ================ ===========================
277 behind no clock gate          3.106 ns mean    3.973 ns mean    +0.71 to +0.98 ns
4,320 behind the gates            3.105 ns mean    3.502 ns mean    +0.25 to +0.90, mean +0.40 ns
================================= ================ ================ ===========================

The tree had balanced both groups on its estimate to within a picosecond; routing then put the
ungated ones 0.47 ns later on average. Read stage by stage, the path to ``u_dock2.count[0]`` (26
levels) follows the gated branches closely up to level 8, then wanders along the band (x = 1,917,
1,679, 595, 591, 897, 969, 1,127 um) on an ``sg13g2_inv_4``, an ``sg13g2_inv_1`` and two
``sg13g2_inv_2`` before it turns east, and hops 1,084 um and 1,018 um on single wires. Those four
small inverters alone came out 0.23 ns later than estimated, and the two long hops 0.21 ns. A
gated branch to the same dock has no such cell and gains almost nothing after level 10. The tree
balances the ungated registers against the delay behind the gates by padding their branches with
weak cells and long wires, and that is where the estimate is furthest from the routed wires.

Trials
------

================= =================================== ============ ============ ============ =====================
Run               Change to the tree                   Slow         Typical      Fast         Queue SRAM leads
================= =================================== ============ ============ ============ =====================
``top-final-5``   (none)                               0.896 ns     0.580 ns     0.397 ns     all within
``top-route-41``  extraction rules in its estimates    0.799 ns     0.617 ns     0.509 ns     3 under 0.10 ns;
                                                                                              axi_clk 0.5 ns late
``top-route-42``  no cell of drive 1 or 2              0.688 ns     0.499 ns     0.384 ns     2 under 0.10 ns,
                                                                                              one late at typ, fast
``top-route-43``  rules, 300 um between cells          stopped: setup -0.143 ns on global routes
``top-route-44``  300 um between cells                 0.780 ns     0.502 ns     0.352 ns     2 over 0.30 ns;
                                                                                              tree 5.3 to 6.1 ns
``top-route-45``  drive 4 and up, SRAM lead 0.18 ns    0.564 ns     0.341 ns     0.214 ns     one at 0.424 ns
``top-route-46``  drive 4 and up, rules                0.811 ns     0.615 ns     0.500 ns     2 under 0.10 ns
``top-route-47``  drive 4 and up, rules, lead 0.18     0.837 ns     0.602 ns     0.466 ns     (not read)
================= =================================== ============ ============ ============ =====================

The extraction rules made the tree shallow (3 to 15 levels against 15 to 27), but the ungated
registers still came 0.19 ns late on average and the ``axi_clk`` delay chain, set on the same
estimate, missed by 0.5 ns. A bound of 300 um between clock cells made the tree 5.3 to 6.1 ns
long. Leaving out the cells of drive 1 and 2 brought the ungated registers to within 0.29 ns of the
rest in ``top-route-42`` and with them in ``top-route-45``, where the docks' latest register came at
3.318 ns against 3.456 ns for the latest sink of all. ``top-route-42`` showed that the SRAM lead of
0.08 ns that the tree asked for came out at 0.02 to 0.16 ns, below the window at two SRAMs;
``top-route-45`` asked 0.18 ns, and three SRAMs came out at 0.19 to 0.27 ns, while
``u_hf_queue.u_sram_low`` came out at 0.424 ns. The flow keeps cells of drive 4 and up and a lead of
0.18 ns.

The ECO round
-------------

The one SRAM that leads too far is trimmed on the routed layout, where the lead can be read as
sign-off reads it. The ECO stage writes the routed DEF, extracts it at each corner as sign-off does,
and puts buffers (``sg13g2_buf_4``) in front of the clock pins of each queue SRAM whose lead at the
slow corner is over 0.25 ns, one at a time until it is no more.

================= ============================================ =========================================
Run               ECO                                          Sign-off slack, electrical and skew
================= ============================================ =========================================
``top-route-45``  (none)                                       setup +0.006 ns, hold +0.063 ns;
                                                               1 pin over the slew limit (2.648 ns,
                                                               limit 2.507); lead 0.424 ns
``top-eco-12``    2 clock buffers: lead 0.424 to 0.173 ns     hold -0.021 ns at
                  (0.143 ns in the skew check)                 ``u_hf_queue.u_sram_low`` ``B_DIN[16]``;
                                                               the slew pin as before; skew 0.534 ns
``top-eco-13``    as 12, with 3 delay cells at SRAM inputs     recovery -0.205 ns (reset synchronizer to
                  within 0.03 ns of a hold miss, and the       ``u_dock3`` resets), output setup
                  repair of limits (5 % margin)                -0.123 ns (``scan_out[13]``); electrical
                                                               passes; skew 0.529 ns
``top-eco-14``    as 13, with a repair of setup                setup +0.172 ns, hold +0.098 ns;
                  (margin 0.05 ns)                             electrical and crossings pass;
                                                               skew 0.552 / 0.343 / 0.222 ns
================= ============================================ =========================================

In ``top-eco-13`` the repair of limits found one pin over the slew limit, and also buffered 22 reset
nets against crosstalk (24 buffers); those buffers took the recovery margin of the reset paths to
the docks. The repair of setup in ``top-eco-14`` closed it and the scan paths, and mended the hold
that it found short on the way (23 buffers). The round changed 349 nets, and the router ended with
no marker.

Result
------

``top-final-6`` is the layout of ``make`` at the commit that holds these changes.

=============================== ====================== ======================
Figure                          ``top-final-5``        ``top-final-6``
=============================== ====================== ======================
skew spread, slow (limit 0.7)   0.896 ns               0.552 ns
skew spread, typical            0.580 ns               0.343 ns
skew spread, fast               0.397 ns               0.222 ns
queue SRAM leads, slow          0.14 to 0.20 ns        0.125 to 0.271 ns
partition SRAM leads, slow      0.22 to 0.25 ns        0.219 to 0.251 ns
sign-off setup, slow            +0.184 ns              +0.172 ns
sign-off hold, fast             +0.073 ns              +0.098 ns
worst slew, slow                0.313 ns (SRAM input)  0.301 ns (SRAM input)
worst capacitance               264.8 fF               261.7 fF
flat timing, setup / hold       +0.177 / +0.073 ns     +0.116 / +0.098 ns
top IR drop                     0.16 % (1.94 mV)       0.16 % (1.94 mV)
top workload power              90.80 mW               90.86 mW
idle power, share of full load  5.21 %                 5.25 %
=============================== ====================== ======================

The figures of ``top-final-6`` come from ``make signoff`` at commit 47cf5bb: SIGNOFF PASS at the
partition (29 checks) and at the top (30 checks), each with ``--record``, and every project check
passed (xprop, mutant proof, scan shift, both floorplan checks, flat timing, skew, idle power and
gated share). The stages before the clock tree came out the same as in ``top-final-5`` (the global
route's DEF is the same file), and the final DEF is the same file as that of the trial
``top-eco-14`` (SHA-256 ``86f9a0d56e6306d9...``). The router's extraction still gives vias no
resistance; the ECO round reads sign-off's own extraction, but the routed repair before it still
relies on its margins.
