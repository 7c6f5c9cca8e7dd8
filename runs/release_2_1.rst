Release 2.1
===========

Release 2.1 is the ECO of ``eco1-final-1`` on release 2.0's final top, with release 2.0's partition.
It was released from a clean clone of commit d528e4f with an empty ``build/`` and an empty ``HOME``,
beside other runs. The clone ran ``make signoff THREADS=10`` (release 2.0's two levels from their
sources to GDS, the patch, the copy's synthesis and the ECO stage, the whole sign-off of
``wfl_part``, ``wfl_top`` and ``wfl_top_eco1`` with ``--record``, and the project's own checks of
both tops; 43 min 42 s), ``make handoff`` (1 min 36 s), and ``signoff run --release -j 10`` for each
configuration with an output folder of its own (4 min 10 s, 8 min 8 s and 7 min 40 s). Commit
aa3229d then changed the hand-off alone (the ECO'd view's GDS stamp and the port budget table of the
ECO'd top), and ``make wfl_top_eco1-view`` and ``make handoff`` ran again in the same clone at that
commit. The final DEFs came out byte-identical to those of the working build: release 2.0's top
``86f9a0d56e6306d9...``, the partition ``1ede2972cdd6bdc4...``, and the ECO'd top
``11a8e7efde1632b8...``, so every figure of ``eco1-final-1`` holds for this release.

Sign-off
--------

::

    SIGNOFF PASS wfl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wfl_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN wfl_top_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

Release runs
------------

::

    SIGNOFF PASS wfl_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS wfl_top: 31 passed; not applicable: frozen, rebuilt, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL wfl_top_eco1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults
        fail nets_rerouted: 1273 (at most 250)

The release of the ECO's configuration fails on the one row of ``signoff/pending``, the goal on
rerouted nets (run record ``wfl_top_eco1``); a release allows nothing open. Every other check of it
passes, the extra rules aside, which ran apart from the release (below).

Project checks
--------------

============================= =====================================================================
Check                         Result
============================= =====================================================================
``xprop``                     PASS at both levels, on release 2.0's RTL and on the patched copy
``mutant-proof``              PASS
``scan-shift``                PASS on both tops, all 20 chains shift their length
floorplan checks              PASS on both levels' placements and on the ECO'd top's final layout
``flat-timing``               PASS on the ECO'd top, setup +0.062 ns, hold +0.071 ns, both modes
``skew``                      PASS on the ECO'd top, 0.596 / 0.370 / 0.246 ns (slow / typ / fast)
``idle-power``                PASS on the ECO'd top, 5.29 % of full load
``gated-share``               PASS, 98.39 %
``handoff``                   PASS, 33 files read back, manifest at aa3229d, 0 stale; each of the 12
                              standalone SDC files within 0.0 ps of sign-off's worst setup and hold
============================= =====================================================================

A hand-off of release 2.0's top in the same clone (``make handoff HANDOFF_RELEASE=2.0``) listed the
17 partition files with the same SHA-256 as the hand-off of release 2.1, which is the sense in which
the partition of both releases is the same.

The dry run of ``.ci/run`` on a clean clone of 8828b0f, with an empty ``HOME``, passed 20 steps and
failed none in 20 min 49 s; its final DEFs of release 2.0's top and of the ECO'd top were the same
files as above, and the equivalence of the ECO'd top with the patched RTL passed.

DRC with the kit's extra rules
------------------------------

The top's DRC with the kit's extra rules ran once on the GDS of ``eco1-final-1`` in the working build
(``make wfl_top_eco1-drc-extra``, started from a folder with no earlier sign-off run, so the
partitions were checked inside and only the kit's SRAMs stood as black boxes), beside the release
and CI runs: 862 rules, 0 markers, 7,918 s. Density was not checked, and no metal fill was run.
