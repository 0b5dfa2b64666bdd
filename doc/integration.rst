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

The figures in these notes come from the development layout, which
``make signoff`` built from a clean clone of commit 3f1fc87 (RTL frozen at
commit bca6157), and which is recorded in ``runs/signoff_3.rst``. They will be
replaced by those of the release layout. The main figures are given in the
following table.

======================== ============================= ===============================
Figure                   Plan                          Development layout
======================== ============================= ===============================
synthesized cells        at most 76,000                71,913
cells after routing                                    123,009
die                                                    3,467.94 x 2,320.16 um
utilization              46%, cells, taps and SRAMs    47.46% after routing
setup WNS, ss_100C_1v60  not negative                  -0.057 / +5.688 / +0.053 ns
                                                       (core, pix, mem)
hold WNS, ff_n40C_1v95   not negative                  +0.146 / +0.176 ns (core, mem)
power, tt_025C_1v80      from the workload activity    128.6 mW
======================== ============================= ===============================

The setup miss in ``core_clk`` is the clock gating check of two regional gates,
whose enable comes from the core reset controller's flop. The layout is not
signed off.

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
li1, met1, met2, met3 and met4, and the 83 ``VPWR`` and 83 ``VGND`` met5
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
results on the development layout are given in the following table.

============== ============== ========== ===================================
Corner         Arcs compared  Misses     Worst difference (model - full)
============== ============== ========== ===================================
ss_100C_1v60   552            0          -0.007 ns, ``mwr_data[58]``, late
tt_025C_1v80   552            0          -0.005 ns, ``comp_data[53]``, late
ff_n40C_1v95   552            0          -0.002 ns, ``mwr_data[22]``, late
============== ============== ========== ===================================

``make test-liberty-check``, run after ``make handoff``, times the
ff_n40C_1v95 model against the ss_100C_1v60 block and requires the check to
fail. On the development layout 536 of the 552 arcs missed, by up to
6.735 ns.

3 Pins
======

The pins of each interface stand on one edge, as given in the following table.

============== ===================================================================
Edge           Pins
============== ===================================================================
west           ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_sof``,
               ``pix_cfg``, ``pix_data``
north, west    ``mem_clk``, ``mrd_valid``, ``mrd_data``, ``mrd_first``,
half           ``mrd_last``, ``mrd_ready``
north, east    ``mem_rst_n``, ``mwr_valid``, ``mwr_data``, ``mwr_first``,
half           ``mwr_last``, ``mwr_abort``, ``mwr_ready``
east           ``comp_valid``, ``comp_data``, ``comp_sof``, ``comp_ready``,
               ``stat_irq``, ``stat_flags``
south          ``core_clk`` at the middle of the edge, ``core_rst_n``,
               ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
               ``scan_out``
============== ===================================================================

The layers and positions of the signal pins in the development layout are
given in the following table. Positions are pin centres along the edge, as x
from the west edge or y from the south edge, and the LEF is the reference for
them.

======= ====== ===== ======================================== =======================
Edge    Layer  Pins  Group                                    Position (um)
======= ====== ===== ======================================== =======================
west    met3   65    pixel input, ``pix_clk``, ``pix_rst_n``  y 1,157.70 to 1,394.34
north   met2   68    memory read                              x 1,177.83 to 1,629.55
north   met2   1     ``mem_clk``                              x 1,665.43
north   met2   1     ``mem_rst_n``                            x 1,802.51
north   met2   69    memory write                             x 1,838.39 to 1,940.51
east    met3   67    compensation                             y 1,212.10 to 1,372.58
east    met3   9     status                                   y 1,671.78 to 1,682.66
south   met2   16    ``scan_in``                              x 693.91 to 1,455.67
south   met2   4     ``scan_en``, ``scan_clk``,               x 1,526.51 to 1,599.19
                     ``scan_mode``, ``core_rst_n``
south   met2   1     ``core_clk``                             x 1,734.43
south   met2   16    ``scan_out``                             x 2,015.03 to 2,030.67
======= ====== ===== ======================================== =======================

``core_clk`` lies 0.46 um east of the middle of the die (x = 1,733.97 um).
``mem_clk`` and ``mem_rst_n`` sit between the read and write streams.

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

==================== =========== ========== ======================================
Layer                Pitch (um)  Width (um) Use
==================== =========== ========== ======================================
met5                 27.6        1.6        83 straps a net, supply pins of the LEF
met4                 55.2        1.6        vertical straps, inside the block
met1                 one row     0.48       cell rails
==================== =========== ========== ======================================

Each met5 strap runs the full width of the die, the supply straps from
y = 24.68 um and each ground strap 13.8 um above a supply strap. The chip grid
must feed both ends of every strap, at x = 0 and x = 3,467.94 um, which makes
166 feed points a net. These points are the sources of the block's IR
analysis.

