Wazn-FL specification
=====================

Wazn-FL is the bank-level fail logger of one DDR4 x8 device under test. The
pattern compare engine sends burst fail records. The logger folds them into a
per-cell history of failed trials and, after each trial set, a sweep
classifies every tracked cell and queues it for the spare allocator (hard
fails) or the host log (every other class). The design is built in IHP
SG13G2 for a 128 MHz core clock as a top level, ``wfl_top``, and four
placed instances of one hardened partition, ``wfl_part``.

Ports and registers are listed in the interface document.
This document states the function, the formats, the pipelines and the
timing plan. Where the two seem to disagree, the interface document holds
for what is seen at a port or register.

Levels and units
----------------

=============== ============================ ===========================================
Level           Module                       Units
=============== ============================ ===========================================
partition       ``wfl_part`` (four copies)   ``wfl_rec_in``, ``wfl_filter``,
                                             ``wfl_expand``, ``wfl_lane`` (``LANES``),
                                             ``wfl_sweep``, ``wfl_clock_gate``
top             ``wfl_top``                  ``wfl_ingress``, ``wfl_dock`` (four),
                                             ``wfl_result_arb`` (two), ``wfl_queue`` (two),
                                             ``wfl_class_count``, ``wfl_axi_regs``,
                                             ``wfl_reset_sync``
=============== ============================ ===========================================

Instance ``u_partN`` owns bank group N, and its ``part_id`` input is strapped
to N. ``LANES`` is 2, so each partition holds four SRAMs and the design holds
20 SRAMs in all (16 in the partitions and four in the queues). Every SRAM is
an ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind the wrapper
``wfl_sram_2p_512x32``. Its BIST pins are tied off, and ``A_DLY`` and
``B_DLY`` are tied to 1.

The planned size is about 16,000 cells for each partition and 14,000 of the
top's own, about 78,000 in all. First synthesis gave 14,719 cells for each
partition and 13,801 at the top, and the frozen RTL 16,061 for each partition.
``LANES`` stays at 2, because 3 lanes would need six SRAMs in each partition,
28 in all, and an outline past the 7 mm2 that the die may take. The cell
ceilings of sign-off's size check are twice the planned sizes.

The planned size and the size check count the synthesized netlist, so the
spare cells that the layout adds for changes in the metal layers are not part
of them. Every spare is named ``spare_*`` (324 in each partition and 333 at the
top). Their area is counted in the utilization from which both outlines are
derived (floorplan chapter, Spare cells).

Formats
-------

Ingress record
~~~~~~~~~~~~~~

The record is 96 bits wide (``in_data``).

========= ============= ==================================================
Bits      Field         Meaning
========= ============= ==================================================
95        ``parity``    makes the number of ones in all 96 bits even
94:93     ``bg``        bank group, selects the partition
92:91     ``bank``      bank within the group
90:74     ``row``       row address
73:67     ``burst_col`` column address of the BL8 burst (column bits 9:3)
66:64     ``trial``     0 base, 1 to 5 refresh intervals, 6 and 7 hammer
63:0      ``mask``      bit ``8*beat + dq`` is set when DQ ``dq`` failed in
                        beat ``beat``
========= ============= ==================================================

A record with odd parity is dropped at the top and counted. A record with an
empty mask is legal and changes nothing.

Cell key
~~~~~~~~

A set mask bit ``m`` of a record becomes one cell update with the 32-bit key
below and the record's trial. The cell's column is ``col = {burst_col, beat}``
with ``beat = m[5:3]`` and ``dq = m[2:0]``.

======= ========== 
Bits    Field
======= ==========
31:30   ``bank``
29:13   ``row``
12:3    ``col``
2:0     ``dq``
======= ==========

Set index, tag and lane
~~~~~~~~~~~~~~~~~~~~~~~

The tag is the top 23 bits of the key, and the set index is the low nine
bits folded with the tag::

    tag   = key[31:9]
    fold  = tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]}
    index = key[8:0] ^ fold

The map from key to (tag, index) is a bijection, because ``key[8:0] = index ^
fold`` rebuilds the key from the entry and its set. The sweep uses this to
report every cell.

The lane is a fixed linear hash of the key::

    lane_bit = key[0] ^ key[3] ^ key[9] ^ key[13]     (dq[0], beat[0], burst_col[3], row[0])

With ``LANES = 2`` the lane is ``lane_bit``. With ``LANES = 1`` every update
goes to lane 0.

Each lane reaches every one of its 512 sets. Written in terms of the tag and
index, ``lane_bit = index[0] ^ index[3] ^ tag[3] ^ tag[4] ^ tag[9] ^ tag[12] ^
tag[18] ^ tag[21]``, because ``key[0] = index[0] ^ tag[0] ^ tag[9] ^ tag[18]``,
``key[3] = index[3] ^ tag[3] ^ tag[12] ^ tag[21]``, ``key[9] = tag[0]`` and
``key[13] = tag[4]``. For a fixed index, flipping ``tag[4]`` (row bit 0) flips
the lane, so both lanes hold keys of every index. A lane hash of the key's
parity would instead reduce to the parity of the index, and each lane would
see only the 256 sets of one parity.

Within one record the lane of mask bit ``m`` is ``m[0] ^ m[3] ^ c`` with
``c = burst_col[3] ^ row[0]``, so each lane takes exactly half of the 64 bit
positions of any record.

Table entry
~~~~~~~~~~~

Each set of a lane has two ways, one in each of the lane's two SRAMs, at the
set index as address.

======= ============ =====================================================
Bits    Field        Meaning
======= ============ =====================================================
31      ``valid``    the way holds a cell
30:8    ``tag``      ``key[31:9]`` of the cell
7:0     ``history``  bit ``t`` set when the cell failed in trial ``t``
======= ============ =====================================================

