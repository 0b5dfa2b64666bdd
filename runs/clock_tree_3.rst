.. ============================================================================
.. clock_tree_3.rst  Third clock tree: planned distribution below the trunks
.. ============================================================================

==============================================
Third clock tree, planned distribution
==============================================

1 Runs
======

The release layout of commit 3f1fc87 reached its ``core_clk`` flops and SRAM
clock pins at 3.956 to 4.898 ns nominal, against the window of 2.6 to 3.4 ns,
with a skew of 0.942 ns (``runs/signoff_3.rst``). The tree builder's four
levels below each tap took about 1.7 ns, and every tap was padded to the
latest one. Four structures were built on the placement of the current RTL
(commit 6c11a30, the gate enable registers and reset copies included) and
judged by the tap latencies on global routes at ss_100C_1v60, without
derate. The last of them, commit 39bbb02, was taken through detailed routing.
Its ECO stage stopped, so no full sign-off ran on it.

2 Trials
========

The trials and their figures are given in the following table. "Latest tap"
is the mean arrival of the latest ``core_clk`` tap on global routes before the
balance, which sets the target to which every tap is padded.

======= ================================================= ============= ==========
Trial   Structure                                         Latest tap    Taps
======= ================================================= ============= ==========
release tree builder below trunks of ``clkinv_16``         4.357 ns      27
1       two buffer levels below each tap, trunk steps of  4.180 ns      27
        1.5 mm, double-width rule on trunks
2       one trunk for every 400 sinks, leaf of 40,        5.041 ns      100
        padding at the trunk heads
3       taps of at most 700 um, padding ahead of each     3.585 ns      44
        tap, double spacing on trunks
4       as 3, with a root buffer for the gates and odd    3.591 ns      44
        inverter trunks (commit 39bbb02)
======= ================================================= ============= ==========

Trial 1 showed that a tree built without the tree builder must have its
clocks propagated before it is measured: with ideal clocks the stages had no
input slew, and the tree looked 1 ns faster than it was. It also showed that
the double-width rule made the trunks slower. A 716 um trunk carried 0.48 pF
of wire with the rule and 0.18 pF without it, because the wider tracks were
found only on a detour. The rule on trunks, taps and branches was therefore
changed to double spacing alone.

Trial 2 gave each tap its own trunk, which removed a buffer level, but 100
trunks crowded the gap by the root and their padding crowded the root. The
padding cells were legalized far from their trunks, and the gates each drove
up to 16 trunks. Trial 3 went back to taps of at most 700 um, put the
padding ahead of each tap and spread the trunks over the three gaps of the
output bank row. The latest sink of trial 4 (front, north half) on global
routes was reached at 0.41 ns after the mux, 0.73 ns after the root buffer,
1.20 ns after the gate, 2.71 ns after its trunk of 2.6 mm and the tap, 3.19
ns after the branch buffer and 3.64 ns at the flop.

3 Routed result
===============

Trial 4 routed with no router or antenna violation, at 46.12% utilization.
The clock report on the routed database (the flow's extraction with the
kit's maximum rules) is given in the following lines.

::

   core_clk       front      4106    3.364    3.459    3.718    0.354
   core_clk       inbank      226    3.509    3.747    3.804    0.295
   core_clk       outbank     746    3.355    3.667    3.877    0.522
   core_clk       packer     1014    4.034    4.089    4.144    0.110
   core_clk       lane_0     2754    3.202    3.473    3.657    0.455
   core_clk       lane_1     2754    3.614    3.716    3.778    0.164
   core_clk       lane_2     2754    3.263    3.536    3.738    0.475
   core_clk       lane_3     2754    3.227    3.504    3.721    0.494
   core_clk       all       17145    3.202    3.572    4.144    0.942
   pix_clk        all         801    1.901    2.063    2.151    0.250
   mem_clk        all         640    2.392    2.561    2.866    0.474

The before-and-after figures are given in the following table.

================================ ================= =================
Figure (ss_100C_1v60, nominal)   Release (3f1fc87) Trial 4 (39bbb02)
================================ ================= =================
core_clk insertion               3.956 - 4.898 ns  3.202 - 4.144 ns
core_clk skew                    0.942 ns          0.942 ns
pix_clk latest                   2.340 ns          2.151 ns
mem_clk latest                   3.355 ns          2.866 ns
gate coverage                    99.54%            99.45%
================================ ================= =================

The latest arrival fell by 0.75 ns, but the window is still missed. The
balance on global routes left the taps within 0.17 ns of each other, and the
detailed route then delayed the packer tap by 0.5 ns more than the rest, as
it did to input bank 2 in the release layout. The far taps of the front and
the north halves of the lanes sit up to 2.7 mm of wire from the gates, and
the trunk took about 0.47 ns a millimetre, so their least insertion on global
routes is about 3.5 ns.

A fifth trial counted the first round of the balance at the measured 0.25 ns
of a ``clkbuf_4`` stage instead of 0.165 ns. The taps on global routes then
lay at 3.31 to 3.61 ns mean, where trial 4 had left the packer at 4.23 ns, but
repair on global routes left ``core_clk`` setup at -0.920 ns on 26 endpoints,
over the route stage's floor of 0.5 ns, so the stage stopped before detailed
routing. The estimate was put back to 0.165 ns (commit d3107a9), and the
failing paths were not read.

4 Open
======

* The ECO stage stopped on this layout. Its scan padding (three buffers ahead
  of the scan_clk input of the core mux) and its first repair round left
  shorts on three trunk nets and the new padding nets, which the extraction
  refused. No final database, sign-off run or own-check run exists for this
  structure.
* A balance on the routed extraction, to pull the packer back, was not
  built.
* The window needs either a root nearer the middle of the die or a faster
  trunk than one of ``clkinv_16`` stages, both changes of the plan.
* The review of this structure (design review, section 7) found the
  overshoot of the balance, free taps split before the gate row's registers
  move (27 clock pins over the 0.5 ns slew limit at ss on global routes),
  trunk segments over the slew limit, and shift hold at ff failing on global
  routes until the ECO repairs it. Their fixes are not built.
