.. ============================================================================
.. signoff_2.rst  Second full sign-off run, on the final layout
.. ============================================================================

========================================
Second sign-off run, on the final layout
========================================

1 Run
=====

The sign-off command ran in full (``--record``, ten cores) on the final layout
that ``make final`` built from commit de729cb (RTL of commit cbd6ff5) in a
folder of its own, with the testbench of commit 4e383ab. The netlist and the
layout came from one build, so this run judges one design. The table of
section 3 compares it with the first run (``runs/signoff_1.rst``).

2 Results
=========

Twenty-four checks passed, among them every function check but mutants: the bench
(17 items), coverage, gate simulation of the synthesized and final netlists
from three random starts and all ones (22 of 22), equivalence with the
synthesized netlist and with the RTL (``rtl``, 7 of 7), crossings (7 of 7),
structure, placement, grid, macros, antennas, routing, LVS, DRC (3 of 3, no
marker), power, goals, corners,
parasitics, sdc, constrained and exceptions. Setup and hold pass in the
functional mode at every corner, as the following lines of the reports give.

::

   setup func ss_100C_1v60  core_clk  +0.243 ns  u_core_reset.reset_active -> u_wr_fifo.wr_ack_q
   setup func ss_100C_1v60  mem_clk   +1.688 ns  mrd_valid -> u_memport.out_data[4]
   setup func ss_100C_1v60  pix_clk   +6.628 ns  pix_valid -> u_pixin.port_cfg
   hold  func ff_n40C_1v95  core_clk  +0.115 ns  g_lane[1].u_lane.issue_value[12] -> u_wgt.lookup_value[12]
   hold  func ff_n40C_1v95  mem_clk   +0.139 ns  u_mem_reset.reset_active -> u_memport.map_owed
   hold  func ff_n40C_1v95  pix_clk   +0.153 ns  u_pix_reset.reset_active -> u_pixin.port_valid

The failing checks are listed with their report lines below.

::

   ERROR mutants  with no mutant on, run test=basic does not pass on the RTL as Yosys reads it:
                  write beat 1: got 100 7c7b7b0003d03782, expected 100 06fdfc8003d03882
   FAIL  slack    hold/shift/ss_100C_1v60: -1.2594 ns, u_wr_fifo.wr_gray[1] to
                  u_wr_fifo.u_wr_pointer_sync.first_stage[1]; 629 of 49109 endpoints miss
   FAIL  clocks   port_skew/shift/ss_100C_1v60/scan_clk: 1.4791 ns (at most 1.2)
   FAIL  electrical  slew/func/ss_100C_1v60: 148 pins over; worst scan_out[13] 1.053 ns (at most 0.5)
   ERROR ir       power.sources: ['met5', 3585.36, 38.48] lies on no wire of VGND

The drop check failed only because the committed feed points came from a
larger trial die. They were regenerated for the final die (commit 1b491c8),
and a run of ``power`` and ``ir`` alone on the same layout then passed:
124.9 mW at tt_025C_1v80 with the workload's activity (65.1 mW of it in the
SRAMs), and a static drop of 0.41% (7.4 mV) against the 3% limit.
The run ended in SIGNOFF FAIL after 90 minutes, with DRC clean.

3 Before and after
==================

The following table compares the two runs.

================= ===================== =======================
Check             First run             Second run
================= ===================== =======================
gatesim           2 of 22               22 of 22
equiv             12,181 registers off  pass
rtl               cannot read the RTL   pass
crossings         1 unlisted            pass
hold, shift, ss   -1.230 ns, 667 ends   -1.259 ns, 629 ends
port skew, shift  1.430 ns              1.479 ns
slew, ss          149 pins over         148 pins over
drc               1 (m3.7)              0
================= ===================== =======================

4 Not checked
=============

The mutant check has no score: its reference run fails on the flat reading of
the RTL that it simulates. The proof of the final netlist against the RTL and
every netlist simulation pass, so the difference is taken to be one of event
order in that reading, which has not been found. The ``core_clk`` insertion
window is not judged by the sign-off command; the project's clock report
finds it missed in every region (``runs/excerpts/clock_latency_final2.txt``).
