.. ============================================================================
.. layout_causes.rst  Scan enable, hold, density, clock aim and outline
.. ============================================================================

=====================================================
Layout causes of cell growth on release 1.0's netlist
=====================================================

1 Builds
========

Release 1.0 adds 46,638 cells to its netlist. The causes taken here are the
scan enable's buffers, the hold buffers, the placement density and regions,
the clock trees' aim inside the insertion window and the growth factor that
sizes the core. Each was read on a clean rebuild of release 1.0 (commit
d7a3923, all stages from synthesis, 8 threads), and each fix was built on
the same synthesized netlist with 4 threads. The builds are given in the
following table.

======== ======== ================================= ================================
Build    Commit   Stages                            Purpose
======== ======== ================================= ================================
base     d7a3923  synthesis to ECO                  release 1.0, the figures before
A        51bd2d2  floorplan to ECO                  first pass of every fix
B        b14716a  tree step to ECO on A's placement scan_en constant for timing repair
C        868a282  floorplan to ECO                  scan enable tree sized on global routes
======== ======== ================================= ================================

Figures are at ss_100C_1v60 with 5% derate and hold at ff_n40C_1v95 unless
stated. The ECO's figures use its own extraction with the kit's rules.

2 Scan enable
=============

Release 1.0 left ``scan_en`` free during placement repair, which built a
tree of 1,725 buffers, 23 levels deep, mostly ``buf_2`` and ``buf_4`` strung
behind one another. The tree is now planned after stitching (section 7.4 of
the specification). The first sizing met 0.29 ns at placement, but its
global routes reached 0.4 to 0.65 ns, and the route stage added 274 buffers
to it. The leaves and branches were then made smaller and the links shorter.
In build C the tree has 1,049 buffers, 17 of its 19,600 pins pass 0.5 ns on
the tree step's global routes, and the tree and route stages add 53 buffers
to it. The base build's tree had 1,606 buffers after its route stage.

Left free, ``scan_en`` also drew timing repair into the tree: at the tree
step of build A setup repair rebuffered 739 of its leaf nets, although no
timed path starts at ``scan_en``. The hold checks of the shift paths at the
scan data pins stand with ``scan_en`` held constant (0.64 ns at one such pin
either way), so timing repair now runs with it constant, and only
``repair_design`` sees it free. Build B added 2 such cells at the tree step
in place of 739.

3 Hold
======

The hold buffers of the base build were traced from each chain of buffers to
the endpoints that it delays and to the register that drives it. A chain of
the tree and route stages is counted by the endpoints that it delays. A
chain of the ECO is counted at its endpoint with the least hold slack, in
the mode where that slack is least, as the ECO saw it before its repair (its
own extraction, after its scan clock padding). The tree and route stages add
523 buffers, which are given in the following table.

======================================================= ======== =========
Endpoints                                                 Chains   Buffers
======================================================= ======== =========
scan data pins, chain link between two gates' trees        184       282
scan data pins, between two taps of one gate                 30        37
scan data pins, within a tap or through logic                 2         2
functional data pins (pixel and read port registers)        117       159
set and reset pins                                           22        36
SRAM inputs                                                   7         7
======================================================= ======== =========

The chains were cut from one serpentine over the whole domain, so every row
of the walk passed from the front's tree to each lane's and to the
compensation output's. A tree arrives up to 0.5 ns after its neighbour, and
a scan link between two flops is only a short wire. The walk now takes the
flops of one gate after another, and build A's route stage has no link
between two gates' trees left to pad.

The ECO adds 931 buffers more, which are given in the following table with
the slack that they were added for.

======================================================= ====== ======= =======
Endpoints                                                Mode   Chains Buffers
======================================================= ====== ======= =======
functional data pins, slack before the ECO under 0.05    shift      58     261
functional data pins, slack 0.05 to 0.10                 shift      80     299
functional data pins, slack 0.10 or more                 shift     163     258
scan data pins                                           both       65      68
compensation output ports                                func       11      22
SRAM inputs                                              shift      10      16
other functional data and reset pins                     func        7       7
======================================================= ====== ======= =======

