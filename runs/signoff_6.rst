.. ============================================================================
.. signoff_6.rst  Sixth sign-off run, wider centre gap and new ECO
.. ============================================================================

=========================================================
Sixth sign-off run, with a wider centre gap and new ECO
=========================================================

1 Causes
========

The route stage of e1859f9 met every check on its own extraction, but with
the kit's slow extraction (the ECO stage's first step) 168 pins missed the
slew or capacitance limit, up to 1.98 ns. The nets behind them were read
from the routed database. 80 signal nets were more than twice as long as
the half perimeter of their pins and over 300 um longer, and the worst was
1,736 um longer. Most had pins above and below the output bank row within
100 um of its centre gap, and their wires ran west or east through the south
channel to the next gap and back (for example ``net224195``, 579 um of pins,
2,035 um of wire). The clock root, the regional gates, their enable
registers and the core reset controller are placed in the south channel
under that gap, beside the ``core_clk`` pin, so the 61 um gap carries every
trunk into the middle band, the gate enables, the reset copies, the scan
chains and the write-back path. 200 repair buffers were placed in it, and
108 nets cross it. Rerouting the 80 nets first, ahead of all others, left
65 of them detoured, so the gap lacked tracks.

The ECO stage then repaired those slews with 444 buffers, repaired setup to a
margin of 0.15 ns at an area price of 30 (3,854 buffers, although no path
missed), and hold to 0.10 ns in both modes (943 buffers). Once routed, the
changes left 271 setup misses (section 4 of the fifth sign-off record).

2 Fixes
=======

Two changes were made.

* The output row's centre gap is 150 um wide (commit d83384f), and each bank
  row is centred on the core on its own. The other gaps stay at 60 um. The
  die and the outline goal are unchanged.
* The ECO repairs setup only on missing paths and hold to 0.05 ns, with the
  default area price (commit f4d7caa). Its figures before the first round
  are printed.

The supply feed points were also regenerated from the floorplan (commit
04ceec4). The committed list had placed the east feed points at x =
3,467.14 um, the east edge of an earlier outline, so the IR drop figures of
earlier runs were taken with the straps fed short of their east ends.

3 Trial and run
===============

The ECO of f4d7caa was first tried on the route of e1859f9, with the old
floorplan (trial S). The build of the sixth run then ran in a fresh clone of
f4d7caa, whose build folder was given the synthesized netlist and the SRAM
views of the fifth run's build, which have the same inputs. The clone was
brought to 9c0635c before the sign-off command started. Later commits
change documents, records, ``signoff/pending`` and the feed point list only.
The results are given in the following table, in ns at ss_100C_1v60 on each
stage's own extraction.

=================================== ============ ============ ============
Figure                              e1859f9      Trial S      f4d7caa
=================================== ============ ============ ============
centre gap of the output row        61 um        61 um        150 um
route stage setup                   +0.470       +0.470       +0.271
cells after the route stage         110,924      110,924      116,656
slew or capacitance misses, kit     168          168          202
extraction, before the ECO
worst slew before the ECO           1.98         1.98         1.54
detoured nets (twice the half       80           80           143
perimeter and 300 um more)
worst extra wire of a detoured net  1,736 um     1,736 um     769 um
ECO rounds                          4            4            3
ECO setup, core_clk                 -0.859 (271) -0.127 (3)   +0.203
ECO hold, ff_n40C_1v95              +0.134       +0.123       +0.099
ECO slew misses                     7            2            0
cells after the ECO                 118,079      112,528      118,367
utilization after the ECO           46.29%       45.97%       45.99%
ECO run time                        5,450 s      2,805 s      4,785 s
=================================== ============ ============ ============

The new ECO settings alone took the old floorplan from 271 misses to 3, and
the wider gap removed the detours round a bank, so the sixth build's ECO met
every check in three rounds. Its rounds left 0 timing and 15, 6 and then 0
slew or capacitance misses. The detours that remain on the new route lie in
the middle band between the packer and the lanes' encoders, where nets of
about 400 um run 300 to 700 um north to find horizontal tracks. They were
repaired by the ECO and are not fixed at their cause.

