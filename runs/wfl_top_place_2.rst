top-place-5 to top-place-7: routes across the die
===================================================

``top-place-5`` was the first placement of the netlist of ``top-synth-2`` under the top's own
constraints, with the scan flops swapped, the read capture flops started at the queue SRAMs' DOUT
pins and the top's four chains stitched after global placement. The outline was 3071.52 x
2047.50 um, and the partition views were again written from the partition's placed database, so
the slacks at partition pins are estimates. Every miss was on a net that crosses the die between a
partition and a port or the reset synchronizer:

::

    slow corner: worst slack -1.088 ns, total negative slack -6.351 ns
    u_part0/rst_n (wfl_part)                3.74    4.83   -1.09 (VIOLATED)
    u_part2/rst_n (wfl_part)                3.68    4.65   -0.98 (VIOLATED)
    scan_out[10] (output)                   4.08    4.72   -0.64 (VIOLATED)
    u_part2/scan_in[2] (wfl_part)           6.20    6.62   -0.41 (VIOLATED)

The reset reached each partition at the end of the repair tree of the top's 4,700 reset pins (24
buffers, 3 mm of wire for 2.8 mm of distance). The scan chains of ``u_part2`` and ``u_part3`` ran
from the test ports beside the ingress through the channel between the partition rows, where no
repeater can stand, and had unbuffered stretches of about 2 mm.

We made three changes, in this order:

* The reset got branches: first one buffer for each partition's pin, then these held beside the
  synchronizer with a fifth buffer for the top's own reset pins, on a net that repair leaves alone.
  The partition reset misses fell to 0.46 ns.
* The test ports moved south to face the queue band, and so did the queue ports on the east edge,
  so that their nets run over rows that take repeaters. With both changes the run met timing
  (+0.173 ns).
* With the outline grown by 4 um (below), the same nets missed again by up to 1.05 ns, because
  their repeater chains followed wherever the placer left them. A buffer held at the band's end on
  the partition's side now splits each reset branch and each scan net of the east partitions into
  a leg along the band and a leg up the partition's strip.

The same run, ``top-place-5``, had 65.3 % utilization by the specification's rule, so the outline
grew to 3075.84 x 2050.44 um for ``top-place-6``.

``top-place-7`` repeats ``top-place-6`` with the views that the partition flow wrote from its routed
partition (``part-route-3``) in place of those written from its placed database.

===================== ================== ================== ==================
Item                  top-place-5        top-place-6        top-place-7
===================== ================== ================== ==================
outline (um)          3071.52 x 2047.50  3075.84 x 2050.44  3075.84 x 2050.44
partition views       placed partition   placed partition   routed partition
worst slack (ns)      -1.088             +0.339             +0.320
total neg. (ns)       -6.351             0.000              0.000
worst path            ``u_part0/rst_n``  SRAM read          ``scan_out[13]``
reset slack (ns)      down to -1.09      +1.64 to +2.11     +2.17 to +2.64
east scan slack (ns)  down to -0.64      +0.59 to +1.10     +0.32 to +0.84
hold, fast (ns)       -0.264             -0.256             -0.264
area (um2)            429,699            432,373            431,938
utilization           65.3 %             63.8 %             63.7 %
===================== ================== ================== ==================

The worst path of ``top-place-6`` is the read of a queue SRAM into its capture flop (0.339 ns with
ideal clocks), which the early SRAM clock of the clock tree is meant to widen. The routed
partition's views hold the partition's clock insertion delay in their arcs while the top's clocks
are still ideal, so in ``top-place-7`` the scan outputs of the east partitions come first (0.320
ns), just ahead of the SRAM read (0.34 ns). Hold is shown before the clock tree only to size the
later repair.

``signoff run --early`` on the placed DEF of ``top-place-7`` gives SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed. The top's configuration names no partition views yet, so that
run judged no path into or out of the partitions. The same DEF with the partition's views added to a
copy of the configuration also gave SIGNOFF PARTIAL, with constrained 19 of 19 and sdc 21 of 21.
Routing, the clock tree and the floorplan check were not run here; the floorplan check stops in its
partition pin test and counts the channels as core.
