top-groute-24 and top-groute-25: one result bus per dock
========================================================

These runs use the flow of ``top-groute-19`` (``top-place-14``) and the same partition views from
``part-route-4``, so every slack at a partition pin is still an estimate. Only the RTL of the docks
and arbiters, the top's wiring between them and the query that finds the north docks' result nets
in the placement script changed.

Cause
-----

``top-groute-19`` ended with 1,886 tracks of overflow. Most of it lay in the band west of the
channel's foot, where the results of all four docks ran to the arbiters, and where the south docks'
results left their strips. Each dock drove two result buses to the band (``hard_*`` and ``log_*``,
a head valid, a second valid and 64 data bits each) and took two grants back, 134 nets a dock,
although its partition hands over at most one result a cycle. The strips are fixed at about 86 um
by the outline, so the only way left was fewer wires.

Fix
---

Each dock now sends at most one result a cycle to the band on one bus (valid, queue select and 64
bits) from a bus register, and each arbiter takes the words of its queue into one register for
each dock. Each queue has one credit per dock, and the arbiter's grant returns it. The
specification gives the protocol in section Result path. A dock has 68 nets to the band, and the
north docks hold 66 buffers each at the channel level instead of 128:

::

    u_dock0: 66 result nets leave at the channel level
    u_dock2: 66 result nets leave at the channel level

The dock's storage was chosen by area, because the top is at 63.97 % and the floorplan check fails
above 64 %. Three versions were synthesized:

* ``top-synth-3`` kept a register for each partition port in the dock, ahead of the bus register.
  It added 256 flops and came to 322,156 um2 against 311,313 um2 for ``top-synth-2``, which would
  have placed well above 64 %. It was not placed.
* ``top-synth-4`` replaced the two port registers by one skid register and let both ports hand
  over a result in one cycle. The bus register then chose among three sources. It placed at
  64.13 % (``top-place-15``) and failed the floorplan check. Its global route, ``top-groute-24``,
  ended with 14 tracks of overflow.
* ``top-synth-5`` raises at most one port's ready at a time, so the dock takes one result a cycle
  and one multiplexer feeds both the skid and the bus register. It has as many data flops as
  ``top-synth-2``. It places at 63.70 % (``top-place-16``), and its global route is
  ``top-groute-25``.

The first route of ``top-groute-25`` ends at 45 tracks (1,795 for ``top-groute-19``). After the two
rounds of repair on the route's wires, 8 single-track overflows are left, all of them vertical edges
in the gcell row over the pins of ``u_hl_queue.u_sram_low``, between x = 1,238 and 1,440 um:

::

    [WARNING GRT-9014] 8 gcell edges have more wires than free tracks. Detailed routing has to find their way.
    [INFO GRT-9011] Tightest area (1425.6, 187.2) (1454.4, 216.0) um: 151% of what detailed routing can fill; 6.9% of the die is above 100%.
    srcs: net39705 u_hl_arb.push_data\[2\] u_hl_arb.push_data\[60\]
    comment: capacity:2 usage:3 congestion:1

Those gcells have two vertical tracks left by the SRAM's pins, and the nets that cross them are
the queue's write data, its capture flops and band traffic. The band over the host-log SRAMs also
held most of the overflow of ``top-groute-19`` (572 tracks between x = 1,000 and 1,500 um). We saw
no cause there that a change of placement would remove, so no further run was made.

Results
-------

=================== ======== ======== ======== ========== ========== ========== ==================
Run                 Placed   Routed   Routed   Overflow   Over       Hold,      Placed cells
                    WNS (ns) WNS (ns) TNS (ns) on tracks  capacity   fast (ns)
=================== ======== ======== ======== ========== ========== ========== ==================
``top-groute-19``   +0.340   +0.310   0.000    1,886      18 %       -0.271     434,444 um2, 63.97 %
``top-groute-24``   +0.337   +0.322   0.000    14         7.1 %      -0.253     435,490 um2, 64.13 %
``top-groute-25``   +0.333   +0.295   0.000    8          6.9 %      -0.259     432,564 um2, 63.70 %
=================== ======== ======== ======== ========== ========== ========== ==================

Slacks, overflow and the share over capacity are counted as in the record of ``top-groute-7`` to
``top-groute-23``. The worst routed setup path of ``top-groute-25`` runs from a queue SRAM to its
capture flops, and no dock or arbiter endpoint is among the 100 worst. By place, the cells in the
west strip cover 80,525 um2 (55 %) and those in the east strip 81,399 um2 (55 %), and the band holds
270,634 um2. Synthesis puts 4,419 of the top's 4,709 flops behind clock gates, so with the
partitions 98.4 % of all flops are gated. ``make wfl_top-check-floorplan`` passes.

Not done or failed
------------------

* The function run of the sign-off (lock, design, bench and mutants) passed the bench in every run
  and failed the mutant check on its draw over the whole design: 24 of 30 mutants caught, 80 %
  against 85 % (one more proved equivalent and one set aside). Its control draw passed with 18 of
  20. Of the six survivors of the failing draw, one lies in the changed arbiter
  (``u_hf_arb.last_next[1]`` stuck at 1, which skews the round robin but loses no result) and two
  in unchanged lines of the dock (``cfg_sweep`` stuck at 0 in the handshake term, and bit 0 of the
  hold-over constant inverted). The other three lie in the reset synchronizer, the register file
  and the filter. No test was added.
* One dock sends at most one result every four cycles to each queue. The four docks together fill
  each queue at one a cycle, but a sweep whose results come mostly from one partition into one
  queue is slower than before. No bench figure measures it.
* ``top-groute-24`` was checked with a shorter set of bench runs only, since its RTL was replaced.
* No clock tree, detailed route or equivalence check was run. The congestion picture was drawn
  from OpenROAD's own global route of the DEF, which found 52 edges over, so only the router's
  report above counts.
