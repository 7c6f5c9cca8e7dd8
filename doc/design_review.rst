Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits and mode
changes, and the budgets. A second reading of the plan added rows 9 to 11,
and the global route of the top added row 12. Row 12 was then reviewed by
engineers who had no part in it, from the requirements and the
specification alone, which added rows 13 to 16. The first full pass left
three misses that the plan caused (row 17 and the clock balance between the
levels), and the changes made for them were reviewed the same way by one
reader who had no part in them, which added rows 18 to 22. The built change
was reviewed once more by another reader, from the requirements and the
specification alone, which added rows 23 to 26. Row 27 came from the layout
of the top, not from a review. Release 2.1, the first change after release,
was reviewed by one reader who had no part in it, against the requirements,
the plan and the built design of release 2.0, which added rows 28 to 32. The plan of release 3.0,
the next full build, was reviewed the same way against the built designs of releases 2.0 and 2.1,
which added rows 33 to 36. Each row gives the
failing case, the fix that the specification now carries and the test or run
that covers it. Where the covering run does not exist yet, the row says so.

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
     - ``scan-shift``: alternating and constant patterns through all 20
       chains of the final top netlist, partition chains included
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
     - ``skew``: every flip-flop and SRAM clock pin of both levels, timed
       flat at the slow, typical and fast corners, with ``skew-fails``
       as its failing case (``top-final-6``: 0.552 ns at the slow corner,
       0.343 typical, 0.222 fast; ``top-final-5`` had missed with 0.896 ns)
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
     - The channel between the partition rows takes rows for repeaters in
       both arms, and every long net gets a repeater inside its window (the
       floorplan chapter, section Top channels and repeaters). Half of the
       ``u_dock0`` result bus runs along the west arm with a repeater there,
       the other half down the west strip with a repeater at its foot, since
       neither way has tracks for the whole bus.
     - sign-off electrical check of the top at every corner, in the whole
       sign-off run of ``top-final-6`` (and of ``top-final-5``): no pin over
       a slew, capacitance or fanout limit at any corner. In ``top-final-4``
       17 pins on long band nets had reached 3.27 ns at the slow corner
   * - 18
     - Repeaters counted among the top's cells, with the channels left out of
       its core, push the placed top past its 64 % (206 repeaters of
       ``sg13g2_buf_4`` give 64.14 %), although the die is fixed.
     - high
     - Repeaters and their rows belong to the channels. The utilization
       leaves them out, and the rows have a density limit of their own
       (70 %). The floorplan check fails on any other cell in a channel.
     - floorplan check of the placed top (``top-final-4``), and
       ``wfl_top-check-channel-fails``, in which one register moved onto a
       repeater row fails the check
   * - 19
     - A square of rows at the crossing of the channels cannot hold a repeater
       for every crossing net, and it carries the vertical traffic. Rows also
       cost the channel tracks under them, so the track count decides how
       many nets a stretch can take.
     - high
     - Rows stand in the arms only, inside each net's repeater window and off
       the crossing. The floorplan chapter gives the net table and the track
       count of each stretch, and a group of nets that does not fit is moved
       off first (half of the ``u_dock0`` result bus runs through the strip
       and the band).
     - net table and track count in the floorplan chapter, global route of
       ``top-final-4`` within the flow's overflow limit (20 edges), sign-off
       electrical check at every corner (open, see row 17)
   * - 20
     - An SRAM clock lead of 0.1 to 0.3 ns at every corner leaves a window at
       the slow corner narrower than one level of the tree, because the lead
       shrinks with the cell delays at the faster corners.
     - medium
     - The 0.1 to 0.3 ns window holds at the slow corner. At the typical and
       fast corners no SRAM is clocked after its capture flops, and hold into
       the SRAM inputs is met.
     - ``skew`` lead lines for every SRAM at every corner: the partition's
       SRAMs pass (``top-final-4``), three queue SRAMs lead by less than
       0.1 ns at the slow corner and one trails by 7 ps at typical
   * - 21
     - A register slice on the long crossings has no legal place, since the
       middle of every crossing lies in a channel, and its flops would need
       more area than the crossing has.
     - medium
     - Dropped. The fallback is a shorter way for the west dock's results.
     - none needed
   * - 22
     - The router could not scale its own extraction by corner, and the
       closest trial read setup 32 ps more optimistic than sign-off, the side
       on which the routed repair stops short.
     - medium
     - The flow's final reports and the partition's views read the same
       per-corner SPEFs as sign-off, written by the open extractor. The
       routed repair keeps 0.05 ns of setup margin, more than the remaining
       gap.
     - run record ``correlation-1`` (within 2 ps at the top and 6 ps at the
       partition for setup at slow and hold at fast)
   * - 23
     - Each settings net to the north docks drives both arms' repeaters from
       one buffer in the band, after a rise of 0.87 mm. With the repeaters
       spread outward from the crossing, the outermost nets' segment reaches
       1.9 mm, over the 1.7 mm that an ``sg13g2_buf_8`` can drive within
       300 fF.
     - high
     - From release 3.0 the placement script places each settings net's two
       repeaters so that their offsets from the band's buffer stay within
       0.8 mm together, and the floorplan check holds the settings nets to
       that rule (design review row 34 keeps it off the other nets).
     - sign-off capacitance check of the top (``top-final-4``: 317 fF at
       ``u_sweep_ctrl.sweep_dist_mask[2]``, one of these nets' sources;
       ``top-final-5``: no pin over the limit); from release 3.0 the
       floorplan check (``top-place-21``: 416 to 674 um together), seen to
       fail on a repeater placed outside its window
       (``make wfl_top-check-settings-fails``)
   * - 24
     - The 2.5 mm allowed on an ``sg13g2_buf_16`` does not follow from the
       figure it was taken from, since wire slew grows about with the square
       of the length. The foot repeaters of ``u_dock0`` drive 2.2 to 2.4 mm.
     - medium
     - The floorplan chapter now gives the figure's source and its reach.
       The foot repeaters now stand at the foot of the band corner and drive
       over the SRAMs, where the route meets no crowded gcells.
     - sign-off electrical check (``top-final-4``: up to 2.99 ns at the far
       ends of these nets; ``top-final-5``: no pin over the limit)
   * - 25
     - Repeaters left out of the top's utilization hide that the channels are
       no longer free of cells. Counted as top cells with their rows as top
       core, the top is at 62.3 %.
     - medium
     - None in the design: the plan puts the repeaters and their rows in the
       channel term of the outline. The floorplan chapter says that the
       channels hold repeaters only, and the check holds them to it.
     - floorplan check of the placed top (``top-final-4``)
   * - 26
     - The rows' density is checked as an average (42 %), while some 100 um
       stretches of the west arm reach 73 %. The check also lets antenna
       diodes into the channels, which the text did not name.
     - low
     - The floorplan chapter now names the diodes and the local density. The
       check is unchanged.
     - floorplan check of the placed top (``top-final-4``)
   * - 27
     - The top's scan chains were stitched as one serpentine over the whole
       die. North and south of the band each band held flops only in the
       two side strips, so a chain stepped between them about 56 times, and
       each step ran round the partitions through the band, some 5 mm. None
       of these nets was in the net table, and they filled the band that the
       long result nets needed.
     - high
     - The top's chains follow one way from the scan ports in the band
       corner, up and down the west strip, along the band and up and down the
       east strip. The net table lists their six port nets.
     - global route of ``top-route-27`` (no edge over capacity, 20 before)
       and sign-off of ``top-final-5``
   * - 28
     - The queue's only count, ``stored``, falls when a read issues. A result
       pushed into an empty queue with the ready input low reads 0 from the
       next edge while it waits on the SRAM pins, in the capture and output
       registers, and four held results read 4 short. A counter of its own
       would add 20 flops to the frozen clock tree and scan chains. The
       level's sources sit at the queues' output stages, about 1.5 mm from
       the register file.
     - high
     - The level is the sum of ``stored`` and the valid bits of the read word
       and the capture, skid and output registers, formed beside the queue as
       a kept net, so a full queue reads 514. The level bits start their run
       to the register file at a buffer beside the sums, and the floorplan's
       net table lists them.
     - bench cases of both levels full, empty and draining one result at a
       time with the ready inputs low (``queues``), flat timing and sign-off
       of the ECO'd top (``eco1-final-1``)
   * - 29
     - Under the top's own configuration the ECO fails: its design file lists
       the frozen RTL and its equivalence reference is release 2.0's
       synthesis, so the RTL, equivalence, bench and gate-level checks see
       the new answers as faults. Freezing every placed cell also forbids
       removing the write decode that the change replaces, and a dead decode
       would serve no function.
     - high
     - The RTL, bench and model changes are a patch applied to a copy. The ECO
       has its own sign-off configuration with the top's limits, its own
       design file and synthesis, and a frozen table that names the seven
       removed cells. Release 2.0's configurations stay and still pass.
     - ``make signoff`` running release 2.0's two configurations and the
       ECO's (``eco1-final-1``)
   * - 30
     - Closing row 23 in the placement script would change an input of the
       place stage, so the top would be rebuilt from placement and no longer
       match release 2.0's final DEF. The layout does not meet the row's
       geometric rule (offsets up to 968 um together on one
       ``sg13g2_buf_8``), though sign-off's capacitance check passes.
     - medium
     - The frozen scripts stay. Row 23 is judged on the sign-off capacitance
       and slew of release 2.0's layout and of the ECO'd top, and its rule
       waits for the next full build of the top.
     - sign-off electrical check of release 2.0 (``top-final-6``) and of the
       ECO'd top (``eco1-final-1``), both with no pin over a limit; the rule
       itself went into release 3.0 (row 23)
   * - 31
     - A read of ``QUEUE_LEVEL`` during a sweep cannot be predicted from the
       ports, since a result passes the partition's, the dock's and the
       arbiter's registers, with credit and round-robin waits, before the
       queue counts it.
     - medium
     - The interface document gives the exact value once ``SWEEP_RUNNING``
       reads 0, and a bound during a sweep.
     - bench cases holding both ready inputs low through a sweep, reading the
       levels against the bound, then taking one result at a time and
       reading again (``status`` and ``sweep_cmd``)
   * - 32
     - Taking "the routed top" as the ECO's start would take the route
       stage's DEF, before the ECO round that trims the queue SRAMs' clock
       lead (0.424 ns back against the 0.30 ns window).
     - low
     - The ECO starts from the final DEF of the rebuilt release 2.0, checked
       by its SHA-256, in a stage of its own name whose settings lie outside
       the frozen stages' inputs.
     - the stage's start check, seen to fail on a changed DEF
       (``make wfl_top_eco1-start-fails``), and the skew check of the ECO'd
       top (``eco1-final-1``)
   * - 33
     - Spares at 2 % inside the old outlines: 321 partition spares at the
       netlist's mean 20.4 um2 add 6,550 um2 to the 348,495 um2 of
       ``part-place-3``, giving 62.46 % against the 62 % figure, and 279
       top spares over the 63.85 % that release 2.1's logic leaves give
       64.35 to 64.8 % against 64 %. One more partition row gives
       1,193,500 um2 against the old ceiling of 1,188,200.
     - high
     - Spares count in utilization. Both outlines are derived again at 62 %
       and 64 % with the spares and release 2.1's logic, and the die-area
       ceilings become 1,199,000 um2 (partition, 223 rows) and
       6,400,000 um2 (top).
     - floorplan check of each placed level (``part-place-4``: 61.51 %,
       ``top-place-21`` and ``top-final-9``: 63.15 %) and sign-off's die-area
       goals (``top-final-9``: 1,188,111 and 6,319,196 um2)
   * - 34
     - Applying the settings nets' segment rule (row 23) to every net of the
       net table fails good nets: the 66 result nets of ``u_dock1`` run 1.8
       to 2.8 mm after an ``sg13g2_buf_8``, and the second half of
       ``u_dock0``'s bus 1.9 to 2.7 mm after an ``sg13g2_buf_16``, and both
       pass sign-off's slew and capacitance on Metal5 over the SRAMs.
     - medium
     - The floorplan check holds only the settings nets to row 23's rule.
       The other rows keep their own limits, measured on their routes.
     - floorplan check of the placed top (``top-final-9``: offsets at most
       674 um together), seen to fail on a settings repeater placed outside
       its window (``make wfl_top-check-settings-fails``)
   * - 35
     - Spares spread by cell count cannot carry a change of release 2.1's
       size where it lands: its 131 cells went into x = 1,700 to 2,180 um
       of the band, which holds about a tenth of the top's cells and would
       get about 28 of 279 spares. The level sums missed setup by 0.664 ns
       while their cells stood apart. The library has no adder cells.
     - medium
     - The top's set of about 300 has clusters beside each queue's output
       stage and the register file, sized from release 2.1's cell list
       (about 130 cells), and the rest spread. The mix is XOR, XNOR, AOI,
       OAI, NAND, NOR, MUX2, inverters, buffers, tie cells and a few scan
       flops.
     - the floorplan check's spare count by group (``top-final-9``: 333 in
       seven groups, 73, 73 and 79 in the clusters), seen to fail on a short
       group (``make wfl_top-check-spares-fails``); the trial of release
       2.1's change on the spares (``spare-trial-1``, run record
       ``spare_trial_1``): the hard-fail level sum fits its cluster and is
       proved equal to the RTL, but misses setup by 2.27 ns, because the
       cluster stands about 1 mm from the logic that the sum serves. The
       row stays open.
   * - 36
     - Routing only the clock trunks first leaves the part that moved. The
       0.552 ns spread of release 2.0 ran between band leaves (a host-log
       SRAM at 2.927 ns and a hard-fail arbiter flop at 3.479 ns), while the
       trunk ends lay within 3.008 to 3.330 ns. The routed tree missed its
       estimate by up to 0.98 ns on chains of small inverters along the
       band, and release 2.1's router moved band clock wires.
     - medium
     - Every top clock net down to the leaf buffers is routed before the
       signal nets (the trunks with a double-width, double-spacing rule),
       held fixed, and balanced on that routed tree with sign-off's
       extraction. The post-route trim round stays.
     - skew check at every corner on the release layout (``top-final-9``:
       0.412, 0.240 and 0.143 ns), and the routed tree's arrivals against its
       estimate in run record ``wfl_top_clock_1``
   * - 37
     - A reset of one domain, asserted asynchronously, changed registers
       that the other domain or the AXI master sampled at their next edge.
       A core reset that fell in the last nanoseconds before the edge of an
       ``arready`` that the master had already taken cleared the ready
       register, so the logger saw no transfer and never answered. An AXI
       reset between the first and the second core edge after a
       ``CMD.SWEEP`` write reset the masks before the core copied them, so
       the sweep ran with 0x3F, 0x3E and 0xC0. The same reset could upset
       the command toggle and the ``EVENTS`` clear bits, and a read of a
       core register could sample it while the core reset changed it.
     - high
     - Every reset acts at clock edges: the pin clears the first flop of
       its synchronizer and two plain flops pass both edges on. The core
       domain takes the AXI-domain copy of the core reset two core edges
       later, and the ready registers stop through their next value, so the
       last transfer is answered and its read samples the core registers
       before they reset. The command toggles and clear bits load one
       ``axi_clk`` edge after the transfer from registers that a reset
       changes only at an edge.
     - ``resets`` test cases for a core reset after a sampled ready and an
       AXI reset right after a command, each seen to fail on release 3.0's
       RTL and on a one-line fault (``make bench-fails``)
   * - 38
     - With every reset acting at clock edges, an AXI reset left
       ``s_axi_bvalid`` and ``s_axi_rvalid`` high until just after the second
       ``axi_clk`` edge after ``axi_rst_n`` fell. With a read of ``ID`` and a
       write waiting, and the pin low across one edge, the master was offered
       both responses at the first edge after the release, for transactions
       that its reset had ended. AXI requires both low during the reset and
       in the first cycle after it.
     - high
     - The pin clears both response registers at once, through an output of
       the AXI reset synchronizer that asserts with the pin and releases with
       the synchronized reset. The rest of the AXI domain keeps the
       synchronized reset, so a command written just before the fall still
       loads. ``axi_rst_n`` must rise just after an ``axi_clk`` edge.
     - ``resets`` case ``responses_at_axi_reset``, seen to fail on the RTL
       before the mend and on a one-line fault (``make bench-fails``), and
       the top's four-state run from power-up (``make xprop-faults``)
