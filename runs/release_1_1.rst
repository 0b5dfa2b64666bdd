.. ============================================================================
.. release_1_1.rst  Power closure and release run of release 1.1
.. ============================================================================

==================================
Release 1.1: power and release run
==================================

1 Cause
=======

Recovery-2 (commit defe36d) met the cell count and area goals of release
1.1 but took 60.91 mW of logic power on the workload at tt_025C_1v80,
against a goal of 57.6 mW. The split by register group
(``runs/power_split.rst``) showed that the registers (31.72 mW) and the
clock tree (19.31 mW) were most of it, and that 50 register groups whose
enable is high in under 5% of the cycles still took a clock edge in every
cycle of their region. The largest were the nine lane registers that load
once a tile (decoder windows and map slots, the encoder's output, the pixel
slot): 4,344 flops with 9.57 mW of register and leaf clock power for enables
high in 1 to 2% of the cycles.

2 Fix
=====

The RTL of commit 0df1061 puts a local clock gate (``smc_icg``) ahead of each
of those registers, with the register's own enable as the gate's enable
(specification, section 7.2). The change was reviewed before it was built
(``doc/design_review.rst``, section 12). The layout copies each local gate for
every cluster of at most 8 of its flops within 60 um, the load at which
``sdlclkp_4`` keeps sign-off's 150 ps clock edge at tt, and gives the copies of
each lane taps of their own of at most 40 copies (section 7.5). The flow
changes that the trial builds below showed to be needed are the following.

- A tap takes at most 1,600 sinks, because lane 1, whose gated flops had left
  its tap, kept 1,666 sinks in one tap that spread 0.53 ns at placement.
- A tap of gate copies takes at most 40 copies. With about 110 copies under
  two branch levels, such a tap spread 0.18 to 0.32 ns, and ``core_clk`` skew
  reached 0.536 ns on the global routes of trial-1.
- The ECO buffers every ``scan_clk`` feed net over 0.45 ns in shift mode,
  which repair leaves alone because shift makes the feed a clock. On trial-2
  three feed pins reached 0.608 ns, which the clock report failed in shift
  mode.
- A hold check under 0.02 ns counts as an ECO miss, since the routes of the
  feed buffer left 0.003 ns of hold in shift mode at ff on trial-3's first
  round.
- The equivalence check folds the gate copies back into their gate before
  comparing. With the copies in place it found no partner for 665 registers
  and ran out of its 1,728 s, and with them folded it proved the placed
  netlist equal to the RTL in about a minute.
- The core is held at the recovered outline. The gated registers lost their
  enables, which took the synthesized cells from 963,668 to 916,568 um2, and
  the outline formula then gave a die of 7.562 mm2, under the locked range of
  7.57 to 7.91 mm2. Trial-2 on that die failed sign-off's IR check, whose feed
  points lie on the recovered outline's east edge, and its die goal
  (specification, section 8.4).

3 Builds
========

Every build below ran from synthesis with the layout at 6 or 8 threads. The
figures are given in the following table, from the stage logs and the clock
report at ss_100C_1v60 in ``func``.

============== ========= ================== ================== ============ ============ =======
Build          Commit    core_clk (final)   Skew, global/final ECO misses   Hold (ECO)   Cells
============== ========= ================== ================== ============ ============ =======
trial-1        73f8f85   not reached        0.536 / -          not reached  -            -
trial-2        16f6e48   2.756 to 3.170     0.434 / 0.414      3 slew       +0.136 ns    82,572
trial-3        f0ea875   not reached        0.434 / -          0            +0.121 ns    83,145
candidate      7cafa83   2.756 to 3.187     0.449 / 0.431      0            +0.119 ns    82,753
============== ========= ================== ================== ============ ============ =======

Trial-1 was stopped after its global routes. Trial-3 reran only the ECO on
trial-2's routed database. Trial-2 was taken through a full sign-off run,
which passed 26 checks, DRC among them (in 74 minutes), and failed IR and
the die goal for the reason above. The candidate was built in a clean clone
and taken through the sign-off command's recording runs, whose figures are
in ``runs/signoff.csv``, and through the clock report, the SRAM pin slew
check and the floorplan check, which all passed.

4 Power
=======

The split of logic power before and after is given in the following table,
both from the sign-off command's instance table on the workload at
tt_025C_1v80 (``scripts/power_split.py``), recovery-2's from its full run and
the candidate's from its recording run.

=============================== ============ ============
Part                            Recovery-2   Candidate
=============================== ============ ============
registers                       31.72 mW     25.21 mW
clock tree, leaf buffers        13.32 mW     10.83 mW
clock tree, local gate copies   none         0.62 mW
clock tree, taps to trunks      5.39 mW      7.04 mW
clock tree, rest                0.60 mW      0.55 mW
combinational and other         9.88 mW      9.31 mW
logic                           60.91 mW     53.55 mW
=============================== ============ ============

The clock tree as a whole is nearly unchanged (19.31 against 19.03 mW),
because the gate copies and their taps, trunks and branches take about what
their leaf buffers gave up. The saving is in the registers, whose clock pins
behind the local gates now toggle only in their load cycles. The workload's
activity shows this at every gated flop: on the candidate,
``g_lane[0].u_lane.u_dec.slot_0[5]`` sees 1.44 M clock transitions a second,
where the lane clock above its gate has 60.6 M, and the gate's enable is high
in 0.96% of the time. The command's power therefore follows the gated clock
activity, and no own measure stands in for it.

