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
path pass through it. The rows are given in the following table, as the
floorplan check found them on the final views.

========= ============== ==========================================================
Row       Top edge (um)  Gaps between banks, x (um)
========= ============== ==========================================================
input     y 2,284.70     989.0 to 1,049.3, 1,732.4 to 1,792.6, 2,475.7 to 2,536.0
output    y 490.70       943.9 to 1,004.2, 1,687.3 to 1,837.7, 2,520.8 to 2,581.1
========= ============== ==========================================================

The figures in these notes come from the final views of release 1.0, commit
d7a3923, after its clock reroute stage (section 5.2), which ``make signoff``
built in a clean clone for the seventh sign-off run (``runs/signoff_7.rst``).
The reroute stage is that of commit a045f5b, the other layout scripts are
those of commit f4d7caa, and the RTL is frozen at commit 8686162. The main
figures are given in the following table.

======================== ============================= ============================================
Figure                   Plan                          Release 1.0, final views
======================== ============================= ============================================
synthesized cells        at most 76,000                71,729 (sign-off's count)
cells                                                  118,367, without fill, decap, taps and SRAMs
cell area                                              1,391,429 um2, the same cells
die                                                    3,524.98 x 2,358.24 um
core                     3:2                           3,504.74 x 2,336.48 um
utilization              46%, cells, taps and SRAMs    45.99%
setup WNS, ss_100C_1v60  not negative                  +0.203 / +5.575 / +0.650 ns
                                                       (core, pix, mem)
hold WNS, ff_n40C_1v95   not negative                  +0.127 / +0.099 / +0.116 ns
                                                       (core, pix, mem)
setup and hold, shift    not negative                  +13.529 ns at ss, +0.116 ns at ff
power, tt_025C_1v80      from the workload activity    129.18 mW (sign-off)
======================== ============================= ============================================

The cell count and the cell area are those of the final views, which add
only fill cells to the database of the reroute stage. The ``func`` setup and
hold figures are those of the reroute stage on its own extraction. That stage
does not time ``shift`` mode, so the ``shift`` figures are those of the ECO
stage, which precedes it. The core sits 10.12 um inside the west and east
edges of the die and 10.88 um inside the south and north edges, which is the
10 um margin rounded up to whole sites and rows. The utilization is that of
the floorplan check on the final layout.

The layout is signed off. The sign-off command on these views, run with
``--release`` and nothing pending, ended in SIGNOFF PASS with 30 checks
passed, among them slack (setup +0.397 ns, hold +0.096 ns), electrical (19
of 19), DRC, LVS, routing, IR drop and clocks. The synthesized cell count,
the IR drop and the power come from that run (``runs/signoff_7.rst``).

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
li1, met1, met2, met3 and met4, and the 85 ``VPWR`` and 84 ``VGND`` met5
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

The tolerance of 20 ps is about three times the largest difference measured,
which comes from interpolating the 15 fF output load between the model's
table points. It is below the 50 ps hold uncertainty of every clock. The
results on these views are given in the following table.

============== ============== ========== ===================================
Corner         Arcs compared  Misses     Worst difference (model - full)
============== ============== ========== ===================================
ss_100C_1v60   552            0          -0.006 ns, ``mwr_data[40]``, early
tt_025C_1v80   552            0          -0.005 ns, ``mwr_data[29]``, late
ff_n40C_1v95   552            0          -0.002 ns, ``mwr_data[29]``, late
============== ============== ========== ===================================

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
north, middle    ``mem_rst_n``, ``mem_clk``
north, east half ``mwr_valid``, ``mwr_data``, ``mwr_first``, ``mwr_last``,
                 ``mwr_abort``, ``mwr_ready``
east             ``comp_valid``, ``comp_data``, ``comp_sof``, ``comp_ready``,
                 ``stat_irq``, ``stat_flags``
south            ``core_clk`` at the middle of the edge, ``core_rst_n``,
                 ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
                 ``scan_out``
================ =================================================================

The layers and positions of the signal pins are given in the following table.
Positions are pin centres along the edge, as x from the west edge or y from
the south edge, and the LEF is the reference for them.

======= ====== ===== ======================================== =======================
Edge    Layer  Pins  Group                                    Position (um)
======= ====== ===== ======================================== =======================
west    met3   65    pixel input, ``pix_clk``, ``pix_rst_n``  y 1,258.34 to 1,515.38
north   met2   68    memory read                              x 1,237.63 to 1,656.23
north   met2   1     ``mem_rst_n``                            x 1,692.11
north   met2   1     ``mem_clk``                              x 1,832.87
north   met2   69    memory write                             x 1,868.75 to 1,931.31
east    met3   67    compensation                             y 1,420.18 to 1,586.10
east    met3   9     status                                   y 1,698.98 to 1,709.86
south   met2   16    ``scan_in``                              x 705.87 to 1,479.59
south   met2   4     ``scan_clk``, ``scan_en``,               x 1,551.35 to 1,691.19
                     ``core_rst_n``, ``scan_mode``
south   met2   1     ``core_clk``                             x 1,762.95
south   met2   16    ``scan_out``                             x 2,046.31 to 2,063.79
======= ====== ===== ======================================== =======================

``core_clk`` lies 0.46 um east of the middle of the die (x = 1,762.49 um),
south of the middle gaps of both bank rows. ``mem_rst_n`` and ``mem_clk`` sit
between the read and write streams.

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
met5                 27.6        1.6        85 ``VPWR`` and 84 ``VGND`` straps, supply
                                            pins of the LEF
met4                 55.2        1.6        vertical straps, inside the block
met1                 one row     0.48       cell rails
==================== =========== ========== ==========================================

Each met5 strap runs the full width of the die, the supply straps from
y = 24.68 um to y = 2,343.08 um and each ground strap 13.8 um above a supply
strap. The chip grid must feed both ends of every strap, at x = 0.800 um and
x = 3,524.180 um, the centres of the strap's pin shapes at the west and east
edges. This makes 170 feed points on ``VPWR`` and 168 on ``VGND``. These
points are the sources of the block's IR analysis.

The static drop inside the block must stay within 3% of the supply on each
rail, from the strap ends to every cell. The SRAMs have no characterized
power, so each is counted at 6 mW. This is an estimate, and so is every drop
figure. The figures are given in the following table.

=============================== ============== ==========================================
Figure                          Limit          Release 1.0, final views
=============================== ============== ==========================================
static drop, ``VPWR``           3%             7.62 mV (0.42%), estimate
static drop, ``VGND``           3%             7.81 mV (0.43%), estimate
power at tt_025C_1v80                          129.18 mW
=============================== ============== ==========================================

These figures come from the sign-off run recorded in ``runs/signoff_7.rst``.
The drop figures of runs before commit 04ceec4 are not used, because their
east feed points lay short of the strap ends.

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
lane 0      ``g_lane[0].u_lane``   2,754   2.806 / 2.897 / 2.961,     1.541 / 1.599 / 1.637,     1.036 / 1.078 / 1.102,
                                           2.666 to 3.109             1.464 to 1.719             0.984 to 1.157
lane 1      ``g_lane[1].u_lane``   2,754   2.896 / 3.056 / 3.152,     1.582 / 1.679 / 1.740,     1.055 / 1.121 / 1.160,
                                           2.752 to 3.310             1.503 to 1.827             1.002 to 1.219
lane 2      ``g_lane[2].u_lane``   2,754   2.815 / 2.947 / 3.026,     1.547 / 1.624 / 1.672,     1.037 / 1.091 / 1.123,
                                           2.674 to 3.177             1.470 to 1.756             0.985 to 1.179
lane 3      ``g_lane[3].u_lane``   2,754   2.839 / 2.958 / 3.076,     1.580 / 1.647 / 1.713,     1.067 / 1.111 / 1.150,
                                           2.697 to 3.229             1.501 to 1.799             1.014 to 1.207
inbank      ``u_inbank``, core     226     2.687 / 3.043 / 3.104,     1.463 / 1.674 / 1.711,     0.969 / 1.118 / 1.143,
            half of ``u_rd_fifo``          2.552 to 3.260             1.390 to 1.796             0.920 to 1.200
outbank     ``u_outbank``, core    746     2.616 / 2.938 / 3.043,     1.443 / 1.615 / 1.682,     0.962 / 1.080 / 1.125,
            half of ``u_wr_fifo``          2.485 to 3.195             1.371 to 1.766             0.914 to 1.181
packer      ``u_packer``           1,014   2.773 / 2.810 / 2.862,     1.520 / 1.540 / 1.569,     1.019 / 1.030 / 1.048,
                                           2.635 to 3.005             1.444 to 1.647             0.968 to 1.100
front       ``u_front``,           4,106   2.745 / 3.086 / 3.154,     1.526 / 1.710 / 1.752,     1.023 / 1.155 / 1.184,
            ``u_comp``, core half          2.608 to 3.312             1.450 to 1.839             0.972 to 1.243
            of ``u_pix_fifo``
root        synchronizers and      37      2.745 / 2.907 / 3.024,     1.530 / 1.610 / 1.674,     1.034 / 1.079 / 1.121,
            gate enables on the            2.608 to 3.175             1.454 to 1.757             0.982 to 1.177
            ungated clock
all         every ``core_clk``     17,145  2.616 / 2.984 / 3.154,     1.443 / 1.648 / 1.752,     0.962 / 1.108 / 1.184,
            sink                           2.485 to 3.312             1.371 to 1.839             0.914 to 1.243
=========== ====================== ======= ========================== ========================== ==========================

At ss_100C_1v60 every region lies within the insertion window. The earliest
sink (``u_wr_fifo.store[0][25]``) arrives at 2.616 ns, 0.016 ns above the
window, and the latest (``u_front.staged_spans[5]``) at 3.154 ns. The skew
over the block is 0.538 ns against the limit of 0.6 ns. It is 0.309 ns at
tt_025C_1v80 and 0.222 ns at ff_n40C_1v95. The 17,145 sinks are 17,129 flops
and the 16 SRAM clock pins. At least 92% of the ``core_clk`` flops must sit
behind a regional gate, and 99.45% of the 17,129 do, so the load on the chip's
clock source changes with the frame.

The worst clock pin slew in the clock report is 0.478 ns at ss_100C_1v60,
0.304 ns at tt_025C_1v80 and 0.224 ns at ff_n40C_1v95, each at
``clock_branch1_lane1_south_0/A`` in lane 1.

The reroute stage after the ECO moves the load inverter of every clock trunk
net whose load slew exceeds 0.45 ns 150 um towards its driver, legalizes it
and routes its two nets again ahead of the other nets. It was added because
the sign-off command's extraction had read 0.524 ns, and 0.583 ns once the
net was given wide tracks, at the input of an input-bank trunk inverter,
``clock_trunk_inram_west_east_1/A`` (``runs/signoff_6.rst``, sections 5 to
8). On these views it moved that inverter to (1,750.8, 1,096.2) um and took
the load slew of ``clock_trunk_inram_west_east_2_out`` from 0.492 ns to
0.420 ns, and that of the inverter's output net to 0.269 ns, on the stage's
own extraction. The sign-off command's electrical check passes 19 of 19 on
these views (``runs/signoff_7.rst``).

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
ss_100C_1v60   2.756 / 2.933 / 3.050    -0.244 to +0.050 ns    2.618 to 3.202
tt_025C_1v80   1.526 / 1.625 / 1.691    -1.474 to -1.309 ns    1.450 to 1.776
ff_n40C_1v95   1.023 / 1.092 / 1.138    -1.977 to -1.862 ns    0.972 to 1.195
============== ======================== ====================== =================

The balance is judged at ss_100C_1v60, where the block's side lies from
0.244 ns early to 0.050 ns late, within the 0.4 ns goal.

5.4 pix_clk and mem_clk
-----------------------

Their arrival at every flop of the domain is given in the following table.

=========== ============== =========================== ============
Clock       Corner         Nominal min / mean / max    Skew
=========== ============== =========================== ============
pix_clk     ss_100C_1v60   1.501 / 1.592 / 1.641 ns    0.140 ns
pix_clk     tt_025C_1v80   0.821 / 0.875 / 0.906 ns    0.086 ns
pix_clk     ff_n40C_1v95   0.552 / 0.594 / 0.618 ns    0.066 ns
mem_clk     ss_100C_1v60   2.359 / 2.638 / 2.826 ns    0.467 ns
mem_clk     tt_025C_1v80   1.284 / 1.440 / 1.542 ns    0.258 ns
mem_clk     ff_n40C_1v95   0.861 / 0.963 / 1.029 ns    0.168 ns
=========== ============== =========================== ============

With derates ``pix_clk`` arrives at most at 1.723 ns and ``mem_clk`` at
2.967 ns at ss_100C_1v60, both within 3.5 ns. The ``mem_clk`` skew is
0.033 ns under its limit. The port budgets of the interface datasheet,
section 2.1, count from the mean arrival of each clock.

5.5 Test clock
--------------

Each functional clock root is a mux that selects ``scan_clk`` while
``scan_mode`` is 1. ``scan_clk`` enters at the south edge and is defined only
in ``shift`` mode. Its arrival at the sinks of each domain is given in the
following table, in ns.

=========== ============== =========================== ============
Domain      Corner         Nominal min / mean / max    Skew
=========== ============== =========================== ============
core        ss_100C_1v60   5.732 / 6.101 / 6.271       0.538
pix         ss_100C_1v60   5.951 / 6.042 / 6.090       0.140
mem         ss_100C_1v60   5.800 / 6.079 / 6.267       0.467
core        ff_n40C_1v95   2.044 / 2.190 / 2.266       0.222
pix         ff_n40C_1v95   2.107 / 2.149 / 2.173       0.066
mem         ff_n40C_1v95   2.047 / 2.149 / 2.215       0.168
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
reset rises, about 126 ns after ``pix_rst_n`` and 118 ns after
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
0.95 early and 1.05 late, and the SRAMs by 0.90 and 1.10 because their view
is typical only. The clock networks are held to a 0.5 ns slew and every
other net to 1.5 ns, the default limit of the kit's slow corner. The layout
holds the SRAM's address and mask pins to 0.5 ns in place of the 0.04 ns of
its view, which no cell of the kit can drive, and sign-off holds them to
1.5 ns (specification, section 8.5).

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
operation. Each chain stays within one clock domain, the chains of a domain
are balanced, and they are stitched by placement. No chain ends on a
synchronizer's first stage. The layout holds 18,570 scan flops, split between
the domains as given in the following table.

======== ========= ======== ================
Domain   Chains    Flops    Flops per chain
======== ========= ======== ================
pix      0         801      801
mem      1         640      640
core     2 to 15   17,129   1,223 or 1,224
======== ========= ======== ================

A full load therefore takes 1,224 ``scan_clk`` cycles (48.96 us at 40.0 ns).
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
reset reads it unchanged.

10 Compensation block
=====================

The compensation block receives the decoded stress on the east edge, in
``core_clk``. It must meet the following obligations.

1. Its port flops hang off the ``core_clk`` spine and are balanced to 3.0 ns
   (section 5.3).
2. It keeps ``comp_ready`` low for no longer than the stall limit of the
   interface datasheet, section 6.3, and takes the average rate given there
   over every line. A longer stall loses pixels, which then add no stress.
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

A frame's commit waits until the previous frame has drained. A full-size
frame (1920 x 720) drains in 0.856 us, and the next map is refilled
15.472 us later, well inside the 668 us of vertical blanking
(``runs/drain_time.rst``).

``stat_irq`` is a level in ``core_clk``, so a receiver in another clock domain
must synchronize it. The flags are cleared only by a status clear packet,
which acts at the next frame start.

12 Verification status
======================

The following table gives what was run on the final views of release 1.0
(the seventh sign-off run) and what rests on estimates or is still open.

===================================== ===============================================
Item                                  State
===================================== ===============================================
sign-off verdict and figures          SIGNOFF PASS with ``--release``, 30 checks
                                      passed, nothing pending (``runs/signoff_7.rst``)
clock report                          passed every target at ss_100C_1v60
                                      (section 5)
Liberty model check                   passed at all three corners (section 2.2)
LEF abstract                          pins, obstructions and straps checked by
                                      ``make handoff``, not yet read into a chip
scan flush                            passed on the final netlist, 16 chains,
                                      18,570 flops
four-state check                      passed on the RTL and the synthesized
                                      netlist
floorplan check                       passed on the final layout (section 1)
clock reroute of commit a045f5b       one trunk inverter moved and its two nets
                                      rerouted, in these views (section 5.2)
SRAM timing at ss and ff              estimate, from the typical view with 10%
                                      derates
IR drop and power                     estimate, with 6 mW for each SRAM
capture cycles in scan                not timed
===================================== ===============================================

The SRAMs have a typical view only, so every path that starts or ends at an
SRAM, and the SRAM clock pins' share of the insertion figures, are estimates
at the slow and fast corners. The same holds for the Liberty models, whose
arcs through the SRAMs carry that view.
