Wazn-FL interface
=================

Every valid/ready link transfers on a rising edge of its clock at which
valid and ready are both high. A source holds valid and data stable until
the transfer. Every data and handshake port meets a register next to its
pin, and every output but ``scan_out`` is driven from a register. Bit positions of the
record and result words are given in the specification, section Formats.

Top ports (``wfl_top``)
-----------------------

================== ==== ====== ============== =================================================
Port               Dir  Width  Clock          Function
================== ==== ====== ============== =================================================
``clk``            in   1                     core clock, 128 MHz
``rst_n``          in   1      async          core reset, low active
``axi_clk``        in   1                     AXI4-Lite clock, 64 MHz, rising edges on every
                                              second ``clk`` rising edge
``axi_rst_n``      in   1      async          AXI-domain reset, low active
``in_valid``       in   1      ``clk``        a record is offered
``in_data``        in   96     ``clk``        the record
``in_ready``       out  1      ``clk``        the ingress takes a record at this edge
``hf_valid``       out  1      ``clk``        a hard-class result is offered
``hf_data``        out  64     ``clk``        the result
``hf_ready``       in   1      ``clk``        the spare allocator takes it
``hl_valid``       out  1      ``clk``        a result of class 1, 2 or 3 is offered
``hl_data``        out  64     ``clk``        the result
``hl_ready``       in   1      ``clk``        the host DMA takes it
``s_axi_*``        both        ``axi_clk``    AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``        in   1                     scan shift enable, 0 in func
``test_mode``      in   1                     test mode, bypasses the reset synchronizers
``scan_in``        in   20     both clocks    chain inputs (0 to 18 on ``clk``, 19 on ``axi_clk``)
``scan_out``       out  20     both clocks    chain outputs
================== ==== ====== ============== =================================================

The AXI4-Lite signals are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There is no protection input.

Chains 0 to 15 are the partitions' chains (chain ``4*N + i`` is chain ``i`` of
``u_partN``), 16 to 18 cover the top's core-domain flip-flops and 19 its
AXI-domain flip-flops. Until the chains are stitched in the layout, each
``scan_out`` bit is wired to its ``scan_in`` bit.

Partition ports (``wfl_part``)
------------------------------

All partition pins lie on one edge. Every input but ``clk``, ``rst_n``,
``clk_en``, ``part_id`` and the test ports is sampled on the partition's
gated clock, into a register next to its pin.

================== ==== ====== ===================================================
Port               Dir  Width  Function
================== ==== ====== ===================================================
``clk``            in   1      core clock, before the root clock gate
``rst_n``          in   1      synchronized core reset, low active
``clk_en``         in   1      enable of the root clock gate, from the dock
``rec_valid``      in   1      a record is offered
``rec_data``       in   96     the record (parity already checked)
``rec_ready``      out  1      the skid buffer has room; low during the clear and
                               the sweep
``hard_valid``     out  1      a hard-class result is offered
``hard_data``      out  64     the result
``hard_ready``     in   1      the dock takes it
``log_valid``      out  1      a result of class 1 to 3 is offered
``log_data``       out  64     the result
``log_ready``      in   1      the dock takes it
``part_id``        in   2      strapped bank group number
``cfg_hard_mask``  in   8      hard mask of the sweep
``cfg_ret_mask``   in   8      retention mask of the sweep
``cfg_dist_mask``  in   8      disturb mask of the sweep
``cfg_set_id``     in   20     set id of the sweep
``cfg_sweep``      in   1      one-cycle pulse that starts the sweep
``sts_busy``       out  1      anything is in flight: clear, record, update,
                               sweep or result
``sts_sweep``      out  1      the sweep runs (see the specification, section Sweep)
``sts_overflow``   out  2      updates dropped in the last cycle, 0 to 2
``scan_en``        in   1      scan shift enable; test enable of the root gate
``test_mode``      in   1      test mode; read by nothing inside the partition
``scan_in``        in   4      chain inputs
``scan_out``       out  4      chain outputs
================== ==== ====== ===================================================

The ``cfg_*`` masks and set id are held stable by the top from before the
``cfg_sweep`` pulse until ``sts_sweep`` has fallen. ``sts_busy`` and
``sts_sweep`` reset high and low respectively, and ``sts_busy`` stays high
through the 512-cycle clear after reset.