4 Project's own checks on the final views
=========================================

The clock report ran by hand on the final views (``slow.func`` and
``typical.func``), beside the sign-off command. It passed every target at
ss_100C_1v60. The nominal figures by region are given in the following
table, in ns.

=========== ======= ======= ======= ======= =======
Region      Sinks   Min     Mean    Max     Skew
=========== ======= ======= ======= ======= =======
front       4,106   2.745   3.086   3.154   0.409
inbank      226     2.687   3.018   3.058   0.371
outbank     746     2.616   2.938   3.043   0.427
packer      1,014   2.773   2.810   2.862   0.088
lane 0      2,754   2.807   2.897   2.961   0.154
lane 1      2,754   2.899   3.058   3.153   0.253
lane 2      2,754   2.815   2.947   3.026   0.211
lane 3      2,754   2.839   2.958   3.076   0.236
root        37      2.745   2.907   3.024   0.279
comp port   542     2.756   2.933   3.050   0.294
all         17,145  2.616   2.984   3.154   0.538
pix_clk     801     1.501   1.592   1.641   0.140
mem_clk     640     2.359   2.638   2.826   0.467
=========== ======= ======= ======= ======= =======

Gate coverage is 99.45% of 17,129 core flops. The worst clock pin slew is
0.492 ns, at ``clock_trunk_inram_west_east_1/A``. The margins are thin: the
earliest sink (``u_wr_fifo.store[0][25]``) lies 0.016 ns above the window,
the ``core_clk`` skew 0.062 ns under its limit, the ``mem_clk`` skew 0.033
ns under its limit and the worst clock slew 0.008 ns under the slew limit.

5 First sign-off command
========================

``make signoff`` in the clone of 9c0635c ran the final views and the sign-off
command with ``--record -j 12``. A second command with ``--release -j 6`` and
an output folder of its own was started beside it, and a trial of the
reroute below ran as well. After 1,582 s the machine ran out of memory, and
the first command's main process (17 GB) was ended by the kernel. The second
command was then stopped, and the first command's remaining DRC and LVS
processes were ended. Before that, the first command gave the following
lines.

::

   PASS  slack        42 of 42 items passed, 1579 s
   FAIL  electrical   17 of 19 items passed, 1570 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst clock_trunk_inram_west_east_1/A 0.5242 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst clock_trunk_inram_west_east_1/A 0.5242 ns (at most 0.5)

Lock, design, size, bench, coverage, structure, equiv, placement,
crossings, antenna, power, grid, macros, parasitics and corners passed, and
the second command also passed gatesim (24 of 24) and mutants. Setup and
hold were met in both modes at every corner. The own checks that ``make
signoff`` runs after the command (clock report, scan flush, four-state
check, floorplan check and hand-off views) all passed on these final views.

6 Clock reroute
===============

The failing pin is the input of the second trunk inverter of the
``inram_west_east`` trunk, at the end of a 1,227 um net from the clock root
in the south channel up the centre gap. The router had left 647 um of it on
met2, whose resistance is about six times that of met4, while its twin
``inram_east_west`` ran on met4 alone. The flow's extraction read 0.492 ns
there, so sign-off read 6.5% more. Three trials on the ECO's database gave
the following slews at that pin on the flow's extraction.

=========================================== ========== ==========
Trial                                       Slew       Arrival
=========================================== ========== ==========
as built                                    0.483 ns   1.644 ns
routed again first, same rule               0.513 ns   1.662 ns
trunk inverter moved 150 um south           0.416 ns   1.609 ns
twice the width and spacing on met2 to met4 0.412 ns   1.621 ns
=========================================== ========== ==========