Result
~~~~~~

Results leave on ``hf_data`` (hard class) and ``hl_data`` (every other class).
Inside the design the same 64-bit word travels on ``hard_data`` and
``log_data``.

======= ============ ==================================================
Bits    Field        Meaning
======= ============ ==================================================
63:44   ``set_id``   number of the sweep, counted from 0 after core reset
43:42   ``class``    0 hard, 1 retention, 2 disturb, 3 intermittent
41:40   ``bg``       the partition's ``part_id``
39:38   ``bank``
37:21   ``row``
20:11   ``col``      ``{burst_col, beat}``
10:8    ``dq``
7:0     ``history``
======= ============ ==================================================

Normal operation
----------------

Record path
~~~~~~~~~~~

The top registers ``in_valid`` and ``in_data`` at the west edge, checks
parity and steers the record to the dock of the partition that ``bg``
selects. A record with odd parity is dropped, counted in ``PARITY_COUNT`` and
flagged in ``EVENTS``. The ingress stalls (``in_ready`` low) when the dock
that the head record needs is full, and records are never reordered. A record
with odd parity needs no dock. It is dropped as soon as it reaches the head of
the ingress.

In the partition a record passes the port register and a two-entry skid
buffer (``wfl_rec_in``), then the filter, then the expander, which splits
the mask into cell updates for the lanes.

Filter
~~~~~~

The filter holds 16 entries, each ``{bank, row, burst_col, trial}`` and the 64
fail bits already seen for that burst in that trial. For each record:

* When an entry matches, the record's mask loses the bits already seen, and
  the entry's seen bits gain the record's bits.
* When no entry matches and the mask is not empty, the entry at the
  allocation pointer is replaced by the record, and the pointer advances by
  one (modulo 16).
* A record whose mask is empty after this step is dropped.

Every entry is invalidated at reset and on ``cfg_sweep``, because a trial
index repeats in every trial set. The pointer returns to entry 0 at both.
The filter accepts one record per cycle, and a record sees the entry
changes of the record just before it.

Expander
~~~~~~~~

The expander keeps, for each lane, the mask bits of the current record that
fall in that lane, and issues the lowest remaining bit position to the lane
each cycle as one update ``{key, trial}``. It takes the next record in the
cycle in which every lane issues its last bit of the current one (or has none
left), so records follow each other with no idle cycle in a lane. A record
with ``b`` bits in its busiest lane thus occupies the expander for ``b``
cycles (at least one).

Lane
~~~~

Each lane takes one update per cycle through five stages:

===== ======== ===============================================================
Stage Name     Work
===== ======== ===============================================================
I     issue    the set index drives port A address of both way SRAMs
A     access   the SRAMs read; both words are captured in registers at the
               macro pins at the end of the cycle
M     merge    tag compare, way select, history merge and forwarding, from
               the registered words alone
W     write    the chosen way's SRAM is written through port B from registers
D     done     the write of the previous cycle is in the SRAM
===== ======== ===============================================================

The merge stage works as follows, after forwarding:

