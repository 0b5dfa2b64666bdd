.. ============================================================================
.. signoff_3.rst  Third full sign-off run, from a clean checkout
.. ============================================================================

==============================================
Third sign-off run, rebuilt from a clean clone
==============================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 3f1fc87 (RTL frozen at
commit bca6157) with an empty build folder, eight layout threads and the
sign-off command's ``--record``. It synthesized the RTL, built the floorplan,
placement, clock trees, routes, the ECO stage, the final views and the GDS,
then ran the sign-off command in full and the project's own checks. The
layout has 123,009 cells at 47.46% utilization, with no router or antenna
violation in the flow's own checks.

2 Results
=========

The run ended in SIGNOFF FAIL after 87 minutes, with 27 checks passed. The
function checks all passed: the bench (18 items), coverage, mutants (28 of
30 mutants caught over all modules, 17 of 20 in control logic), gate
simulation of the synthesized and final netlists (24 of 24), equivalence with
the synthesized netlist and with the RTL (``rtl``, 7 of 7) and crossings.
So did structure, placement, grid, macros, antennas, routing, LVS, DRC (3 of
3), power (128.6 mW at tt_025C_1v80), IR drop, corners, parasitics, sdc,
constrained, exceptions, clocks (16 of 16, port skew in both modes) and
goals. The failing checks are given in the following lines.

::

   FAIL  slack       setup/func/ss_100C_1v60: -0.057104 ns, u_core_reset.reset_active/Q to
                     u_gate_packer.u_cell/GATE; 2 of 49103 endpoints miss
   OPEN  electrical  slew/func/ss_100C_1v60: 9 pins over; worst load_slew238032/A 0.6459 ns
                     (at most 0.5)

The mutant check left five survivors, which no test kills. By reading of the
RTL, not proved, the write FIFO's pointer bit (``smc_afifo.v`` line 202)
costs only speed, the output bank's clock request (``smc_outbank.v`` line
192) only power, and the pixel domain's internal reset (``smc_rstctl.v``
line 56), the input bank's ``header_busy`` term (``smc_inbank.v`` line 192)
and the front's lost-word flag (``smc_front.v`` line 514) sit in logic that
other terms already cover.

The worst paths of each clock and mode are given in the following lines, from
the sign-off timing reports (slack in ns).

::

   setup func  ss_100C_1v60  core_clk  -0.057  u_core_reset.reset_active -> u_gate_packer.u_cell (gating check)
   setup func  ss_100C_1v60  mem_clk   +0.053  mwr_ready -> u_memport.out_data[49]
   setup func  ss_100C_1v60  pix_clk   +5.688  pix_valid -> u_pixin.port_data[20]
   setup func  ss_100C_1v60  crossing  +0.246  u_pix_fifo.store[4][65] -> u_front.irq (max_delay)
   hold  func  ff_n40C_1v95  core_clk  +0.146  u_wr_fifo.store[2][63] -> u_wr_fifo.store[2][4]
   hold  func  ff_n40C_1v95  mem_clk   +0.176  u_rd_fifo.store[2][59] -> u_rd_fifo.store[1][59]
   hold  func  ff_n40C_1v95  pix_clk   +0.167  u_pix_fifo.store[1][11] -> u_pix_fifo.store[0][11]
   setup shift ss_100C_1v60  scan_clk  +12.601 u_inbank.g_bank[3].u_sram.u_macro -> g_lane[0].u_lane.u_dec.window_high[58]
   hold  shift ff_n40C_1v95  scan_clk  +0.146  u_wr_fifo.store[2][63] -> u_wr_fifo.store[2][4]

The one setup miss is the clock gating check of two regional gates. Their
enable takes the core reset term from ``u_core_reset.reset_active``, whose
flop the flow placed in a north free tap, padded to 4.26 ns, while the gates
see the clock at 0.70 ns by the pin. The check thus loses 3.5 ns of the
13.333 ns cycle to the clock tree before the reset net's 8.4 ns across the
die. Placing that flop beside the gates, on the south free tap, is the fix,
and it is not built yet.

The static drop is 7.5 mV (0.42%) on each rail against the 3% limit, with the
feed points at both ends of the met5 straps.

The project's own checks in the same ``make signoff`` gave the following
results.

::

   FAIL  clock      insertion: core_clk 3.758 to 5.143 ns with derates (window 2.6 to 3.4)
                    skew: core_clk 0.942 ns (limit 0.6)
                    mem_clk at most 3.355 ns, pix_clk at most 2.340 ns, coverage 99.54%: pass
   PASS  scan       16 chains, 18553 flops, 1323 shifts
   PASS  xcheck     10 control outputs known from 342.0 ns, on the RTL and the netlist
   FAIL  floorplan  utilization: 47.46% of the core by cells, taps and macros (target 46% +-1);
                    macros, keep-outs, 317 pins, 16 scan chains and layers pass
   PASS  handoff    LEF, netlist, SDC of each mode, SPEF and Liberty of each corner, GDS

The per-region latency table of the clock report is kept in
``runs/excerpts/clock_latency_final3.txt``, and the sign-off command's own
lines in ``runs/excerpts/signoff_3.txt``.

3 Before and after
==================

The following table compares this run with the second one
(``runs/signoff_2.rst``, layout of commit de729cb).

================================ ======================== ========================
Item                             Second run (de729cb)     This run (3f1fc87)
================================ ======================== ========================
Cells after routing              116,443                  123,009
Setup, func, ss, core / mem      +0.243 / +1.688          -0.057 / +0.053
Hold, func, ff, worst            +0.115                   +0.146
Hold, shift, ss                  -1.259, 629 endpoints    +0.642
Port skew, shift                 1.479 ns (limit 1.2)     passed (clocks 16 of 16)
Slew, ss, pins over              148 (worst 1.053 ns)     9 (worst 0.646 ns)
core_clk, with derates           3.774 to 4.874 ns        3.758 to 5.143 ns
core_clk skew                    0.669 ns                 0.942 ns
mem_clk latest                   3.384 ns                 3.355 ns
IR drop per rail                 0.41% (separate run)     0.42%
Mutants                          no score                 28 of 30, 17 of 20
================================ ======================== ========================

4 Not checked
=============

The SRAM paths rest on the typical-only SRAM view, so their slacks at the
slow and fast corners are estimates. The drain time of a full-size frame was
not measured.
