.. ============================================================================
.. reset_mend_tests.rst  Tests of the fill and head reset mends
.. ============================================================================

======================================
Tests of the fill and head reset mends
======================================

1 Cause
=======

Two mends of release 1.2 had no test aimed at the case they mend. The fill of
the input ring after a reset was tested at power-up, after a core reset in
blanking and after a memory reset, each at a read duty of 86%. With the fill's
old rule (``fill_ignore_next = mem_down | (fill_ignore & ~frame_start)``) the
resets run of commit 622ae7a failed on 8 of 12 seeds and passed on the other
four. The power-up case failed on two seeds, the core reset on four and the
memory reset on four, each losing 1 to 146 pairs. The front head's clear at a
pixel reset (``item_done | pix_down``) was caught by the sweep of a pixel
reset just after a frame start, but no test placed the reset on the commit of
a frame start that waits at the FIFO head behind the previous frame's drain.

2 Fix
=====

Commit 01403d9 adds both tests to the testbench, in existing runs.

- ``+test=resets`` starts with the read stream and ``mwr_ready`` each
  stalling for 100 to 300 ``mem_clk`` cycles every 2,000 to 2,300 cycles
  from power-up on. The bench stretches the first blanking (64 us and at most
  34 us more) so that a read stall falls in the first frame's first line,
  where only a ring filled in the blanking carries the frame. Two more frames
  follow. Four trials then reset the core for 342 ns at a random pair and
  phase of a frame at 86% read duty, and the first frame, sent 64 us after
  the stored map is offered again, must keep every pair.
- ``+test=reset_min`` sends a 2 x 1 frame A, frame B's start and 14 to 60
  pairs behind it, and a 342 ns pixel reset at a random part of the next
  ``pix_clk`` period. Where B first commits, the counts on either side are
  tried at eight phases more. Frame C after the reset must be whole, B must be
  flushed or committed and ended early, and the sweep must see both.

``make test-mends`` (commit 8905052) runs each of the two runs on the RTL and
on a copy with the line before the mend put back, and requires an error of
the new test on the copy.

3 Runs
======

The runs were made in the simulator on the RTL of release 1.2 and on the two
patched copies of ``tests/cases/mends``, with the bench of 622ae7a (before)
and of 01403d9 (after), over ``+seed=1`` to ``+seed=12``. Each cell gives the
seeds on which the run failed, out of 12. Both runs passed on every seed on
the unpatched RTL, before and after.

================================== ===================== ====== =====
RTL                                Run                   Before After
================================== ===================== ====== =====
fill's old rule                    ``+test=resets``      8      12
head cleared only by ``item_done`` ``+test=reset_min``   12     12
================================== ===================== ====== =====

After the change, with the fill's old rule, the power-up case lost 100 to 630
pairs on every seed, and at least one of the four core reset trials lost 2 to
101 pairs on 11 seeds (none on seed 5). With the head cleared only by
``item_done``, the new test failed on every seed with 5 to 8 errors of its
own, beside 10 of the older sweep. The fixed runs of the sign-off command's
bench check, on the same patched copies, gave the following lines
(``runs/excerpts/reset_mend_tests.txt``).

::

    BENCH ERROR at 162988.628 ns: the first frame after power-up: 3740 of 3840 pairs added their stress (100 blank, 0 bad)
    BENCH ERROR at 440025.796 ns: a pixel reset 36 pairs behind a waiting frame start: 2 compensation frames and 2 written maps, 3 expected from A, B and C

On the RTL, with the bench of 01403d9, the sign-off command's lock, design,
bench, coverage and mutant checks passed. The sweep printed the following line
in the fixed run.

::

    reset_min: resets behind a waiting frame start: 31 flushed it, 26 ended its frame early (6 before its first pair), 14 came after its last pair

The bench's figures are given in the following table.

============================== ============ ============
Figure                         622ae7a      01403d9
============================== ============ ============
lines covered                  99.196%      99.374%
branches covered               97.885%      98.077%
mutants caught (all, control)  28, 18       28, 18
``+test=resets`` simulated     0.82 ms      2.11 ms
``+test=reset_min`` simulated  0.35 ms      0.66 ms
bench check's simulation time  4.4 s        6.1 s
============================== ============ ============

The gate simulation of the sign-off command passed, 24 of 24, on release
1.2's synthesized and final netlists with the bench of 01403d9, and ``make
late-request`` and ``make test-late-request`` passed.

4 Open
======

With the head cleared only by ``item_done``, the new test sees frame C lost,
because the stale ``sof_done`` skips C's ``pix_sof``, and not C's first tile
written wrong as found before the test was written. A reset that falls between
B's commit and the take of its first pair lies in a window of about one
``core_clk`` cycle. The sweep counts it (2 to 6 times on each seed) but does
not require it. B completes before the reset in every trial with about 47 or
more pairs behind its start. The core reset trials in mid-frame caught the
fill's old rule in 17 of 48 trials over the 12 seeds, so the resets run rests
on the power-up case for that rule. The full sign-off and the release run were not
repeated, because the RTL, the constraints and the flow are those of release
1.2.
