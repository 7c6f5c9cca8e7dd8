correlation-1: the flow's timing on sign-off's parasitics
=========================================================

Sign-off extracts each level once with IHP's nominal rules in OpenROAD and scales every capacitance,
coupling included, by 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast one. Until
this run the flow read other parasitics. The partition's timing views were written on the router's
nominal extraction at every corner, and the final reports of both levels used the router's
extraction with a rough share (12 % more capacitance for late timing, 6 % less for early at the
top). On the layout of ``top-final-3`` the top's final report gave -0.359 ns of setup where sign-off
gave +0.031 ns.

Cause
-----

The share is not sign-off's scaling, and the router's extractor does not read the wires as
OpenROAD's does. On the partition's final layout the router's nominal SPEF held 3 % more
capacitance than OpenROAD's and much less resistance. One output net, for example, has 16 ohm in
the router's file and 52 ohm in OpenROAD's, which takes the vias' resistance from the technology
LEF. Scaled by sign-off's factors, the router's extraction still read the top (with the earlier
views) 52 ps better than sign-off for setup at the slow corner and 57 ps better for hold at the fast
one, so we did not use it.

Fix
---

The corner factors now stand once in the flow's settings, and the flat-timing SPEF script takes them
from there. Both the views and the final reports read SPEFs written by that script, that is
OpenROAD's extraction scaled as sign-off scales it:

* each view session (one corner each, as before) reads the partition's SPEF for its corner, which
  the flat-timing rules make from the final DEF;
* the final stage of each level has OpenROAD write the slow and fast SPEFs from the DEF it has just
  saved, through a new router hook, and reads each one for its corner.

The partition's final DEF was not rebuilt for the views. The final stages were run on copies
(``build/corr_part_flow`` and ``build/corr_top_db``, the latter from the top's eco database of
``top-final-3``). Both wrote a DEF identical to the one they started from
(``c7aa72b3...`` for the partition, ``ae7392e0...`` for the top).

Partition views
---------------

Values are at the first point of each table (least input slew and load). The clock-to-output and
hold figures are means over the 138 output arcs and 150 input checks.

=========================== ================= ================= =================
Arc                         slow              typical           fast
=========================== ================= ================= =================
max_clock_tree_path         1.292 to 1.374    0.825 to 0.866    0.557 to 0.582
min_clock_tree_path         0.965 to 1.031    0.619 to 0.647    0.418 to 0.429
slowest clk to output       2.959 to 3.173    1.872 to 1.917    1.230 to 1.209
clk to output, mean change  +94 ps            +36 ps            +15 ps
setup, mean change          -41 ps            -32 ps            -30 ps
hold, mean change           +56 ps            +36 ps            +29 ps
=========================== ================= ================= =================

Times are in ns unless marked. The slowest output is ``sts_overflow`` at every corner. The clock
tree is 82 ps later at the slow corner, and the partition's clock latency at sign-off of
``part-route-4`` was 1.382 ns. The setup checks fall because the clock arrives later. Sign-off
times the top with these views, and its slack figures on the top's layout did not change with them.

Slack
-----

The flow's final report covers the functional mode at the slow and fast corners. Sign-off ran
``--only slack`` on the partition's final DEF (``build/corr_part``) and on the top's snapshot with
the new views (``build/corr_top``, from a copy of the top's configuration that names the snapshot's
files).

========= ====== ====== ========= =========== =========== ========= ==========
Level     Mode   Corner Check     Flow before Flow after  Sign-off  Difference
========= ====== ====== ========= =========== =========== ========= ==========
partition func   slow   setup     +0.579      +0.583      +0.583    0.000
partition func   slow   hold      +0.315      +0.344      +0.348    -0.004
partition func   fast   setup     +3.112      +3.152      +3.145    +0.007
partition func   fast   hold      +0.117      +0.107      +0.113    -0.006
top       func   slow   setup     -0.359      +0.029      +0.031    -0.002
top       func   slow   hold      +0.075      +0.341      +0.268    +0.073
top       func   fast   setup     +1.997      +2.343      +2.354    -0.011
top       func   fast   hold      -0.038      +0.043      +0.043    0.000
========= ====== ====== ========= =========== =========== ========= ==========

Slacks are in ns, and the difference is the flow's new figure less sign-off's, so a positive value
is optimistic. The partition's sign-off run also gave +2.358 and +0.193 ns at the typical corner,
and the top's +1.511 and +0.140 ns. In shift mode the partition read +31.805 ns setup and +0.348 ns
hold at the slow corner, and the top +27.288 and +0.268 ns. The flow reports neither the typical
corner nor the shift mode.

The flow's report lines after the change:

::

    report: slow corner setup 0.583 ns, tns 0.000 ns, hold 0.344 ns, tns 0.000 ns
    report: fast corner setup 3.152 ns, tns 0.000 ns, hold 0.107 ns, tns 0.000 ns

    slow corner: worst slack 0.029 ns, total negative slack 0.000 ns, hold 0.341 ns
    fast corner: worst slack 2.343 ns, total negative slack 0.000 ns, hold 0.043 ns

Setup at the slow corner and hold at the fast one, which decide both levels, now agree with sign-off
within 6 ps and are never optimistic. Two figures are optimistic, both on paths from ports. The
port budgets count from a reference register that the SDC picks near the mean clock arrival, and
the final session holds both corners, so it picks one register for both, and picks it before any
wire is annotated. Sign-off picks one for each corner. This gives the top's hold at the slow corner
73 ps more than sign-off (``in_valid`` to ``u_ingress.write_slot``, referenced at 3.752 ns instead of
3.541 ns) and the partition's setup at the fast corner 7 ps more (``rst_n`` to the recovery check of
``u_filter.out_valid``). Reading the SDC again after the SPEFs made the top's register the same as
sign-off's at the slow corner and the hold agreed, but setup on ``scan_out[16]`` then read
-0.129 ns against sign-off's +0.050 ns. For an output's required time the router's timer takes the
reference register's early clock arrival with a reconvergence credit, where sign-off takes its late
arrival. We kept the single reading.

Gap left to the routed repair
-----------------------------

The top's route stage repairs on the router's own nominal extraction, with the share passed as fill
to come. On the same layout and the new views the router's nominal extraction reads the top as
follows:

================ ============= =========== ===========
Check            Router,       Sign-off    Gap
                 nominal
================ ============= =========== ===========
setup, slow      +0.344        +0.031      0.313
hold, fast       +0.124        +0.043      0.081
================ ============= =========== ===========

With its fill allowance the repair ended at +0.068 ns of setup and +0.133 ns of hold on its own
reading (round 4 in the route log of ``top-final-3``), which leaves a gap of 0.037 ns for setup and
0.090 ns for hold against sign-off. The repair's setup margin must cover the gap of the reading it
repairs on: at least 0.04 ns with the fill allowance kept, or 0.32 ns on the nominal reading alone.

Not run
-------

* The top's flow stages were not run in ``build/wfl_top``, and the top's final stage ran only on the
  copy. The route and eco stages still report on the router's extraction with the share.
* The partition's views were rebuilt alone, with make told not to remake the final DEF. Since the
  settings and the router hooks changed, the next full make of the partition starts again from the
  floorplan.
* No whole sign-off run was made; only the slack checks ran.
