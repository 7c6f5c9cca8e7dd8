top-place-1 to top-place-4: holding the docks at their partitions
=================================================================

These runs came before the top's constraint files existed. They placed a netlist that we
synthesized from the RTL under provisional constraints with the same clocks, uncertainties and
port delays, on an outline of 3060.96 x 2040.78 um, with partition views written from the
partition's placed database (1422.24 x 824.04 um at the time). Their slacks are estimates and
serve only to compare the placement methods.

``top-place-1`` held each dock in the strip beside its partition with a fence. Synthesis leaves
only the registers with their module's name, so the fence took the 613 registers of each dock and
left its logic outside. The select nets of the dock's record slots then ran about a millimetre
from the logic to the registers:

::

    slow corner: worst slack -8.527 ns, total negative slack -543.973 ns
    0.340 0.4343 3.046 11.254 ^ _29430_/Y (sg13g2_a22oi_1)
    u_dock0.slot[131]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.97   15.50   -8.53 (VIOLATED)

We also saw that buffers which the placer adds while it runs were left over the partitions and
then legalized up to 2,350 um away. From ``top-place-2`` on, the placer adds no cells, and repair
runs once it is done (design repair, legalization, setup repair, legalization).

``top-place-2`` dropped the fences. It met timing within 0.1 ns, but the docks followed their
traffic to the middle of the queue band, and the class counters took the east strip: the
nearest register to a partition pin lay 650 to 2,000 um away on average, so one set of partition
budgets could not hold in all four placements.

``top-place-3`` fenced only the registers within three cells of a partition pin (about 406 a
partition), in a box of the strip in front of those pins, sized for 60 % density. The nearest
register came within 111 to 153 um of its pin on average. The placer then put the core reset
synchronizer in the north-west corner, and its release reached the far partitions 2 ns late.
``top-place-4`` holds the synchronizer in the queue band under the crossing of the channels.

=================== ============== ============== ============== ==============
Item                top-place-1    top-place-2    top-place-3    top-place-4
=================== ============== ============== ============== ==============
dock guidance       registers      none           port registers port registers
reset synchronizer  free           free           free           queue band
worst slack (ns)    -8.527         -0.061         -2.084         +0.185
total neg. (ns)     -543.973       -0.161         -46.578        0.000
pin to register     -              652 to 2,007   111 to 153     -
area (um2)          -              485,689        482,864        482,114
=================== ============== ============== ============== ==============

The pin-to-register figure is the mean over each partition's pins of the distance to the nearest
register on the far side of the net; ``top-place-4`` was not measured. Hold was not looked at in
these runs.
