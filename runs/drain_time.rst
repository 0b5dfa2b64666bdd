.. ============================================================================
.. drain_time.rst  Drain time of a full-size frame
.. ============================================================================

===============================
Drain time of a full-size frame
===============================

1 Run
=====

The testbench ran one full-size frame of 120 spans by 720 lines (691,200
pairs) at the panel's timing, with ``pix_clk`` at 21.367 ns, 1,040 cycles a
line (960 of them pairs) and 30 blanking lines, ``core_clk`` at 13.333 ns and
``mem_clk`` at 14.992 ns. The read map holds 259,200 twelve-bit tiles
(886,950 beats), and the frame's stress keeps every tile twelve-bit, so both
streams carry the largest map of the specification. The memory controller
never stalls and offers the next map as soon as it has taken ``mwr_last``
(controller rule 1). The run was made on commit ff54ef5 with the following
command, in the simulator on the kit's cell models.

::

    make drain-time

The run prints the lines below.

::

    drain: frame of 691200 pairs, last pair at 16667.500 us, mwr_last at 16668.356 us
    drain: next map refilled with 977 beats by 16683.828 us, next frame start at 17335.913 us
    FIGURE drain_time_us 0.856
    FIGURE refill_time_us 15.472
    FIGURE vblank_us 668.412
    drain: drain and refill take 16.328 us of 668.412 us, margin 652.085 us

2 Result
========

The drain is measured from the frame's last pair to the write map's
``mwr_last``, and the refill from ``mwr_last`` to the last read beat taken
before the read stream stops because the input ring is full. The figures are
given in the following table.

============================== ==============
Figure                         Value (us)
============================== ==============
drain (last pair to mwr_last)  0.856
refill (977 beats)             15.472
drain and refill               16.328
vertical blanking              668.412
margin                         652.085
============================== ==============

The write stream keeps up with the frame during the active lines, so the
drain is only the tail of the last span. The refill is set by the size of the
input ring and the read FIFO at one beat a ``mem_clk`` cycle. Drain and refill
take 2.4% of the vertical blanking. The next frame's start was committed at
once, and its first line raised no flag.

The check was seen to fail with the blanking cut to the horizontal blanking
alone (``DRAIN_PLUSARGS=+vblank_lines=0``): drain and refill then took
35.202 us against 1.731 us.

3 Not checked
=============

This run checks no map or compensation content, which the other bench runs
cover at smaller sizes. The controller is ideal, so a controller that is late
to offer the next map or stalls ``mwr_ready`` eats into the margin by its own
delay. Only one frame mix was run.