Of the 818 buffers on functional data pins in shift mode, 345 delay the
pixel port registers (``u_pixin``), 201 the read FIFO's words
(``u_rd_fifo.store``), 83 the memory port registers (``u_memport``), 108 the
front's registers that read the pixel FIFO's words and 81 the stages of
synchronizers. In shift mode one clock reaches every domain and the
shift constraints have no exception, so these paths between domains, and
from the ports with a minimum delay of 0, are timed for hold. The Liberty
views bind the hold check at D with no condition on ``SCE``, so it is timed
although a flop takes ``SCD`` while ``scan_en`` is high and never samples D in
that mode. The chains' own links need only 68 buffers. Buffers on endpoints
with more slack than the ECO's 0.05 ns margin come from the repair's padding
of endpoints that meet hold narrowly and from later rounds, whose extraction
moves the slacks. This class can only be removed in the shift constraints,
by a hold exception to the D pins of the scan flops in that mode, with its
reason. That is not part of this change.

The hold buffers of build C are given in the following table beside those of
the base build.

================================================= ========= ======== ========= ========
Endpoints                                         Base,     Base,    C,        C,
                                                  route     ECO      route     ECO
================================================= ========= ======== ========= ========
scan data pins, link between two gates' trees         282       57         0        0
scan data pins, between two taps of one gate           37        5        53       19
scan data pins, within a tap or through logic           2        6         0        5
functional data pins in shift mode                      0      818         0      723
functional data pins in func mode                     159        6       118       12
set and reset pins, output ports                       36       23        18        6
SRAM inputs                                             7       16         2       25
total                                                 523      931       191      790
================================================= ========= ======== ========= ========

One of build C's route-stage chains had no timed endpoint left. The links
between two taps of one gate remain where a gate's serpentine passes from
one of its taps to the next, which the tree step cuts later by location: in
build C between the front's two taps (``u_front.packet_words``, 20 chains),
between the lanes' north and south halves (15) and between the compensation
output's taps (5).

4 Placement density and regions
===============================

The violations that the router foresees on a copy of the placed design were
counted in windows of 55.2 um against the share of each window's free area that its
cells, taps and repair buffers fill. Windows more than half under a macro
are left out. On the base placement the foreseen violations are given in the
following table.

============== ========= ========= ===========
Window filled  Windows   Crowded   Violations
============== ========= ========= ===========
under 5%            957        33        135
5 to 45%            488       319      7,633
45 to 50%           109       101      3,521
50 to 55%           168       164      9,586
55 to 60%           175       175     12,634
60 to 65%            75        75     11,019
over 65%             39        39      9,551
============== ========= ========= ===========

Every window over 55% is crowded, and 96% of the windows that hold logic are
filled to 65% or less. By region, lane 1 holds 20,026 of the 54,385 foreseen
violations, lane 2 10,245 and the packer 7,151. Lane 1 stands over the
packer and its column was as wide as the others, so it held 26.4% of its box
against 19.5% in the other lanes. The columns are now sized for one density,
which widened lane 1 from 623 to 829 um and took the tightest place at
placement from 130% to 121%, but lane 1 still holds about 19,000 foreseen
violations. Its crowding comes from the wires that cross the die's centre
column, where the clock trunks climb through the output row's centre gap
and the lanes' buses meet the packer, not from its own density.

A target of 0.32 (0.45 over the growth of 1.41) spread the logic: in one
trial each, the router foresaw 48,465 violations in place of 59,274 at 0.45,
but the placement repair added 26,056 and 28,428 setup cells in two runs,
against 6,696 and 8,007 at 0.45 and 0.461. The density is therefore kept at what release 1.0
routed clean, 0.65 of a window once grown, over the growth (0.461 at 1.41),
so that a netlist that grows less is placed denser. The packer's box leaves
room for its taps: sized for 0.461 without them, it raised the placer's
target to 0.47, and at 0.47 the route stage's global route overflowed two
gcell edges by the clock root.

The global routes of the route stage are given in the following table. The
first route is that of the tree step's database, the last one follows the
repair on global routes.

=========== ========================= ========================= ===============
Build       First route               Last route                Tracks over 115%
=========== ========================= ========================= ===============
base        12.3%, 138% at 1822, 635  12%, 158% at 1891, 1435   29,639
A           12.4%, 130% at 1835, 469  12%, 146% at 1794, 690    21,975
B           12.5%, 133% at 1835, 469  12%, 148% at 1808, 690    23,393
C           12.3%, 134% at 1835, 469  12%, 161% at 1932, 1463   36,467
=========== ========================= ========================= ===============