* A hit (a valid way with the update's tag) sets bit ``trial`` of that way's
  history. Way 0 is checked first.
* A miss takes the first invalid way, way 0 first, and writes
  ``{1, tag, 1 << trial}``.
* A miss with both ways valid is an overflow. The update is dropped, nothing
  is written and the partition counts one overflow.

Forwarding
~~~~~~~~~~

An update ``Y`` issued ``d`` cycles after an older update ``X`` to the same set
reads the SRAM before ``X``'s write is visible when ``d`` is 1, 2 or 3. For
``d = 3`` the read and the write fall on the same clock edge, where the
two-port macro gives undefined read data. Therefore, in stage M, each way's
word is taken from the youngest of these sources that wrote that set and way:

===== ==================== ===============================================
``d`` where ``X`` is       source
===== ==================== ===============================================
1     in stage W           the write register
2     one cycle after W    the first done register
3     two cycles after W   the second done register
===== ==================== ===============================================

and otherwise from the captured read word. A source that dropped its update
(overflow) wrote nothing and forwards nothing. A miss allocates its way in
stage M, and the write register carries that way, so two misses to one set
in consecutive cycles take different ways. Updates with ``d`` of 4 or more
read the written data from the SRAM. Index matches against the three sources
may be computed in stage A and registered, since the index of every source
is known a cycle ahead.

A dependent update to the same set issues on the next cycle, with no stall.
The merge-update loop (the write register fed back into stage M) therefore
closes in one cycle.

Sweep
~~~~~

Updates and sweeps never overlap. After ``cfg_sweep`` the partition stops
taking records, lets its lanes drain, invalidates the filter, then for lane 0
and then lane 1 reads sets 0 to 511 in order. Each valid way, way 0 before
way 1, is classified and sent as a result, and the set is then written to
zero in both ways. The sweep stalls while the result port that it needs is
not ready.

The partition registers ``cfg_sweep`` at the edge that samples it.
``sts_sweep`` rises and ``rec_ready`` falls at the edge after the one that
samples ``cfg_sweep``. A record taken up to that edge belongs to the sweep,
and the drain sweeps it. ``sts_sweep`` stays high until the last set is
cleared and the last result has been handed to the dock.

Classification
~~~~~~~~~~~~~~

The class is taken from the history ``h`` and the three masks of the sweep
(``HM`` hard, ``RM`` retention, ``DM`` disturb), in this priority:

=============== =================================================================
Class           Condition
=============== =================================================================
0 hard          ``HM != 0`` and ``(h & HM) == HM``
1 retention     ``(h & ~RM) == 0``, ``r = h & RM`` is not zero, and ``r`` is
                monotonic: ``r == RM & ~(low(r) - 1)``, where ``low(r)`` is the
                lowest set bit of ``r``
2 disturb       ``(h & ~DM) == 0`` (``h`` is never zero for a valid entry)
3 intermittent  every other valid entry
=============== =================================================================

The reset values are ``HM = 0x3F`` (the base trial and every refresh
interval), ``RM = 0x3E`` (the five refresh intervals) and ``DM = 0xC0`` (the
two hammer patterns). With these, a cell that fails from interval 3 on
(``h = 0x38``) is a retention fail, ``h = 0x28`` is intermittent, ``h = 0x40``
is a disturb fail and ``h = 0xFF`` is hard. A retention mask with gaps is
legal: the monotonic test then runs over the selected bits only.

Class 0 goes to the hard-fail queue (``hf_*``) and classes 1 to 3 to the host
log (``hl_*``). Each result adds one to the class count of its bank
(``{bg, bank}``, 16 banks) and class when it is written into its queue.

Result order
~~~~~~~~~~~~

The results of one partition leave each queue in sweep order (lane, then set,
then way). Between partitions the order is free: each queue takes results
from the four docks round robin, one per cycle.

Queues
~~~~~~

Each queue holds 512 results of 64 bits in two SRAMs (bits 31:0 and 63:32 of
each entry). An output stage of flip-flops drives ``hf_valid``/``hf_data``
(``hl_valid``/``hl_data``) and holds a result until its ready input takes it.
When a queue is full, its arbiter stops, then the docks and the partitions'
sweeps stall. A partition's sweep stops at the third waiting result of a
stalled queue (see Result path), so a long stall of one queue also stops
that partition's results for the other queue.

From release 2.1 each queue also gives its level, the results that it holds
from the cycle after the push until the transfer at its port. The level is
the sum of ``stored`` (written and not yet read) and the valid bits of the
word on the SRAM read pins and of the capture, skid and output registers, so
a full queue reads 514. The sum is formed beside the queue's output stage
and uses no flip-flop of its own. The register file reads both levels at
``QUEUE_LEVEL`` (interface document, Queue level). Release 2.0 has no level.

Top control
-----------

Clock enables
~~~~~~~~~~~~~

Each partition's clock passes a root clock gate whose enable is the dock's
``clk_en`` register. The dock raises ``clk_en`` while it holds a record,
while its copy of ``sts_busy`` is high, while the partition presents
``hard_valid`` or ``log_valid``, and for ``K = 4`` cycles after the last
handshake or command pulse. The top changes or pulses a signal into a
partition, and counts a handshake on ``rec_*``, ``hard_*`` or ``log_*``, only
in a cycle in which that partition's ``clk_en`` is high.

``K`` follows from the latency of the busy loop. A record taken by the
partition at edge ``k`` is in ``wfl_rec_in`` after that edge, the partition's
``sts_busy`` register rises at ``k+1``, the dock's copy at ``k+2``, and from
then on the copy holds ``clk_en`` high. The hold-over must keep ``clk_en``
high for edges ``k+1`` to ``k+3``, which is three cycles. ``K = 4`` leaves
one cycle of margin. The dock's copy of ``sts_busy`` and ``clk_en`` reset
high, so the clock runs for the post-reset clear.

In shift mode the gate's test enable (the level's ``scan_en``) passes the
clock, whatever ``clk_en`` holds.

Result path
~~~~~~~~~~~

The docks stand in the side strips and the arbiters in the queue band, so
the results cross most of the die. A partition hands over at most one result
a cycle, so each dock sends its results to the band on one bus, whatever
their queue, from a bus register in the dock:

=============== ====== ===== ================================================
Signal          To     Bits  Meaning
=============== ====== ===== ================================================
``band_valid``  band   1     a result is on the bus in this cycle
``band_log``    band   1     its queue: 0 hard-fail, 1 host log
``band_data``   band   64    the result
``hard_credit`` dock   1     the dock's hard-fail register at the band was
                             granted
``log_credit``  dock   1     the dock's host-log register at the band was
                             granted
=============== ====== ===== ================================================

At the band end each arbiter holds one register for each dock, which takes
the bus words of its own queue, and runs its round robin over these four
registers. Flow control is by credit. The dock holds one credit for each
queue, spends it when it sends a result to that queue, and gets it back
when the arbiter grants the register, through a copy register at the dock
end. A word therefore never finds its register full.

The dock raises at most one of ``hard_ready`` and ``log_ready`` at a time,
so it takes at most one result a cycle. A result that it takes goes
straight into the bus register when its queue has a credit, and otherwise
into a skid register, which holds one result of either queue and sends it
when its credit returns and no result goes straight. The readies are chosen
as follows, and change only in a cycle with ``clk_en`` high (see Clock
enables):

* With the skid register empty after the edge, the hard port is ready if a
  hard result waits or no log result waits, and otherwise the log port.
* With the skid register full, its own port is not ready, and the other port
  is ready only while its queue has a credit, so that its result goes
  straight.

The partition's result registers load on ``hard_ready`` and ``log_ready``
in the same cycle, because these inputs are not registered at the pins. A
result taken at an edge is therefore replaced at that edge and is never
offered twice, although the dock computes its readies one cycle ahead.

A full queue stops its arbiter, its register at the band stays full and no
credit returns. The dock then holds at most one result of that queue, in the
skid register, and goes on taking the other queue's results. The partition
emits its results one at a time in sweep order and can hold two more results
of the stalled queue, in its port and skid registers. The next result of
that queue stops the sweep, so the other queue then gets no further result
from that partition until the stalled queue drains. The dock adds no such
blocking of its own. Results of one queue leave the dock in the order in
which the partition handed them over.

