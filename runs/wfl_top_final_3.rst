top-route-7 to top-final-3: sign-off's capacitance in repair, long nets and the gate-level bench
=================================================================================================

These runs start from the tree of ``top-final-2``, whose whole sign-off run missed setup by 0.465 ns
on three host-log paths and slew on 16 pins, and whose gate-level bench failed on every run.

Setup after routing
-------------------

The failing paths run from the host-log queue's capture flops beside the SRAM pins to its output
stage, through weak repair inverters on long wires:

::

    2  209.3563  1.0862  1.0834  5.2053 v u_hl_queue.capture_high[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    1  249.3483  1.6488  1.9153  7.1206 ^ rebuffer38519/Y (sg13g2_inv_1)
    2  199.7501  1.3041  1.9354  9.0560 v rebuffer38518/Y (sg13g2_inv_1)
                                      -0.4654   slack (VIOLATED)

The flow read +0.317 ns on the same layout. Sign-off scales every extracted capacitance by 1.12 at
the slow corner, and the flow's extraction is nominal, so the flow's repair stopped short on these
wire-bound paths. Read with 12 % more late capacitance, the flow gave -0.433 ns, close to sign-off.

``top-route-7`` passed that share to the extraction of the routed repair, which the router
refused. ``top-route-8`` passes it as fill to come instead (a share of 0.012 of the period in hand
and 12 % on wire capacitance near the target), and lets the repair size and buffer the nets that
were held through the channels. The repair began from -0.797 ns on its own reading and kept four of
nine rounds, the last at +0.068 ns of setup and +0.133 ns of hold. The router's lines for these
rounds stand with the tools, in the log excerpts.

Sign-off's slack check passed on ``top-route-8`` (setup +0.031 ns, hold +0.043 ns). ``top-final-3``
is the same flow run by make from the floorplan, with the router's own commands moved into hooks,
and gives the same figures. Its whole sign-off run passes every check but electrical.

Slew on the long nets
---------------------

The 16 pins over the slew limit are at the far ends of nets that run unbuffered across the die: the
result bus of ``u_dock0`` from its buffer in the west strip at the channel level to the arbiters'
heads in the band (x 1,930 to 2,280 um), and the branches of the record nets to the east docks.

::

    3    0.865    0.175    0.329    4.570 ^ u_dock0_result41698/X (sg13g2_buf_8)
                  4.074    2.160    6.730 ^ u_hl_arb.g_head[0].value[47]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The route of that net is 3.58 mm, 1.9 mm of it on Metal5 and 1.0 mm on Metal4. The driver's own slew
is 0.175 ns, so the wire decides it, and sizing does not help. Two trials tried to split the way:

* ``top-place-17`` held a repeater for each of these nets in the channel between the rows. The
  channels have no rows by the plan, so legalizing put the repeaters into the band, and global
  routing overflowed on 370 edges there.
* ``top-place-18`` held the arbiters' heads for ``u_dock0`` in the band under the middle of the
  south-west partition, so that the bus would turn down halfway. The heads' 130 nets to the
  arbiters then ran east along the band, which overflowed on 369 edges.

Both were dropped. The slew stays open in ``signoff/pending``. A cure needs a change of the plan,
for example a repeater site in the channel or a dock arrangement with a shorter way to the band.

Gate-level bench
----------------

On the top's netlists every bench run failed with "bvalid not one cycle after the write". A trace of
the synthesized netlist in sign-off's simulator showed the AND of ``s_axi_awvalid`` and
``s_axi_wvalid`` (the enable of inferred clock gates and of the write) held at 0 while both inputs
were 1. The same netlist passed the isolated test in the four-state simulator. The bench wrote the
pins from a class, and the simulator did not re-evaluate that logic ahead of the gates' latches.
The testbench module now drives every input of the design from a register of its own, written by a
nonblocking assignment in the same time step. All 24 gate-level runs then pass, and with them the
power and IR checks, which need the workload on the final netlist.

Results
-------

=================== ========= ========= ============ ======== ============================================
Run                 Setup     Hold      Slew over    Markers  Whole sign-off run
                    (ns)      (ns)      (slow)
=================== ========= ========= ============ ======== ============================================
``top-final-2``     -0.465    +0.041    16 pins      0        21 passed; gatesim, power, ir, slack and
                                                              electrical fail, DRC and LVS on a wrong GDS
``top-final-3``     +0.031    +0.043    16 pins      0        all pass but electrical (listed as pending)
=================== ========= ========= ============ ======== ============================================

The top's DRC ran the kit's main rules only (``[decks] extra_rules = false``), as sign-off does at a
release for a block of over 10,000 cells, and found nothing. LVS compared every pin of the merged
GDS, with the partition taken from its own passing run. Power in the workload is 89.96 mW, the four
partitions' 19.42 mW each included, and the static drop is 0.11 % (1.34 mV).

A copy of the kit's antenna deck that does not credit a driver joined only by a higher metal ran on
the GDS of ``top-final-3`` in 12 minutes and gave no marker. It was not tried on a layout with a
known antenna fault. The kit's extra DRC rules were not run on the top's GDS.
