.. ============================================================================
.. clock_window.rst  The core_clk insertion window of the function repairs
.. ============================================================================

=====================================================
The core_clk insertion window of the function repairs
=====================================================

1 Cause
=======

The second sign-off run of the function repairs (layout 8c6e755,
``runs/function_repairs.rst``) passed the sign-off command, but its clock
report found the latest ``core_clk`` sink at 3.427 ns, 0.027 ns after the
window of 2.6 to 3.4 ns, in the front's staged registers. The sink's clock
path on that layout, from the sign-off extraction at ss_100C_1v60, is given in
the following table (early arrivals, as the setup check's capture path reads
them; the nominal arrival is about 5% later).

============================================= ========== ============
Stage                                         Delay (ns) Arrival (ns)
============================================= ========== ============
port and clock mux (``mux2_8``)               0.428      0.428
front gate (``sdlclkp_4``, 4 loads)           0.472      0.900
copy-trunk buffer (``clkbuf_16``, 15 heads)   0.405      1.305
trunk head (``clkbuf_4``)                     0.417      1.722
two trunk inverters, about 2.1 mm             0.712      2.434
tap and branch inverters                      0.384      2.818
gate copy (``sdlclkp_4``, 8 flops)            0.444      3.262
============================================= ========== ============

The front gate feeds 18 trunks: three to its own taps and 15 to the taps of
the gate copies of its pending, staged and active register sets, whose
trunks run 2.0 to 2.6 mm from the gate row to the west of the middle band.
The copy trunks went through one ``clkbuf_16`` beside the gate, a two-stage
buffer that takes about 0.40 ns however light its load, and five of them had
a ``clkbuf_4`` head, which takes about twice a ``clkinv_4`` head's delay,
where their count of inversions asked for a buffer. The balance pads every
other tap towards the latest, so these two stages set the tree's latest sink.

2 Trials at the clock tree stage
================================

Each trial changed only the clock tree script or its settings and ran the
clock tree stage from the placement of the function repairs (the placement
of 8c6e755, rebuilt at b1a720a, which gave the same clock tree stage as build
4), with 4 threads. The figures are the stage's latency table, on placement
parasitics, without derate; the sign-off extraction of build 4 put its latest
sink 0.228 ns after its clock tree stage.

======= ============================================ ============ ================================================
Trial   Change                                       Latest sink  Outcome
======= ============================================ ============ ================================================
base    the clock tree script of 8c6e755             3.199 ns     a front copy tap behind the buffer and a
                                                                  ``clkbuf_4`` head
a       one trunk from each gate to the centre of    3.285 ns     a hub takes two inverter stages where the
        its copy taps, with a hub of ``clkinv_16``                buffer took one
        (at most five taps each) fanning out there
