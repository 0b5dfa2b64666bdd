=====================================================
Placement regions and core size on the first netlist
=====================================================

1 Runs
======

The first full netlists (110,842 cells with 22,931 flops, then 86,031 cells
with 21,318 flops, both with ``LANES`` = 5) were taken through floorplan and
placement. The figures below are at ss_100C_1v60 with 5% derate, ideal
clocks and placement parasitics, so they rest on the typical-only SRAM model
and are estimates.

2 Timing-driven placement
=========================

With its own repair left on, timing-driven global placement added 41,795
buffers (20% of the cell area) although every clock met timing. The placement
now runs with that repair off, and repair follows as its own step, which
added 18,629 buffers on the same netlist.

3 Regions
=========

The flat netlist names only flops and kept cells after their unit, so the
first regions held flops alone. The placer keeps every other cell out of a
region's boxes, and the 88,000 unnamed cells were pressed into what was left
of the middle band. Repair then added 63,698 buffers and legal placement
failed for want of sites.

Combinational cells now join the unit whose flops they feed, and cells that
feed several units (7,239 um2) stay free in 30 um channels between the boxes.
Kept through repair, the regions pushed the new buffers out of the boxes.
Legal placement moved cells by 33 um on average and up to 2,287 um, and setup
failed. The regions now end after global placement. They set out the units,
and repair and legal placement act without them.

The following table gives the placed results of each variant.

=============================== ========= ========= ========= ============
Variant                         core WNS  mem WNS   placed    mean move
                                (ns)      (ns)      util. (%) (um)
=============================== ========= ========= ========= ============
no regions                      +8.47     +8.91     47.7      1.0
regions of flops only           failed    failed    54.0      failed
regions of cones, kept          -6.33     -9.12     50.0      32.8
regions of cones, lifted        +0.97     +2.22     50.0      1.4
as above, core sized for growth +1.03     +2.21     46.4      1.3
=============================== ========= ========= ========= ============

The regions cost 7.4 ns of core slack against no regions, mostly on the reset
and lane status nets that cross the whole band. The clock tree step repairs
these with propagated clocks.

4 Core size
===========

Placement repair grew the cell area of the 110,842-cell netlist (scan twins
counted) by 24% (1,224,074 to 1,520,034 um2), so a core sized for the netlist
alone was placed at 50.0%. The floorplan now sizes the core for the grown
area, as the following table gives for that netlist.

==================== ============== ============== ============
Figure               Sized for      Sized for      Target
                     the netlist    placed growth
==================== ============== ============== ============
core (um)            3,423 x 2,282  3,566 x 2,377  3:2
placed utilization   50.0%          46.2%          46 +-1%
==================== ============== ============== ============

The 86,031-cell netlist then gave a die of 3,541.08 x 2,369.12 um and a core
of 3,520.84 x 2,347.36 um, at 42.5% after the floorplan and 46.17% once
placed. Its placed design met every floorplan and scan target of the check,
with a slack of +0.73 ns (core_clk), +6.78 ns (pix_clk) and +2.11 ns
(mem_clk) and no failing endpoint.

5 Congestion
============

A trial global route of the placed design closed without overflow, with
signal layer use of 26.6% (met1), 26.2% (met2), 41.3% (met3) and 20.7%
(met4). A sixth of the die asks more of met1 to met3 than detailed routing is
likely to give, up to 132% of it in lane 1 near (1,270, 966) um, where the
read bus meets the decoder windows.

6 Not checked
=============

Hold, the clock tree, detailed routing and the growth factor on another
netlist were not run. The cell count is more than twice the planned 38,000,
so the core is far larger than the plan's 3,075 x 2,050 um.
