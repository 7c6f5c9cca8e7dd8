top-final-8 to top-final-9: the queue SRAMs' clock lead on the routed tree
===========================================================================

``top-final-8`` was the first full build of release 3.0 with the clock stage (spare cells, the new
outline, release 2.1's logic and the exact overflow counts in the RTL). Both levels gave SIGNOFF PASS
(``make signoff THREADS=8`` on the flow of commit 738d961, 25 min 39 s), and every project check passed but
the skew check, which failed on one queue SRAM's lead:

::

    FAIL func slow: core_clk lead u_hf_queue.u_sram_low.u_macro min 0.060, max 0.117 ns (limit 0.10 to 0.30)
    FAIL func typ: core_clk lead u_hf_queue.u_sram_low.u_macro min -0.015, max 0.028 ns (limit >= 0.00)
    FAIL func fast: core_clk lead u_hf_queue.u_sram_low.u_macro min -0.048, max -0.011 ns (limit >= 0.00)

Cause
-----

The clock stage aimed each queue SRAM 0.18 ns ahead of the mean arrival of its 32 capture flops,
while the skew check holds the lead on the earliest flop to 0.10 ns and on the latest to 0.30 ns.
The SRAM's leaf had been given a buffer of its own in the first trim round and came 0.05 ns late in
the later rounds, which the trim leaves alone (less than half the buffer's delay), and the flops
spread over 57 ps. Its capture flops sit behind the output stage's clock gate, whose delay shrinks
more than the SRAM's path from the slow to the fast corner, so the slow lead of 0.06 ns turned
negative at the typical and fast corners.

Fix
---

* ``clock-trial-5`` aimed each SRAM 0.20 ns ahead of its earliest capture flop. The lead on the
  earliest flops came to 0.10 to 0.21 ns, but ``u_hl_queue.u_sram_high``, whose flops spread over
  136 ps, led its latest flop by 0.344 ns, and ``u_hf_queue.u_sram_low`` came 1 ps after its
  earliest flop at the fast corner. The flow's own report read +0.022 ns of setup at the slow
  corner.
* ``top-final-9`` aims each SRAM 0.22 ns ahead of the middle of its capture flops' arrivals, and the
  ECO round also delays an SRAM whose lead on its latest flop is over the 0.30 ns window (none
  needed it there).

================================ ====================== ====================== ======================
Queue SRAM, lead at slow (ns)    ``top-final-8``        ``clock-trial-5``      ``top-final-9``
================================ ====================== ====================== ======================
``u_hf_queue.u_sram_high``       -                      0.209 to -             0.207 to 0.255
``u_hf_queue.u_sram_low``        0.060 to 0.117         0.168 to -             0.170 to 0.223
``u_hl_queue.u_sram_high``       -                      0.208 to 0.344         0.105 to 0.233
``u_hl_queue.u_sram_low``        -                      0.161 to -             0.131 to 0.182
skew spread slow / typ / fast    0.381 / 0.218 / 0.142  not read               0.412 / 0.240 / 0.143
sign-off setup / hold            +0.005 / +0.100        not run                +0.133 / +0.095
================================ ====================== ====================== ======================

A dash marks a figure that the run's logs do not give: the ECO round of ``top-final-8`` and
``clock-trial-5`` printed the lead on the earliest flop alone, and the skew check of
``top-final-8`` printed only the SRAM that failed.

The worst setup path of ``top-final-8`` (+0.005 ns) was the recovery check from the core reset
synchronizer to ``u_dock0``'s registers, through the reset tree's buffers, which the placement
repair had cut down to drive 1 and strung in chains. A trial that kept repair off the tree's buffers
and nets moved the worst path to the ``rst_n`` port's chain of 30 repair buffers, and the flow read
-0.049 ns, so it was not kept. In ``top-final-9`` the worst setup is +0.133 ns.

Arrivals against the estimate
-----------------------------

By unit at the slow corner, mean / least / latest in ns, from the clock stage of ``top-final-9``
(``build/wfl_top/clock/clock.log``). The estimate is the tree stage's, on placement wires. The
clock stage's figures are the untrimmed first route and the trimmed tree, each on sign-off's
extraction of the clock wires with the scratch signal route in place. The reset synchronizers are
left out.

======================== ===== ======================= ======================= =======================
Group                    Pins  Estimate (cts)          Clock stage, first      Clock stage, trimmed   
======================== ===== ======================= ======================= =======================
queue SRAMs              8     2.590 / 2.561 / 2.611   3.208 / 3.140 / 3.269   3.321 / 3.264 / 3.380
partition pins           4     1.649 / 1.630 / 1.661   2.010 / 2.003 / 2.014   2.162 / 2.152 / 2.171
``u_axi_regs``           108   3.204 / 3.191 / 3.217   3.512 / 3.495 / 3.531   3.535 / 3.507 / 3.551
``u_class_count``        1024  2.803 / 2.783 / 2.825   3.351 / 3.271 / 3.465   3.547 / 3.377 / 3.667
``u_dock0``              490   3.032 / 3.016 / 3.064   3.500 / 3.473 / 3.549   3.557 / 3.532 / 3.606
``u_dock1``              490   3.037 / 3.012 / 3.052   3.504 / 3.473 / 3.561   3.560 / 3.527 / 3.611
``u_dock2``              490   3.003 / 2.988 / 3.013   3.403 / 3.375 / 3.448   3.531 / 3.507 / 3.590
``u_dock3``              490   3.010 / 2.766 / 3.049   3.422 / 3.149 / 3.450   3.554 / 3.512 / 3.589
``u_hf_arb``             341   2.766 / 2.734 / 2.788   3.348 / 3.306 / 3.432   3.509 / 3.474 / 3.609
``u_hf_queue``           224   2.768 / 2.739 / 2.786   3.343 / 3.289 / 3.435   3.530 / 3.472 / 3.606
``u_hl_arb``             341   2.763 / 2.734 / 2.807   3.364 / 3.327 / 3.432   3.514 / 3.465 / 3.603
``u_hl_queue``           224   2.786 / 2.732 / 2.824   3.353 / 3.307 / 3.426   3.546 / 3.458 / 3.615
``u_ingress``            311   2.801 / 2.782 / 2.809   3.302 / 3.281 / 3.315   3.542 / 3.464 / 3.603
``u_sweep_ctrl``         178   2.785 / 2.755 / 3.003   3.404 / 3.298 / 3.451   3.557 / 3.469 / 3.618
======================== ===== ======================= ======================= =======================

The estimate came out 0.33 to 0.74 ns short of the trimmed tree, as in run record
``wfl_top_clock_1``. On the final layout the skew check reads the top's ``core_clk`` pins at 3.304
to 3.708 ns (mean 3.535 ns) and its ``axi_clk`` pins at 3.505 to 3.553 ns, and the partitions' flops
at 1.136 to 1.397 ns from their clock pins (mean 1.345 ns, against the 1.34 ns that the stage aims
at).

Open
----

* ``u_hf_queue.u_sram_low`` leads its earliest capture flop by 0.000 ns at the fast corner, which
  meets the rule (no SRAM after its capture flops) with no margin. Sign-off's hold check into that
  SRAM passes.
* ``u_hl_queue.u_sram_high`` leads its earliest flop by 0.105 ns at the slow corner, 5 ps inside
  the window.