b       three ``clkbuf_16`` buffers of at most six   3.087 ns     the buffers' lighter loads gain 0.11 ns
        copy trunks each (build 5's change)
c       a ``clkinv_16`` in place of the buffer, and  3.130 ns     the copy taps gain 0.17 ns, but the gate's
        inverter heads on the copy trunks                         larger load slows the front's other taps, and
                                                                  ``front_south``, with a ``clkbuf_4`` head,
                                                                  becomes the latest
d       copy taps of up to 110 copies, so that the   3.164 ns     the front still feeds 9 trunks, through the
        gates feed fewer trunks                                   buffer
e       as c, with inverter heads on every trunk,    3.122 ns     the ``clkinv_8`` drives the 15 heads slowly
        and a ``clkinv_8``
f       as c, with inverter heads on every trunk     3.081 ns     taken, 0.118 ns earlier, with the copy taps
                                                                  and the front's other taps close together
g       as b, with inverter heads on every trunk     3.104 ns     the two-stage buffers stay
h       as f, with a copy of each gate that has      2.937 ns     on global routes the latest sink was 3.141 ns,
        copy trunks driving the inverter                          and ``outbank_south``, whose own sinks spread
                                                                  over 0.435 ns, could not be trimmed under it:
                                                                  2.535 to 3.141 ns, skew 0.606 ns
======= ============================================ ============ ================================================

Trial f is the change of commit f7148de. A trunk's stage count is evened by
leaving out a stage where the others stay within a third over the 1100 um
step, as before, and by adding one otherwise, in place of a buffer head.

3 Builds
========

Build 6 ran the flow of f7148de and fea5870 from synthesis with 8 threads
(the settings and scripts of those commits but for comments edited
afterwards). Its route stage gave ``core_clk`` 2.781 to 3.267 ns, skew 0.486
ns (build 4: 2.860 to 3.362 ns, 0.501 ns), and its ECO stage setup +0.232 ns
and hold +0.126 ns at ff with no router or antenna violation. Its reroute
stage found two nets over an antenna ratio with the release build's check,
routed them again, and found one of them, ``_010188_`` into ``din0[22]`` of
input bank 3, still over (a met4 side-area ratio of 660.80 against 400), so
the stage stopped. Commit fea5870 gives such a net a diode beside the pin
and routes it once more, and the stage then passed with one diode. The clock
report on the final views gave ``core_clk`` 2.763 to 3.280 ns, skew 0.517
ns, with every clock target met at ss_100C_1v60 in ``func``.

Build 7 is build 6 with the ECO stage of commit c08aaa9, run from build 6's
routed database (section 4). The ECO stage split two gate copies, and its
second round of repair left no slew within the margin. The reroute stage
again needed one diode, and the final views hold 87,110 cells. The clock
report gave the same ``core_clk`` figures as build 6, and the sign-off
command's ``parasitics``, ``electrical`` and ``clocks`` checks, run alone on
these views, passed, with a worst clock edge of 134.53 ps at tt_025C_1v80.

4 Sign-off runs
===============

Run 3 was ``make signoff`` with ``--record`` in a clone at commit 0464cf0,
whose build equals build 6 in every stage log. Every own check of ``make
signoff`` passed, the clock report with ``core_clk`` at 2.763 to 3.280 ns,
and the sign-off command passed 27 checks, DRC (2,722 s), LVS and antennas
among them, and failed two (``runs/excerpts/clock_window_run3.txt``).

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 764 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew68738/A 1.514 ns (at most 1.5)
   FAIL  clocks       14 of 16 items passed, 1043 s
           fail slew/func/tt_025C_1v80: 152.98 ps (at most 150), g_lane[1].u_lane.u_dec.slot_0[39]$_DFF_P_/CLK; 8 of 21096 pins over
   SIGNOFF FAIL lifou_smc (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The eight flops behind one gate copy of lane 1's ``slot_0`` register saw a
clock edge of 153 ps at tt_025C_1v80. The second sign-off run of the
function repairs, on the same clusters, read at most 143 ps, so this edge
follows the routes of the cluster. The ECO stage of commit c08aaa9
therefore splits any gate copy whose flops see over 0.25 ns at
ss_100C_1v60 on its own extraction (0.259 ns for that copy, 0.258 ns for
one copy of the front's ``active`` register, and 0.25 ns or less for every
other). The slew of 1.514 ns was on a net that a round's antenna repair had
changed after ``repair_design``, and the rounds ended once no slew was over
the limit itself. They now end only once none is over the limit less the
15% repair margin.

5 Release runs
==============

The release run is ``make signoff SIGNOFF_RUN="signoff run
signoff/lifou_smc.toml --release -j 14"`` in a clean clone, built from
synthesis with no stage reused. The first, at commit c08aaa9, gave final
views equal to build 7's (the same final DEF). Its sign-off command passed
29 checks, and every own check passed, but the record check failed on one
figure (``runs/excerpts/release_1_2_run1.txt``).

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 9416, recorded as 9418 (within 0.02)
   SIGNOFF FAIL lifou_smc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` still held the figures of the second sign-off run of
the function repairs, and a count must match it. The sign-off command
recorded the figures of the first run's build with ``--record``, run with
``--only`` on the checks that give them, and commit 308135b holds
them. The second release run, at that commit, gave the same final views and
ended in SIGNOFF PASS with 30 checks passed and nothing pending, and
every own check of ``make signoff`` passed (``runs/excerpts/release_1_2.txt``).

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 338 s
   PASS  electrical   19 of 19 items passed, 807 s
   PASS  clocks       16 of 16 items passed, 1147 s
   PASS  lvs          10 of 10 items passed, 1613 s
   PASS  drc          3 of 3 items passed, 2667 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lifou_smc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: the sign-off command and every own check pass

The layout picture ``runs/route.png`` shows the release run's final views.

6 Before and after
==================

The figures of the second sign-off run of the function repairs and of the
release run are given in the following table, each from its sign-off
command and clock report.

================================== ===================== =====================
Figure                             Run 2 (8c6e755)       Release 1.2 (308135b)
================================== ===================== =====================
core_clk insertion                 2.838 to 3.427 ns     2.763 to 3.280 ns
core_clk skew                      0.589 ns              0.517 ns
latest sink                        staged_table[745]     staged_table[312]
clock edge at the flops, tt        143 ps                135 ps
pix_clk, mem_clk skew              0.388, 0.394 ns       0.377, 0.422 ns
setup, func, ss_100C_1v60          +0.429 ns             +0.547 ns
setup, shift, ss_100C_1v60         +13.283 ns            +14.077 ns
hold, ff_n40C_1v95                 +0.120 ns             +0.123 ns
final cells                        87,277                87,110
cell area                          1.239 mm2             1.243 mm2
power, tt workload                 124.35 mW             124.16 mW
logic power                        59.25 mW              59.06 mW
IR drop, worst rail                0.41%                 0.41%
================================== ===================== =====================

7 Not run or open
=================

- The logic power stays over release 1.1's goal of 57.6 mW, and the
  ``core_clk`` skew over its aim of 0.50 ns, though under the limit.
- Trials a to g ran only to the clock tree stage, and trial h, which copies
  the regional gates, only to global routes.
- Build 7 reran the ECO, reroute and final stages directly on build 6's
  routed database, without ``make``, and was checked only by the clock
  report, the SRAM pin slew check and the three sign-off checks named above,
  before the release run rebuilt it from synthesis.