A credit returns at the earliest four cycles after its result was sent (bus
register, band register, grant, copy), so one dock sends at most one result
every four cycles to each queue. The four docks together still give each
queue one result a cycle. A sweep whose results come mostly from one
partition and go to one queue takes longer than the queue's rate alone
would allow.

The dock counts as idle only when its skid and bus registers are empty and
the partition offers no result, and the arbiter only when its four
registers, its grant and its write register are empty, so sweep done still
waits for every result. The dock's flag is registered, so it reports the
cycle before, while the arbiter's flag describes the current cycle. A word
that leaves the bus register at an edge is in the arbiter's register from
that edge on, so at least one of the two flags sees it in every cycle.

Sweep command
~~~~~~~~~~~~~

The host writes 1 to ``CMD.SWEEP``. The AXI domain flips a command toggle,
and the core domain takes one command for each change of that toggle. The
core handles a command as follows:

1. In state idle the command is accepted. In the same core cycle the top
   copies ``HARD_MASK``, ``RET_MASK``, ``DIST_MASK`` and the sweep counter
   into shadow registers, which hold until the sweep ends, and the counter
   advances. The sweep is then pending. Records that the ingress took at or
   before the edge that accepts the command belong to this trial set, and
   ``in_ready`` is low from the next cycle.
2. While pending, the top waits until the ingress, every dock and every
   partition are empty, a partition counting as empty when the dock's copy
   of ``sts_busy`` is low and no handshake or command has happened for ``K``
   cycles. It then clears the class counts, pulses ``cfg_sweep`` to all
   four partitions and the sweep runs.
3. The sweep ends when every partition has raised and dropped ``sts_sweep``,
   and every result has left the docks and arbiters and been counted at its
   queue. ``EVENTS.SWEEP_DONE`` is then set, the class counts are final and
   ``in_ready`` can rise again.

A command that arrives while a sweep is pending or running is not queued. It
sets ``EVENTS.CMD_REJECTED`` and changes nothing else. A command during the
post-reset clear is accepted, and its drain waits for the clear to end.

Masks written during a pending or running sweep take effect at the next
command.

Events and counts across the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two clocks are synchronous, so every path between them is timed and no
synchronizer sits between them. A core-domain event (overflow, parity drop,
sweep done, rejected command) is kept in the core domain as a sticky bit or
a saturating count, and the AXI domain reads it as a level. A command from
the AXI domain (sweep, event clear) is a toggle that the core domain
edge-detects once. A one-cycle AXI pulse would be seen on two core edges,
and a one-cycle core pulse can fall between two AXI edges, so neither is
used across the clocks.

Every command toggle and its core-side copy are reset by the core reset
alone. An AXI reset changes neither, so it can never look like a command. A
toggle and the clear bits beside it load at the ``axi_clk`` edge after the
write's transfer, from a register of that transfer and from the address and
data registers, which skip the transfer edge. A reset changes none of these
between edges, and a master's valid that its own reset lowers at the
transfer edge can only leave the transfer register unsettled, which has a
whole ``axi_clk`` cycle to settle. The core edge-detects the toggle two core
edges later, so a command is accepted, and an ``EVENTS`` clear acts, at the
second ``axi_clk`` edge after the write's transfer.

Overflow counting
~~~~~~~~~~~~~~~~~

Each lane flags its dropped updates. The partition registers the number of
drops of each cycle (0 to ``LANES``) on ``sts_overflow``, which is
``$clog2(LANES + 1)`` bits wide, 2 bits for two lanes. The dock passes the
count on only in a cycle that ``clk_en`` lets through, so a count that a gated
partition holds is added once, and ``sts_busy`` stays high while the count is
not zero. The top adds each count into the saturating ``OVERFLOW_COUNTn``.
Every drop is counted, whatever the length of a drop burst. A clear in a core
cycle with drops leaves the count at that cycle's drops, and the sticky flag
set.

Release 2.0 passed the drops through a pending count that saturated at 15 and
gave one pulse a cycle. With both lanes dropping in the same cycles the
pending count filled, and the ``sweep_cmd`` test with seeds 4 and 5 read
``OVERFLOW_COUNT2`` as 116 where 134 updates had been dropped. A wider pending
count makes that run pass, but no width bounds a burst at full load, since a
full set keeps dropping for as long as its updates arrive.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Either pin
can fall at any moment. ``rst_n`` can rise at any moment, and ``axi_rst_n``
rises just after an ``axi_clk`` edge, as AXI requires, so at least one
``axi_clk`` edge samples it low. Each pin reaches its registers through a
``wfl_reset_sync`` in the top. The pin clears the first flip-flop at once, so
a low pulse of ``rst_n`` of any length is seen, and two more flip-flops pass
both edges on. Every register therefore takes its reset value, and leaves it,
just after a clock edge, so a register of the other reset domain, or the AXI
master, never samples a register while a reset changes it. The exceptions are
``s_axi_bvalid`` and ``s_axi_rvalid``, which AXI requires low while
``axi_rst_n`` is low: they fall with the pin itself. Both clocks must run
while a reset is held. ``test_mode`` bypasses every synchronizer, so the reset
pins act directly in test.

The core reset is synchronized on ``axi_clk`` first. That copy stops the
register file's channels, and a second synchronizer on ``clk`` passes it to
the core domain two core edges later. Below, edge N after a pin falls or
rises is the Nth ``axi_clk`` edge after that change, counted from 1, so after
a short pulse the edges counted from its fall and from its rise overlap. A
reset held low from power-up acts at the same edges, counted from the first
``axi_clk`` edge. Until then every output is undefined, except that
``s_axi_bvalid`` and ``s_axi_rvalid`` are low whenever ``axi_rst_n`` is low.

