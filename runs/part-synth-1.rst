part-synth-1: first synthesis of the partition
==============================================

The partition's RTL was synthesized whole for the first time, at the slow corner and 7.8125 ns,
with the technology LEF for wire estimates and registers kept by name. Synthesis' own counts:

=================== ==========
Item                Count
=================== ==========
all cells           14,719
registers           3,326
SRAMs               4
logic cells         11,389
cell area           265,842 um2 (without the SRAMs)
=================== ==========

Logic cells are all cells less the registers and the SRAMs; they include the root clock gate and
the two tie cells. Synthesis estimated a worst slack of -0.295 ns by its fan-out wires, on a path
from the expander into the filter's seen bits.

The plan expected about 25,000 cells and 0.40 mm2 of cells. The netlist is 40 % under that in
cells and 34 % under it in area. ``LANES`` stays at 2, since only 2 gives the 20 SRAMs, and the
outline is derived again from the measured area instead (``part-place-1``).

A later synthesis of the same scripts (14,781 cells) was proved equivalent to its RTL reference by
the equivalence checker in 3 s, with the SRAMs compared at their pins. No scan was in that netlist.
