spare-trial-1 to spare-trial-3: release 2.1's level sums on the spares of top-final-9
=======================================================================================

Design review row 35 asks whether release 2.1's change can be made on release 3.0's spare cells in
the metal layers alone. Release 3.0 has that logic in its RTL, so we took it out of the released
top ``top-final-9`` again and rebuilt it on the spares, starting with the hard-fail queue's level
sum. The make target ``wfl_top-spare-trial`` runs the trial on a copy of the final DEF and writes
under ``build/wfl_top/spare_trial/``. No flow stage was run again.

The change
----------

The level sum of each queue is kept as the net ``level_sum`` beside the queue's counters. Traced
back from those ten nets to the queue's registers (``stored``, ``read_valid``, ``capture_valid``,
``skid_valid`` and ``out_valid``), the hard-fail sum is a cone of 36 cells, of which 27 serve the
sum alone. The other nine are inverters and buffers of the registers that other logic reads too.

The 27 cells stay where they are with their outputs open. Their inputs move to the nearest tie-low
net with room (fanout 8), so that no gate is left floating. For the hard-fail sum these are 12 tie
cells beside ``u_hf_queue.u_sram_high``, at most 59 um away. The same function is then wired from
the queue cluster's spares, whose inputs leave their ties.

The queue mix holds 11 XOR and XNOR gates, and a sum of four bits into a 10-bit count needs 15.
The four valid bits are counted first, and since the count's top bit and the carry out of bit 1 are
never both set, bits 2 to 9 form an incrementer. The multiplexer and three A21OI gates, each with a
NOR2, make the missing XORs, and four more A21OI gates serve as NAND2 with B1 left on its tie. Each
level bit leaves through one of the ten ``sg13g2_buf_8``. The script checks both the old cone and
the new logic against the sum on all 2^14 inputs before it edits anything, and no register drives
more than 8 pins afterwards (``skid_valid`` and ``stored[1]`` and ``stored[7]`` reach 8).

======================= ========= ==================
Spare type              Used      In the cluster
======================= ========= ==================
``sg13g2_xor2_1``       6         6
``sg13g2_xnor2_1``      5         5
``sg13g2_mux2_1``       1         1
``sg13g2_nand2_1``      8         8
``sg13g2_nand3_1``      2         2
``sg13g2_nor2_1``       4         4
``sg13g2_o21ai_1``      2         2
``sg13g2_a21oi_1``      7         10
``sg13g2_inv_1``        4         6
``sg13g2_buf_8``        10        10
``sg13g2_buf_2``        0         2
``sg13g2_sdfrbpq_1``    0         1
ties                    0         16
======================= ========= ==================

Eight of the twelve types are used up, and 7 of the 56 gates are left (three A21OI, two inverters
and both ``sg13g2_buf_2``). Three of the cluster's ties still hold the B1 inputs of the A21OI gates
that serve as NAND2. The host-log sum takes the same 49 cells from its own cluster.

Routing
-------

Every net whose pins changed loses its wires and is routed around all the others, which are held
as special nets, the clock nets among them (the route around held nets of the run record
``wfl_top_clock_1``). If the router cannot reach a used spare's pin, the signal nets with wires on
Metal2 or below over the used and old cells are routed again too. The nets named in router markers
are then routed once more.

The hard-fail sum alone routed at the first try in 28 s with no marker. The clusters stand beside
the queues' output stages (x = 2787 to 2841 um for ``hf_queue``), but the level registers and the
old sum stand at x = 1686 to 1790 um beside the register file, and the readers of ``QUEUE_LEVEL`` at
x = 1606 um and up. Each input of the sum therefore runs about 1 mm east and each level bit about 1
mm back. Only ``skid_valid`` sits beside the cluster.

With both sums, the route holding every other net stopped on the host-log multiplexer's output
(``DRT-0073``, no access point for ``spare_hl_queue_11/X``). An earlier form of the fallback released
the neighbours of every cell on a changed net (966 nets, ``spare-trial-2``) and ended with 4
markers. The committed one releases the 67 neighbours over the used and old cells
(``spare-trial-3``). It ended with 60 markers on 26 nets, and routing those nets again around the
rest left 85, most of them at x = 2,100 to 2,300 um, where both sums' 48 long nets cross the band
on Metal3 to Metal5.

Results
-------

The release column is ``top-final-9``. The flow's figures are the trial stage's report on sign-off's
SPEF, as the final stage reports. Sign-off ran ``--only slack,electrical,routing`` on the trial's
DEF, from a copy of the top's configuration (``make wfl_top-spare-trial-signoff``). A second run of
the committed target gave the DEF of ``spare-trial-1`` to the byte (SHA-256 1bd878490b7f3cc2...).
The DEF of ``spare-trial-3`` is 462ea0d0e8d5c5a3...

========================== =========== ================== ================== ======================
Figure                     Release     ``spare-trial-1``  ``spare-trial-2``  ``spare-trial-3``
========================== =========== ================== ================== ======================
sums on spares             -           hard-fail          both               both
spare cells used           -           49 of 73           98 of 146          98 of 146
old cells left open        -           27                 54                 54
nets with pins changed     -           96                 190                190
nets routed again          -           88                 1,140              241
router markers             0           0                  4                  85 (60 before
                                                                             the second pass)
