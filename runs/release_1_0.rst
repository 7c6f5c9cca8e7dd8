Release 1.0
===========

Release 1.0 is the layout of ``top-final-4`` on the partition signed off with it. It was released
from a clean clone of commit 357f52c, whose flow is that of 6947537: the clone started with an empty
``build/`` and ran, in this order, ``make signoff`` (both levels from their sources to GDS, the
whole sign-off of each level with ``--record``, and the project's own checks; 42 min 25 s),
``make handoff HANDOFF_RUN=top-final-4`` (31 s), ``make results RESULTS_RUN=top-final-4``,
``signoff run --release`` at each level with an output folder of its own, and ``make wfl_part-equiv
wfl_top-equiv``. The whole release took 57 minutes on 8 threads. The final DEFs of both levels came
out byte-identical to those of ``top-final-4`` and its partition (SHA-256 ``67aa4ec5ed2b8755...``
for the top, ``1ede2972cdd6bdc4...`` for the partition), so every figure below is that layout's.

A first clean clone, of commit 42d0e76, stopped at ``make handoff``: the hand-off reads the table of
port budgets with its log, which only ``make port-budgets`` wrote. The hand-off now writes that table
itself (commit edf72b2), and the release was made again from the clone of 357f52c.

The top's sign-off lines quote the reasons of ``signoff/pending`` as they stood at 357f52c; a later
commit (abc76df) reworded two of them without changing an item or a figure.

Sign-off
--------

::

    SIGNOFF PASS wfl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN wfl_top (not signed off): 28 passed; open: slack, electrical; not applicable:
        frozen, rebuilt, faults, record

Release runs
------------

::

    SIGNOFF PASS wfl_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL wfl_top (not signed off): 29 passed; failed: slack, electrical; not applicable:
        frozen, rebuilt, faults

The top's release verdict is FAIL, because a release allows nothing open, and its two misses are the
ones listed in ``signoff/pending``:

::

    fail setup/func/slow_1p08V_125C: -0.71031 ns (at least 0), u_sweep_ctrl.state[0]$_DFFE_PP0P_/Q
         to u_sweep_ctrl.sweep_start$_DFF_PP0_/D; 7 of 10342 endpoints miss, by 1.971 ns in all
    fail slew/func/slow_1p08V_125C: 17 pins over; worst u_hl_arb.g_head[1].value[19]$_DFF_P_/D
         3.273 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
         u_sweep_ctrl.sweep_dist_mask[2]$_DFF_PP0_/Q 317.4 fF (at most 300)

Project checks
--------------

============================= =====================================================================
Check                         Result
============================= =====================================================================
``xprop``                     PASS, every control output known after each reset in mid-traffic
``scan-shift``                PASS, 20 chains, longest 1533 flops
floorplan checks              PASS at both levels (top utilization 63.94 %, repeater rows 42.0 %)
``flat-timing``               FAIL, setup -0.710 ns (func, slow); hold passes in every mode
``skew``                      FAIL on the lead lines; spread 0.683 / 0.424 / 0.274 ns
``idle-power``                PASS, 4.97 % of full load
``gated-share``               PASS, 98.39 %
``wfl_part-equiv``, ``-top``  PASS at both levels
``handoff``                   PASS, 25 files read back, manifest at 357f52c, 0 stale
============================= =====================================================================
