.. ============================================================================
.. area_recovery.rst  Release 1.1 recovery, baseline and first full pass
.. ============================================================================

================================================================
Area and power recovery for release 1.1: baseline and first pass
================================================================

1 Builds
========

Release 1.0 carries 118,367 cells for a 71,737-cell netlist. The recovery
changes the constraints' slew limits and the synthesis estimate
(``runs/slew_limits.rst``), registers the front's tile bus at each lane
column (specification, section 6.3), plans the scan enable tree, orders the
scan chains gate by gate and aims the clock trees inside the window
(``runs/layout_causes.rst``), limits setup repair before detailed routing
to the cells of failing paths, and sizes the core from the growth measured
on the new netlist. The builds that decided it are given in the following
table. Each ran every stage from synthesis in a clean clone, with the stated
thread count, at ss_100C_1v60 with 5% derate unless stated.

========== ========================================== ======= ==================================
Build      Commit                                     Threads Purpose
========== ========================================== ======= ==================================
baseline   d7a3923 (release 1.0)                      8       figures before, no stage reused
trial      de312a8 with the flow of 0bf850f merged    6       first routed build of the new
           (a merge that was not kept)                        netlist, on release 1.0's outline
recovery-1 0220920                                    8       first full pass on the recovered
                                                              outline
recovery-2 defe36d                                    6       recovery-1 with the shift-mode
                                                              clock feed of the tree stage
========== ========================================== ======= ==================================

Recovery-2 reran synthesis, floorplan and placement with results equal to
recovery-1's (same cell counts and slack), and differs from the clock tree
stage on. Commits after defe36d change records and documents, but for
94d2bc6, which reorders the clock tree stage's saves and reuses its driver
lookup, and on recovery-2's placement gave the same tree stage (77,505
cells, the same feed slews).

2 Setup paths after global placement
====================================

``make setup-paths`` lists the worst setup path for each net of high fanout
or start point. On the baseline after global placement, before any repair,
all 20 are of high fanout: the front's reset copy (3,105 loads, -217.4 ns),
the write of FIFO words (65 to 69 loads), the compensation queue's enables
and the lanes' slot enables (178 loads, the take of the front's tile bus).
Synthesis leaves 343 such nets to the layout to buffer. After
placement repair the worst 20 are 6 of long wire and 14 of deep logic, the
worst +1.032 ns from ``u_inbank.fill_beat[0]`` to an SRAM ``csb1``. On
recovery-1 the global placement shows the same kind (20 of high fanout,
worst -208.3 ns on the reset copy), and after placement repair 10 paths of
deep logic, 8 of high fanout and 2 of long wire remain, the worst +1.193 ns
(``runs/excerpts/baseline_paths.txt`` and
``runs/excerpts/recovery_paths.txt``). The slot enables no longer appear,
and the tile bus into the lanes' stage registers meets with 8.38 ns to
spare.

3 Cells by stage and cause
==========================

``make cell-growth`` counts the cells of each stage's database by the cause
that added them, without taps, fill, decap and SRAMs. The counts of the
placement, the route stage and the ECO are given in the following table for
the baseline, recovery-1 and recovery-2, in that order in each cell.

============= ========================== ========================== ==========================
Cause         Placement                  Route                      ECO
============= ========================== ========================== ==========================
synthesized   67,822 / 68,873 / 68,873   64,097 / 68,873 / 68,873   64,097 / 68,873 / 68,873
slew          14,638 / 5,284 / 5,284     19,282 / 7,199 / 7,258     19,860 / 7,374 / 7,377
capacitance   132 / 250 / 250            138 / 269 / 271            138 / 269 / 271
setup         20,792 / 148 / 148         30,525 / 148 / 148         30,525 / 1,755 / 148
hold          0 / 0 / 0                  523 / 134 / 140            1,454 / 7,572 / 818
clock         0 / 0 / 0                  1,429 / 1,370 / 1,369      1,429 / 1,378 / 1,376
scan          34 / 1,081 / 1,081         34 / 1,081 / 1,083         51 / 1,096 / 1,089
ports         296 / 296 / 296            296 / 296 / 296            296 / 296 / 296
antenna       0 / 0 / 0                  289 / 442 / 418            474 / 473 / 426
ties          43 / 43 / 43               43 / 43 / 43               43 / 43 / 43
total         103,757 / 75,975 / 75,975  116,656 / 79,855 / 79,899  118,367 / 89,129 / 80,717
============= ========================== ========================== ==========================

Synthesis gave 71,737 cells for the baseline and 69,055 for the recovered
netlist, so the layout adds 46,630 cells to release 1.0 and 20,074 and
11,662 to recovery-1 and recovery-2. The scan enable tree is counted as
scan now (1,047 planned buffers), where the baseline's repair built it from
slew buffers. The trial, on release 1.0's outline, ended its ECO at 82,344
cells.

