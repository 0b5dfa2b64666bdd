.. ============================================================================
.. signoff_5.rst  Fifth sign-off run, from a clean checkout
.. ============================================================================

===============================================
Fifth sign-off run, rebuilt from a clean clone
===============================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit cca233d (RTL frozen at
commit 8686162) with an empty build folder, eight layout threads and the
sign-off command's ``--record``. It synthesized the RTL and built the
floorplan, placement, the fifth clock tree (trial Q of
``runs/clock_tree_5.rst``) and the routes, with the same results as that
trial: 110,924 cells, no router or antenna violation and no timing miss on
the route stage's extraction. Its ECO stage repeated the failing ECO of the
trial, so it was stopped in its third round and the two ECO changes were
made (commits c5eba4e and e1859f9).

A second fresh clone of commit e1859f9 took over the first clone's build
folder up to the route stage. The stages decide by the content of their
inputs, so synthesis, floorplan, placement, clock tree and routes were not
run again, and ``make signoff`` (with ``-j 12`` for the sign-off command)
ran the ECO stage, the final views, the GDS, the sign-off command and the
project's own checks. Commit dcc0a74, which changes ``signoff/pending``
alone, was pulled into that clone as the sign-off command started.

2 ECO stage
===========

The ECO stage ran all four rounds in 5,450 s. It put one ``clkbuf_16`` ahead
of the ``mem_read_west_east`` tap, as its clock trim listed. Its first round
repaired setup with 3,854 buffers and hold with 943; the routed rounds then
left 47, 55 and 235 timing misses, and the last 271. It ended with 118,079
cells at 46.29% utilization, no router or antenna violation, and on its own
extraction at ss_100C_1v60 setup at -0.859 ns on 271 ``core_clk`` endpoints
(``pix_clk`` +0.038 ns, ``mem_clk`` +1.408 ns), hold at ff_n40C_1v95 +0.134
ns, and in shift mode setup +13.527 ns and hold +0.152 ns. On the trial's
ECO (commit 6b619be) the same paths had ended at -1.503 ns on 115
endpoints: the price of area let the first round insert more than twice as
many buffers, whose routes then cost more than the repair had counted.

3 Project's own checks on the final views
=========================================

These ran by hand on the final views, beside the sign-off command, with the
same make targets that ``make signoff`` runs after it.

* Clock report (``slow.func`` and ``typical.func``): PASS, every clock
  target met. ``core_clk`` reaches 2.803 to 3.250 ns at ss_100C_1v60
  (nominal), a skew of 0.447 ns; the compensation port flops lie at 2.840
  to 3.215 ns; ``pix_clk`` reaches at most 1.632 ns with a skew of 0.142 ns,
  ``mem_clk`` at most 2.907 ns with a skew of 0.453 ns; gate coverage is
  99.45%. The worst clock pin slew is 0.424 ns at ss_100C_1v60.
* Scan flush on the final netlist: PASS, 16 chains, 18,570 flops, 1,324
  shifts.
* Floorplan check on the final DEF: PASS, utilization 46.29% (46 +-1%) and
  every floorplan and scan target.
* Four-state check (``make xcheck``): PASS on the RTL and the final netlist,
  10 control outputs known from 342 ns to 2,342 ns.

4 Sign-off command
==================

The failing lines are given below. Sign-off's own extraction finds setup
0.415 ns better than the ECO stage's and 216 fewer missing endpoints.

::

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew241841/A 0.8595 ns (at most 0.5)
         fail slew/func/tt_025C_1v80: 1 pins over; worst load_slew241841/A 0.5999 ns (at most 0.5)
         fail slew/shift/ss_100C_1v60: 5 pins over (the same)
         fail slew/shift/tt_025C_1v80: 1 pins over (the same)
   FAIL  slack        40 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.44445 ns, g_lane[2].u_lane.u_dec.window_offset[4]
              to g_lane[2].u_lane.u_dec.value_hold[47]; 55 of 49136 endpoints miss, by 9.821 ns in all
         fail output_setup/func/ss_100C_1v60: -0.001243 ns, u_core_reset.u_ack_sync.second_stage[0]
              to stat_flags[7]; 1 of 144 endpoints miss

Hold is met in both modes at every corner: at ff_n40C_1v95 by 0.130 ns in
``func`` and 0.146 ns in ``shift``. Shift setup holds 13.517 ns. Every
clock gating check passes. The clocks check passes 16 of 16 items, so the
clock edges at the flops at tt_025C_1v80 stay under 150 ps and the port
registers stay within their bounds. The slack row of ``signoff/pending``
(commit dcc0a74) was pulled 55 s after the command had started and did not
name the output budget; ``signoff/pending`` now lists all three misses
(commit 5e0b8a4).

Passed: lock, design, size, bench, coverage, structure, equiv, mutants
(four survivors noted), crossings, gatesim (24 of 24), antenna, grid, macros,
rtl, power, placement, parasitics, corners, exceptions, constrained, clocks,
sdc, IR drop (0.42%, 7.51 mV at tt_025C_1v80), routing (6 of 6) and LVS (10
of 10).

DRC passed (3 of 3) after 5,838 s, and goals passed (4 of 4). The verdict
was SIGNOFF FAIL with 27 checks passed and slack and electrical failed; the
command wrote its 17 figures to ``runs/signoff.csv`` (setup -0.444 ns, hold
+0.130 ns, 71,729 synthesized cells, 129.73 mW). The hand-off step of ``make
signoff``, which follows the command, had not run when this record was
written. The command's printed lines are in ``runs/excerpts/signoff_5.txt``.
