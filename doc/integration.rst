.. ============================================================================
.. integration.rst  Lifou-SMC chip integration notes
.. ============================================================================

================================
Lifou-SMC chip integration notes
================================

1 Design
========

Lifou-SMC (``lifou_smc``) is the OLED burn-in stress map codec of the cluster
timing controller. It is delivered as one hard block in sky130hd, placed and
routed flat, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` SRAMs and four
codec lanes. It runs at 75 MHz in ``core_clk`` and has two more asynchronous
clock domains, ``pix_clk`` for the pixel input and ``mem_clk`` for the two
memory streams. What is seen at the ports and in the registers is given in
*Lifou-SMC interface datasheet*, and the codec itself in *Lifou-SMC stress map
codec: specification*.

The SRAMs stand in two rows of four. The input banks sit under the north
channel with their read ports facing the middle band, and the output banks sit
over the south channel with their write ports facing it. Each row holds banks
0 to 3 from west to east, mirrored (MX), and is centred on the core on its own.
The banks are 60 um apart, except at the middle of the output row, where the
gap is 150 um wide, and each gap is rounded up to whole sites. The clock root,
the regional gates, their enable registers and the core reset controller sit
in the south channel under that gap, and every clock trunk into the middle
band, the gate enables, the reset copies, the scan chains and the write-back
path pass through it. The rows are given in the following table, as read
from the final views and the floorplan check.

========= ====================== ===================== ==========================================================
Row       y, bottom to top (um)  x, banks 0 to 3 (um)  Gaps between banks, x (um)
========= ====================== ===================== ==========================================================
input     1,799.16 to 2,215.70   254.84 to 3,168.02    937.9 to 998.2, 1,681.3 to 1,741.6, 2,424.7 to 2,484.9
output    74.16 to 490.70        209.76 to 3,213.10    892.9 to 953.1, 1,636.2 to 1,786.6, 2,469.7 to 2,530.0
========= ====================== ===================== ==========================================================

The figures in these notes come from the final views of release 1.2's
release run (commit 308135b). The RTL was last changed at commit 4a09005,
which made the function repairs and added the front's local clock gates of
section 5.2. The main figures are given in the following table.

======================== ============================= ============================================
Figure                   Plan                          Final views
======================== ============================= ============================================
synthesized cells        at most 76,000                72,449 (sign-off's count)
cells                                                  87,110, without fill, decap, taps and SRAMs
cell area                                              1,242,563 um2, the same cells
die                      7.57 to 7.91 mm2              3,422.86 x 2,290.24 um (7.839 mm2)
core                     3:2                           3,402.62 x 2,268.48 um
utilization              46% +-1, cells, taps and      46.76%
                         SRAMs
setup WNS, ss_100C_1v60  not negative                  +0.238 / +5.705 / +0.493 ns
                                                       (core, pix, mem)
hold WNS, ff_n40C_1v95   not negative                  +0.126 / +0.141 / +0.160 ns
                                                       (core, pix, mem)
setup and hold, shift    not negative                  +14.166 ns at ss, +0.136 ns at ff
power, tt_025C_1v80      from the workload activity    124.16 mW (sign-off), of which
                                                       59.06 mW logic
======================== ============================= ============================================

The cell count and the cell area are those of the final views, which add
only fill cells to the database of the reroute stage. The ``func`` setup and
hold figures are those of the reroute stage on its own extraction. That stage
does not time ``shift`` mode, so the ``shift`` figures are those of the ECO
stage, which precedes it. The utilization is that of the floorplan check on
the final layout.

The die is 3,422.86 x 2,290.24 um, against 3,390.20 x 2,268.48 um in release
1.1, so it is 32.66 um wider and 21.76 um higher. The core sits 10.12 um
inside the west and east edges of the die and 10.88 um inside the south and
north edges, which is the 10 um margin rounded up to whole sites and rows.
The core size is derived in the specification, section 8.4.

The sign-off command on these views, with extracted parasitics and 5% OCV,
gives a setup slack of +0.547 ns (``func``, ss_100C_1v60) and a hold
slack of +0.123 ns (ff_n40C_1v95), and its electrical check passes 19 of 19.
The synthesized cell count, these slacks, the IR drop and the power come
from the sign-off command. The run was ``make signoff`` with ``--release`` in
a clean clone, built from synthesis, whose sign-off command ended in SIGNOFF
PASS with 30 checks passed and nothing pending, and every check of
section 12 passed.

2 Hand-off views
================

2.1 Views
---------

The views are built by ``make handoff`` from the final routed database and
are never committed. They are given in the following table.

===================== ============================================ ===========================
View                  Content                                      Corners or modes
===================== ============================================ ===========================
GDS                   full layout, cells and SRAMs merged          one
LEF                   outline, signal pins, obstructions on li1    one
                      to met4, supply pins on met5
Liberty               timing model of the ports                    ss_100C_1v60,
                                                                   tt_025C_1v80,
                                                                   ff_n40C_1v95
netlist               routed Verilog with the scan chains,         one
                      without fill, decap and tap cells
SPEF                  parasitics of the routed block               each corner above
SDC                   the block's constraints                      ``func``, ``shift``
clock latency report  insertion of each clock region               ss, tt and ff in ``func``,
                                                                   ss and ff in ``shift``
===================== ============================================ ===========================

Each Liberty view and its SPEF are written in a session of their own, with
only that corner's cells loaded, so that the fast view carries the fast
clock-to-output and hides no hold miss at the chip level. The models are
written from the ``func`` constraints without their ``set_driving_cell``
lines, because a driving cell would be counted into every arc. The SDC views
keep the block's driving cells, which name no library.

The LEF gives the 317 signal pins, one obstruction over the die on each of
li1, met1, met2, met3 and met4, and the 82 ``VPWR`` and 82 ``VGND`` met5
straps as supply pins. met5 carries no obstruction, so the chip grid can
connect to the strap ends.

The model's output arcs are nominal, while its setup and hold values
already contain the block's derates. The model reproduces the block's own
timing when its instance is timed with the block's derates (0.95 early and
1.05 late), as the chip does with its own cells.

2.2 Liberty model check
-----------------------

``make handoff`` also times each model against the full block. For every
input the worst setup and hold slack of its paths, and for every output the
worst slack of its paths in both delay directions (clock to output), are
taken once from the routed netlist with the corner's SPEF and once from the
model, instantiated alone in a top with the same ports. Both sides read the
``func`` constraints without driving cells, with the port budgets counted
from the clock port edge, because the model has no register clock pin to
refer them to. The check fails when a slack differs by more than 20 ps, or
when a port is timed on one side only. The reset inputs are printed but not
compared, because they are bounded by a maximum delay to their synchronizers
that ignores clock latency.

On these views the check passed at every corner, as given in the following
table.

============== ============= ================================================
Corner         Arcs compared Worst difference
============== ============= ================================================
ss_100C_1v60   552           -0.010 ns, ``stat_flags[1]`` clock to output, late
tt_025C_1v80   552           -0.004 ns, ``stat_flags[1]`` clock to output, late
ff_n40C_1v95   552           -0.002 ns, ``stat_flags[1]`` clock to output, late
============== ============= ================================================

The tolerance of 20 ps is about twice the largest difference measured,
which comes from interpolating the 15 fF output load between the model's
table points. It is below the 50 ps hold uncertainty of every clock. The
check runs at all three corners in ``make handoff``, which ``make signoff``
runs after the sign-off command.

``make test-liberty-check``, run after ``make handoff``, times the
ff_n40C_1v95 model against the ss_100C_1v60 block and requires the check to
fail. It is not part of ``make signoff``, and no result of it on these views
is given here.

3 Pins
======

The pins of each interface stand on one edge, as given in the following table.

================ =================================================================
Edge             Pins
================ =================================================================
west             ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_sof``,
                 ``pix_cfg``, ``pix_data``
north, west half ``mrd_valid``, ``mrd_data``, ``mrd_first``, ``mrd_last``,
                 ``mrd_ready``
north, middle    ``mem_clk``, ``mem_rst_n``
north, east half ``mwr_valid``, ``mwr_data``, ``mwr_first``, ``mwr_last``,
                 ``mwr_abort``, ``mwr_ready``
east             ``comp_valid``, ``comp_data``, ``comp_sof``, ``comp_ready``,
                 ``stat_irq``, ``stat_flags``
south            ``core_clk`` at the middle of the edge, ``core_rst_n``,
                 ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
                 ``scan_out``
================ =================================================================

The layers and positions of the signal pins are given in the following table,
as read from the final layout. Positions are pin centres along the edge, as x
from the west edge or y from the south edge, and the LEF is the reference for
them.

======= ====== ===== ======================================== =======================
Edge    Layer  Pins  Group                                    Position (um)
======= ====== ===== ======================================== =======================
west    met3   65    pixel input, ``pix_clk``, ``pix_rst_n``  y 1,089.70 to 1,429.70
north   met2   68    memory read                              x 1,133.67 to 1,608.39
north   met2   1     ``mem_clk``                              x 1,643.35
north   met2   1     ``mem_rst_n``                            x 1,689.35
north   met2   69    memory write                             x 1,814.47 to 1,877.03
east    met3   67    compensation                             y 1,259.70 to 1,405.22
east    met3   9     status                                   y 1,650.02 to 1,660.90
south   met2   16    ``scan_in``                              x 684.71 to 1,437.27
south   met2   4     ``scan_clk``, ``scan_mode``,             x 1,506.27 to 1,642.43
                     ``core_rst_n``, ``scan_en``
south   met2   1     ``core_clk``                             x 1,711.89
south   met2   16    ``scan_out``                             x 1,985.59 to 2,003.99
======= ====== ===== ======================================== =======================

``core_clk`` lies 0.46 um east of the middle of the die (x = 1,711.43 um),
south of the middle gaps of both bank rows. Its pin is fixed and measures
0.28 x 1.00 um. The other pins on met2 measure 0.14 x 0.485 um and those on
met3 0.80 x 0.30 um. ``mem_clk`` and ``mem_rst_n`` sit between the read and
write streams.

Every input is budgeted with a ``sky130_fd_sc_hd__buf_2`` driver and every
output with a 15 fF load. The port budgets are given in the interface
datasheet, section 2.

4 Supplies
==========

The block has one supply (``VPWR``) and one ground (``VGND``), and the SRAMs'
``vccd1`` and ``vssd1`` are joined to them inside. The grid has met1 rails,
met4 vertical straps and met5 horizontal straps, and the met5 straps cross
the SRAMs to their met4 pins. The grid is given in the following table.
Pitches are between straps of one net.

==================== =========== ========== ==========================================
Layer                Pitch (um)  Width (um) Use
==================== =========== ========== ==========================================
met5                 27.6        1.6        82 ``VPWR`` and 82 ``VGND`` straps, supply
                                            pins of the LEF
met4                 55.2        1.6        vertical straps, inside the block
met1                 one row     0.48       cell rails
==================== =========== ========== ==========================================

Each met5 strap runs the full width of the die, the supply straps from
y = 24.68 um to y = 2,260.28 um and each ground strap 13.8 um above a supply
strap. The chip grid must feed both ends of every strap, at x = 0.800 um and
x = 3,422.060 um, the centres of the strap's pin shapes at the west and east
edges. This makes 164 feed points on ``VPWR`` and 164 on ``VGND``. These
points are the sources of the block's IR analysis.

The static drop inside the block must stay within 3% of the supply on each
rail, from the strap ends to every cell. The SRAMs have no characterized
power, so each is counted at 6 mW in the drop analysis. The power is that of
the testbench's workload run at tt_025C_1v80 in ``func`` mode, with the
activity of that run. Its SRAM share is taken from the SRAM view and the
6 mW figure, so the SRAM share and every drop figure are estimates, and the
logic power is the total less the SRAM share. The figures are given in the
following table.

=============================== ============== ================================================
Figure                          Limit          Final views
=============================== ============== ================================================
static drop, ``VPWR``           3%             7.31 mV (0.41%), estimate, at
                                               ``clock_trunk_front_gates_north_east_north_east_head``
static drop, ``VGND``           3%             7.29 mV (0.40%), estimate, at
                                               ``clock_trunk_free_west_north_south_2``
power at tt_025C_1v80                          124.16 mW
SRAMs, of that power                           65.10 mW, estimate
logic, of that power                           59.06 mW
=============================== ============== ================================================

These figures come from the sign-off command on the final views.

The chip's own drop up to the strap ends adds to the block's, so the chip
must keep that drop within its own share of the budget. Signals route on met1
to met4 only, and the block fills those layers, so no chip signal should cross
the block.

5 Clocks
========

5.1 Clock targets
-----------------

The clocks are given in the following table. Targets hold at the slow corner
(ss, 1.60 V, 100 C) in ``func`` mode, and insertion counts from the block's
clock pin.

=========== ============ =========== ========================= ==========
Clock       Period (ns)  Frequency   Insertion                 Skew
=========== ============ =========== ========================= ==========
core_clk    13.333       75 MHz      2.6 to 3.4 ns             0.6 ns
pix_clk     21.367       46.8 MHz    at most 3.5 ns            0.5 ns
mem_clk     14.992       66.7 MHz    at most 3.5 ns            0.5 ns
scan_clk    40.0         25 MHz      not bound                 not bound
=========== ============ =========== ========================= ==========

Insertion and skew are judged on nominal arrivals at every flop and SRAM clock
pin. The clock report also requires the compensation port flops to arrive
within 0.4 ns of 3.0 ns (section 5.3) and at least 92% of the ``core_clk``
flops to sit behind a regional gate. The clock networks are held to a
0.5 ns slew (section 7).

``pix_clk`` comes from the video receiver and ``mem_clk`` is the memory
controller's user clock. Both are asynchronous to ``core_clk`` and to each
other. Every crossing is inside the block, so the chip needs no timing between
the three domains.

5.2 core_clk
------------

``core_clk`` comes from the chip clock generator and enters at the middle of
the south edge. Inside the block the pin feeds a clock mux and a root buffer.
The regional clock gates sit within 150 um of the pin, and from each gate a
trunk of inverters carries the gated clock to the centre of its sinks, where
the region's tree starts. The nearer taps are padded to the latest.

The clock report (``make clock-report``) gives the arrival at every flop and
SRAM clock pin of each region at each corner. Its figures on these views in
``func`` mode are given in the following table. Minimum, mean and
maximum are nominal, and the spread beside them carries the early and late
derates.

=========== ====================== ======= ========================== ========================== ==========================
Region      Content                Sinks   ss_100C_1v60 (ns)          tt_025C_1v80 (ns)          ff_n40C_1v95 (ns)
                                           min / mean / max, derated  min / mean / max, derated  min / mean / max, derated
=========== ====================== ======= ========================== ========================== ==========================
lane 0      ``g_lane[0].u_lane``   2,752   2.830 / 3.019 / 3.173,     1.539 / 1.659 / 1.732,     1.028 / 1.113 / 1.157,
                                           2.689 to 3.332             1.462 to 1.819             0.977 to 1.214
lane 1      ``g_lane[1].u_lane``   2,752   2.879 / 2.977 / 3.123,     1.576 / 1.626 / 1.695,     1.051 / 1.087 / 1.130,
                                           2.735 to 3.280             1.498 to 1.780             0.999 to 1.186
lane 2      ``g_lane[2].u_lane``   2,752   2.804 / 2.974 / 3.175,     1.544 / 1.637 / 1.747,     1.035 / 1.099 / 1.170,
                                           2.664 to 3.334             1.467 to 1.834             0.983 to 1.228
lane 3      ``g_lane[3].u_lane``   2,752   2.841 / 2.969 / 3.164,     1.547 / 1.635 / 1.739,     1.031 / 1.099 / 1.162,
                                           2.699 to 3.322             1.470 to 1.826             0.979 to 1.220
inbank      ``u_inbank``, core     226     2.869 / 3.038 / 3.085,     1.581 / 1.674 / 1.726,     1.062 / 1.121 / 1.156,
            half of ``u_rd_fifo``          2.726 to 3.239             1.502 to 1.813             1.009 to 1.214
outbank     ``u_outbank``, core    746     2.763 / 3.035 / 3.194,     1.523 / 1.669 / 1.752,     1.014 / 1.114 / 1.170,
            half of ``u_wr_fifo``          2.625 to 3.354             1.447 to 1.839             0.963 to 1.228
packer      ``u_packer``           1,014   2.849 / 2.886 / 2.933,     1.560 / 1.580 / 1.606,     1.045 / 1.056 / 1.072,
                                           2.707 to 3.079             1.482 to 1.686             0.993 to 1.126
front       ``u_front``,           4,567   2.842 / 3.065 / 3.280,     1.563 / 1.696 / 1.837,     1.047 / 1.140 / 1.234,
            ``u_comp``, core half          2.700 to 3.443             1.485 to 1.929             0.994 to 1.295
            of ``u_pix_fifo``
root        synchronizers and      37      2.862 / 2.904 / 3.085,     1.585 / 1.614 / 1.726,     1.061 / 1.082 / 1.156,
            gate enables on the            2.719 to 3.239             1.506 to 1.813             1.008 to 1.214
            ungated clock
all         every ``core_clk``     17,598  2.763 / 3.003 / 3.280,     1.523 / 1.652 / 1.837,     1.014 / 1.108 / 1.234,
            sink                           2.625 to 3.443             1.447 to 1.929             0.963 to 1.295
=========== ====================== ======= ========================== ========================== ==========================

At ss_100C_1v60 every region lies within the insertion window. The
earliest sink (``u_wr_fifo.store[2][33]``) arrives at 2.763 ns, 0.163 ns
above the window, and the latest (``u_front.staged_table[312]``) at 3.280
ns, 0.120 ns before its end. The skew over the block is 0.517 ns against the
limit of 0.6 ns. It is 0.314 ns at tt_025C_1v80 and 0.220 ns at
ff_n40C_1v95. The 17,598 sinks are 17,582 flops and the 16 SRAM clock pins.
At least 92% of the ``core_clk`` flops must sit behind a regional gate, and
99.41% of the 17,582 do, so the block's clock power changes with the frame.

The worst slew on the clock tree in the clock report is 0.448 ns at
ss_100C_1v60, 0.300 ns at tt_025C_1v80 and 0.217 ns at ff_n40C_1v95, each at
``clock_trunk_front_gates_north_west_south_east_1/A``. At the flops' clock
pins the sign-off command reads at most 135 ps at tt_025C_1v80,
against its limit of 150 ps. The reroute stage after the ECO moves the load
inverter of any clock trunk net whose load slew exceeds 0.45 ns towards its
driver and routes that net again. On these views no trunk net was over, so
the stage moved nothing.

Below the regional gates, registers that load rarely sit behind local clock
gates of their own (specification, sections 7.2 and 7.5): six in each lane
for the registers that load once a tile (4,344 flops over the four lanes), and
three in the front for the pending, staged and active configuration registers
(2,627 flops). Each local gate is placed as one copy of ``sdlclkp_4`` for
each cluster of its registers, which takes the place of a leaf buffer, and
the ECO stage splits a copy whose flops see a slow clock edge (two on these
views). Their
flops count as behind their region's regional gate and are part of the region
rows above. None of their pins is a port. Their enables come from registers
inside the block, on ``core_clk``, and are timed by their clock-gating
checks, and their test enables are leaves of the ``scan_en`` tree, so every
local gate is open in ``shift`` mode (section 8). A closed regional gate stops every local gate below it.
For the chip they change only the block's clock power, which also follows the
tile rate within each lane.

5.3 Compensation port
---------------------

The compensation block's port flops hang off the same ``core_clk`` spine as
this block, and the chip clock owner balances them to 3.0 ns. The block's
own port flops must therefore arrive within 0.4 ns of 3.0 ns, so that the two
sides of the port stay within 0.4 ns of each other. Both insertions count
from the same point of the spine, so the chip must connect the block's pin at
that point with no delay of its own.

The block's port flops are the registers that launch ``comp_valid``,
``comp_data`` and ``comp_sof`` and those that capture ``comp_ready``, 542 in
all, in the front region. Their arrival on these views is given in the
following table.

============== ======================== ====================== =================
Corner         Nominal min / mean / max  Against 3.0 ns         With derates
============== ======================== ====================== =================
ss_100C_1v60   2.862 / 3.048 / 3.057    -0.138 to +0.057 ns    2.719 to 3.210
tt_025C_1v80   1.585 / 1.695 / 1.701    -1.415 to -1.299 ns    1.506 to 1.786
ff_n40C_1v95   1.061 / 1.142 / 1.146    -1.939 to -1.854 ns    1.008 to 1.203
============== ======================== ====================== =================

The balance is judged at ss_100C_1v60, where the block's side lies from
0.138 ns early to 0.057 ns late, within the 0.4 ns goal.

5.4 pix_clk and mem_clk
-----------------------

Their arrival at every flop of the domain is given in the following table.

=========== ============== =========================== ============
Clock       Corner         Nominal min / mean / max    Skew
=========== ============== =========================== ============
pix_clk     ss_100C_1v60   2.023 / 2.199 / 2.400 ns    0.377 ns
pix_clk     tt_025C_1v80   1.111 / 1.208 / 1.322 ns    0.211 ns
pix_clk     ff_n40C_1v95   0.751 / 0.818 / 0.898 ns    0.147 ns
mem_clk     ss_100C_1v60   2.325 / 2.512 / 2.748 ns    0.422 ns
mem_clk     tt_025C_1v80   1.269 / 1.374 / 1.494 ns    0.225 ns
mem_clk     ff_n40C_1v95   0.850 / 0.920 / 0.995 ns    0.145 ns
=========== ============== =========================== ============

With derates ``pix_clk`` arrives at most at 2.520 ns and ``mem_clk`` at
2.885 ns at ss_100C_1v60, both within 3.5 ns. The ``pix_clk`` and ``mem_clk``
skews are 0.123 ns and 0.078 ns under their limit. The port budgets of the
interface datasheet, section 2.1, count from the mean arrival of each clock.

5.5 Test clock
--------------

Each functional clock root is a mux that selects ``scan_clk`` while
``scan_mode`` is 1. ``scan_clk`` enters at the south edge and is defined only
in ``shift`` mode. Its arrival at the sinks of each domain is given in the
following table, in ns.

=========== ============== =========================== ============
Domain      Corner         Nominal min / mean / max    Skew
=========== ============== =========================== ============
core        ss_100C_1v60   4.562 / 4.802 / 5.079       0.517
pix         ss_100C_1v60   4.803 / 4.979 / 5.180       0.377
mem         ss_100C_1v60   4.751 / 4.938 / 5.174       0.422
core        ff_n40C_1v95   1.639 / 1.733 / 1.858       0.220
pix         ff_n40C_1v95   1.712 / 1.780 / 1.859       0.147
mem         ff_n40C_1v95   1.677 / 1.747 / 1.822       0.145
=========== ============== =========================== ============

6 Resets
========

``core_rst_n``, ``pix_rst_n`` and ``mem_rst_n`` are active low and
asynchronous, and each belongs to one domain. The block synchronizes both
edges and closes the domain's ports through a handshake with the far half of
every FIFO, so the chip may assert and release them at any time and in any
order. No release order is required. The internal core reset reaches each
core region as a registered copy on the ungated root clock, one cycle after
the internal reset.

Every clock must run while a reset is low. Each reset must be held low for
16 cycles of the slowest clock it touches, as given in the following table,
which also gives the time until the logic is in reset.

=============== ========== ================ =====================================
Reset           Minimum    Logic in reset   Effect
                           within
=============== ========== ================ =====================================
``core_rst_n``  342 ns     144 ns           clears the core, the configuration
                                            and the status, flushes the three
                                            FIFOs, and closes every open write
                                            map with one aborted beat
``pix_rst_n``   342 ns     147 ns           ends the frame in progress early and
                                            rejects an open packet
``mem_rst_n``   240 ns     115 ns           abandons both streams of the frame
                                            in progress and raises
                                            ``stream_abandoned``
=============== ========== ================ =====================================

At power on, holding all three low together for 342 ns with the clocks
running is enough. After ``core_rst_n`` no frame starts until the host
commits a geometry (section 11). ``mem_rst_n`` must also reset the memory
controller's stream logic. A port stays closed for a few cycles after its
reset rises, about 128 ns after ``pix_rst_n`` and 118 ns after
``core_rst_n`` on the pixel port. The details are given in the
specification, section 7.3, and the interface datasheet, section 8.

7 Timing exceptions
===================

The constraints contain the exceptions given in the following table. Each
maximum delay ignores clock latency and takes the hold check off the same
paths.

================================ ========== ======================================================
Paths                            Bound      Reason
================================ ========== ======================================================
from the reset inputs            10.0 ns    ``core_rst_n``, ``pix_rst_n`` and ``mem_rst_n`` are
                                            asserted at any time and reach only the reset
                                            synchronizers, whose release is timed in each domain
to ``*first_stage*/D``           10.0 ns    every synchronizer's first stage samples another
                                            clock's Gray pointer, reset request or acknowledge,
                                            so the bits of a pointer must land within one cycle
                                            of each other
from FIFO words to the reader    10.0 ns    a word of ``u_pix_fifo``, ``u_rd_fifo`` or
                                            ``u_wr_fifo`` is read two reader cycles after its
                                            Gray write pointer has passed the synchronizer
================================ ========== ======================================================

In ``func`` mode ``scan_mode`` and ``scan_en`` are held at 0 by case
analysis, and in ``shift`` mode both at 1. In ``shift`` mode the reset inputs
reach no timed pin and carry no bound. Every mode derates cells and wires by
0.95 early and 1.05 late. The SRAMs have a typical view only, so their arcs
and pin checks are scaled by the worst ratios of the kit's flops between the
corners (specification, section 6.2). The clock networks are held to a
0.5 ns slew and every other net to 1.5 ns, the default limit of the kit's
slow corner. The layout
holds the SRAM's address and mask pins to 0.5 ns in place of the 0.04 ns of
its view, which no cell of the kit can drive, and sign-off holds them to
1.5 ns (specification, section 8.5).

``make signoff`` reads the slew of the address and mask pins of every SRAM
on the final views at each corner in both modes and fails where one exceeds
0.5 ns. On these views the worst is 0.337 ns at ss_100C_1v60 and 0.196 ns
at tt_025C_1v80, both at ``u_outbank.g_bank[2].u_sram.u_macro/addr0[5]``,
and 0.142 ns at ff_n40C_1v95, at
``u_inbank.g_bank[1].u_sram.u_macro/addr0[0]``.

8 Scan
======

The block has full scan over 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, clocked by ``scan_clk`` at the south edge. The modes are
given in the following table.

========== ============== ============ ==============================================
Mode       ``scan_mode``  ``scan_en``  Behaviour
========== ============== ============ ==============================================
``func``   0              0            functional clocks, scan ports unused
``shift``  1              1            every root on ``scan_clk``, every gate forced
                                       on, every internal reset held inactive
========== ============== ============ ==============================================

The chip must hold ``scan_mode`` and ``scan_en`` at 0 in functional
operation. ``scan_en`` reaches every scan flop, the regional gates and the
local gate copies (section 5.2) through a buffer tree inside the block,
so its pin drives one buffer. Each chain stays within one clock domain, the
chains of a domain are balanced, and they are stitched by placement. No chain
ends on a synchronizer's first stage. The layout holds 21,096 scan flops,
split between the domains as given in the following table.

======== ======================== ======== ================
Domain   Chains                   Flops    Flops per chain
======== ======================== ======== ================
pix      0 and 10                 2,873    1,436 or 1,437
mem      4                        641      641
core     1 to 3, 5 to 9 and       17,582   1,352 or 1,353
         11 to 15
======== ======================== ======== ================

A full load therefore takes 1,437 ``scan_clk`` cycles (57.48 us at 40.0 ns).
Capture, with ``scan_mode`` at 1 and ``scan_en`` at 0, is not a timed mode of
the block, so neither the block's constraints nor its sign-off cover capture
cycles.

9 Memory controller
===================

The memory controller connects to the read and write streams on the north
edge, in ``mem_clk``. Beats transfer when valid and ready are high at a
rising edge. The first beat of every map carries ``mrd_first`` or
``mwr_first`` and the last ``mrd_last`` or ``mwr_last``. The controller must
keep the following rules.

1. It offers a frame's read map only after it has taken the previous frame's
   ``mwr_last``, aborted or not.
2. When ``mwr_last`` comes with ``mwr_abort``, it keeps the previous map.
3. When ``mwr_first`` arrives, it drops any unfinished write map.
4. It sends ``mrd_first`` only on the first beat of a map.
5. It keeps two maps, the last good one and the one being written. A panel
   map takes at most 1,773,900 words (7,095,600 bytes).
6. It offers a read map for every frame that is not skipped, also under
   ``map_clear``. For a new panel with no stored map it offers a one-beat map
   of zeros with first and last, and the host sets ``map_clear`` for that
   frame.
7. It sustains each stream at about 83% of ``mem_clk`` cycles during active
   lines, on both streams at once, and meets the 6.0 ns input and output
   budgets.

After a core reset the block closes every open write map with one aborted
beat, so the controller is never left waiting for an ``mwr_last``. A stored
map keeps the panel's ageing across power cycles, so the first frame after a
reset reads it unchanged. The block takes the next map as soon as the
controller offers it, after any reset too, and holds it until the frame's
commit. Only while a frame abandoned by ``mem_rst_n`` finishes inside the
block does it take no map.

10 Compensation block
=====================

The compensation block receives the decoded stress on the east edge, in
``core_clk``. It must meet the following obligations.

1. Its port flops hang off the ``core_clk`` spine and are balanced to 3.0 ns
   (section 5.3).
2. It ends each stall of ``comp_ready`` within the limit of the interface
   datasheet, section 6.3, and takes the average rate given there over every
   line. A longer stall, or stalls closer together than the block needs to
   work off their backlog, lose pixels, which then add no stress.
3. It treats ``comp_sof`` as the start of a frame and drops an unfinished
   frame when one arrives, as it will after a core reset.
4. It maps values to pixels in tile order, as the interface datasheet,
   section 6.2, gives. The stream runs ahead of the pixels, so the block must
   not assume that a value arrives with its pixel.

Values are zero for every tile of a frame under ``map_clear``, for the tiles
of a frame with a map error from the failing tile on, and for the tiles not
yet fetched when a memory-domain reset abandons the streams. The status flags
say which case occurred.

11 Video source and host
========================

The video receiver sends pixel pairs in ``pix_clk`` with no back-pressure and
marks the first pair of each frame with ``pix_sof``. The host configures the
block only through packets on the same bus, sent in vertical blanking between
a frame's last pair and the next ``pix_sof``. After every ``core_rst_n`` it
must send the geometry and the stress table again, and it must not send a
``pix_sof`` within 8 ``pix_clk`` cycles after a pixel or core reset ends.
After ``core_rst_n`` alone the first ``pix_sof`` must wait until the
controller offers the stored map again, up to one map's read time after the
reset.

A frame's commit waits until the previous frame has drained. A full-size
frame (1920 x 720) drains in 0.856 us, and the next map is refilled
15.472 us later, well inside the 668 us of vertical blanking
(``runs/drain_time.rst``). After a reset the refill starts when the
controller offers the map from its ``mrd_first``, so the first frame after a
reset starts with a filled ring if its ``pix_sof`` comes at least the refill
time after that offer.

``stat_irq`` is a level in ``core_clk``, so a receiver in another clock domain
must synchronize it. The flags are cleared only by a status clear packet,
which acts at the next frame start.

12 Verification status
======================

The following table gives what was run on these final views and what rests
on estimates or is still open.

===================================== ===============================================
Item                                  State
===================================== ===============================================
sign-off command                      SIGNOFF PASS with 30 checks passed,
                                      run with ``--release``, nothing pending
clock report                          passed every target at ss_100C_1v60 in
                                      both modes and the slew limit at every
                                      corner, ``core_clk`` 2.763 to 3.280 ns
                                      (section 5)
SRAM address and mask slew            passed at all three corners in both modes,
                                      worst 0.337 ns (section 7)
floorplan check                       passed on the final layout, 46.76%, 317 of
                                      317 pins on their edges, 16 chains
                                      (sections 1, 3 and 8)
Liberty model check                   passed at ss, tt and ff, 552 arcs each
                                      (section 2.2)
LEF abstract                          pins, obstructions and straps checked by
                                      ``make handoff``, not yet read into a chip
scan flush and four-state check       passed, 16 chains of 21,096 flops in
                                      all, and 10 control outputs known from
                                      342 ns in the RTL and the netlist
late reset requests                   passed, the reset run of the testbench
                                      with every FIFO half's reset request
                                      delayed behind its pointers, on the RTL
local clock gates                     27 gates, timed by their clock-gating
                                      checks in ``func``, open in ``shift``
                                      (section 5.2)
SRAM timing at ss and ff              estimate, from the typical view scaled
                                      by the kit flops' corner ratios
                                      (specification, section 6.2)
IR drop and power                     estimate, with 6 mW for each SRAM in the
                                      drop analysis
capture cycles in scan                not timed
===================================== ===============================================

The SRAMs have a typical view only, so every path that starts or ends at an
SRAM, and the SRAM clock pins' share of the insertion figures, are estimates
at the slow and fast corners. The same holds for the Liberty models, whose
arcs through the SRAMs carry that view.
