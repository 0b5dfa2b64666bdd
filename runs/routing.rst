.. ============================================================================
.. routing.rst  Routing runs: layer adjustment, congestion, detailed route
.. ============================================================================

============================
Routing of the 4-lane design
============================

1 Runs
======

The runs routed the clock tree database of the four-lane design (111,661
cells after the tree) on met1 to met4, with clock trunks on met3 and met4.
Global routing is judged first: detailed routing starts only without
overflow and with setup nearly met (within 0.5 ns) after repair on global
routes. Figures are at ss_100C_1v60 with 5% derate, hold at ff_n40C_1v95.

2 Layer adjustment
==================

Holding back part of the lower layers for detailed routing overflowed the
global route in every setting tried. The overflow was always in lane 1 next
to the climbing gap of the clock trunks, where the report names the lane's
encoder nets beside the trunk and tree nets:

::

    violation type: Horizontal congestion
        comment: capacity:16 usage:25 congestion:9
        bbox = (1828.5000, 1000.5000) - (1835.4000, 1007.4000) on Layer -

The router's summary put the tightest area at (1821.6, 993.6) to (1849.2,
1021.2) um, at 143% of what detailed routing can fill, with 4.8% of the die
above 100%.

The overflow of each setting is given in the following table, as the gcell
edges that the congestion report lists.

================================ ==================
Adjustment met1 / met2 / met3/4  Overflowing edges
================================ ==================
0.45 / 0.35 / 0.10               about 8,800
0.30 / 0.25 / 0.05               3,078
0.20 / 0.15 / 0                  264
0.10 / 0.05 / 0                  96
0 / 0 / 0                        0
================================ ==================

The flow therefore holds nothing back. Without an adjustment, signal layer
use is 24% (met1), 22% (met2), 38% (met3) and 17% (met4), and 13% of the die
asks more than detailed routing is estimated to give, up to 140% in lane 1.

3 Detailed route
================

The first detailed route, on trunks with 1,300 um steps, needed 42
iterations and 30 minutes on 8 threads. Its violations (1,170 at iteration
17, mostly met2 shorts and spacing) lay between x = 1,700 and 1,900 um and
y = 900 and 1,100 um, the same spot, and it ended with none. With 900 um
trunk steps the second route ended with none after 18 iterations in under 6
minutes. Antenna repair on global routes, with a 30% margin, added 88 diodes
and 16 jumpers, and check_antennas found nothing after detailed routing.

The results of the routed runs are given in the following table. The first
run's slacks are the global-route estimates, since its extraction was not
yet handed to the timer. The second run's are from the routed wires,
extracted with the platform's rules.

========================== ============== ==============
Figure                     Step 1,300 um  Step 900 um
========================== ============== ==============
setup WNS core (ns)        +0.334         +0.356
setup WNS pix / mem (ns)   +6.22 / +1.34  +5.72 / +1.83
hold WNS fast core (ns)    +0.109         +0.111
hold WNS fast mem (ns)     +0.100         +0.097
router violations          0              0
antenna violations         0              0
cells                      119,702        116,443
utilization                47.33%         47.06%
stage run time             31 min         7 min
========================== ============== ==============

Setup after the tree was +0.63 ns, fell to -0.71 ns on global routes, and
repair on global routes brought it back to +0.04 ns. No endpoint misses on
the routed wires, so the final views come from routing and the ECO stage
did not run. The ECO script was tried on a copy of the routed database with
a setup margin of 0.3 ns and a hold margin of 0.15 ns, to give it work. It
added 1,283 cells, routed 1,990 nets again in 52 s, raised hold at
ff_n40C_1v95 to +0.177 ns and ended with no router or antenna violation.

4 Not checked
=============

Sign-off's extraction, DRC and LVS of the GDS, and the IR drop were not run
on this layout. The congestion map was read as the global router's report,
not drawn.
