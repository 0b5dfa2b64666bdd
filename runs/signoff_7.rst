.. ============================================================================
.. signoff_7.rst  Seventh sign-off run, release 1.0
.. ============================================================================

=======================================
Seventh sign-off run, release 1.0
=======================================

1 Changes since the sixth run
=============================

The sixth sign-off run (``runs/signoff_6.rst``) failed on one clock pin,
``clock_trunk_inram_west_east_1/A``, at 0.583 ns against the 0.5 ns slew
limit. These commits followed it.

* 8d099f8: the reroute stage moves the load inverter of a clock trunk net
  whose load slew exceeds 0.45 ns 150 um towards its driver, legalizes it and
  routes its two nets again first, in place of giving the net wide tracks.
* a045f5b: the reroute stage saves its database only after its slew and
  capacitance check passes.
* 1b10d09: ``signoff/pending`` emptied.
* d7a3923: ``make signoff`` reads the sign-off command's verdict as passing
  when its last line begins with SIGNOFF PASS, alone or followed by its
  count. The rule had matched the whole line against SIGNOFF PASS, so it
  refused the passing line ``SIGNOFF PASS lifou_smc: 30 passed; ...`` of the
  first command below. ``make test-signoff-verdict``, now part of CI, checks
  the rule on the cases in ``tests/cases/signoff_verdict``; it was seen to
  fail with the old whole-line match and with an unanchored match.

The RTL, the constraints and the layout scripts up to the ECO stage are
unchanged since the sixth run.

2 Build
=======

The run was made in a clean clone whose build folder was a link to a cache
folder holding the sixth run's build. Every stage records the content of its
inputs, so ``make`` reran only the reroute stage, the final views and the
GDS, at 8d099f8 and a045f5b, and found every stage current at 1b10d09 and
d7a3923. The reroute stage moved the inverter to (1,750.8, 1,096.2) um. On
its own extraction at ss_100C_1v60 it gave the figures of the following
table.

================================================== =================================
Figure                                             Reroute stage
================================================== =================================
load slew, ``clock_trunk_inram_west_east_2_out``   0.492 ns before, 0.420 ns after
load slew, ``clock_trunk_inram_west_east_1_out``   0.269 ns
setup WNS core / pix / mem                         +0.203 / +5.575 / +0.650 ns
hold WNS at ff_n40C_1v95 core / pix / mem          +0.127 / +0.099 / +0.116 ns
router and antenna violations                      0 and 0
cells, cell area, utilization                      118,367, 1,391,429 um2, 45.99%
run time                                           128 s
================================================== =================================

3 First command, at 1b10d09
===========================

``make signoff SIGNOFF_RUN="signoff run signoff/lifou_smc.toml --release -j
14"`` ran at 1b10d09. The sign-off command ended in SIGNOFF PASS with 30
checks passed and frozen, rebuilt, levels and faults not applicable, and the
clock, scan, four-state, floorplan and hand-off checks passed. ``make
signoff`` still reported ``failed: command``, because of the verdict match
mended in d7a3923.

4 Release run, at d7a3923
=========================

``make signoff SIGNOFF_RUN="signoff run signoff/lifou_smc.toml --release -j
14"`` then ran at d7a3923, with ``signoff/pending`` empty. The sign-off
command ended in SIGNOFF PASS with 30 checks passed, in 5,618 s, with
frozen, rebuilt, levels and faults not applicable, and ``make signoff``
ended with ``the sign-off command and every own check pass``. Its checks and
figures equal those of the first command; only the order in which the
checks finished and the bench's run time differ. The command's lines are in
``runs/excerpts/signoff_7.txt``, and its main figures are given in the
following table.

======================================== =====================================================
Figure                                   Release run
======================================== =====================================================
setup, worst of every mode and corner    +0.397 ns, func at ss_100C_1v60
                                         (``u_pix_fifo.store[2][8]`` to ``u_front.gap_left[13]``)
setup, shift at ss_100C_1v60             +13.525 ns
hold, worst of every mode and corner     +0.096 ns, func at ff_n40C_1v95
hold, shift at ff_n40C_1v95              +0.114 ns
slack items                              42 of 42
electrical                               19 of 19; worst slew 0.349 ns at an SRAM address
                                         pin, no clock pin over 0.5 ns
clock edges at the flops, tt_025C_1v80   124.2 ps at most (limit 150 ps)
port skew at ss_100C_1v60                core 0.195 ns, mem 0.264 ns, pix 0.081 ns
IR drop, tt_025C_1v80                    VGND 7.81 mV (0.434%), VPWR 7.62 mV (0.423%)
power, tt_025C_1v80                      129.18 mW, 65.14 mW of it the SRAM estimate
DRC, LVS, routing                        3 of 3, 10 of 10, 6 of 6; 0 opens, 0 shorts
synthesized cells, placed cells          71,729, 118,367
die, utilization                         3,524.98 x 2,358.24 um, 45.99%
wire length                              9.861 m, 0 router violations
record                                   19 of 19 within their bounds of ``runs/signoff.csv``
======================================== =====================================================

5 Project's own checks on the final views
=========================================

``make signoff`` ran the project's own checks on the same final views. Their
results are given in the following table.

================== ===========================================================
Check              Result
================== ===========================================================
clock report       PASS at ss_100C_1v60 in func: ``core_clk`` 2.616 to
                   3.154 ns (skew 0.538 ns), compensation port flops 2.756 to
                   3.050 ns, ``pix_clk`` at most 1.641 ns (skew 0.140 ns),
                   ``mem_clk`` at most 2.826 ns (skew 0.467 ns), 99.45% of
                   17,129 flops behind a regional gate; worst clock pin slew
                   0.478 ns; shift, tt_025C_1v80 and ff_n40C_1v95 also pass
scan flush         PASS, 16 chains, 18,570 flops, 1,324 shifts
four-state check   PASS on the RTL and the final netlist
floorplan check    PASS on the final DEF
hand-off views     LEF (317 signal pins, 85 VPWR and 84 VGND straps on met5),
                   netlist, SDC of both modes, SPEF and Liberty of each
                   corner, each corner in a session of its own; the Liberty
                   check passes at all three corners, worst difference
                   -0.006 ns at ss_100C_1v60 (552 arcs, tolerance 0.020 ns)
================== ===========================================================

The per-region clock latency is given in the integration notes, section 5.

6 Record, and what was not run
===============================

* The sign-off command's figures were recorded in a third run on the same
  build at d7a3923, ``signoff run signoff/lifou_smc.toml --record -j 12``,
  after the release run: SIGNOFF PASS, 29 checks passed, the record itself
  not compared. ``runs/signoff.csv`` now holds its figures, which equal the
  release run's.
* The build was not remade from synthesis for this run; the stages up to
  the ECO are the sixth run's, with the same inputs (section 2).
* The chip-level reading of the LEF, Liberty and SPEF views, which is the
  chip's own step.
