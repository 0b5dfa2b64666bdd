.. ============================================================================
.. clock_tree_4.rst  Fourth clock tree: sized mux and inverter distribution
.. ============================================================================

==============================================
Fourth clock tree, sized mux and inverters
==============================================

1 Runs
======

The third tree (commit 39bbb02) reached its ``core_clk`` sinks at 3.202 to
4.144 ns nominal after detailed routing, against the window of 2.6 to 3.4 ns.
Its latest sink on global routes, in the north half of the front, was reached
at 3.822 ns. Trials of single changes were built on the placement of the
current RTL and judged on global routes at ss_100C_1v60, without derate, by
the mean arrival of the latest tap before the balance (which sets the target
of every other tap) and by the latest sink. The chosen structure was then
taken through detailed routing at commit f2983d2.

2 Trials
========

The trials are given in the following table, each against the line it
changes.

======= ============================================== ========== ===========
Trial   Change                                         Latest tap Latest sink
======= ============================================== ========== ===========
base    third tree, padding counted at 0.25 ns         3.591 ns   3.822 ns
A       no root buffer, the ``mux2_4`` drives the       3.541 ns   3.780 ns
        gates
B       A, no head cell: the gate drives the first     \-         \-
        ``clkinv_16`` of each trunk (0.44 ns later at
        placement, not routed)
C       A, the mux sized up in place to ``mux2_8``      3.393 ns   3.668 ns
D       base, trunk steps of 1100 um                   3.433 ns   \-
E       C and D                                        3.244 ns   \-
F       E, the free taps split after the gate row's    3.260 ns   3.472 ns
        registers are moved to the root
G       F, ``clkinv_8`` head cells                      3.356 ns   \-
H       F, ``clkbuf_16`` leaves                         3.303 ns   \-
I       F, steps of 1300 um                            3.215 ns   3.428 ns
J       F, leaves of ``clkinv_8`` (30 pins) and         3.188 ns   3.389 ns
        branches of ``clkinv_16`` (13 leaves)
K       J, steps of 1300 um                            3.219 ns   \-
L       J, taps of at most 500 um and 1,200 sinks      3.439 ns   \-
======= ============================================== ========== ===========

The root buffer cost 0.34 ns, but without it the ``mux2_4`` of the RTL drove
the gate row with a 0.38 ns slew and gained back most of it. Sized up in
place to ``mux2_8``, the mux drives the eight gates and the free root buffer
in 0.45 ns. The trunk stages of ``clkinv_16`` cost about 0.25 ns each, so
fewer and longer steps gained up to 1100 um. Trial L gave the front gate nine
trunks, and its gate then became the slowest stage. Buffers below the tap
(``clkbuf_16`` branches and ``clkbuf_8`` leaves) took 0.45 to 0.5 ns each.
Inverters at both levels took the branch and leaf stages to about 0.45 ns
together. Because the distribution may now invert, the tap cells and the
distribution are built first, and each trunk's count of inverters and its
head cell then give an even count of inversions.

Trials D and E also showed the second fault of the design review (section
7). The free taps were split before the enable registers and the reset
controller moved to the root, so a free tap with a padded trunk set the
target at 3.348 to 3.69 ns. They are now split after the move.

3 Routed result
===============