Register map
------------

The register file sits on ``axi_clk``. Addresses are byte addresses, and
bits 1:0 of an address are ignored. A write takes effect on the bytes that
``s_axi_wstrb`` enables. Bits outside the named fields read 0, and writes to
them are ignored.

======= ==================== ====== ========== ==================================================
Address Name                 Access Reset      Function
======= ==================== ====== ========== ==================================================
0x000   ``ID``               RO     0x57464C01 identification
0x004   ``CMD``              WO     0          bit 0 ``SWEEP``: writing 1 issues a sweep command;
                                               reads 0
0x008   ``STATUS``           RO     0x4        bit 0 ``SWEEP_PENDING``, bit 1 ``SWEEP_RUNNING``,
                                               bit 2 ``INIT_BUSY`` (from the core reset until
                                               the post-reset clear ends)
0x00C   ``EVENTS``           RW1C   0          bit 0 ``SWEEP_DONE``, bit 1 ``CMD_REJECTED``,
                                               bit 2 ``PARITY_DROP``, bits 7:4 ``OVERFLOW[3:0]``
                                               (one per partition); sticky, core domain
0x010   ``HARD_MASK``        RW     0x3F       bits 7:0
0x014   ``RET_MASK``         RW     0x3E       bits 7:0
0x018   ``DIST_MASK``        RW     0xC0       bits 7:0
0x01C   ``SET_ID``           RO     0          bits 19:0, the set id that the next accepted
                                               sweep takes
0x020   ``PARITY_COUNT``     RO     0          bits 15:0, records dropped for parity, saturating
0x024   ``QUEUE_LEVEL``      RO     0          bits 9:0 results held for ``hf_*``, bits 25:16
                                               results held for ``hl_*`` (see Queue level)
0x030   ``OVERFLOW_COUNT0``  RO     0          bits 15:0, overflows of ``u_part0``, saturating;
                                               0x034, 0x038 and 0x03C for partitions 1 to 3
0x100   ``CLASS_COUNT``      RO     0          64 words: address ``0x100 + 4 * (4 * B + C)`` holds
                                               the 16-bit saturating count of bank ``B`` (``{bg,
                                               bank}``, 0 to 15) and class ``C`` of the last sweep
======= ==================== ====== ========== ==================================================

Writing 1 to a bit of ``EVENTS`` clears that sticky bit. Writing 1 to
``EVENTS.PARITY_DROP`` also clears ``PARITY_COUNT``, and writing 1 to
``EVENTS.OVERFLOW[n]`` also clears ``OVERFLOW_COUNTn``. The clear reaches the
core domain as a toggle with the written bits held beside it, and acts at
the second ``axi_clk`` edge after the write's transfer. A read whose address
transfers at the write's transfer edge or at either of the next two
``axi_clk`` edges returns the value before the clear, and any later read
returns the cleared value. A clear and an event in the same core cycle leave
the event set, and the count at the number of drops of that cycle.

