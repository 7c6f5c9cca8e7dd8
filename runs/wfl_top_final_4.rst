top-groute-27 to top-eco-4: repeater rows, clock balance across the levels and an ECO on sign-off's parasitics
==============================================================================================================

These runs start from ``top-final-3``, whose whole sign-off run passed every check but electrical
(slew up to 4.07 ns on 16 pins at the slow corner), and whose skew over both levels was 0.955 ns
against 0.7 ns. The partition was signed off again first on views written from sign-off's per-corner
parasitics (run record ``correlation-1``), with its SRAM clock lead lowered from 0.28 to 0.22 ns.

Repeater rows
-------------

The channel between the partition rows now has three rows (4 to 6) cut for repeaters, over the whole
west arm and the first 720 um of the east arm. The records get an ``sg13g2_buf_16`` in the west arm
where each one rises from the band and an ``sg13g2_buf_8`` in the east arm, the settings an
``sg13g2_buf_8`` in each arm near the crossing. The floorplan chapter gives the net table and the
track count.

=================== ========== ================================================================
Run                 Overflow   What changed, and what it showed
=================== ========== ================================================================
``top-groute-27``   627        whole ``u_dock0`` result bus down the west strip to an
                               ``sg13g2_buf_8`` at its foot, repair free on the band legs; the
                               band's vertical edges above the SRAM row overflowed
``top-groute-28``   223        the foot repeater an ``sg13g2_buf_16`` and held; utilization rose
                               to 64.11 %, over the plan's 64 %
``top-groute-29``   1,032      the bus's buffers moved into the west arm's rows; the arm's west
                               end took 272 crossings and overflowed
``top-route-9``     46         foot repeater held, no channel head; over the route stage's limit
                               of 20, stopped
``top-route-10``    49         the same without the band clock lead, to rule it out; stopped
``top-route-11``    19         three rows, half the bus through the west arm and half through the
                               strip; global route within the limit
=================== ========== ================================================================

``top-final-4`` is ``top-route-11`` built by make on the new partition views. Its rows hold 313
repeaters at 42 % density, its utilization is 63.62 %, and the floorplan check passes. Sign-off's
electrical check still found 17 pins over the slew limit at the slow corner (worst 3.27 ns on the
result buses of ``u_dock1`` and ``u_dock0`` along the band), and its slack check found setup misses
of up to 0.710 ns on seven endpoints:

::

    fail setup/func/slow_1p08V_125C: -0.71031 ns (at least 0), u_sweep_ctrl.state[0]$_DFFE_PP0P_/Q
         to u_sweep_ctrl.sweep_start$_DFF_PP0_/D; 7 of 10342 endpoints miss, by 1.971 ns in all
    fail slew/func/slow_1p08V_125C: 17 pins over; worst u_hl_arb.g_head[1].value[19]$_DFF_P_/D
         3.273 ns (at most 2.507)

The failing paths run through weak gates on long band wires (an ``sg13g2_nand2_1`` into 434 fF).
The route stage's repair had judged them met, because the router's extraction gives long thin wires
about a third of the resistance that sign-off's extractor gives: on this layout it read 1.75 ns and
0.94 ns of slew where sign-off read 3.27 ns and 2.99 ns.

Clock balance
-------------

On ``top-final-3`` the routed branches into the queue band came out about 0.35 ns later than those
into the strips, while the tree had balanced them on estimated wires. ``top-final-4`` builds the band's
registers 0.35 ns early. Skew over both levels then fell from 0.955 to 0.683 ns at the slow corner,
0.424 ns at typical and 0.274 ns at fast, all within 0.7 ns. The queue SRAMs, built a further 0.08 ns
ahead of the band, came out leading their capture flops by only 0.002 to 0.199 ns at the slow corner,
and ``u_hf_queue.u_sram_high`` by -0.007 ns at typical and -0.005 ns at fast, so the lead check fails.
A trial with a trim for each SRAM and the ``axi_clk`` tree aimed 0.2 ns later overflowed the global
route by 28 edges and did not settle in detailed routing, and was stopped.

ECO on sign-off's parasitics
----------------------------

The ECO stage now writes the routed DEF, reads each corner's SPEF as sign-off extracts and scales it,
repairs slew, capacitance and setup on it, legalizes only the new and resized cells, and routes
again the nets whose pins changed.

=================== ====================== =================================================
Run                 Nets routed again      Result
=================== ====================== =================================================
``top-eco-1``       1,879, then 1,292      setup and hold repaired; 474, then 254 hold buffers
                                           in the band, and the router did not settle
``top-eco-2``       1,082                  setup (margin 0.05 ns) and limits; 48 router
                                           markers and 11 antenna nets left; setup -0.173 ns
                                           on sign-off's parasitics, from -0.733 ns
``top-eco-3``       1,012                  no setup margin; as many buffers, stopped
``top-eco-4``       223                    limits only; 211 markers after ten minutes, stopped
=================== ====================== =================================================

Sign-off of ``top-final-4``
---------------------------

The partition's whole sign-off run on its new views gives SIGNOFF PASS with 29 checks (setup
+0.431 ns, hold +0.121 ns, 19.52 mW). The top's gives SIGNOFF OPEN with 28 checks passed and two
open, both listed:

=============================== ====================== ======================
Figure                          ``top-final-3``        ``top-final-4``
=============================== ====================== ======================
setup, slow                     +0.031 ns              -0.710 ns (7 endpoints)
hold, fast                      +0.043 ns              +0.025 ns
slew over the limit, slow       16 pins, 4.07 ns       17 pins, 3.27 ns
capacitance over the limit      0 pins                 2 pins, 317 fF
skew over both levels, slow     0.955 ns               0.683 ns
skew, typical and fast          0.634 and 0.455 ns     0.424 and 0.274 ns
flat timing hold, fast          -0.051 ns              +0.026 ns
top utilization                 63.70 %                63.94 %
IR drop, top                    0.11 %                 0.17 %
power (workload, typical)       89.96 mW               90.86 mW
=============================== ====================== ======================

The slew misses moved from the crossing nets, which now have repeaters and pass, to result and
settings nets along the queue band. The setup misses are new and lie on band paths with weak gates
on long wires. Both come from the routed repair reading the band's long wires with far less
resistance than sign-off does, and the ECO that reads sign-off's parasitics could not be routed
clean in the band within this round. What remains open is listed in the README.

The top's DRC with the kit's extra rules (``make wfl_top-drc-extra``) ran once on the GDS of
``top-final-4`` with a patience of 6: 862 rules, 0 markers, 7,111 s beside other runs. The
partitions were checked inside too, since their passing report was being rewritten when the run
started. On ``top-final-3`` the same rules gave 0 markers in 747 s with the partitions as black boxes.
Density was not checked in either run.

Not run: the repair round on sign-off's parasitics in the final layout (off), and a per-SRAM trim
of the queue SRAMs' clock lead (its trial did not route).
