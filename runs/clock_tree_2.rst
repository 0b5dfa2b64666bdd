.. ============================================================================
.. clock_tree_2.rst  Inverter trunks, mem_clk taps and balance on routes
.. ============================================================================

=====================================
Second clock tree of the 4-lane block
=====================================

1 Runs
======

The second full sign-off run failed the project's clock report on the final
layout of commit de729cb. ``core_clk`` reached its flops and SRAM clock pins
at 3.774 to 4.874 ns with derates at ss_100C_1v60, against the window of 2.6
to 3.4 ns, and its skew was 0.669 ns against 0.6 ns. The clock trees were
rebuilt three times on that layout's placement (the netlist of commit
de729cb), each time through routing, the ECO stage and the final views, and
judged by the clock report and by sign-off's slack, electrical and clocks
checks. The release run then rebuilt the whole design from a clean checkout
(``runs/signoff_3.rst``).

2 Causes
========

The stages of the latest path of the first tree were the clock mux, the root
buffer and the gate (1.18 ns together), two or three ``clkbuf_16`` trunk
buffers at 0.41 to 0.56 ns each, and the tree builder's four levels. The
largest gap came after routing, though. The tree builder's trees lay within
0.17 ns of each other on placement parasitics, and routing spread them to
0.669 ns, most of it in the crowded lanes and in the output banks, whose
SRAM clock pins shared taps with flops and arrived 0.4 ns early.

On the first rebuild ``mem_clk`` also came out late, at 4.042 ns with derates
against 3.5 ns. Its single tree ran from the mux at the north edge down the
centre column to about 100 write-back registers, with nets of up to 355 fF
that the tree builder had not planned for.

The ECO stage read its own extraction into the functional scenes only, so
its shift scenes had no parasitics. It reported shift hold met by 0.50 ns
where sign-off found 545 endpoints missing by up to 1.03 ns.

3 Fixes
=======

The following changes were made, in the order of the runs.

* Each trunk runs from a ``clkbuf_16`` beside its gate through an even number
  of ``clkinv_16``, at most 1,200 um apart. An inverter driving 800 um takes
  about 0.25 ns at the slow corner against 0.45 ns for a buffer.
* The SRAM clock pins of each bank row have taps of their own, and padding
  goes to the head of each trunk, where the input is light.
* ``mem_clk`` gets trunks from its mux to taps of its own (read half of the
  read FIFO, and the rest), padded among themselves.
* After global routing each tap is padded again to its clock's latest tap,
  in two rounds of measured stages.
* The ECO extracts each corner with the kit's rules into every scene, the
  shift scenes included, and runs a second repair round after its detailed
  route.

A tree repair after the detailed route was tried and dropped, since it undid
its ``core_clk`` round and changed nothing on ``mem_clk`` (review finding 6.1).
Resizing the drivers of the last slew misses to the strongest buffers was
also tried in the ECO and dropped, since the detailed route then left 489
violations.

4 Results
=========

The clock report's figures at ss_100C_1v60 in ``func`` mode are given in the
following table, with derates where the window is judged. The trial layouts
share the placement of commit de729cb. Their scripts are those of commits
734ea8f and b8634fa (trial 3), with trial 1 an earlier state of the first of
them. The release layout was rebuilt from a clean checkout of commit 3f1fc87,
with the netlist of the RTL freeze and a placement density of 0.45.

================================ ============== ============== ============== ==============
Figure                           Before         Trial 1        Trial 3        Release
================================ ============== ============== ============== ==============
core_clk, with derates (ns)      3.774 - 4.874  3.882 - 4.925  3.845 - 4.665  3.758 - 5.143
core_clk, nominal (ns)           3.973 - 4.642  \-             4.047 - 4.442  3.956 - 4.898
core_clk skew (ns, limit 0.6)    0.669          0.605          0.395          0.942
mem_clk latest (ns, limit 3.5)   3.384          4.042          3.246          3.355
pix_clk latest (ns, limit 3.5)   2.336          \-             2.338          2.340
================================ ============== ============== ============== ==============

Sign-off's slack check failed on trial 1 (shift hold, and ``mrd_ready`` by
0.26 ns). On trial 3 it passed all 42 items (setup +0.232 ns, hold +0.123
ns), the clocks check passed all 16, and the electrical check left
33 pins over the 0.5 ns slew limit at ss_100C_1v60 (worst 0.716 ns), all on
repair buffers in the lanes, whose short connections the router took the long
way round.

The release layout lost the skew that trial 3 had met. On its global routes
the taps lay within 0.16 ns of each other (4.16 to 4.35 ns mean), but the
detailed route delayed the clock of input bank 2 and the north half of lane 3
by up to 0.5 ns more than the rest, so the balance on global routes is not
enough on its own. The next step is a balance on the routed layout, in the
ECO stage; ``scan_clk`` takes the same trunks behind each mux, so the tap
arrivals can be read there without the functional constraints.

No tree of this structure meets the window. Review finding 5.1 puts the
least insertion of the front tap at 3.73 ns, or 3.91 ns with the late
derate, and every other tap is padded to the latest one. The window stays
open in ``signoff/pending``.
