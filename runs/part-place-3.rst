part-place-3: the RTL grew past the outline
===========================================

The RTL of the expander and the lane changed after ``part-place-2``. Synthesis grew to
16,065 cells, and the placed cell area from 338,763 to 349,371 um2, which gave 63.25 % on the
1422.24 x 824.04 um outline: the floorplan check would fail above 62 %. The height went to 221 rows
(835.38 um), one more than the area needs, to leave room for RTL still in work.

=================== ====================== ======================
Item                before                 part-place-3
=================== ====================== ======================
outline             1422.24 x 824.04 um    1422.24 x 835.38 um
cells placed        349,371 um2            348,495 um2
utilization         63.25 %                61.31 %
worst setup slack   +0.267 ns              +0.267 ns
worst hold slack    -0.476 ns              -0.480 ns
=================== ====================== ======================

The worst setup endpoints, at the slow corner with ideal clocks:

::

    0.267   1   u_expand.in_ready/D
    0.344  64   g_lane[*].u_lane.cap1[*]/D
    0.347  64   g_lane[*].u_lane.cap0[*]/D
    0.733   1   u_filter.out_valid/D
    0.977  64   u_filter.out_mask[*]/D
    1.321 454   u_filter.entry_burst[*][*]/D

* ``u_expand.remain[66]`` to ``u_expand.in_ready`` runs through 45 levels of small gates (6.94 ns
  of logic): the test that every lane issues its last bit of a record is a long chain of
  and-or terms over the remaining mask. It meets timing with 0.27 ns, the least margin in the
  partition; the RTL owns it.
* The SRAM read paths meet with 0.34 ns, all from the SRAM's own 6.90 ns (derated). Every capture
  flop sits within 20 um of its DOUT pin.
* ``u_rec_in.head_data`` to ``u_filter.out_valid`` spends about 2.4 ns in two buffer chains that fan a record
  field out to the 16 filter entries.

The floorplan check passes on this run (utilization, keep-outs, pins on track in four orientations,
macro orientation, 3,327 scan flops in four chains of 831 and 832, test enables on ``scan_en``).
The early sign-off run on its DEF fails only ``sdc``, because the partition's configuration gives
no ``[[timing.port]]`` yet; with entries for the budgets of the floorplan chapter added to a copy of
the configuration, it gives SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed.
Nothing after placement was run.