The static drop inside the block must stay within 3% of the supply on each
rail, from the strap ends to every cell. The SRAMs have no characterized
power, so each is counted at 6 mW. This is an estimate, and so is every drop
figure below. The figures of the development layout are given in the
following table.

=============================== ============== ==================================
Figure                          Limit          Development layout
=============================== ============== ==================================
static drop, ``VPWR``           3%             7.5 mV (0.42%), estimate
static drop, ``VGND``           3%             7.5 mV (0.42%), estimate
power at tt_025C_1v80                          128.6 mW (71 mA at 1.80 V)
=============================== ============== ==================================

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
SRAM clock pin of each region at each corner. Its figures on the development
layout in ``func`` mode are given in the following table. Minimum, mean and
maximum are nominal, and the spread beside them carries the early and late
derates.

=========== ====================== ========================== ========================== ==========================
Region      Content                ss_100C_1v60 (ns)          tt_025C_1v80 (ns)          ff_n40C_1v95 (ns)
                                   min / mean / max, derated  min / mean / max, derated  min / mean / max, derated
=========== ====================== ========================== ========================== ==========================
lane 0      ``g_lane[0].u_lane``   4.065 / 4.101 / 4.146,     2.219 / 2.240 / 2.265,     1.458 / 1.473 / 1.490,
                                   3.862 to 4.354             2.108 to 2.378             1.385 to 1.565
lane 1      ``g_lane[1].u_lane``   4.026 / 4.100 / 4.168,     2.200 / 2.244 / 2.282,     1.448 / 1.474 / 1.495,
                                   3.825 to 4.376             2.090 to 2.396             1.376 to 1.570
lane 2      ``g_lane[2].u_lane``   4.020 / 4.082 / 4.161,     2.202 / 2.232 / 2.273,     1.440 / 1.465 / 1.495,
                                   3.819 to 4.369             2.092 to 2.387             1.368 to 1.570
lane 3      ``g_lane[3].u_lane``   4.023 / 4.307 / 4.615,     2.202 / 2.358 / 2.533,     1.450 / 1.551 / 1.664,
                                   3.822 to 4.846             2.092 to 2.660             1.377 to 1.747
inbank      ``u_inbank``, core     4.093 / 4.144 / 4.898,     2.229 / 2.260 / 2.687,     1.470 / 1.489 / 1.768,
            half of ``u_rd_fifo``  3.889 to 5.143             2.117 to 2.822             1.396 to 1.857
outbank     ``u_outbank``, core    3.956 / 4.033 / 4.209,     2.162 / 2.201 / 2.298,     1.411 / 1.434 / 1.507,
            half of ``u_wr_fifo``  3.758 to 4.419             2.054 to 2.413             1.340 to 1.582
packer      ``u_packer``           4.154 / 4.191 / 4.230,     2.265 / 2.283 / 2.306,     1.494 / 1.504 / 1.517,
                                   3.946 to 4.442             2.152 to 2.421             1.419 to 1.593
front       ``u_front``,           4.006 / 4.106 / 4.534,     2.199 / 2.256 / 2.488,     1.453 / 1.490 / 1.643,
            ``u_comp``, core half  3.805 to 4.760             2.089 to 2.612             1.380 to 1.726
            of ``u_pix_fifo``
root        synchronizers and      4.032 / 4.150 / 4.309,     2.203 / 2.274 / 2.372,     1.447 / 1.496 / 1.552,
            gate enables on the    3.830 to 4.524             2.093 to 2.491             1.374 to 1.629
            ungated clock
all         17,128 sinks           3.956 / 4.135 / 4.898,     2.162 / 2.263 / 2.687,     1.411 / 1.489 / 1.768,
                                   3.758 to 5.143             2.054 to 2.822             1.340 to 1.857
=========== ====================== ========================== ========================== ==========================

At ss_100C_1v60 every region misses the insertion window by 0.4 to 1.5 ns,
and the skew over the block is 0.942 ns against the limit of 0.6 ns. The
latest pins are the clock pin of input bank 2 and the north half of lane 3.
The skew is 0.525 ns at tt_025C_1v80 and 0.357 ns at ff_n40C_1v95. At least
92% of the ``core_clk`` flops must sit behind a regional gate, and 99.54% of
17,112 do, so the load on the chip's clock source changes with the frame.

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
all, in the front region. Their arrival on the development layout is given in
the following table.