Core reset alone (``rst_n`` low, ``axi_rst_n`` high):

* The register file takes transfers up to and including edge 3 after
  ``rst_n`` falls and answers each of them. A read returns the value at its
  transfer, and a core-domain register still holds its value from before the
  reset at edge 3. A write to a mask takes effect. A command or an ``EVENTS``
  clear whose transfer comes after ``rst_n`` falls is lost with the reset.
* From edge 3 on, no channel is ready. The AXI-domain copy is released just
  after edge 3 after ``rst_n`` rises, so the first transfer can come at edge 5.
* The core domain resets just after edge 3 after ``rst_n`` falls. Records,
  updates and results in flight are lost, both queues empty, class counts,
  overflow and parity counts, sticky events and the sweep counter return to
  zero, and a pending or running sweep is abandoned. ``in_ready``,
  ``hf_valid`` and ``hl_valid`` are low from then on.
* The core domain is released one core cycle after edge 4 after ``rst_n``
  rises. Every partition then clears its 512 sets of each lane (512 cycles),
  and ``in_ready`` stays low until every partition has finished. A read of a
  core-domain register from edge 5 returns the state after the release.
* The command toggles reset with the core domain, so no command follows the
  reset.

AXI reset alone (``axi_rst_n`` low, ``rst_n`` high):