4 Hold in shift mode
====================

Recovery-1's ECO added 7,438 hold buffers. Traced to their endpoints, they
sat on functional paths between clock domains that shift mode times on one
``scan_clk``: the front's packet words and pair assembly reading the pixel
FIFO (575), the memory port's output data (231), the pixel port registers
from ``pix_data`` (168), synchronizer first stages (169), read FIFO words
(72) and SRAM data inputs. The three domains' trees take ``scan_clk``
through their clock muxes, and in recovery-1 the feeds to the pixel and
memory muxes reached 0.834 and 0.571 ns of slew in shift mode, because
functional mode, in which the flow repairs them, times them as data under
the 1.5 ns limit. Their slow edges moved the shift-mode arrivals apart, the
ECO padded the core mux by 11 stages and the memory mux by 4 to line the
domains up, and the hold checks between the domains failed by up to a
nanosecond. Before its rounds the ECO found 901 misses.

The clock tree stage now repairs those feeds in a shift scene and puts a
kept clock buffer halfway along each feed over 0.45 ns (commit 249061e). On
recovery-2 the pixel and memory feeds fell from 0.547 and 0.571 ns to 0.257
and 0.254 ns at placement, the ECO found 6 misses before its rounds and
added 678 hold buffers, and the clock report passes in shift mode.

In shift mode every flop takes its scan input, so the hold checks on data
pins between domains guard the capture pulse. In capture (``scan_mode`` high,
``scan_en`` low) every root passes ``scan_clk``, so a path from one functional
domain to another launches and captures on the same edge, and the layout's
shift scene times its hold. The 678 buffers are kept for that pulse, as
specification section 7.4 states, and are not an open item.

5 Area, outline and power
=========================

The figures of the three builds are given in the following table. Power is
the sign-off command's, on the workload at tt_025C_1v80, with 6 mW for each
SRAM as the specification states, so it is an estimate.

================================= ================== ================== ==================
Figure                            baseline           recovery-1         recovery-2
================================= ================== ================== ==================
cell area, final views            1,391,429 um2      1,163,312 um2      1,139,370 um2
placement growth                  1.409              1.207              1.182
die                               3,524.98 x         3,390.20 x         3,390.20 x
                                  2,358.24 um        2,268.48 um        2,268.48 um
die area                          8.313 mm2          7.691 mm2          7.691 mm2
utilization, final views          45.99%             46.59%             46.28%
power, total                      129.18 mW          126.52 mW          126.06 mW
clock tree                        20.35 mW                              20.8 mW (own split)
registers                         31.42 mW                              31.7 mW (own split)
combinational                     12.27 mW                              8.4 mW (own split)
SRAM estimate                     65.14 mW                              65.15 mW
logic (total less SRAM)           64.04 mW           61.37 mW           60.91 mW
static IR drop, worse rail        0.434%             not judged         0.42%
================================= ================== ================== ==================

The baseline's split is the sign-off command's own. The recovery builds'
split sums the power of each instance from the command's instance table by
kind of cell (clock buffers, inverters and gates, then flip-flops, then the
rest), which puts 21.9, 31.4 and 10.7 mW on the baseline against the
command's 20.35, 31.42 and 12.27 mW, so it is close but not the same rule.
The logic power fell by 3.1 mW, mostly in the combinational cells, and the
job's goal of 57.6 mW is not met: the registers and the clock trees, about
52 mW of the 61, are what the recovery did not touch.

The core of both recovery builds was sized with a growth of 1.16, measured
as 1.156 on the trial. On its own outline the netlist grew by 1.182 in
recovery-2, which fills 46.28% of the core, inside the floorplan check's
46% +-1. Sized with 1.182 instead, the core would grow by 1.4% in area.

6 Timing, routing and clocks
============================

The timing of the stages and the clock figures are given in the following
table. Stage slacks are the flow's own, on placement parasitics up to the
clock tree, on global routes at the route stage and on the ECO's extraction
after it. The clock figures come from ``make clock-report`` on the final
views at ss_100C_1v60 in func mode, without derate.

