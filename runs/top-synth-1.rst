top-synth-1: inferred clock gates fell short
============================================

The first synthesis of the top, with the partition as a black box and clock-gate inference on
``sg13g2_slgcp_1``, counted:

=================== ==========
Item                Count
=================== ==========
all cells           20,983
registers           4,685
SRAMs               4
logic cells         16,294
clock gates         55 (51 inferred)
=================== ==========

::

    Note: [SEQ-011] module wfl_top: 51 clock gates for 247 bits, of which 228 keep a multiplexer;
    no gate for 44 bits in small sets and 0 with a late or untimed enable

Only 375 of the top's 4,685 flops were behind a gate, so with the 4 x 3,326 partition flops 76 %
of all flops were gated, against the 92 % target. The class counters (1,024 flops) and the dock
slots (4 x 192) got none, although the class counter alone, synthesized by itself, took 256 gates
for its 1,024 bits. Synthesis did not consider their enables in the design, and we have not found
why.

The RTL then put the large register banks behind explicit ``wfl_clock_gate`` instances. In
``top-synth-2`` (13,580 cells, 4,685 registers) 4,419 top flops are gated, 8 of the gates
inferred. With the partitions (4 x 3,327) that is 17,727 of 17,993 flops, or 98.5 %. That count was taken from
the netlists; the project's own idle-power script has not been run.