Trial J (commit f2983d2) routed with no router or antenna violation, at
45.58% utilization and 110,941 cells, with setup met by 0.474 ns and hold at
ff_n40C_1v95 by 0.113 ns on the flow's extraction. The balance on global
routes counted a padding stage at 0.26 ns, added 29 stages and ended within
the second round. The clock report on the routed database (extraction with
the kit's maximum rules, ss_100C_1v60, ``func``) gave the following lines.

::

   clock          region      sinks      min     mean      max     skew
   core_clk       front        4106    2.809    2.993    3.152    0.342
   core_clk       inbank        226    2.940    3.120    3.179    0.239
   core_clk       outbank       746    2.814    3.056    3.225    0.411
   core_clk       packer       1014    2.776    2.835    2.871    0.095
   core_clk       lane_0       2754    2.710    2.925    3.028    0.318
   core_clk       lane_1       2754    2.842    2.953    3.073    0.231
   core_clk       lane_2       2754    2.772    2.942    3.074    0.301
   core_clk       lane_3       2754    2.753    2.929    2.990    0.237
   core_clk       root           37    2.853    2.964    3.081    0.228
   core_clk       comp_port     542    2.930    2.999    3.055    0.126
   core_clk       all         17145    2.710    2.952    3.225    0.515
   pix_clk        all           801    1.686    1.794    1.931    0.245
   mem_clk        all           640    2.328    2.455    2.658    0.329
   PASS insertion: core_clk 2.710 to 3.225 ns (window 2.6 to 3.4), 2.574 to 3.386 ns with derates
   PASS skew: core_clk 0.515 ns (limit 0.6)
   PASS compensation: 542 port flops at 2.930 to 3.055 ns (mean 2.999)

The before-and-after figures are given in the following table.

================================ ================= ================= =================
Figure (ss_100C_1v60, nominal)   Release (3f1fc87) Trial 4 (39bbb02) Trial J (f2983d2)
================================ ================= ================= =================
core_clk insertion               3.956 - 4.898 ns  3.202 - 4.144 ns  2.710 - 3.225 ns
core_clk skew                    0.942 ns          0.942 ns          0.515 ns
compensation port flops          4.032 - 4.534 ns  \-                2.930 - 3.055 ns
pix_clk latest                   2.340 ns          2.151 ns          1.931 ns
mem_clk latest                   3.355 ns          2.866 ns          2.658 ns
gate coverage                    99.54%            99.45%            99.45%
worst clock slew                 \-                \-                0.469 ns
================================ ================= ================= =================

The detailed route left the latest sink 0.16 ns under its global-route
estimate, and the skew of 0.515 ns comes mostly from the spread inside the
large taps of the output banks and the front (0.41 and 0.34 ns).

4 Clock edges at tt
===================

Sign-off's clocks check on the clean-checkout build of commit 8c74504 (trial
J, with the ECO) found 1,345 of 18,570 clock pins with edges over its 150 ps
at tt_025C_1v80, up to 205.8 ps at the flops of ``clkinv_8`` leaves of 30
pins. The same run passed slack, LVS and routing. Two more leaf designs were
judged on global routes, each by the latest tap, the latest sink and the
worst flop clock edge at tt_025C_1v80 on global-route parasitics (trial J
read 0.230 ns there where sign-off read 0.206 ns). They are given in the
following table.

======= ============================================ ========== =========== ====================
Trial   Leaves and branches                          Latest tap Latest sink Edges over 150 ps
======= ============================================ ========== =========== ====================
J       ``clkinv_8`` of 30 pins, branches of 13      3.188 ns   3.389 ns    9,069 (worst 0.230)
M       ``clkbuf_16`` of 30 pins, branches of 13     3.266 ns   3.465 ns    1,168 (worst 0.209)
N       ``clkbuf_16`` of 20 pins within 120 um,      3.324 ns   3.524 ns    8 (worst 0.161, a
        branches of 20                                                      gate's clock pin)
======= ============================================ ========== =========== ====================

Trial M was routed (commit 39a10db) and reached 2.691 to 3.391 ns with a
skew of 0.699 ns, and a trunk input of ``inram_west_east`` took a 0.746 ns
edge at ss_100C_1v60. Trial N (commit 0d98cd3) was routed in the release
run. On its route stage's database every flop's clock edge at tt_025C_1v80
is under 0.098 ns with the kit's nominal extraction, but the clock report
gives the following lines at ss_100C_1v60.

::

   core_clk       outbank       746    2.798    3.148    3.413    0.616
   core_clk       all         17145    2.798    3.190    3.413    0.616
   FAIL insertion: core_clk 2.798 to 3.413 ns (window 2.6 to 3.4)
   FAIL skew: core_clk 0.616 ns (limit 0.6)
   INFO slew: worst 0.723 ns at antload92/A

The latest and the earliest sinks both lie in the output banks. The balance
counted a padding stage at 0.26 ns where the stages of this tree took 0.300
ns, which pushed some taps late. ``antload92`` is a load cell that the
route stage's antenna repair hung on a clock trunk net, and its input is
over the 0.5 ns slew limit.

5 Open
======

* Trial N misses the window by 13 ps and the skew by 16 ps on the route
  stage's database, and its antenna repair leaves a load cell with a 0.723
  ns edge on a clock trunk. The fixes are antenna repair with diodes alone on
  clock nets (design review, finding 8.3), a balance that measures the
  padding stage of each tree (finding 8.2), and a balance on the routed
  extraction in the ECO stage. Each needs a new route and sign-off run, which
  did not fit in this round of work.
* Trial J met the window with 0.175 ns to spare but failed sign-off's clock
  edge at tt. The leaves trade delay against edge rate, and no trial met
  both with margin.
