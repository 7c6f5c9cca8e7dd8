Release 3.0
===========

Release 3.0 is ``top-final-9`` on the partition ``part-route-5``, both levels built from the RTL
with release 2.1's function, exact overflow counts, spare cells, the outlines derived again and the
top's clock routed first. It was released from a clean clone of commit 1acdc92 with an empty
``build/`` and an empty ``HOME``, beside other runs. The clone ran, in this order, ``make signoff
THREADS=8`` (both levels from their sources to GDS, the whole sign-off of each level with
``--record``, and the project's own checks; 31 min 31 s), ``make regress`` (48 s), ``make handoff``,
``make results RESULTS_RUN=top-final-9``, ``make port-budgets``, ``signoff run --release -j 8`` at
each level with an output folder of its own, and ``make wfl_part-equiv wfl_top-equiv``.
The first ``make handoff`` stopped on the abstract check, which still expected release 2.1's 293
signal pins, and took the committed budget table of release 2.1. Commits 4ce7e6a, 58d9d27 and
7dd9fad changed only those (294 pins, the budget of a bus's bits, and the table that the hand-off
takes), and ``make handoff`` ran again in the same clone at 7dd9fad and passed. The final DEFs came out byte-identical to those of the working build (SHA-256
``40d16941ee5cb0ac...`` for the top, ``5635b2423aadb52b...`` for the partition), so every figure
below is that layout's.

Sign-off
--------

::

    SIGNOFF PASS wfl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wfl_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Release runs
------------

::

    SIGNOFF PASS wfl_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS wfl_top: 31 passed; not applicable: frozen, rebuilt, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells

The pending list was empty at 1acdc92, so nothing was open in either release run (5 min 14 s and
8 min 33 s).

Project checks
--------------

============================= =====================================================================
Check                         Result
============================= =====================================================================
``xprop``                     PASS at both levels, with the white-box checks of the survivors
``mutant-proof``              PASS (the record port's survivor and the expander's lane bits)
``scan-shift``                PASS, all 20 chains shift their length, spare flops on none
floorplan checks              PASS at both levels (partition 61.51 %, top 63.15 %, repeater rows
                              42.0 %, settings offsets at most 674 um, 324 and 333 spares by group)
``flat-timing``               PASS, setup +0.160 ns (func, slow), hold +0.070 ns (fast), both modes
``skew``                      PASS, spread 0.412 / 0.240 / 0.143 ns (slow / typical / fast)
``idle-power``                PASS, 5.57 % of full load
``gated-share``               PASS, 98.35 % (17,715 of 18,013, 55 spare flops left out)
``regress``                   PASS, 110 of 110 runs (11 tests, seeds 1 to 10)
``wfl_part-equiv``, ``-top``  PASS at both levels
``handoff``                   PASS at 7dd9fad, 33 files and 102 read-back records, 0 stale, the 12
                              constraint files each within 0.0 ps of sign-off's slacks
============================= =====================================================================

Figures
-------

The sign-off figures of both levels are recorded in ``signoff.csv`` by this run. The top's setup is
+0.133 ns at the slow corner and its hold +0.095 ns at the fast corner, the partition's +0.426 and
+0.100 ns. The top draws 90.25 mW in the workload, partitions included, with 0.15 % of IR drop (the
partition 1.08 %). The tables of the results document were written from this run by ``make
results``, and the port budget table by ``make port-budgets``.

What was not run
----------------

The top's DRC with the kit's extra rules and the partitions checked inside ran apart from the
release, on the same GDS in the working build (``make wfl_top-drc-extra-inside``), and passed with no marker in 8,010 s (the kit's SRAMs as black
boxes).
Density and metal fill were not run. The trial of release 2.1's change on the spares (design review
row 35) ran after the release on its final DEF (run record ``spare_trial_1``) and does not close:
the hard-fail level sum fits its cluster but misses setup by 2.27 ns.
