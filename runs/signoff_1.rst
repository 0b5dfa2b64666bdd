.. ============================================================================
.. signoff_1.rst  First full sign-off run of the routed block
.. ============================================================================

====================================
First sign-off run on a routed block
====================================

1 Run
=====

The sign-off command ran in full on the first routed layout (commit 22b4d00,
four lanes, 119,702 cells) from 00:25 to 01:43, with ten cores. It ended in
SIGNOFF FAIL with 18 checks passed. The layout under it had been routed from
a netlist whose RTL was still being changed, so the files were not all of one
commit, and the run was taken as a survey of every check. The following
table gives each check that failed, with the cause found and the fix.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line (short)
     - Cause
     - Fix
   * - mutants, rtl
     - Yosys cannot read the RTL
     - the RTL's arming flop had no else branch, and its checks sat under an
       asynchronous sensitivity
     - plain clocked blocks (f28190a)
   * - gatesim, power, ir
     - every run fails on both netlists, write beat 39 differs
     - the testbench wrote the pixel inputs in the clock edge's own time step,
       so netlist flops took valid and data from different pairs
     - inputs driven 1 ps after the edge (testbench commit after cbd6ff5)
   * - equiv
     - 12,181 of 18,555 registers differ from the synthesized netlist
     - the synthesized netlist had been rebuilt after the layout
     - one build of netlist and layout from one commit
   * - crossings
     - ``u_pixin.drop_seen`` to ``u_drop_sync.first_stage`` unlisted
     - the drop flag crossing had no entry
     - listed as a synchronizer (47587a6)
   * - slack
     - hold in shift mode, -1.230 ns at ss, 667 of 49,109 endpoints
     - FIFO words into the memory port registers, timed under scan_clk where
       the functional clocks share one source, were never repaired for hold
       in shift mode
     - open: hold repair with the shift constraints loaded
   * - clocks
     - port skew in shift, 1.430 ns against 1.2 ns
     - the memory and pixel trees are about 1 ns shorter than the core
       trunk, and in shift mode all port registers share scan_clk
     - open: pad the pixel and memory trees toward the core insertion
   * - electrical
     - 149 pins over the 0.5 ns slew limit at ss, worst
       ``u_pix_clkmux.u_cell/S`` 1.033 ns
     - scan_mode, held by case analysis, gets no buffer tree from repair
     - open: free scan_mode during repair, as scan_en already is
   * - drc
     - one m3.7 (metal 3 hole area) at (2,592.43, 1,354.87) um
     - a small enclosed gap left by the router
     - open: an ECO fill of the hole

2 Passed
========

Lock, design, bench (17 items), coverage, size (72,182 synthesized cells),
structure, grid, placement, macros, antenna, parasitics, corners, routing,
LVS, exceptions, constrained, sdc and goals passed. Setup and hold passed in
the functional mode at every corner. The goals read 300.1 M subpixels/s of
capacity (at least 281) and 2,276,308 um2 of macros.