* The master must hold its valid outputs low while ``axi_rst_n`` is low.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` fall as soon as ``axi_rst_n`` falls,
  and a response that was waiting is never offered. Both stay low at every
  edge at which the pin is low and after it, until the response of a
  transaction that transfers after the release.
* The AXI domain resets just after edge 2 after ``axi_rst_n`` falls. The masks
  return to their reset values, any transaction in flight is abandoned and no
  channel is ready. The domain is released just after edge 3 after
  ``axi_rst_n`` rises, and the first transfer can come at edge 6.
* A command whose transfer comes before ``axi_rst_n`` falls runs with the
  masks written before it. The core copies them at the second ``axi_clk``
  edge after the transfer, which is no later than the edge at which the AXI
  reset acts, and the AXI reset never changes the command toggle.
* The core domain runs on: records flow, the tables keep their histories and
  a pending or running sweep completes with the masks copied at its command.
  Sticky events and counts are kept.

Throughput
----------

Each lane takes one update per cycle. The workload offers a record every
cycle, bank groups in rotation, each with eight fail bits of which four fall
in each lane of its partition. Each partition then receives one record every
four cycles, and each lane four updates, so every lane is fully loaded and
the ingress must accept every record: 1,000 records per 1,000 cycles.

Records with more bits in one lane than four, repeated fail bits that the
filter removes, and parity drops change the rate, and the ingress then
stalls. The ingress passes at most two records in five cycles to one
partition, because the dock's two slots return their credits five cycles
after use. A run of records to one bank group with fewer than three fail bits
in a lane therefore stalls the ingress. Such a run of 600 records takes about
1,500 cycles.

Clocks and modes
----------------

=============== =========== =========== ======== ==========================
SDC clock       Port        func        shift    Domain
=============== =========== =========== ======== ==========================
``core_clk``    ``clk``     7.8125 ns   40 ns    all but the register file
``axi_clk``     ``axi_clk`` 15.625 ns   40 ns    AXI4-Lite and registers
=============== =========== =========== ======== ==========================

The chip divides ``axi_clk`` from the core clock, and its rising edges
coincide with every second core edge at the logger's pins. The modes are
``func`` and ``shift`` (``scan_en = 1``, ``test_mode = 1``).

Verification
------------

The testbench (``wfl_tb``) drives the top's pins and reads nothing inside the design. Every result,
register read and AXI response is compared with a reference model of the function in this
document. The model works on transactions. A record changes the filter, the tables and the counts
when the ingress takes it, and a sweep gives the results that each partition must send, in sweep
order. Results must match word for word at the ports, and registers must match exactly whenever the
core is quiet. During a sweep ``QUEUE_LEVEL`` is held to the bound of the interface document
(Queue level).

Tests
~~~~~

Every test seeds its stimulus from ``+seed``. Sign-off runs each test once with the default seed,
and ``random`` twice, with seeds 1 and 2, which makes its twelve runs.

=============== =====================================================================================
Test            Checks
=============== =====================================================================================
``workload``    2,000 records taken in 2,000 cycles at full load, then an idle window for power
``resets``      core reset alone and AXI reset alone with records, responses, sweeps, results and
                drops in flight, the resets in test mode, ``QUEUE_LEVEL`` across each reset, a core
                reset timed against an access (``reset_at_ready``), an AXI reset right after a
                command (``reset_after_command``) and an AXI reset with both responses waiting
                (``responses_at_axi_reset``)
``hazards``     hits, misses and drops to one set at lane distances 1 to 4, forwarding from each write
                stage to each way, also with the expander kept busy
``lane_fill``   two cells in every set of lane 0 and one drop, then ``OVERFLOW_COUNT3`` saturated and
                cleared
``two_sets``    the same records in two trial sets, repeats queued at the filter, and every filter
                comparator at both values of every key bit
``sweep_cmd``   a command under full load, a rejected command, masks written while a sweep drains,
                and ``STATUS`` and ``QUEUE_LEVEL`` at every AXI edge around the end of a sweep
``isolated``    results left waiting at the ports, lone results, and equal sweep times in every
                partition
``status``      parity and overflow counts, their clears and the sticky bits, the filter's memory,
                drops as the last work of an idle partition, and the level during a sweep
``queues``      both queues full, long stalls, one result more than a queue holds, round robin among
                the docks, every level from 0 to 514, and a push, a pop and a read at one edge
``regs``        the register map, byte strobes, ignored address bits, ``SLVERR`` on read-only and
                unmapped addresses, a read and a write at one edge, and slow responses
``random``      random records, masks, trials and stalls on both ports over two trial sets
=============== =====================================================================================

The bench applies each reset to the model and to its pin checks at the edges given in section
Resets, not at the pin. Records, results and AXI transfers up to those edges are checked as in normal
operation. An access offered from the first ``axi_clk`` edge after a release must transfer at edge 5
after a core reset and at edge 6 after an AXI reset, and a record taken after the edge that accepts a
command fails the run. In test mode the pins act at once.

The three named cases of ``resets`` run at the end of the test, and alone with ``+case=NAME``:

* ``reset_at_ready``. ``rst_n`` falls an eighth of a period before an ``axi_clk`` edge, timed so that
  a read of ``SET_ID`` or ``PARITY_COUNT``, or a write of 0x55 to ``HARD_MASK``, transfers at edge 1,
  2, 3 or 4 after the fall. At edge 1 the bench has already sampled the ready when the pin falls, and
  one of these falls is a pulse a quarter period long. Up to edge 3 the access must be answered
  ``OKAY``, a read with the value from before the reset. At edge 4 no channel may be ready, and the
  access must transfer at edge 5 after the release. ``HARD_MASK`` must read 0x55 after the reset.
* ``reset_after_command``. ``HARD_MASK`` is 0x01, ``RET_MASK`` and ``DIST_MASK`` are 0, and every
  partition holds cells that failed in trial 0 alone. ``axi_rst_n`` falls for two cycles after the
  ``CMD.SWEEP`` write, once in each gap between the transfer edge and core edge 5 after it. Every
  result must come out on ``hf_*`` as hard, and the masks must read their reset values after the
  release.
* ``responses_at_axi_reset``. A read of ``ID`` and a write of 0x2A to ``HARD_MASK`` transfer while
  ``s_axi_rready`` and ``s_axi_bready`` are low, so both responses are waiting at an ``axi_clk`` edge
  E0. ``axi_rst_n`` falls half a core period after E0 and rises just after the next edge E1, and in a
  second round just after E2. The master holds its valids low from the fall and both ready inputs
  high from E1 on. ``s_axi_rvalid`` and ``s_axi_bvalid`` must be low a quarter core period after the
  fall and at every edge from E1 until a read of ``HARD_MASK``, offered from the first edge after the
  release, transfers at edge 6 after the rise. It must read 0x3F and a read of ``ID`` after it
  0x57464C01, with ``s_axi_bvalid`` still low.

Overflow counts
~~~~~~~~~~~~~~~

Every read of ``OVERFLOW_COUNTn`` must equal the model. The model counts a drop when the ingress
takes its record, long before the lane drops it, so a count is compared only once its partition
has drained. Where a clear or a reset falls inside a burst of drops, the bench works from the
count's own timing instead. It takes these intervals from the RTL, in core cycles:

=========================================================== ======
Interval                                                    Cycles
=========================================================== ======
first ``s_axi_arvalid`` or ``s_axi_awvalid`` edge to the
transfer, on an idle channel                                4
one read transfer to the next on the same channel           8
``EVENTS`` write transfer to the edge at which its clear
acts                                                        4
=========================================================== ======

A read returns the count held in the core cycle that ends at its address transfer, as for
``QUEUE_LEVEL``.

The drop bursts fill the sets of one burst with two shadow records, then send that burst again
with all 64 mask bits set, once for each trial. Each of these records makes both lanes of its
partition drop in every cycle for 32 cycles. The cases are:

* 64 drops in 32 cycles in partition 3, counted exactly (``status``).
* A clear of ``OVERFLOW_COUNT2`` in the middle of 256 cycles of double drops (``status``). Two reads
  8 cycles apart must differ by 16. A read at the clear's own edge gives the count that the clear
  removed, and a read 8 cycles later must give 16. After the burst the count must be the 512
  drops less those removed, with ``EVENTS.OVERFLOW[2]`` set.
* A clear moved past a lone double drop in an idle partition, at 11 AXI edges from before the drop
  to after it, for both phases of the record against ``axi_clk`` (``status``). Each clear must
  leave 2 with the sticky bit set or 0 with it clear, and one of the 22 clears acts in the drop's
  own cycle.
* A core reset alone during a burst in partition 1 (``resets``). A read offered from the first
  cycle after the release must give 0, and ``EVENTS`` must read 0.
* An AXI reset alone during a burst in partition 2 (``resets``). A read offered from the first cycle
  after the release must give the count read before the reset plus two for every cycle since.
* Each partition's last work is one or two drops, and its count is read after 1,500 idle cycles
  and again 500 cycles later (``status``).
* A count held through a gated clock, in the partition's four-state run of ``make xprop``, which
  drives ``clk_en`` itself. The clock stops in the cycle after each of four drops (one and two at
  a time), the count must stay on ``sts_overflow`` for 30 gated cycles, and counted as a dock counts
  it, in cycles with ``clk_en`` high, the 6 drops must give 6.
* With every set of partition 3 full, 1,030 new bursts give 65,920 drops (``lane_fill``). The count
  must hold 0xFFFF, and read 0 after a clear.

The partition's four-state run also requires ``rec_ready`` low whenever ``sts_sweep`` is high,
which no top-level run can see, because the top never offers a record to a sweeping partition.

The top's four-state run requires ``s_axi_bvalid`` and ``s_axi_rvalid`` to be 0 at every
``axi_clk`` edge at which ``axi_rst_n`` is low, from power-up on, and at the first edge after it
rises. A copy whose response registers take the synchronized AXI reset must fail it, with both
unknown at the first edge of power-up (``make xprop-faults``).

``make bench-fails`` runs these checks on copies of the RTL with one fault each, and each run
must fail with its own message: a clear that loses its own cycle's drops and a clear that wins over
the sticky bit (``status``), a count that wraps at 0xFFFF (``lane_fill``), a partition count on
the ungated clock, and a record port that is ready again after the post-reset clear, sweep or not
(both in the partition's four-state run). The three reset cases run alone on three more copies. A
core synchronizer fed from ``rst_n`` itself resets the core before the last answered read, and
``reset_at_ready`` must fail on the value of ``SET_ID`` read at edge 2. Synchronizers that take their
output from the second flip-flop let the AXI reset clear the masks before the command copies them,
and ``reset_after_command`` must fail on a result of class 3. Responses that take the synchronized
AXI reset are still offered after ``axi_rst_n`` falls, and ``responses_at_axi_reset`` must fail on
``s_axi_rvalid`` before E1.

Checks inside the design
~~~~~~~~~~~~~~~~~~~~~~~~

Some faults show at no port of the top in any test the bench can run, so the four-state runs of
``make xprop`` reach inside the design for them. The checks are bound to every instance of their
module, at both levels, unless the table names one run.

=============================== ==========================================================================
Check                           Requirement
=============================== ==========================================================================
root clock gate                 no edge of a partition's gated clock while ``clk_en`` and ``scan_en``
                                are low
hold-over                       ``clk_en`` high for 4 cycles after a dock's last handshake or pulse, and
                                the dock's counter running for exactly 3 of them (top run)
SRAM read enables               ``A_REN`` and ``A_MEN`` of both ways of a lane high in exactly the cycles
                                after the lane takes an update or a sweep read
reset without a clock           a lane's valid, maintenance, read and write-enable registers and the
                                expander's ``remain`` and ``in_ready`` at their reset values 1 ps after
                                ``rst_n`` falls, before any clock edge (power-up included)
repeat in a sweep's drain       a repeat of an overflowing record, held in the record port while a long
                                record holds the expander, is dropped by the filter after a sweep command,
                                so one drop is counted and not two (partition run)
set ids                         with the sweep counter loaded with 0x7FFFF, every result of the next two
                                sweeps carries 0x7FFFF and then 0x80000 on both queues, which sets every
                                ``set_id`` bit to both values (top run)
=============================== ==========================================================================

The reset check follows from the clocking plan. A partition's clock can be gated at the moment its
reset asserts (``clk_en`` low while idle), so its registers must reset without an edge. The set ids
need the loaded counter because no test makes the 2^19 sweeps that reach the top bit. Each run also
stops itself after 40,000 (partition) or 60,000 (top) cycles, so a fault that leaves one of its
waits without an end fails in seconds.

``make xprop-fails`` runs each of these checks on a copy of the RTL with one fault, and each run
must fail with the message of its check. The faults are the surviving mutants listed under
Results: the root gate held open, a hold-over one cycle short, way 0's read enable tied high,
``rec_ready`` without its ``hold`` term, ``hold`` reduced to ``sweep_cmd`` (which fails the record
port checks in the clear and in the sweep), the filter's flush without its ``upstream_busy`` term,
``d1_we`` and the expander's ``in_ready`` without their reset, and bit 50 of the hard-fail
arbiter's word stuck at 0. The read enable copy fails both levels' runs.

Two mutants are proved to change no port. ``make mutant-proof`` proves each copy equal to the RTL
at its module's ports, in every cycle from reset, by k-induction on a miter of the two:

* the record port with ``pop`` taken out of ``push``, where a full port moves into the tail a cycle
  later;
* the expander with bit 12 of lane 1's ``rest`` dropped from the first OR of the bit search in
  ``rest_single``. The result differs only when a lane holds bits 12 and 13 and no lower one, and
  the split by ``LANE0_BITS`` gives those bits to different lanes. The proof holds that split as an
  invariant.

``make mutant-proof-fails`` gives each miter a copy that does differ (``out_ready`` inverted in
``pop``, and the expander's change moved to bits 7 and 8, which lane 1 holds together). Each must
end in a counterexample from reset on an output.

Regression
~~~~~~~~~~

``make regress`` runs every test with seeds 1 to 10, apart from sign-off's list, four runs at a
time and each within 300 s, and writes the verdicts to the regression table in ``runs/``. A run
passes only when it ends in time with status 0 and its last bench line is ``BENCH PASS``. Any other
run fails the target. ``make regress-fails`` shows the target failing on a model that expects a
read of ``OVERFLOW_COUNT2`` one too high (only ``regs`` reads it by address) and on a run cut off
by a one-second limit.

Results
~~~~~~~

The regression of commit fe39fa3 passed all 110 runs, as did that of commit d96b317. Seeds 11 to
100 of every test (990 runs) were run once on commit 488fbeb, which has the same bench and model,
and passed. Before it, three runs of those seeds had failed in the bench alone. Hazards seed 29 and
random seed 24 ran out of their cycle budgets, which stood within a few hundred cycles of seed 1.
Queues seed 54 measured the refill delay of a take while partition 2's sweep was still passing 30
empty sets, so the refill came 24 cycles late. The budgets now stand at least 20 % above the
longest seed seen, and the level test waits for the backlog behind full queues before each planned
take. None of the failures was traced to the RTL.

Sign-off's function checks (``--only lock,design,bench,coverage,mutants``) ran on commit 33625ae
at both levels, with the twelve runs of the Tests table:

================================ ========================= =========================
Check                            ``wfl_top``               ``wfl_part``
================================ ========================= =========================
bench (12 runs)                  pass, 25 s with build     pass, 29 s with build
line coverage                    99.50 % (791 of 795)      98.90 % (360 of 364)
branch coverage                  99.06 % (315 of 318)      97.90 % (140 of 143)
mutants, all modules             29 of 30 caught           28 of 30 caught
mutants, control logic           20 of 20 caught           19 of 20 caught
================================ ========================= =========================

The lines and branches not reached are the same at both levels, all in ``wfl_sweep``: the default
state code, the wait in ``DRAIN`` that the top's own drain makes empty, and a command during the
post-reset clear, which the top holds back. The saturation of ``OVERFLOW_COUNTn`` was not reached
before the ``lane_fill`` case.

Sign-off counts only its bench, so the checks inside the design and the proofs do not change its
figures, and it still lists the survivors below. The default draw leaves these at the two levels,
and a second draw (sign-off's ``--seed 2``) adds more. Every one is caught by a check of
``make xprop`` or proved by ``make mutant-proof``, and each check fails on a copy with the
mutant's change (``make xprop-fails``, ``make mutant-proof-fails``):

============ ============================================= ================================
Mutant       Change                                        Caught or proved by
============ ============================================= ================================
part 4       ``pop`` out of the record port's ``push``     proof of the record port
part 6       root clock gate's enable stuck at 1           root clock gate
part 109     lane 1 way 0 ``rd_en`` stuck at 1             SRAM read enables
top 19       ``u_dock3.hold_count`` loaded with 2, not 3   hold-over
part 13 (2)  ``rec_ready`` without ``~hold``               record port in a sweep and in
                                                           the clear
part 103 (2) ``hold`` without ``(state != IDLE) |          record port in a sweep and in
             pending``                                     the clear
top 0 (2)    bit 12 of lane 1's ``rest`` out of            proof of the expander
             ``rest_single``
top 1 (2)    ``u_part2`` lane 0 way 0 ``rd_en`` stuck at 1 SRAM read enables
top 21 (2)   bit 50 of the hard-fail arbiter's word        set ids
             stuck at 0 (``set_id`` bit 6)
top 28 (2)   ``d1_we`` of a lane without reset             reset without a clock
top 91 (2)   the expander's ``in_ready`` without reset     reset without a clock
top 99 (2)   the filter's flush without ``~upstream_busy`` repeat in a sweep's drain
============ ============================================= ================================

(2) marks the second draw. The read enable and root gate mutants change power alone, and the short
hold-over removes the margin of the clock enables. The two registers without reset settle to their
reset values in the first clock edges of a reset, which the bench always gives. The flush mutant
counts a repeat's drop twice, but only for a repeat that waits upstream of the filter while a sweep
starts, which the bench never sends. The faults of the copies are made in the module, so they act
in every instance, where the mutant acts in one.

The project's own checks pass on commit 880804a, in a CI run on a clean clone: ``make xprop``,
``make xprop-fails``, ``make mutant-proof``, ``make mutant-proof-fails``, ``make regress``, ``make
regress-fails`` and ``make bench-fails``.

Open points
~~~~~~~~~~~

* No input sequence at the top gates a partition while it holds a count in ``sts_overflow``,
  because the dock's registered copy of ``sts_busy`` keeps the clock running for at least two
  cycles after the last update leaves stage M. The partition's side is checked in its four-state
  run, and the dock's side (the ``clk_en`` term of the count it passes on) is not checked. Copies
  of the RTL without that term, without the ``sts_overflow`` term of ``sts_busy``, or without the
  write and drop terms of a lane's busy flag pass the bench runs tried (``status`` for each, and
  ``workload``, ``resets``, ``hazards`` and ``lane_fill`` for the dock).
* No bench run makes more than 18 sweeps, so bits 19:5 of ``SET_ID`` never read 1 at a port. The
  set id check of the top's four-state run loads the counter and covers the results' ``set_id``
  bits and the counter's carry into bit 19, but not a read of ``SET_ID`` through AXI.
* The model does not time drops, so a count read in the middle of a burst is checked only in the
  cases above.
* Gate-level simulation was not run with these tests.

RTL freeze
----------

The RTL was frozen at commit ``e29b104`` for releases 2.0 and 2.1, and release 2.1 was made as an
ECO on release 2.0's final top database. That ECO showed what a late change costs a layout without
spare cells (run record wfl_top_eco1). It placed 131 cells in a band with no free site clear of
routed wires, so the router rerouted 1,273 nets and moved clock wires, the host-log level had to be
read from a buffer on the scan path, and the settings nets' repeater rule of design review row 23
could not go into the frozen placement script. The ``sweep_cmd`` test with seeds 4 and 5 also
showed that the overflow count loses drops (section Overflow counting).

Release 3.0 lifts the freeze for these changes only, and rebuilds both levels from the RTL:

* release 2.1's ``QUEUE_LEVEL`` and ``SLVERR`` on writes to read-only registers, in the RTL itself,
  with each level reading its own queue's flags (design review rows 28 to 32);
* exact overflow counts, with ``sts_overflow`` widened to a count of drops;
* a spare-cell set at each level for changes in the metal layers alone;
* both outlines derived again with the spares and the new logic counted, and the settings nets'
  repeater rule (row 23) in the placement script and the floorplan check;
* the top's clock nets routed before the signal nets and held fixed.

The outline that the utilization rule gives is the one the layouts carry:

=============== ======================== ==========
Level           Width x height           Area
=============== ======================== ==========
``wfl_top``     3078.72 x 2052.54 um     6.32 mm2
``wfl_part``    1422.24 x 835.38 um      1.19 mm2
=============== ======================== ==========

The partition is placed four times in the top. Both outlines are read from the DIEAREA of each
level's final DEF.

.. include:: floorplan.rst