longest new wire           -           2,164 um           3,664 um           3,858 um
                                       (``stored[9]``)
setup, slow (flow)         +0.151 ns   -2.272 ns          -1.565 ns          -2.524 ns
hold, fast (flow)          +0.092 ns   +0.092 ns          +0.092 ns          +0.092 ns
sign-off setup, slow       +0.133 ns   -2.2685 ns         not run            -2.5195 ns
sign-off hold, fast        +0.095 ns   +0.095 ns          not run            +0.095 ns
sign-off electrical        pass        fail               not run            fail
sign-off routing           pass        pass               not run            fail (29 shorts)
equivalence with the RTL   pass        pass (3 s)         pass (2 s)         pass (2 s)
========================== =========== ================== ================== ======================

Sign-off on ``spare-trial-1``::

    PASS  routing      6 of 6 items passed, 117 s
    FAIL  electrical   11 of 19 items passed, 147 s
            fail slew/func/slow_1p08V_125C: 46 pins over; worst spare_hf_queue_21/A 3.235 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_hf_queue.stored[6]$_DFF_PP0_/Q 448.4 fF (at most 300)
    FAIL  slack        43 of 45 items passed, 147 s
            fail setup/func/slow_1p08V_125C: -2.2685 ns (at least 0), u_hf_queue.out_valid$_DFF_PP0_/Q to u_axi_regs.s_axi_rdata[9]$_DFF_PP0_/D; 6 of 10361 endpoints miss, by 7.739 ns in all
            fail output_setup/func/slow_1p08V_125C: -0.087768 ns (at least 0), u_hf_queue.out_valid$_DFF_PP0_/Q to hf_valid; 1 of 192 endpoints miss

On ``spare-trial-3`` sign-off failed all three checks. Setup is -2.5195 ns on the same path (14
endpoints miss), 108 pins are over the slew limit and 21 over capacitance, and the routing check
finds 29 shorts between the new nets and their neighbours. Two of its Metal4 spacing faults lie
between ``u_hf_queue.level_sum[3]`` and the held clock net ``clknet_7_0_0_clk``, whose wires did not
move.

The level read has one core period (7.81 ns) from the queue's register to ``s_axi_rdata``. On the
worst path the drive-1 register takes 1.70 ns into its 1 mm wire and the first XOR 1.13 ns behind
it. The next 14 gates of the sum take 4.70 ns, the ``sg13g2_buf_8`` 0.30 ns and the read term 1.03
ns at the end of the way back. The new load on ``out_valid`` also makes the ``hf_valid`` port 88 ps
late. The registers that feed
the sum are over the capacitance limit (300 fF) and the spares' inputs over the slew limit, since
nothing buffers the wires on the way out.

Outcome
-------

The clusters hold release 2.1's sums kind by kind, as the floorplan chapter of the specification
derives (section Spare cells), and the trial's netlist is equal to the RTL. The places of the
clusters are wrong for this change. Made on the hard-fail cluster in the metal layers alone, the
sum misses setup by 2.27 ns and breaks the slew and capacitance limits, and with both sums the
router no longer finishes clean while every other net is held. Release 2.1's ECO placed its sums
by the register file and beside the registers that they read (run record ``wfl_top_eco1``), and the
register file's own cluster (x = 1497 to 1561 um) stands within 300 um of both old sums and their
read terms. The next spare placement should put the queue clusters beside the queues' counters
rather than their output stages, with buffers for the registers' loads.

What failed or was not checked
------------------------------

* ``spare-trial-1`` fails sign-off's slack and electrical checks, and ``spare-trial-3`` fails the
  router's check with 85 markers. No repair was tried, since in the metal layers alone only the
  seven unused gates of each cluster could serve, and they stand at the far end of the wires.
* The sum was not tried on the register file's cluster, whose mix has one XOR2, nor on two clusters
  at once.
* ``spare-trial-2`` was made with an earlier form of the fallback that released the neighbours of
  every cell on a changed net. The committed target does not repeat it, and sign-off was not run on
  it.
* The second routing pass of ``spare-trial-3`` made the markers worse (60 to 85). Releasing the
  neighbours of the marked nets was not tried.
* The read terms and the ``SLVERR`` change of release 2.1 are in the RTL of release 3.0 and were
  left as they are. Only the level sums were rebuilt.
* Antennas were checked by the router on ``spare-trial-1`` (no violation). DRC on the GDS, LVS,
  power, IR drop, the clock checks and the project's own checks were not run, and no GDS was
  written.
* The equivalence check takes spare cells out of its copy of the netlist, so the used spares and
  the spare ties that still hold one of their inputs are renamed in the checked copy only. The
  negative case (``make wfl_top-spare-trial-equiv-fails``, a used NAND2 made a NOR2) ended in a
  difference naming that gate in 19 s.