Each entry gives the share of the die whose demand exceeds what the global
router expects detailed routing to carry, and the tightest place in um. Every build routed without a router
violation.

5 Clock aim
===========

The aim is set in the settings (clock tree) and the specification, section
7.5. The core_clk arrivals are given in the following table, without
derate.

============================================== ================= =========
Build and point                                core_clk (ns)     Skew (ns)
============================================== ================= =========
base, global routes after the balance          2.670 to 3.239    0.569
base, ECO's extraction of the route stage      2.606 to 3.151    0.545
base, clock report on the ECO database         2.615 to 3.154    0.538
B, global routes after the balance and trim    2.824 to 3.268    0.444
B, ECO's extraction of the route stage         2.740 to 3.183    0.443
B, clock report on the ECO database            2.772 to 3.187    0.415
C, global routes after the balance and trim    2.815 to 3.249    0.433
C, clock report on the ECO database            2.764 to 3.204    0.440
============================================== ================= =========

In the base build the output banks' taps reached 2.606 ns, because the
balance counts a padding stage at up to 0.42 ns and leaves a tap with a wide
spread of its own below the rest. One trim stage ahead of such a tap, on
global routes and on the ECO's extraction, lifts it by about 0.25 ns.

6 Outline
=========

``make placement-growth`` gives the growth that sizes the core. The base
build gives 1.398 at the route stage and 1.409 at the ECO (1,391,429 over
987,329 um2), which is release 1.0's 1.41. Build C gives 1.456 at the route
stage and 1.463 at the ECO, and build B 1.391 at the ECO, on the same
netlist, because timing repair on global routes rebuilt 7,497 cones in build
C (section 7). The figure for release 1.1 must come from the first routed
build of its own netlist, taken at the final views as the specification
(section 8.4) defines it.

7 Cells by cause
================

The cells of each stage by the cause that added them (``make cell-growth``)
are given in the following table, for the base build and build C.

=========== ======= ======= ======= ======= ======= ======= ======= =======
Cause       Base    C       Base    C       Base    C       Base    C
            place   place   tree    tree    route   route   ECO     ECO
=========== ======= ======= ======= ======= ======= ======= ======= =======
synthesized 67,822  71,364  67,502  71,040  64,097  62,957  64,097  62,957
slew        14,638  16,220  14,962  14,016  19,282  18,230  19,860  18,597
capacitance 132     200     132     144     138     152     138     152
setup       20,792  8,096   21,119  15,747  30,525  36,503  30,525  36,503
hold        0       0       134     67      523     192     1,454   982
clock       0       0       1,413   1,367   1,429   1,390   1,429   1,392
scan        34      1,083   34      1,083   34      1,083   51      1,095
ports       296     296     296     296     296     296     296     296
antenna     0       0       0       0       289     192     474     201
ties        43      43      43      43      43      43      43      43
total       103,757 97,302  105,635 103,803 116,656 121,038 118,367 122,218
area (mm2)  1.260   1.283   1.307   1.322   1.381   1.437   1.391   1.445
=========== ======= ======= ======= ======= ======= ======= ======= =======

The scan enable tree moves about 1,600 cells from slew to scan, where its
1,049 planned buffers and 53 that the route stage added stand. Hold falls by
472 cells and antenna diodes by 273. The totals are set by timing repair:
setup repair on build C's global routes, from a miss of 1.505 ns on 534
endpoints, rebuilt 7,497 cones and left 36,503 setup cells, while build B,
on a placement of the same settings but for the scan enable tree's sizes,
ended its route stage with 21,576 setup cells and 110,396 in all. The
placement stage's setup cells ranged from 6,512 to 28,428 over the trials of
this record. A difference of a few thousand cells in the totals therefore
says little about these causes, and the figures per cause are read instead.


8 Not run
=========

The clock reroute, the final views, the sign-off command and the project's
scan flush were not run on builds A to C, so the clock figures are the
clock report's on the ECO's database, not on the final views. Build C's ECO
ended without a timing, slew or capacitance miss. The ECO of build A ended
with one setup miss of 0.192 ns, from the front's dispatch to lane 2, and
one pin at 0.96 ns of slew, and that of build B with one pin at 0.57 ns.
Detailed routing at the lower density of section 4 was not run. The
floorplan check as CI runs it passed on the global placement of commit
868a282 (46.50% once grown), and the equivalence checker proved that
placement's netlist equal to the RTL with ``scan_en`` held at 0.
