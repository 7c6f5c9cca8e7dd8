part-place-1: the planned outline was too large
===============================================

The first placement used the outline of the plan, 1461.12 x 861.84 um, on the netlist of
``part-synth-1`` with scan flops swapped in. The placed cell area, with scan flops, port buffers,
tie cells and repair buffers, came to 339,136 um2:

::

    floorplan: cells 315227 um2, macros 602601 um2, core 1241645 um2, utilization 49.33 %
    Design area 941737 um^2 76% utilization.
    worst slack max 0.344

That is 53.1 % of the core that the SRAMs leave, against the 62 % that sets the outline. The width
is held by the two SRAMs of a row, so we kept a 39 um strip west of them and took the height from
the area: 1422.24 x 824.04 um (218 rows), run ``part-place-2``.

=================== ====================== ======================
Item                part-place-1           part-place-2
=================== ====================== ======================
outline             1461.12 x 861.84 um    1422.24 x 824.04 um
utilization         53.1 %                 61.3 %
logic band          396 um                 359 um
worst setup slack   +0.344 ns              +0.344 ns
pins                one every 3 tracks     one every 2 tracks
=================== ====================== ======================

The lower band no longer had room for 293 pins at three tracks (368 um), so the pin pitch went to
two tracks (0.84 um, 246 um in all). Timing did not change: the worst path is the SRAM read into
its capture flops in both, since those flops are placed by the pins in both. Hold before the clock
tree (-0.52 ns at the SRAM write-port inputs) is left to the hold repair after the tree.
