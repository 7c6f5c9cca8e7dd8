top-final-10 to top-final-13: the reset-crossing mend laid out
================================================================

The RTL now lets every reset act at clock edges and takes the core reset from its AXI-domain copy
(design review row 37). The partition's RTL did not change, so ``part-route-5`` was rebuilt byte for
byte (final DEF ``5635b2423aad...``) and only the top was laid out again, with the flow of release
3.0. Each run below is one ``make wfl_top THREADS=8`` from synthesis to GDS, about 8 minutes.

Runs
----

* ``top-final-10``: the mend alone. Sign-off's slack, electrical, clocks and rtl checks passed
  (setup +0.033 ns, hold +0.095 ns), and so did the skew check.
* ``top-final-11``: the same with ``INIT_BUSY`` set from reset, which the bench asked for (a read of
  ``STATUS`` at the first edge after a core release read 0 while the clear still ran). The small
  netlist change gave another clock tree, 0.2 ns later throughout, and three misses:

  ::

      fail setup/func/slow_1p08V_125C: -0.036022 ns (at least 0), u_ingress.dock_valid[2]$_DFF_PP0_/Q to u_dock2.idle$_DFF_PP0_/D
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hl_arb.push_data[3]$_DFF_P_/Q 300.2 fF (at most 300)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[19]
      FAIL func slow: core_clk lead u_hl_queue.u_sram_high.u_macro min -0.000, max 0.188 ns (limit 0.10 to 0.30)
      FAIL func fast: core_clk lead u_hl_queue.u_sram_high.u_macro min -0.120, max -0.066 ns (limit >= 0.00)

* ``top-final-12`` and ``top-final-13``: the fixes below, on the same netlist.

Causes and fixes
----------------

* The round-0 trim gave the capture leaves of ``u_hl_queue.u_sram_high`` up to 0.67 ns of delay
  (``sg13g2_buf_8``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd1_1``), because the reference
  rose to 4.038 ns. Delay cells scale over the corners unlike the two ``sg13g2_buf_2`` on the SRAM's
  own leaf, so the flops spread over 0.19 ns at the slow corner and came 0.07 to 0.12 ns ahead of
  the SRAM at the fast one. The leaves of the queue SRAMs and of their capture flops are now trimmed
  with ``sg13g2_buf_2`` alone. In ``top-final-12`` each SRAM's flops lie within 0.03 to 0.06 ns,
  and every fast-corner lead is positive, but ``u_hl_queue.u_sram_high`` led by 0.051 ns at the
  slow corner, under the window.
* The ECO round already delayed an SRAM that led by too much. It now also takes trim cells off the
  leaf of an SRAM that leads by less than 0.12 ns at the slow corner, last first, while the lead on
  its latest flop stays inside the window. In ``top-final-13`` it took one ``sg13g2_buf_2`` off
  each of the host-log SRAMs' leaves.
* The top buffers its ports before it stitches the scan chains, so each chain's first flop was put
  on its ``scan_in`` port's own net and the port buffer lost its load. Sign-off's port check passed
  on the earlier layouts, whose ``scan_in`` nets were not read. The first flop now moves behind its
  port buffer.

The setup and capacitance misses of ``top-final-11`` did not recur. ``top-final-13`` has no
endpoint under +0.063 ns.

======================================== ================ ================ ================
Figure                                   ``top-final-10`` ``top-final-11`` ``top-final-13``
======================================== ================ ================ ================
sign-off setup, slow (ns)                +0.033           -0.036           +0.063
sign-off hold, fast (ns)                 +0.095           +0.026           +0.095
pins over capacitance                    0                1                0
skew spread slow / typ / fast (ns)       0.398 / 0.242 /  0.623 / 0.382 /  0.407 / 0.279 /
                                         0.221            0.290            0.311
queue SRAM lead, slow (ns)               0.130 to 0.290   -0.000 to 0.276  0.142 to 0.275
queue SRAM lead, fast, least (ns)        0.046            -0.120           0.040
======================================== ================ ================ ================

The figures of ``top-final-10`` and ``top-final-11`` come from ``signoff run --only
slack,electrical,clocks`` and ``make skew`` on their final DEFs, those of ``top-final-13`` from the
same checks before its whole sign-off. ``top-final-12`` was judged on the ECO round's own lead
report alone.

Not checked
-----------

The ECO round measures an SRAM's lead after a trim cell comes out on the sign-off parasitics that it
read before, so the net in front of the removed cell is timed without its new wire until the skew
check reads the routed layout. The ingress-to-dock path that missed in ``top-final-11`` crosses the
die between the west ingress and the east dock, and nothing in the flow protects it beyond the
repair that the other runs happened to give.
