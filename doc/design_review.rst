Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits and mode
changes, and the budgets. A second reading of the plan added rows 9 to 11,
and the global route of the top added row 12. Row 12 was then reviewed by
engineers who had no part in it, from the requirements and the
specification alone, which added rows 13 to 16. Each row gives the failing
case, the fix that the specification now carries and the test or run that
covers it. Where the covering run does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In scan shift the dock's ``clk_en`` register is itself a scan flop, so
       a shifted 0101 pattern opens a partition's root gate on every other
       edge and chains 0 to 15 advance at half rate.
     - high
     - Every clock gate is ``sg13g2_slgcp_1`` behind ``wfl_clock_gate`` with
       its test enable on the level's ``scan_en``, so the gate passes the
       clock in shift whatever ``clk_en`` holds.
     - scan shift simulation through every chain of the assembled top
       (not built yet)
   * - 2
     - Filter entries kept across sweeps drop every record of the next trial
       set for the same bursts, because each fail bit is already seen, so the
       next set reports nothing or a partial history.
     - high
     - Every filter entry is invalidated at reset and on ``cfg_sweep``.
     - bench run ``two_sets``
   * - 3
     - A sweep command not ordered against traffic misses a record still in
       the ingress or a dock, which then lands in the next set as a stray
       disturb fail. A second command mid-sweep clears the counts and changes
       the masks part-way.
     - high
     - The top stops the ingress, drains ingress, docks and partitions, and
       only then starts the sweep. A command during a pending or running
       sweep is rejected and flagged.
     - bench run ``sweep_cmd``
   * - 4
     - ``clk_en`` falls before the partition's registered ``sts_busy`` can
       hold it, so a command or an isolated record to an idle partition is
       stranded.
     - medium
     - ``clk_en`` holds for K = 4 cycles after each handshake or command and
       while a result is offered; the dock's ``sts_busy`` copy resets high.
     - bench run ``isolated``
   * - 5
     - Single-cycle events across the 2:1 clocks are lost or doubled: a core
       pulse falls between AXI edges, and an AXI pulse is seen on two core
       edges and starts two sweeps.
     - medium
     - Core events are sticky bits or counts read as levels. AXI commands are
       toggles that the core edge-detects once.
     - bench run ``status``
   * - 6
     - The result fields added up to 56 bits, leaving bit positions open.
     - medium
     - ``set_id`` is 20 bits and the result is exactly 64 bits with every
       field placed (the specification, section Result).
     - every bench run checks every bit of ``hf_data`` and ``hl_data``
   * - 7
     - With an XOR-folded index, a lane chosen by key parity sees only the
       256 sets of one parity, so a partition tracks half the planned cells.
     - medium
     - The lane hash depends on tag bits that the index does not cancel, and
       the specification shows that each lane reaches all 512 sets.
     - bench run ``lane_fill`` (1,024 cells in one lane, then one overflow)
   * - 8
     - Skew counted at clock-gate pins can never meet 0.7 ns, because a root
       gate is clocked about 1.3 ns ahead of its leaves.
     - medium
     - Skew counts flip-flop and SRAM clock pins only; gates are judged by
       their gating checks.
     - skew script over both levels (not built yet)
   * - 9
     - After one sweep the AXI command toggle and its core copy are both 1.
       An AXI reset alone returns the toggle to 0, the core sees an edge and
       runs an unrequested sweep that erases the tables mid-set. A core reset
       alone has the mirror fault.
     - high
     - Every command toggle and its core copy are reset by the core reset
       alone, so an AXI reset changes neither.
     - bench run ``resets``, each reset alone after an odd number of commands
   * - 10
     - A pending sweep copied the masks only when the drain ended, so masks
       written for the next set right after the command classify the old set.
     - high
     - Masks and set id are copied in the core cycle that accepts the command
       and held until the sweep ends.
     - bench run ``sweep_cmd``, masks written during the drain
   * - 11
     - Sweep done taken from ``sts_sweep`` alone comes before the results
       still held in the docks are counted, so counts read at done are short
       when the host log is stalled.
     - medium
     - Sweep done means every partition has finished and every result has
       left the docks and arbiters and been counted at its queue.
     - bench run ``queues``, counts read at done under a stalled host log
   * - 12
     - Each dock sends two result buses to the arbiters in the band (``hard_*``
       and ``log_*``, 64 data bits and a valid each, with a second valid
       and a grant),
       although a partition hands over at most one result a cycle. With the
       strips fixed at about 86 um by the outline, the strips where the buses
       leave them and the band where they meet overflow at global route
       (``top-groute-19``, 1,886 tracks).
     - high
     - Each dock forwards at most one result a cycle on one bus (valid, queue
       select and 64 bits) from a register in the dock to one register for
       each queue and dock at the band end. Each queue has one credit per
       dock, returned by the arbiter's grant, so the dock holds at most one
       result of a stalled queue. The partition's ports are unchanged.
     - every bench run (``queues`` stalls both queues and each at random);
       global route ``top-groute-25``
   * - 13
     - The dock computes each ready one cycle ahead. If the partition
       registered ``hard_ready`` at its pin, it would still offer a result in
       the cycle after the transfer, and the dock would take it twice.
     - low
     - None in the design: the partition's result registers load on the
       ready input in the same cycle. The specification now says so in
       section Result path.
     - every bench run (the model expects each result exactly once)
   * - 14
     - A queue stalled for long fills the dock's skid register and the
       partition's port and skid registers, and the partition's sweep then
       stops, so the other queue gets no results from that partition either.
       The specification and the interface document said the contrary.
     - low
     - Both documents now state the blocking. The dock adds none of its own.
       No requirement bounds the result rate.
     - ``queues`` (each queue stalled at random)
   * - 15
     - Sweep done ANDs the docks' idle flags with the arbiters'. If the two
       described different cycles, a word between the bus register and the
       band register could be missed and done could come one result early.
     - low
     - None in the design: the dock's flag is registered and the arbiter's
       describes the current cycle, so every word is seen by one of them.
       The specification now states the cycles.
     - ``queues`` and ``two_sets`` (counts read after done)
   * - 16
     - No bench run resets either domain while results are in flight between
       the docks and the queues, with credits out.
     - low
     - A core reset and an AXI reset, each alone, during a sweep with the
       hard-fail queue stalled, then a full trial set and sweep.
     - ``resets`` (both resets alone with the hard-fail queue backed up,
       the core reset again while the backlog drains)
   * - 17
     - The plan keeps the channels between the partitions free of cells and
       gives the top no horizontal signal layer over a partition. The result
       bus of ``u_dock0`` and the records' branch to the east docks therefore
       cross the die on about 2.9 mm of Metal4 and Metal5 with no place for a
       repeater, and their far ends see slews of up to 4.07 ns at the slow
       corner, against the library's 2.507 ns.
     - medium
     - Open. Sizing does not help, since the wire alone makes the slew.
       Moving the arbiters' heads for ``u_dock0`` west under the south-west
       partition shortened the bus but overflowed the queue band with the
       heads' own nets. A repeater site in the channel, or a dock and band
       arrangement with a shorter way for the north-west dock, needs a change
       of the plan.
     - sign-off electrical check of the top (``top-final-3``)
