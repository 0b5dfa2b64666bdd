.. ============================================================================
.. clock_tree_5.rst  Fifth clock tree: balance counting, gap climbs, antennas
.. ============================================================================

==================================================
Fifth clock tree, balance counting and gap climbs
==================================================

1 Starting point
================

On the final views of commit 0d98cd3 (``runs/signoff_4.rst``) the project's
clock report found ``core_clk`` at 2.809 to 3.425 ns, a skew of 0.616 ns,
both out of bounds in the output banks, and sign-off's electrical check
found 23 clock pins over the 0.5 ns slew limit at ss_100C_1v60. The causes
were read on that build's databases, with arrivals at ss_100C_1v60 without
derate:

- The balance on global routes counted a padding stage at 0.26 ns, but the
  stages took 0.30 to 0.40 ns. The ``outbank_west_north`` tap (2.679 ns
  before the balance, target 3.324 ns) got two stages and ended at 3.480
  ns; ``lane1_south`` and ``lane3_north`` passed the target as well
  (design review finding 8.2). On the routed extraction that tap reached
  3.425 ns, the latest sink.
- The ``mem_clk`` trunk to the tap below the output banks
  (``mem_write_south_south``) ran straight down from the mux across a bank.
  The router took its last step 570 um west to the gap at x = 1042 um and
  back along the die's edge: 2.47 mm of wire for a 1.1 mm step, whose end
  (the padding buffer and the antenna load cell ``antload92`` beside it)
  reached 0.727 ns.
- The branch of ``mem_write_south_north`` drove 20 leaves over 495 by 337
  um (1.64 mm of wire), and its 20 leaves reached 0.54 ns.

2 Trials
========

Each trial starts from the placement of the 0d98cd3 build and runs the
clock tree and route stages. The figures are the project's clock report on
the route stage's database (kit extraction rules, ss_100C_1v60, nominal),
with sign-off's own check left to the clean-checkout build.

======= ================================================ ======================================
Trial   Change                                           Result
======= ================================================ ======================================
P       side-clock trunks that would cross a macro       rejected: the second call added 2,969
        climb through the nearest bank gap; branches     diodes over the whole design, 17 of
        span at most 400 um; the balance counts each     them along the ``lane1_north`` trunk,
        stage at 0.40 ns first, then at each tap's       which the router then took onto met2;
        own measured delay, over up to four rounds;      its end reached 1.251 ns, lane 1
        the antenna repair's load cells on clock nets    3.818 ns, ``core_clk`` skew 1.041 ns
        taken out and those nets repaired with diodes
        alone in a second call
Q       P without the antenna change (the repair as      chosen: ``core_clk`` 2.774 to 3.222
        before, load cells kept)                         ns, skew 0.447 ns; ``mem_clk`` skew
                                                         0.484 ns; worst clock pin 0.411 ns;
                                                         110,924 cells, no router or antenna
                                                         violation, no timing miss
R       Q, the first round counting a stage at 0.34 ns   rejected: the repair on global routes
                                                         inserted 9,171 buffers (118,382 cells
                                                         after routing), and the routed design
                                                         missed hold at ff on 25 endpoints
                                                         (-0.289 ns) and setup on one (-0.014
                                                         ns)
======= ================================================ ======================================

Two further runs, stopped before detailed routing, tried the antenna repair
on the global routes of trial P. With diodes alone from the start it counted
3,216 violations, added 3,007 diodes, and a second call still found 606.
With every other net held as ``dont_touch``, a diode-only call on the clock
nets added none. The antenna repair therefore stays as it was, load cells
included. The slew at the end of the trunk of 0d98cd3 came from the
router's detour, not from the load cell, which sat beside the padding
buffer at the same slew.

3 Balance of trial Q
====================

On global routes the stages took 0.24 to 0.56 ns (the 0.56 ns stage ahead
of the ``outram_west_east`` tap, two SRAM clock pins). Round one added 19
stages and round two 6; a third round found no tap short by a whole stage of
its own. No tap passed its target (``core_clk`` 3.324 ns, ``mem_clk`` 2.847
ns, ``pix_clk`` 1.597 ns).

