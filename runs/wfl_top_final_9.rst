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

Open
----

* ``u_hf_queue.u_sram_low`` leads its earliest capture flop by 0.000 ns at the fast corner, which
  meets the rule (no SRAM after its capture flops) with no margin. Sign-off's hold check into that
  SRAM passes.
* ``u_hl_queue.u_sram_high`` leads its earliest flop by 0.105 ns at the slow corner, 5 ps inside
  the window.