============== ======================== ====================== =================
Corner         Nominal min / mean / max  Against 3.0 ns         With derates
============== ======================== ====================== =================
ss_100C_1v60   4.032 / 4.516 / 4.534    +1.032 to +1.534 ns    3.831 to 4.760
tt_025C_1v80   2.203 / 2.477 / 2.488    -0.797 to -0.512 ns    2.093 to 2.612
ff_n40C_1v95   1.447 / 1.637 / 1.643    -1.553 to -1.357 ns    1.375 to 1.726
============== ======================== ====================== =================

The balance is judged at ss_100C_1v60, where the block's side is 1.0 to 1.5 ns
late, so the 0.4 ns goal is missed on this layout.

5.4 pix_clk and mem_clk
-----------------------

Their arrival at every flop of the domain is given in the following table.

=========== ============== =========================== ============
Clock       Corner         Nominal min / mean / max    Skew
=========== ============== =========================== ============
pix_clk     ss_100C_1v60   2.180 / 2.197 / 2.228 ns    0.048 ns
pix_clk     tt_025C_1v80   1.193 / 1.204 / 1.219 ns    0.026 ns
pix_clk     ff_n40C_1v95   0.794 / 0.804 / 0.811 ns    0.017 ns
mem_clk     ss_100C_1v60   3.066 / 3.166 / 3.196 ns    0.129 ns
mem_clk     tt_025C_1v80   1.670 / 1.730 / 1.743 ns    0.072 ns
mem_clk     ff_n40C_1v95   1.100 / 1.149 / 1.160 ns    0.060 ns
=========== ============== =========================== ============

With derates ``pix_clk`` arrives at most at 2.340 ns and ``mem_clk`` at
3.355 ns at ss_100C_1v60, both within 3.5 ns. The port budgets of the
interface datasheet, section 2.2, count from the mean arrival of each clock.

5.5 Test clock
--------------

Each functional clock root is a mux that selects ``scan_clk`` while
``scan_mode`` is 1. ``scan_clk`` enters at the south edge and is defined only
in ``shift`` mode. At ss_100C_1v60 it reaches the core flops at 6.274 to
7.215 ns and the pixel and memory flops at most at 6.601 and 6.671 ns.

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

=================================== ========== =================================================
Paths                               Bound      Reason
=================================== ========== =================================================
from ``core_rst_n``, ``pix_rst_n``,  10.0 ns    asserted at any time, they reach only the reset
``mem_rst_n``                                  synchronizers, whose release is timed in each
                                               domain
to every synchronizer first stage   10.0 ns    the stage samples another clock's Gray pointer,
(``*first_stage*/D``)                          reset request or acknowledge, so the bits of a
                                               pointer must land within one cycle of each other
from the words of ``u_pix_fifo``,   10.0 ns    a word is read two reader cycles after its Gray
``u_rd_fifo`` and ``u_wr_fifo`` to             write pointer has passed the synchronizer
the reading clock
=================================== ========== =================================================

In ``func`` mode ``scan_mode`` and ``scan_en`` are held at 0 by case
analysis, and in ``shift`` mode both at 1. In ``shift`` mode the reset inputs
reach no timed pin and carry no bound. Every mode derates cells and wires by
0.95 early and 1.05 late, and the SRAMs by 0.90 and 1.10 because their view
is typical only. Every pin is held to a 0.5 ns slew, which replaces the
SRAM view's 0.04 ns limit on its address and mask pins that no cell of the
kit can drive.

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
synchronizer's first stage. The layout holds 18,553 scan flops, split between
the domains as given in the following table.

======== ========= ======== ================
Domain   Chains    Flops    Flops per chain
======== ========= ======== ================
pix      0         801      801
mem      1         640      640
core     2 to 15   17,112   1,222 or 1,223
======== ========= ======== ================

A full load therefore takes 1,223 ``scan_clk`` cycles (48.92 us at 40.0 ns).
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

The following table gives what was run on the development layout and what
rests on estimates.

===================================== ===============================================
Item                                  State
===================================== ===============================================
sign-off command                      failed on setup slack (-0.057 ns, gating check)
                                      and open on slew (9 pins over 0.5 ns)
clock report                          insertion window, skew and compensation
                                      balance missed at ss_100C_1v60 (section 5)
Liberty model check                   passed at all three corners (section 2.2)
LEF abstract                          pins, obstructions and straps checked by
                                      ``make handoff``, not yet read into a chip
SRAM timing at ss and ff              estimate, from the typical view with 10%
                                      derates
IR drop and power                     estimate, with 6 mW for each SRAM
capture cycles in scan                not timed
===================================== ===============================================

The SRAMs have a typical view only, so every path that starts or ends at an
SRAM, and the SRAM clock pins' share of the insertion figures, are estimates
at the slow and fast corners. The same holds for the Liberty models, whose
arcs through the SRAMs carry that view.