================================= ================== ================== ==================
Figure                            baseline           recovery-1         recovery-2
================================= ================== ================== ==================
setup after placement             +1.032 ns          +1.193 ns          +1.193 ns
setup after the route stage       +0.271 ns          +0.129 ns          +0.108 ns
setup after the ECO               +0.203 ns          -0.008 ns (1 end)  +0.037 ns
hold at ff after the ECO          +0.099 ns          +0.112 ns          +0.110 ns
shift hold at ff after the ECO    +0.116 ns          +0.112 ns          +0.110 ns
global route overflow             0                  0                  0
die over detailed capacity        12%, peak 158%     12%, peak 158%     12%, peak 157%
router violations                 0                  0                  0
route stage run time              1,680 s            1,089 s            902 s
ECO run time                      5,597 s            548 s              353 s
core_clk insertion                2.616 to 3.154 ns  2.725 to 3.090 ns  2.728 to 3.064 ns
core_clk skew                     0.538 ns           0.365 ns           0.337 ns
compensation port flops           2.756 to 3.050 ns  2.800 to 2.923 ns  2.792 to 2.904 ns
pix_clk latest, skew              1.641, 0.140 ns    1.826, 0.357 ns    1.825, 0.371 ns
mem_clk latest, skew              2.826, 0.467 ns    2.769, 0.463 ns    2.781, 0.474 ns
flops behind a regional gate      99.45%             99.45%             99.45%
clock report, every session       passed             shift slew failed  passed
================================= ================== ================== ==================

The earliest ``core_clk`` sink of recovery-2 is at 2.728 ns and its skew is
0.337 ns, inside the aims of 2.70 ns and 0.50 ns. Recovery-1's clock report
failed one pin in shift mode at ss_100C_1v60, ``u_pix_clkmux.u_cell/A1`` at
0.834 ns against the 0.5 ns clock limit (section 4).

7 Sign-off
==========

The sign-off command ran in full on recovery-2 as ``signoff run
signoff/lifou_smc.toml -j 12`` in the build's clone, without
``--release`` and with the feed points of commit defe36d. The lines it
printed are kept in ``runs/excerpts/recovery_signoff.txt``. Every check
that finished passed: design, size, bench (18 of 18), structure, coverage,
equiv, gatesim (24 of 24), mutants, antenna, placement, grid, parasitics,
electrical (19 of 19), slack (42 of 42), macros, corners, crossings, power,
exceptions, constrained, clocks (16 of 16), sdc, ir, rtl, routing and lvs
(10 of 10). Lock had nothing to compare in that clone, which lies outside
the project's folder, and frozen and rebuilt have nothing to judge. The
slack of each mode and corner is given in the following table, in ns.

=========== ============== ============== ==============
Mode        ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=========== ============== ============== ==============
func setup  +0.222         +3.214         +4.258
func hold   +0.388         +0.197         +0.111
shift setup +13.314        +15.697        +16.750
shift hold  +0.519         +0.228         +0.111
=========== ============== ============== ==============

The DRC check, and the goals and record checks that follow it, had not
ended when this record was written, so the run has no verdict here. The
record check is expected to fail, because ``runs/signoff.csv`` holds
release 1.0's figures, and it is listed in ``tb/pending``.

Recovery-1's full run, started on the same command, passed 25 checks
(slack 42 of 42 with the same modes and corners, electrical 19 of 19,
clocks 16 of 16, power, routing, LVS 10 of 10) and stopped its IR check on
the feed points of release 1.0's outline, which lie on no strap of the
smaller die. It was stopped during DRC once recovery-2 was built, since
recovery-2 supersedes it.

8 Open for closure
==================

The misses and weaknesses that closure must take are these, on recovery-2
unless stated.

* Logic power: 60.91 mW against the job's 57.6 mW. The registers take
  about 31.7 mW and the clock trees about 20.8 mW on the workload, and
  neither moved. A cut of 3.3 mW must come from them, for example from
  clock gates in front of the enabled registers, which now take an enable
  flop each, and from leaves sized for the 150 ps edge of sign-off's clocks
  check rather than beyond it.
* Hold in shift mode: recovery-2's ECO still adds 678 hold buffers, on the
  paths between clock domains of section 4.
* The outline: the growth of 1.182 measured on recovery-2 sizes the next
  core (1.4% larger in area), whose range then joins the locked limits.
  From recovery-2's cells, taps and SRAMs, 46% +-1 utilization of a 3:2
  core gives a die of 7.57 to 7.91 mm2.
* The record: ``runs/signoff.csv`` holds release 1.0's figures until a
  recording run of release 1.1.
* No own check reads the slew of the SRAM address and mask pins on the final
  views (specification, section 8.5).
* Mutant 111, new in the draw of the lane change, survives and is not
  proved; sign-off's mutant check passes with survivors 16, 99, 109 and
  111.

9 Not run
=========

Release 1.0's baseline was not taken through the sign-off command's full run
again; its power and IR figures come from ``signoff run --only power,ir`` on
the rebuilt final views, which equal release 1.0's (118,367 cells, 1,391,429
um2). The trial was taken through the sign-off command's slack, electrical,
clocks, sdc and constrained checks only (all passed, setup +0.307 ns, hold
+0.102 ns). Recovery-1's full sign-off run was stopped once recovery-2 was
built (section 7). ``make handoff`` was not run on either recovery build.
