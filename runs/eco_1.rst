.. ============================================================================
.. eco_1.rst  ECO for the shift mode and scan_mode misses
.. ============================================================================

=====================================
ECO on the second routed 4-lane block
=====================================

1 Run
=====

The ECO stage ran on a copy of the second routed layout of the four-lane
design (116,443 cells, 47.06% utilization, no router or antenna violation,
functional setup and hold met at both corners). It was aimed at three checks
that the first sign-off run failed: the slew on the ``scan_mode`` net, hold
in shift mode and the port skew under ``scan_clk``. The stage took 114 s on
eight threads, and the final views were written from its database. Sign-off
then ran its slack, electrical and clocks checks on those views.

2 Causes
========

``scan_mode`` is held at 0 by case analysis in the functional constraints,
so the net has no slew in the timer and repair never buffered it. It runs
from the south edge to the three clock muxes and to the scan port gates
across the die. The functional constraints now leave it free when the flow
sets ``::scan_mode_free``, as they already did for ``scan_en``, and the ECO
runs ``repair_design`` with both free.

Under ``scan_clk`` the three domains share one clock, and the clock reaches
the memory domain late, not early. The clock mux of the memory domain sits
at the north edge, and ``scan_clk`` is fed to it from the south edge through
a chain of data buffers that repair built, while the core mux sits beside
the pin. The shift-mode hold path of the first run shows it:

::

    Startpoint: u_wr_fifo.store[6][42]$_DFFE_PP_
    Endpoint: u_memport.out_data[42]$_DFFE_PP0P_
         1    9.1359    0.0874    0.3592    0.7397 ^ u_core_clkmux.u_cell/X (sky130_fd_sc_hd__mux2_4)
         1   15.3497    0.1196    0.4617    3.8975 ^ u_mem_clkmux.u_cell/X (sky130_fd_sc_hd__mux2_4)
                                            -1.2297   slack (VIOLATED)

The memory port registers were therefore about 1 ns later than the core
ones, which caused both the port skew and the hold misses from core
registers into the memory port. Padding the pixel and memory trees, as first
planned, would have widened both, so the ECO pads the ``scan_clk`` input
(A1) of the core and pixel clock muxes instead. These buffers carry no
functional clock, so the functional trees and their insertion are unchanged.

3 Fix
=====

The ECO now does the following, in order:

* finds the registers on port paths (1,262, against 1,251 in sign-off) and
  the clock mux behind each of them,
* measures the mean ``scan_clk`` arrival of each domain at the slow corner,
  with the shift constraints alone,
* adds ``clkbuf_2`` stages ahead of the ``scan_clk`` input of each mux until
  its domain is within 0.2 ns of the latest one,
* times the functional and shift modes together, each at both corners, and
  repairs slew, setup and hold in all four scenes.

The mean arrivals at the slow corner, under the late derate, are given in the
following table.

================ =========== ========== ========== ======= =======================
Step             Core (ns)   Pix (ns)   Mem (ns)   Mean    Largest distance (ns)
================ =========== ========== ========== ======= =======================
Before padding   5.231       5.767      6.284      5.774   0.935
After padding    6.243       6.104      6.281      6.254   0.452
================ =========== ========== ========== ======= =======================

Six stages were added ahead of the core mux and two ahead of the pixel mux.
Repair then buffered 63 nets for slew (77 buffers) and added 2,157 hold
buffers for 621 endpoints.

4 Results
=========

The stage's own figures, from the flow's extraction, are given in the
following table, with slacks in ns.
The shift figures before the ECO were read on the routed layout with the
shift constraints alone.

=============================== =================== ===================
Figure                          Before ECO          After ECO
=============================== =================== ===================
Setup, func, ss, core/pix/mem   0.356/3.944/1.747   0.350/4.689/0.233
Hold, func, ss, worst           0.430               0.431
Hold, func, ff, worst           0.099               0.152
Setup, shift, ss                13.950              14.065
Hold, shift, ss                 -1.165              0.664
Hold, shift, ff                 -0.587              0.163
Router and antenna violations   0 / 0               0 / 0
Cells                           116,443             118,689
=============================== =================== ===================

Sign-off then judged the final views of the ECO (slack, electrical and
clocks checks only). The first run's figures are from the first routed
layout, so the comparison is between two layouts of the same flow. It is
given in the following table.

============================= ====================== ===================
Sign-off item                 First run              After ECO
============================= ====================== ===================
slack                         FAIL                   PASS, 42 of 42
Hold, shift, ss / tt / ff     -1.230/-0.675/-0.398   0.656/0.299/0.163
Hold, func, ss / tt / ff      0.487/0.201/0.093      0.424/0.224/0.139
Setup, func, ss               0.607                  0.251
electrical                    FAIL                   FAIL, 17 of 19
Slew, ss, pins over (worst)   149 (1.033 ns)         37 (0.689 ns)
Slew, tt, pins over           31                     0
clocks                        FAIL                   PASS, 16 of 16
Port skew, shift, ss          1.430 ns               0.545 ns
============================= ====================== ===================

No pin of the ``scan_mode`` net, the clock muxes or the scan outputs is
over the limit now. The slew misses left at ss are 37 pins between 0.50 and
0.69 ns, all on nets that repair judged within the limit by the flow's
extraction. The worst lie on chains of repair buffers, some of them added
by this ECO (``load_slew246573``, ``load_slew246542``), and eight are on
the south free clock tree (its first buffer and seven leaf inputs, up to
0.546 ns), which repair does not touch.

::

    fail slew/func/ss_100C_1v60: 37 pins over; worst load_slew246573/A 0.6885 ns (at most 0.5)

A second ECO with a slew margin of 20% on ``repair_design`` added 340
buffers in 290 nets but did not help. Timed by the flow with sign-off's
maximum extraction rules, it left 35 pins over with the worst at 0.93 ns,
against 41 pins and 0.71 ns for the first ECO under the same check. The
margin was therefore not kept, and that layout was not judged by sign-off.

5 Open points
=============

The slew check still fails at ss. A repair that extracts with sign-off's
rules is the next step. The leaves of the south free clock tree also need
a lower slew target in the tree builder.

The final views were written by running the finish script with the ECO's
database directly, because the make target would have rebuilt the whole
flow in the copy. Two points of the build need a change in the Makefile.
The final stage picks the ECO only when routing left a functional miss, as
the count in ``route.misses`` covers the functional mode alone, so a layout
that misses only in shift mode skips it. The ECO's stamp does not list the
shift constraints among its inputs.
