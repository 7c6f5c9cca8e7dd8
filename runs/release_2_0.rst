Release 2.0
===========

Release 2.0 is the layout of ``top-final-6`` on the partition signed off with it (the partition's
layout is the same as in release 1.0). It was released from a clean clone of commit 711cde9, whose
flow is that of 47cf5bb: the clone started with an empty ``build/`` and, with an empty ``HOME``, ran
in this order ``make signoff THREADS=12`` (both levels from their sources to GDS, the whole sign-off
of each level with ``--record``, and the project's own checks; 23 min 42 s), ``make handoff
HANDOFF_RUN=top-final-6`` (27 s), ``make results RESULTS_RUN=top-final-6``, ``signoff run
--release -j 12`` at each level with an output folder of its own (3 min 12 s and 6 min 45 s), and
``make wfl_part-equiv wfl_top-equiv`` (12 s). The final DEFs of both levels came out
byte-identical to those of ``top-final-6`` and its partition (SHA-256 ``86f9a0d56e6306d9...`` for
the top, ``1ede2972cdd6bdc4...`` for the partition), so every figure below is that layout's.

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

The pending list was empty at 711cde9, so nothing was open in either release run. The top's DRC
with the kit's extra rules ran apart from the release, on the GDS of ``top-final-6`` in the working
build (``make wfl_top-drc-extra``: 862 rules, 0 markers, the partitions as black boxes); the
partition's inside was last checked with those rules in the run on ``top-final-4``, on the same
partition layout.

Project checks
--------------

============================= =====================================================================
Check                         Result
============================= =====================================================================
``xprop``                     PASS at both levels, every output known after each reset in traffic
``mutant-proof``              PASS (k-induction, the survivor proved equal at the record port)
``scan-shift``                PASS, all 20 chains shift their length
floorplan checks              PASS at both levels (top utilization 63.61 %, repeater rows 42.0 %)
``flat-timing``               PASS, setup +0.116 ns (func, slow), hold +0.098 ns (fast), both modes
``skew``                      PASS, spread 0.552 / 0.343 / 0.222 ns (slow / typical / fast)
``idle-power``                PASS, 5.25 % of full load
``gated-share``               PASS, 98.39 %
``wfl_part-equiv``, ``-top``  PASS at both levels
``handoff``                   PASS, 25 files read back, manifest at 711cde9, 0 stale
============================= =====================================================================

Figures
-------

The sign-off figures of both levels are those of the working run recorded in ``signoff.csv``
(top setup +0.172 ns, hold +0.098 ns, power 90.86 mW; partition setup +0.431 ns, hold +0.121 ns),
which the clone's run repeated on the same files. The run record of the layout is
``wfl_top_route_41``.