The per-region latency on the route stage's database is given in the
following table (ns, nominal, ss_100C_1v60).

=========== ============================ ============================
Region      0d98cd3 final views          trial Q, route stage
=========== ============================ ============================
front       3.048 / 3.158 / 3.212        3.065 / 3.153 / 3.205
inbank      2.960 / 3.214 / 3.332        2.827 / 3.151 / 3.222
outbank     2.809 / 3.163 / 3.425        2.774 / 2.991 / 3.180
packer      3.097 / 3.132 / 3.171        2.833 / 2.866 / 2.904
lane 0      3.184 / 3.264 / 3.311        2.813 / 2.889 / 2.927
lane 1      3.194 / 3.274 / 3.360        3.039 / 3.081 / 3.128
lane 2      2.917 / 3.122 / 3.298        2.808 / 2.932 / 3.068
lane 3      3.202 / 3.261 / 3.341        2.818 / 2.887 / 2.971
root        3.002 / 3.094 / 3.177        2.815 / 2.921 / 3.100
all         2.809 / 3.204 / 3.425        2.774 / 2.996 / 3.222
skew        0.616                        0.447
mem_clk     2.785 / 2.909 / 3.243        2.366 / 2.647 / 2.850
=========== ============================ ============================

Each cell gives the minimum, mean and maximum.

The ``mem_clk`` skew (0.484 ns against 0.5 ns) is the thinnest margin. Its
earliest sinks lie in two read-side taps near the mux, whose sinks spread
by 0.23 and 0.26 ns within the tap (``mem_read_west_east`` 2.366 to 2.596
ns, ``mem_read_east_west`` 2.482 to 2.740 ns), while the other six
``mem_clk`` taps spread by 0.04 ns at most, apart from
``mem_write_south_north`` (0.18 ns). Read on the route stage's database, the
``mem_read_west_east`` tap drives four branches, one of them 440 um south of
the tap beside the pointer synchronizers (1.67 mm of wire on the tap's net),
and its 15 leaves drive 1 to 20 sinks each: the halving of the sinks by
count and span leaves groups of 10 and 20 beside groups of one to three.
Leaves of even load, or padding below the tap, would narrow it; neither was
tried in this build.

4 ECO stage of trial Q
======================

The ECO stage of commit 6b619be ran on the route stage of trial Q (86
minutes, all four rounds, 115,418 cells). It left setup at ss_100C_1v60 at
-1.503 ns on 115 ``core_clk`` endpoints. The worst path runs from
``u_packer.words_committed[0]`` (1654, 549 um) through the mouth of the
middle bank gap and down the gap to the adder below the output banks and on
to the ``csb1`` pin of ``u_outbank.g_bank[0]``. On the route stage it held
two repair buffers and met setup; the ECO's slew repair put nine buffers on
it over three rounds (2.5 ns between 4.78 and 7.07 ns). The third round's
setup repair brought it to -0.342 ns with one endpoint left, then took its
steps back: at the default price a percent of period was worth only 1.2% of
cell area, although the repair reported 278% of the cells' area free.
Commit c5eba4e sets that price to 30% in the ECO stage.

The clock report on that ECO's database (ss_100C_1v60, nominal) gave
``core_clk`` 2.792 to 3.264 ns, skew 0.472 ns, and ``mem_clk`` at most 2.891
ns with a skew of 0.524 ns, over the 0.5 ns limit: the routing of the ECO
moved ``mem_write_south_south`` 0.04 ns later, against the read tap beside the
mux that starts at 2.366 ns. Commit e1859f9 lets the ECO put one
``clkbuf_16`` ahead of each tap whose earliest sink lies within 0.05 ns of
its clock's skew limit before the clock's latest sink, where the stage,
counted at 0.25 ns, keeps the tap's latest sink at or below the clock's
latest. On the route stage of trial Q that is ``mem_read_west_east`` alone
(2.366 to 2.596 ns against 2.850 ns). Both changes are judged on the
clean-checkout build, not on a trial of their own.