5 Release runs
==============

The release run is ``make signoff SIGNOFF_RUN="signoff run
signoff/lifou_smc.toml --release"`` in a clean clone, built from synthesis
with no stage reused. The first, on commit 4c95594, gave final views equal to
the candidate's in every figure of the stage logs (82,753 cells,
1,087,596 um2, the same slacks), so the candidate's figures above stand for
it. Its sign-off command passed 29 checks and failed DRC on one item, and
every own check passed (``runs/excerpts/release_1_1_run1.txt``).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4194 s
           fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (2009.36, 1292.76) in lifou_smc
   SIGNOFF FAIL lifou_smc (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The hole is 0.315 x 0.305 um (0.096 um2) inside a loop that the router closed
in the met3 wires of net ``_021976_``, whose own checker does not read the
minimum enclosed area. Since commit b747165 the finish stage finds every hole
under a routing layer's minimum enclosed area on the routed DEF
(``flow/find_holes.py``), fills it with a met3 box of the net round it, and
fails if the final DEF still has one. On the first run's routes it filled
that hole and found none left. The own checks of the first run were as
given in the following table.

=================== ==========================================================
Own check           Result on the first release run's final views
=================== ==========================================================
clock report        all targets met at ss in both modes, and the clock slew
                    limit at ss, tt and ff
SRAM pin slew       176 of 176 pins at every corner and mode, worst 0.367 ns
                    at ss
scan flush          16 chains, 18,562 flops, 1,323 shifts
four-state check    10 control outputs known from 342 ns, RTL and netlist
floorplan check     every floorplan and scan target met, 45.59%
Liberty check       552 arcs at each corner, worst difference 8 ps at ss
                    (tolerance 20 ps)
=================== ==========================================================

The second release run, on commit b747165, which is release 1.1, ended in
SIGNOFF PASS with 30 checks passed and nothing pending, and every own check
of ``make signoff`` passed (``runs/excerpts/release_1_1_run2.txt``). Its finish
stage filled the one met3 hole and found none left, and its final views
equal the first run's in every other figure: 82,753 cells, 1,087,596 um2,
setup +0.460 ns, hold +0.115 ns, 118.70 mW, the same clock report and the
same results of the own checks given above.

.. code-block:: text

   finish: met3 hole of _021976_ at (2009.200 1292.605) filled
   PASS  drc          3 of 3 items passed, 4256 s
   SIGNOFF PASS lifou_smc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: the sign-off command and every own check pass

The layout picture ``runs/route.png`` shows the second release run's final
views.

The job's figures, before and after, are given in the following table.
Release 1.0's come from its release run (``runs/signoff_7.rst``), recovery-2's
from ``runs/area_recovery.rst`` and release 1.1's from its release run.

=========================== =================== =================== ===================
Figure                      Release 1.0         Recovery-2          Release 1.1
=========================== =================== =================== ===================
synthesized cells           71,737              69,055              69,140
cells added by the layout   46,630              11,662              13,613
cell area                   1.391 mm2           1.139 mm2           1.088 mm2
logic power, tt workload    64.04 mW            60.91 mW            53.55 mW
 registers                  31.42 mW            31.72 mW            25.21 mW
 clock tree                 20.35 mW            19.31 mW            19.03 mW
 combinational and other    12.27 mW            9.88 mW             9.31 mW
die                         8.313 mm2           7.691 mm2           7.691 mm2
setup, sign-off             +0.397 ns           +0.222 ns           +0.460 ns
hold, sign-off              +0.096 ns           +0.111 ns           +0.115 ns
core_clk window             2.616 to 3.154 ns   2.728 to 3.064 ns   2.756 to 3.187 ns
core_clk skew               0.538 ns            0.337 ns            0.431 ns
mem_clk skew                0.467 ns            0.474 ns            0.366 ns
=========================== =================== =================== ===================

Release 1.0's and recovery-2's power split comes from sign-off's split by
cell kind in ``runs/area_recovery.rst`` and, for recovery-2, from
``runs/power_split.rst``, whose clock tree counts clock-type buffers on data
nets as combinational.

Release 1.1's layout adds 1,951 cells more than recovery-2's. Its clock
tree holds 501 of them (1,920 cells against 1,419, with the 600 local gate
cells among them), and the rest come from repair and the ECO; they were not
split further by cause.

6 Not run or open
=================

- No proof compares the RTL before and after the local gates. The
  equivalence checker, run with the new RTL as reference against recovery-2's
  synthesized netlist, ended undecided after 1,151 s, because the local
  gates' latches have no partner in the old netlist. The locked bench, gate
  simulation, coverage, the mutant check and sign-off's ``rtl`` and
  ``equiv`` checks pass on the new RTL.
- The bench is locked, so no assertion ties the local gate enables to the
  lane gate (``doc/design_review.rst``, finding 12.2).
- The flow's equivalence check folds the gate copies after checking their
  enables through buffers, and does not compare those buffers' function,
  which sign-off's ``equiv`` check covers on the final netlist.
- Mutant survivors 17 and 99 stand with their reasons in
  ``runs/mutants.rst``.
