top-final-14: the AXI reset's response registers laid out
=========================================================

An AXI reset left ``s_axi_bvalid`` and ``s_axi_rvalid`` high until the synchronized reset acted,
just after the second ``axi_clk`` edge after ``axi_rst_n`` fell. AXI requires both low during the
reset and in the first cycle after it. With the pin low across one edge and released just after
it, a zero-delay run of the top offered the read response of ``ID`` (0x57464C01) and a write
response at the first edge after the release, for transactions that the master's reset had ended.

Cause and fix
-------------

Both response registers were cleared by the synchronized AXI reset alone. ``wfl_reset_sync`` now
also gives ``rst_early_n``, the pin and the synchronized reset together (the pin in test mode), and
the register file clears ``s_axi_bvalid`` and ``s_axi_rvalid`` on it. The rest of the AXI domain,
``write_taken`` and ``read_taken`` among it, keeps the synchronized reset, so a command whose write
transferred just before the fall still loads at the next edge with the masks written before it.
The pin's release reaches the two registers before the synchronized reset asserts when the pulse
is short. The master's valids are low until the first edge after the release, so both registers'
inputs are low at that edge.

The partition's RTL did not change, and its layout was rebuilt byte for byte (final DEF
``5635b2423aad...``). The top ran once through the whole flow (``make wfl_top THREADS=8``, about 8
minutes) with the settings of ``top-final-13``.

Results
-------

Sign-off counts 13,962 synthesized cells (13,944 in ``top-final-13``), and the flow's own report on
sign-off's parasitics ended at +0.076 ns of setup and +0.095 ns of hold. ``make signoff`` at commit
f2376d2 then gave:

::

    SIGNOFF PASS wfl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS wfl_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=90.613 period_ns=7.8125 setup_slack_ns=0.065365 hold_slack_ns=0.094268

Every project check in it passed. A first whole run of the top alone, before the bench's new case
was merged, failed only on ``levels`` (the partition's report predated the RTL change) and
``record`` (3,466 endpoints under exceptions against 3,450 recorded); the run with ``--record``
wrote the new figures.

Sign-off's crossings check takes the pin's path to the two registers as a listed crossing of
scheme other, which it prints as not verified:

::

    func  axi_rst_n  asynchronous  u_axi_regs.s_axi_bvalid          core_clk  other/axi_rst_n
    func  axi_rst_n  asynchronous  u_axi_regs.s_axi_rvalid          core_clk  other/axi_rst_n
    func  axi_rst_n  asynchronous  u_axi_reset_sync.first_stage     core_clk  reset/axi_rst_n

The release is timed against the SDC's bound of one core period. A report on the final database
and its slow SPEF gives the pin's arrival at both registers' ``RESET_B`` at 1.374 ns, with 6.179 ns
of slack.

============================================ ================ ================
Figure                                       ``top-final-13`` ``top-final-14``
============================================ ================ ================
synthesized cells (sign-off)                 13,944           13,962
sign-off setup, slow (ns)                    +0.063           +0.065
sign-off hold, fast (ns)                     +0.095           +0.094
worst capacitance (fF, limit 300)            258.8            257.4
workload power (mW)                          91.01            90.61
skew spread slow / typ / fast (ns)           0.407 / 0.279 /  0.335 / 0.280 /
                                             0.311            0.270
mean insertion, top's core registers, slow   3.757            3.403
flat timing setup / hold (ns)                +0.048 / +0.077  +0.066 / +0.061
idle power, slow corner                      6.13 %           6.02 %
============================================ ================ ================

The new netlist gave another clock tree, about 0.35 ns shorter at the slow corner throughout. The
port budgets count from the mean arrival, so the integration notes give the new insertion delays.
The top's DRC with the kit's extra rules (``make wfl_top-drc-extra``, partitions as black boxes)
found nothing in 1,295 s.

Not checked
-----------

The clear arcs of the two registers are not timed. The pin's fall reaches the ready registers'
inputs through them at any moment in the cycle, so a ready register can go metastable at the first
edge after the fall. The master's valids are low then, so no transfer can follow, and the
synchronized reset clears the ready registers one edge later. This rests on reasoning alone.

Not run on ``top-final-14``: the release runs of sign-off (``--release``), the top's DRC with the
partitions checked inside, the stricter antenna deck, density and metal fill, the typical-corner
idle figure and the spare trial.