A reroute stage after the ECO (commit 5ad1872) gives every clock net whose
load slew exceeds 0.48 ns the wide rule and routes it again first. A trial
with a target of 0.45 ns also took the ``lane1_south`` tap net (0.477 ns,
within the limit at sign-off), and its wide tracks led a data net in lane 1
round them, from 0.350 to 0.504 ns, so the target was set between the two.
The stage fails if any pin is then over the slew or capacitance limit.

The reroute stage of the clean clone (brought to 5ad1872) took the trunk net
from 0.492 to 0.457 ns at its load on the flow's extraction, in 575 s, with
no router or antenna violation and no pin over the slew or capacitance
limit. The final views then had 118,368 cells at 45.99%.

7 Second and third sign-off commands
====================================

``make signoff`` was started again with ``--release --record``. The command
refused the pair at once, because a release run compares its figures with
the record, which must be written in a run of its own::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that followed it ran on the rerouted final views and all
passed: the clock report, the scan flush, the four-state check, the
floorplan check and the hand-off views with the Liberty check of each
corner (552 arcs, worst difference -0.006 ns at ss_100C_1v60). The clock
report gives ``core_clk`` 2.619 to 3.154 ns with a skew of 0.535 ns,
``mem_clk`` at most 2.830 ns with a skew of 0.471 ns, and a worst clock pin
slew of 0.478 ns, at ``clock_branch1_lane1_south_0/A``. ``make signoff`` was
then run a third time with ``--record -j 14``.

8 Third sign-off command and the moved inverter
===============================================

The third command on the rerouted final views of 5ad1872 ended in SIGNOFF
FAIL with 28 checks passed. Electrical failed on the same pin alone::

   FAIL  electrical   17 of 19 items passed, 1554 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst clock_trunk_inram_west_east_1/A 0.5831 ns (at most 0.5)
   PASS  slack        42 of 42 items passed, 1561 s
   PASS  ir           2 of 2 items passed, 1592 s
   PASS  clocks       16 of 16 items passed, 1970 s
   PASS  routing      6 of 6 items passed, 2639 s
   PASS  lvs          10 of 10 items passed, 2660 s
   PASS  drc          3 of 3 items passed, 5320 s
   SIGNOFF FAIL lifou_smc (not signed off): 28 passed; failed: electrical

Setup holds +0.397 ns and hold +0.096 ns. The IR drop is 0.43% (7.81 mV) on
VGND and 0.42% (7.62 mV) on VPWR at tt_025C_1v80, with the corrected feed
points, and the power 129.19 mW. The command wrote its 17 figures to
``runs/signoff.csv``. The own checks that ``make signoff`` runs after it
(clock report, scan flush, four-state check, floorplan check and hand-off
views) all passed again.

The wide tracks read 0.457 ns on the flow's extraction and 0.583 ns at
sign-off, so widening is the wrong fix for this net. The cause of the gap
between the two readings was not found. With sign-off's via resistances
(mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm a cut) the flow's
extraction still read 0.448 ns.

The reroute stage now moves the load inverter of a trunk net over 0.45 ns
150 um towards its driver, legalizes it and routes its two nets again first
(commit 8d099f8). In a fresh clone of 8d099f8, given the build folder of
the sixth run, only the reroute stage and the final views were made again.
The inverter moved to (1,750.8, 1,096.2) um (118,367 cells, 45.99%), its input net read 0.420 ns and
its output net 0.269 ns on the flow's extraction, and the stage left no
router, antenna, slew or capacitance violation. The sign-off command's
electrical and slack checks alone on those views gave::

   PASS  electrical   19 of 19 items passed, 1168 s
   PASS  slack        42 of 42 items passed, 1170 s
   figures: period_ns=13.333 setup_slack_ns=0.39662 hold_slack_ns=0.095695

A full ``make signoff`` of 8d099f8 was not run in this session, so that
layout is not signed off, and its clock report, DRC, LVS and the other
checks were not run on it. ``signoff/pending`` lists the slew miss of
5ad1872 with this state.
