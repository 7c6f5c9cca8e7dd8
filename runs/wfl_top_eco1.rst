eco1-trial-1 to eco1-final-1: release 2.1 as an ECO on release 2.0's final top
==============================================================================

Release 2.1 adds ``QUEUE_LEVEL`` at 0x024 and answers ``SLVERR`` to writes to read-only registers
(interface document, Queue level). The change is a patch to a copy of the frozen RTL, bench and
model, and the ECO stage ``eco1`` makes it on release 2.0's final top (SHA-256 86f9a0d5...), with
the partition and every other cell of the top where they were. The layout has no spare cells, so
every layer may change.

The patch
---------

The copy is synthesized whole with the top's constraints. ``scripts/eco_patch.py`` simulates that
netlist and the placed one on the same random values at every register, port and macro output,
finds the register inputs whose function changed, copies their new fan-in cones down to nets that
the layout already has, and removes the cells that then drive nothing. Twenty-two inputs changed:
the 20 read data bits that carry a level, ``s_axi_rresp[1]`` and ``s_axi_bresp[1]``.

The first synthesis built the read multiplexer anew, and the copy took 162 cells and removed 95
(``eco1-trial-1``). Kept nets on the level sum and on the output of the other registers'
multiplexer make the change a term at the end of each read data bit instead, so the patch adds the
two sums, the read terms and the new decodes, and removes only the seven cells of release 2.0's
write decode. The router's own netlist update was tried first and turned every scan flop back into
a plain flop (``tools/README.rst``).

What failed on the way
----------------------

================== ============================================================ ======================
Run                Change                                                       Result (slow setup)
================== ============================================================ ======================
``eco1-trial-1``   whole multiplexer copied, legalizer places the new cells     110 cells moved over
                                                                                45 um, overflow 916;
                                                                                router did not
                                                                                settle, stopped
``eco1-trial-4``   kept nets: 98 cells added, 7 removed                         overflow 131
``eco1-trial-7``   routed, repair on sign-off's parasitics                      -1.120 ns
``eco1-trial-8``   a net of the layout is taken only if no deeper than the      -1.211 ns
                   new one
``eco1-trial-9``   each new cell on the free site nearest its place             -0.664 ns
``eco1-trial-10``  synthesis bound of 3.5 ns on the level paths                 -1.009 ns
``eco1-trial-11``  each queue's sums in one cluster                             -0.506 ns
``eco1-trial-12``  sums read the queues' registers through buffers              -0.491 ns
                   (to -15)
``eco1-trial-16``  host-log ``read_valid`` from its buffer on the scan path     +0.098 ns; fanout 9,
                                                                                slew 2.532 ns, grid
``eco1-trial-17``  repair also on nets that the ECO loaded                      -0.134 ns, 4 cells
                                                                                moved
``eco1-trial-19``  host-log sums by the output stage                            -0.969 ns
``eco1-trial-20``  fanout buffers, moved cells put back                         +0.023 ns, all
                                                                                limits met
``eco1-trial-22``  no overflow rounds in the global route                       +0.095 ns
================== ============================================================ ======================

Setup from ``eco1-trial-7`` on is sign-off's (trials 16, 17, 20 and 22) or the flow's own report
on sign-off's SPEF. The band around the queues' output stages and the register file is full: from
x = 1,700 to 2,180 um its rows have no gap of more than two sites. The legalizer, which keeps new
cells off sites under routed wires, moved 110 of them by up to 367 um, and the adder chains then ran
between cells hundreds of um apart. Placing the new cells on the nearest free sites by a script of
our own, and holding each queue's sums together at the median place of the registers that they
read, brought the chains together. The sums' loads then fell on a path of release 2.0: the
host-log queue's ``read_valid`` to ``read_ptr[8]``, with 0.553 ns of slack, went to -0.506 ns. No
free site lies within 250 um of that register for a buffer of its own, so the sums read it from the
buffer that already stands beside it on the scan path, which carries the same value in the
functional mode (``eco1-trial-16``).

Three nets of the layout went over a limit with the new loads: two decode nets of the register file
(fanout 9 and 10 against 8) and one whose slew rose 25 ps over 2.507 ns. A net that the new loads
would take past the fanout limit now drives them through one buffer, the repair on sign-off's
parasitics covers the nets that the ECO loaded, and a cell of the start layout that the repair's
legalizer nudged aside goes back to its place (41 in ``eco1-trial-19``, none in the final run).

Nets rerouted
-------------

The plan has the ECO route again only the nets that it touches, 213 in the final run. The detailed
router also moves neighbours' wires to reach the new cells' pins, which stand under routed wires
because no free site is clear of them. Three attempts left the goal missed, and it is listed in
``signoff/pending``:

* the neighbours under ``dont_touch`` while the router ran (``eco1-trial-21``): 1,640 nets rerouted;
* the global route without its rounds against overflow, which take up the routes of nets around the
  congestion (``eco1-trial-22``): 1,273;
* the neighbours made special nets while the router ran (``eco1-trial-23``): the router stopped with
  29 pins of new cells that it could not reach.

The final run is ``eco1-trial-22``, which make repeats to the byte (final DEF 11a8e7ef...).

Before and after
----------------

Release 2.0 is ``top-final-6`` as this session rebuilt it (the same final DEF), and release 2.1 is
``eco1-final-1``; both columns come from the whole sign-off run of each configuration and the
project's own checks of the same layouts.

================================ ============================ ============================
Figure                           Release 2.0 (``wfl_top``)    Release 2.1 (``wfl_top_eco1``)
================================ ============================ ============================
cells added, removed, moved      -                            131, 7, 0 (none resized)
nets rerouted                    -                            1,273 (213 touched by the ECO)
setup, slow                      +0.172 ns                    +0.095 ns
hold, fast                       +0.098 ns                    +0.071 ns
worst slew against its limit     0.301 of 0.595 ns (SRAM in)  2.319 of 2.507 ns (``eco1_106/A``)
worst capacitance                261.7 fF                     267.5 fF (same pin)
skew, slow / typical / fast      0.552 / 0.343 / 0.222 ns     0.596 / 0.370 / 0.246 ns
queue SRAM clock lead, slow      0.125 to 0.271 ns            0.148 to 0.272 ns
top registers' clock, slow       mean 3.241 ns, latest 3.479  mean 3.314 ns, latest 3.584
flat timing setup / hold         +0.116 / +0.098 ns           +0.062 / +0.071 ns
idle standard-cell power         5.25 %                       5.29 %
workload power                   90.86 mW                     90.91 mW
IR drop                          0.16 % (1.94 mV)             0.16 % (1.94 mV)
cell area                        485,376 um2                  486,980 um2
================================ ============================ ============================

The level paths themselves have 0.54 ns of setup slack or more at the slow corner; the worst paths of
the ECO'd top are those of release 2.0 that lie in the band and lost time to the router's moves of
their wires. The router also moved clock wires (nets rerouted count them), which put the top's
registers 0.07 ns later on average and spread the clock by 0.044 ns more at the slow corner, within
the limit of 0.7 ns. The worst slew is on an input of the ECO's own read terms, on a decode net of
the register file that its new loads made long, 0.19 ns inside the limit.


What was not run or not checked: the ECO round's repair looked at setup only, as the frozen ECO round
of release 2.0 does; hold was read and not repaired. Density and metal fill were not run.
