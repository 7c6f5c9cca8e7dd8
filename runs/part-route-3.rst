part-route-3: SRAM clock lead and the routed partition
======================================================

The tree builder makes the SRAMs' lead from a negative latency set on their clock pins
(``sram_clock_lead`` in the partition's configuration). Its levels are about 0.13 ns apart at the
slow corner, so the lead that comes out is not the one asked, and the way the builder reaches it
changes the whole tree:

=================== ============ ============ ============ ==============
Run                 Asked (ns)   Lead slow    Lead fast    Register mean
=================== ============ ============ ============ ==============
``part-route-1``    0.30         0.312 ns     0.134 ns     1.373 ns
``part-route-2``    0.25         0.267 ns     0.119 ns     1.485 ns
``part-route-3``    0.28         0.298 ns     0.130 ns     1.308 ns
=================== ============ ============ ============ ==============

At 0.25 the builder delayed the registers instead of hastening the SRAMs. Their paths grew from
6 to 8 levels to 7 to 10, the mean clock arrival rose by 0.11 ns, and the routed repair needed 275
hold buffers instead of 139. At 0.28 the tree has 5 to 7 levels and keeps the lead within 0.1 to
0.3 ns at both corners, so we keep that value. The lead sits at the top of the window at the slow
corner, and a change of placement can move it by a level.

Both later runs repair setup and hold on extracted wires after detailed routing
(``part-route-1``). Slacks of ``part-route-3``, from the flow's nominal extraction and from sign-off
(``--only timing,layout``), which extracts anew:

=================== =============== =============== =============== ===============
Item                clock tree      global route    routed (flow)   sign-off
=================== =============== =============== =============== ===============
setup, slow         +0.569 ns       +0.573 ns       +0.578 ns       +0.584 ns
hold, fast          +0.098 ns       +0.040 ns       +0.119 ns       +0.113 ns
hold, typical       -               -               -               +0.194 ns
hold, slow          +0.143 ns       +0.030 ns       +0.314 ns       +0.345 ns
=================== =============== =============== =============== ===============

The shift mode has the same hold slack, since the flow times the chains with the scan enable free.
The worst setup path is the SRAM read into its capture flops (0.58 ns, against 0.34 ns with ideal
clocks in ``part-place-3``), and the expander's ``in_ready`` path is no longer the worst. Every
capture flop stays within 20 um of its ``DOUT`` pin (17.2 um on average).

Sign-off's own figures for this run:

=================== ================ ============================================
Figure              Value            Note
=================== ================ ============================================
clock latency       1.385 ns         mean at the registers, slow corner
clock skew          0.042 ns
port skew           0.021 ns         registers on port paths against the mean
clock slew          52.5 ps          typical corner, limit 150 ps
router violations   0
IR drop             0.99 %           limit 1.5 %
cell area           361,882 um2      19,941 cells with the tree, 63.7 %
power               19.3 mW          the bench's workload
=================== ================ ============================================

Placement, grid, antenna, macros, electrical, parasitics, corners, slack, constrained,
exceptions, clocks, sdc, routing, power and ir passed. The decks (``--only drc,lvs``) passed too:
drc with the kit's main and extra rules (density not checked), and lvs with the SRAMs as black
boxes. Detailed routing ended without violations. Global routing, however, left one Metal2 gcell
edge at x = 1102 um, y = 490 um one track over its adjusted capacity, where free tracks remained. The
router accepts that without an error, and it went unnoticed until ``part-route-4``.

The layout stages after synthesis take about a minute on 8 threads (wall time of each make target,
on a shared machine):

=================== ========= ==================================================
Stage               Time (s)  Output
=================== ========= ==================================================
floorplan           1.3       ``floorplan.def``
pins                1.2       ``pins.def``
pdn                 1.6       ``pdn.def``
place               8.3       ``place.def``
cts                 8.0       ``cts.def``
route               11.8      ``route.def``
final               4.8       ``final.def``, ``final.v``, the abstract
gds                 16.0      ``final.gds``
views               4.2 each  ``wfl_part_slow.lib``, ``_typ``, ``_fast``
=================== ========= ==================================================

The timing views take the flow's nominal extraction at every corner, while sign-off scales the
capacitance by 1.12 and 0.88 for the slow and fast corners.
