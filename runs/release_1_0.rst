Release 1.0
===========

Release 1.0 is the layout of ``top-final-4`` on the partition signed off with it. Both levels were
built by make at commit 6947537. The release runs were made in the working tree with those builds
reused, in this order: ``make signoff`` (the whole sign-off of each level with ``--record`` and the
project's own checks), ``make handoff HANDOFF_RUN=top-final-4``, ``make results
RESULTS_RUN=top-final-4``, and ``signoff run --release`` at each level with an output folder of its
own. They were not made from a clean clone.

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
``wfl_top-equiv``             PASS
``handoff``                   PASS, 25 files read back, manifest in ``build/handoff``
============================= =====================================================================