An access to an address that is not in the table gets ``SLVERR`` (``2'b10``)
and read data 0. A write to a read-only register gets ``SLVERR`` whatever its
strobes, and changes nothing. Release 2.0 ignored such a write and answered
``OKAY``. Every other access gets ``OKAY``, including a write to ``CMD``,
``EVENTS`` or a mask with every strobe low, which changes nothing. ``CMD``
reads 0.

Queue level
~~~~~~~~~~~

``QUEUE_LEVEL`` gives the number of results that each queue holds. A result
counts from the cycle after its arbiter pushes it into the queue until it
transfers at the queue's port. Results in the SRAMs, on the SRAM read pins
and in the capture, skid and output registers all count, so a full queue
reads 514 (512 entries and the two output stage registers). A core reset
empties both queues and the level with them. An AXI reset leaves it.

===== ========== =====================================================
Bits  Queue      Meaning
===== ========== =====================================================
9:0   hard-fail  results held for ``hf_*``, 0 to 514
25:16 host log   results held for ``hl_*``, 0 to 514
===== ========== =====================================================

A read samples the level of the core cycle that ends
at its address transfer (the ``axi_clk`` edge at which ``s_axi_arvalid`` and
``s_axi_arready`` are both high). A push or a port transfer at that edge is
not seen. A result that transfers at the port at that edge still counts, and
a result pushed at that edge does not count yet.

While ``STATUS.SWEEP_RUNNING`` is 0 and nothing is in flight to the queues,
the level is exact and equals the results that the sweeps have sent to that
queue less those taken at its port. The sweep ends only after its last result
has been pushed, and that push is counted at least one cycle before
``SWEEP_RUNNING`` falls, so the level is exact from the first core cycle in
which ``SWEEP_RUNNING`` reads 0. A read issued after a read of ``STATUS`` or
``EVENTS.SWEEP_DONE`` that shows the sweep over therefore returns the exact
value.

During a sweep the waits in the docks and arbiters decide when a result
enters its queue, and only a bound holds. While a port's ready input is low,
its level never falls. The level never exceeds 514, nor the results that the
sweep has produced for that queue so far plus those held before it.

AXI4-Lite slave
~~~~~~~~~~~~~~~

* ``s_axi_awready`` and ``s_axi_wready`` rise together when both ``s_axi_awvalid``
  and ``s_axi_wvalid`` are high and no write response is waiting.
  ``s_axi_bvalid`` is set at the transfer edge, so it is high from the next
  ``axi_clk`` cycle.
* ``s_axi_arready`` rises when ``s_axi_arvalid`` is high and no read response is
  waiting. ``s_axi_rvalid`` and ``s_axi_rdata`` are set at the transfer edge,
  so they are high from the next ``axi_clk`` cycle.
* Read and write channels are independent. When a read and a write of the
  same register transfer at the same edge, the read returns the value from
  before the write.
* A command written to ``CMD`` is accepted at the second ``axi_clk`` edge after
  its transfer, with the masks in force at that edge.
* No channel is ready from the third ``axi_clk`` edge after ``rst_n`` falls
  until the core reset is released, nor from the second edge after
  ``axi_rst_n`` falls until the AXI reset is released. A transfer that the core
  reset lets through is answered, and a read returns the value at its
  transfer, which for a core-domain register is its value before the reset.
  The AXI reset abandons any transaction in flight. ``s_axi_bvalid`` and
  ``s_axi_rvalid`` fall as soon as ``axi_rst_n`` falls, so a waiting response
  is lost, and stay low until the response of a transaction that transfers
  after the release. The specification, section Resets, gives the edges.

Where requests meet
-------------------

=========================================== ====================================================
Case                                        Outcome
=========================================== ====================================================
two docks offer a result to one queue       round robin; one result a cycle enters the queue,
                                            the other waits in its register at the band
a hard and a log result in one dock at once the dock takes one result a cycle, the hard
                                            result first; a queue that stays stalled stops
                                            the partition's sweep at its third waiting
                                            result, and with it the other queue's results
a hard and a log result of one bank at once different counters; both count
a count increment and a count clear         cannot meet: counts clear only after the drain,
                                            when no result flows; if forced, the clear wins
AXI read and write of one register at once  the read returns the old value
a mask write during a sweep                 the register changes at once; the sweep keeps the
                                            masks copied when its command was accepted
a sweep command during a pending or         not queued; ``EVENTS.CMD_REJECTED`` is set
running sweep
a record for a partition that is sweeping   cannot arrive: ``in_ready`` is low from the cycle
                                            after the command is accepted until the sweep ends,
                                            and ``rec_ready`` is low during the sweep
overflow during a burst                     each dropped update adds one to the partition's
                                            count and sets its ``EVENTS.OVERFLOW`` bit; the
                                            table is unchanged by the dropped update
an event clear and a new event at once      the event stays set
a record that repeats bits already seen     the repeated bits are removed by the filter and do
                                            not count as overflows
a push, a port transfer and a read of       the read returns the level from before the edge,
``QUEUE_LEVEL`` at one edge                 so the transferred result still counts and the
                                            pushed one does not
a write to a read-only register             ``SLVERR`` whatever the strobes, and nothing
                                            changes (``OKAY`` in release 2.0)
a write to ``CMD``, ``EVENTS`` or a mask    ``OKAY``, and nothing changes
with every strobe low
=========================================== ====================================================
