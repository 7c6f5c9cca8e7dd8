top-groute-3 to top-groute-6: units held where their traffic parts
=====================================================================

These runs place the netlist of ``top-synth-2`` with the partition views that the partition flow
wrote from ``part-route-3``, so every slack at a partition pin is an estimate. Each placement is
followed by a global route on Metal1 to TopMetal1 with no capacity reduction. From ``top-groute-3``
on, the router is held to the tracks (``-keep_to_tracks``). Without it, an overfull die gets
closer tracks on the upper layers as a last resort (GRT-9013), and its overflow reads about a
fifth lower than what the tracks can carry.

Where the wires went
--------------------

``top-groute-3`` routes ``top-place-7`` as it was placed. It ends with 101,076 tracks of overflow
(88,470 off the tracks), and 54 % of the die asks for more than it has. Counting the nets between
regions of the placement showed why. The placer had put the record slots of three docks in the
band corner west of the SRAMs, next to the ingress, because only the dock registers within three
cells of a pin were held in front of the partition. Every record then crossed the die twice (into
the corner, and out to its partition), and the ingress with it sat in the band. Not one net ran
along the channel between the partition rows, and 568 nets crossed from the south half of the west
strip into the band, against 358 vertical tracks on Metal2 and Metal4 and about 30 on TopMetal1.

TopMetal1 over the partitions is open to the top and was used: 518 wires crossed the band's north
edge on TopMetal1 over the partitions. The global router gives TopMetal1 two tracks in a 7.2 um
gcell between the partition straps and none or one where a strap lies, about 7 tracks in each
34.2 um strap period, where the rules allow 12 (2.28 um pitch in the 30.2 um between straps). The
partitions offer no horizontal layer, so a wire reaches TopMetal1 over a south partition only from
the channel or the band.

What was tried
--------------

Each placement below keeps the one before it, but for what its row changes:

* ``top-place-8`` held the ingress in the west strip and the sweep control in the east strip at
  the level of the channel between the partition rows. The slots stayed in the corner, and the
  route got worse.
* ``top-place-9`` held every dock whole (registers, and every cell that meets that dock's
  registers alone) in the strip beside its partition, and the register file at the north end of
  the east strip. Repair's buffers could then stand only outside the strips, and legalization
  carried them into the band.
* ``top-place-10`` drops the unit regions after global placement, so repair buffers stand next to
  their nets, and gives each east record net a buffer held at the ingress, whose net runs the
  channel between the partition rows unbuffered (repair leaves it alone). The records now take
  the channel, and overflow fell to 35,016 (27,885 off the tracks).
* ``top-place-11`` takes the band corner away from the south-west dock, whose port registers had
  followed its logic into the corner (31,587), and holds a buffer at the channel level in front of
  each result output of the north docks (256 nets), so that the router can take them along the
  channel and down TopMetal1 over the south partition. It gave 28,058. Along the channel and on
  TopMetal1 over the south partitions ran 60 to 67 mm of each north dock's result wires, but 63 mm
  of the west dock's still went down the strip on Metal2 and Metal4. Giving these nets Metal5 and
  TopMetal1 alone by a per-net layer range changed the route by not one track: the global router
  does not follow it.

Two trials changed the partition pin order in a copy of the abstract. Their figures are estimates,
and neither order is asked of the partition:

* ``top-groute-4`` spread the 293 pins over the whole logic band (367.92 um, one every three
  tracks) on Metal3 and Metal5 in turn: 35,253. The pins then cover more of the strip's height,
  and the dock's own vertical wiring grows with them.
* ``top-groute-5`` kept the span and pitch and put every second pin on Metal5: 29,528, no gain.

``top-place-12`` is ``top-place-11`` on an outline one site wider and one track taller, because the
held buffers (96 ``sg13g2_buf_16`` and 256 ``sg13g2_buf_8``) took the top to 64.05 %. Its global
route is ``top-groute-6``.

Shifting the cluster 4.80 um west on the outline of ``top-place-12`` (strips of 81.12 and 91.20
um) gave 35,652, so the strips stay about equal.

Results
-------

=================== ======== ======== ======== ========== ========== ========== ===========
Run                 Placed   Routed   Routed   Overflow   Over       Overflow   Note
                    WNS (ns) WNS (ns) TNS (ns) on tracks  capacity   off tracks
=================== ======== ======== ======== ========== ========== ========== ===========
``top-groute-3``    +0.320   -4.039   -135.99  101,076    54 %       88,470     top-place-7
``top-place-8``     -1.259   -2.982   -151.39  -          43 %       108,546
``top-place-9``     -1.505   -3.290   -96.60   -          44 %       126,948
``top-place-10``    +0.338   -2.295   -11.14   35,016     31 %       27,885
``top-place-11``    +0.339   -1.897   -21.17   28,058     29 %       -
``top-groute-4``    +0.337   -3.937   -21.23   35,253     32 %       -          pins spread
``top-groute-5``    +0.340   -1.513   -12.53   29,528     29 %       -          pins M3/M5
``top-groute-6``    +0.339   -1.969   -22.83   29,598     29 %       -          top-place-12
=================== ======== ======== ======== ========== ========== ========== ===========

Slacks are at the slow corner with ideal clocks, routed ones on the global route's wires. Hold at
the fast corner stays between -0.261 and -0.274 ns, into the SRAM write ports, before any clock
tree. ``top-groute-6`` by region and direction:

::

    region        direction  gcells  overflow
    east strip    vertical     1,858     5,449
    west strip    vertical     1,019     2,168
    partitions    vertical     5,735     9,295   (spill, 8,595 of it within 600 um of the east edge)
    partitions    horizontal   9,588    11,983   (spill in front of the pins, 7,940 of it in the east)
    band          both           327       398

The worst routed paths are detours around that overflow: ``u_hl_arb.grant[0]`` (-1.57 ns) and the
AXI read data from the class counts (-1.97 ns, ``axi_clk``), both met in placement.

Cause
-----

The outline rule leaves each strip 86 um wide, which is 358 vertical tracks on Metal2 and Metal4
and about 30 on TopMetal1. A dock of 44,000 um2 fills 640 to 860 um of it at 60 to 81 % density,
and its own buses (record slots to ``rec_data``, port registers to the result heads) already take
70 to 120 tracks at a cut through its middle. On top of that the east strip carries the south-east
dock's results, the sweep masks, and the register file's traffic to the class counts in the band,
and the router still sends part of the north docks' results down the strips. Cuts through the
east strip of the placement before the held results (31,587) count 366 to 408 vertical nets
against those 388 tracks. Pin
positions made no difference. Three kinds of change were tried on this outline (unit placement,
routes held to the channel, the partition pin order), so the best figure and its cause are
reported instead of a routed top.

Not done: no clock tree, no detailed route, and no check that the detailed router takes TopMetal1
between the partition straps. The partition pin trials used edited copies of the abstract in the
build folder only.
