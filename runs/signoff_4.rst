.. ============================================================================
.. signoff_4.rst  Fourth sign-off run, from a clean checkout, stopped
.. ============================================================================

===============================================
Fourth sign-off run, rebuilt from a clean clone
===============================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 8c74504 (RTL frozen at
commit 8686162) with an empty build folder, eight layout threads and the
sign-off command's ``--record``. It synthesized the RTL, built the floorplan,
placement, the fourth clock tree (trial J of ``runs/clock_tree_4.rst``),
routes, the ECO stage, the final views and the GDS, and ran the sign-off
command. The layout has 112,636 cells at 45.71% utilization, with no router
or antenna violation. The run was stopped during the DRC deck, after 3,465 s,
once its failures were known, so DRC, goals and the record were not judged
and ``runs/signoff.csv`` was not renewed. The project's own checks did not
run on this layout, except the clock report on its route stage's database.

2 Results
=========

Twenty-five checks passed, among them the bench, coverage, mutants, gate
simulation, equivalence, ``rtl``, structure, crossings, placement, macros,
grid, antennas, routing, LVS, power, IR drop (0.41%, 7.41 mV), corners,
parasitics, sdc, constrained and exceptions. Every setup, hold, recovery,
removal and gating check was met in both modes at every corner: setup at
ss_100C_1v60 by 0.575 ns in ``func`` and 13.802 ns in ``shift``, hold at
ff_n40C_1v95 by 0.125 ns and 0.155 ns. The clock gating checks that failed
the third run pass. The failing lines are given below (the full list is in
``runs/excerpts/signoff_4.txt``).

::

   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew242417/A 1.23 ns (at most 0.5)
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 205.81 ps (at most 150),
              g_lane[2].u_lane.u_dec.header_base[28]$_DFF_P_/CLK; 1345 of 18570 pins over

3 Fixes since
=============

* The slew pins were short nets that the router took far round crowded
  places after the ECO's repairs. The ECO stage now routes such nets again
  ahead of all others (commit ff3e8d6). On a copy of the same routed
  database it then ended with no timing, slew or capacitance miss.
* The pending row of the clock gating checks is removed (commit 3c151ce).
* The clock edges at tt came from ``clkinv_8`` leaves of 30 pins. The leaves
  are now ``clkbuf_16`` of 20 pins (commit 0d98cd3), whose routed flops see
  edges of at most 0.098 ns at tt_025C_1v80. That tree misses the insertion
  window by 13 ps and the skew by 16 ps, and an antenna load cell on one of
  its trunks takes a 0.723 ns edge (``runs/clock_tree_4.rst``).

4 Build of commit 0d98cd3
=========================

``make signoff`` then ran in the same clone, brought to commit 0d98cd3 (and
3c151ce, which changes ``signoff/pending`` alone), and rebuilt every stage.
Its ECO stage ran all four rounds, because the slew of a clock pin that it
cannot repair kept the count of misses above zero, and took 96 minutes. It
ended with every timing check met on its own extraction (setup +0.047 ns at
ss_100C_1v60, hold +0.129 ns at ff_n40C_1v95, shift hold +0.153 ns), no
router or antenna violation, 113,385 cells and 45.85% utilization. The full
sign-off command would not have ended within this round of work, so it was
stopped, and the following were run on the final views instead.

* The clock report (``slow.func`` and ``typical.func``): FAIL. ``core_clk``
  reaches 2.809 to 3.425 ns, a skew of 0.616 ns, both set in the output
  banks. The compensation port flops lie at 3.060 to 3.212 ns (PASS), and
  ``pix_clk``, ``mem_clk`` and gate coverage (99.45%) pass.
* The floorplan check on the final DEF: PASS, every floorplan and scan
  target met.
* The sign-off command with ``--only electrical,slack,clocks`` and, in a
  run of its own, ``--only drc`` (so no sign-off verdict). Slack: PASS, 42
  of 42 items, setup +0.126 ns in ``func`` and +13.741 ns in ``shift`` at
  ss_100C_1v60, hold +0.125 ns and +0.151 ns at ff_n40C_1v95. Electrical:
  OPEN, 17 of 19 items, 23 clock pins over the slew limit at ss_100C_1v60
  alone (worst ``antload92/A`` 0.727 ns, then the padding and leaves of the
  ``mem_write_south`` taps), each under the pending row. No data pin misses,
  so the ECO's detour fix holds in sign-off. Clocks: PASS, 16 of 16 items, so every flop's clock edge at
  tt_025C_1v80 is now within 150 ps and the port registers sit near their
  mean arrival in both modes.
  The DRC deck, started in a run of its own, had not ended after 47
  minutes and was stopped, so DRC is not judged on this layout.

The scan flush, the four-state check and the hand-off views were not run on
this layout.

The routed layout (``runs/route.png``) shows the cause of the remaining
clock misses and of the ECO's hardest routes. The trunks that climb through
the middle gap of the output banks form one dense vertical bundle up the
centre of the die, and the gap's mouth at the top of the output banks
(about x 1,734 um, y 492 um) is where the ECO's router took longest to close
its last violations.

