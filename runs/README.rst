Runs
====

Each row is one run of the flow. Slacks are at the slow corner (setup) and the fast corner (hold),
with 5 % derates and the specification's uncertainties; before the clock tree they rest on ideal
clocks and placement wire estimates. Area is the standard-cell area without the SRAMs, and
utilization is counted as in the floorplan chapter of the specification. A dash marks a figure
that the stage reached does not give.

=================== ============ ========= ======== ========= ========== ====== ============================
Run                 Stage        WNS (ns)  TNS (ns) Hold (ns) Overflow   DRC    Area
=================== ============ ========= ======== ========= ========== ====== ============================
``part-synth-1``    synthesis    -0.295    -        -         -          -      265,842 um2, 14,719 cells
``part-place-1``    placement    +0.344    0.000    -0.419    -          -      339,136 um2, 53.1 %
``part-place-2``    placement    +0.344    0.000    -0.521    -          -      338,763 um2, 61.3 %
``part-place-3``    placement    +0.267    0.000    -0.480    -          -      348,495 um2, 61.3 %
``top-synth-1``     synthesis    -0.089    -        -         -          -      374,569 um2, 20,983 cells
``top-synth-2``     synthesis    -0.762    -1.563   -         -          -      311,313 um2, 13,580 cells
=================== ============ ========= ======== ========= ========== ====== ============================

Synthesis slacks are its own estimate, by ideal clocks and fan-out wires before any repair. Hold
before the clock tree is shown only to size the later hold repair: the worst endpoints are the
SRAMs' write-port inputs.

Records of the runs that decided something:

* ``part-synth-1``: first synthesis of the partition, and its size against the plan;
* ``part-place-1``: the planned outline was too large for the netlist;
* ``part-place-3``: the RTL grew past the outline, and the placed worst paths;
* ``top-synth-1``: inferred clock gates fell short of the gated-flop target.
