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
routed flat, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` SRAMs and
``LANES`` codec lanes. It runs at 75 MHz in ``core_clk`` and has two more
asynchronous clock domains, ``pix_clk`` for the pixel input and ``mem_clk``
for the two memory streams. What is seen at the ports and in the registers is
given in *Lifou-SMC interface datasheet*, and the codec itself in *Lifou-SMC
stress map codec: specification*.

The main figures of the block are given in the following table. The measured
figures come from the final layout, which was built in build/flow2 from
commit de729cb with the RTL of commit cbd6ff5 and copied to build/flow.
Figures taken from the layout flow's own logs and reports rest on its
extraction and on the SRAM's typical-only timing model, so they are estimates
until sign-off. Power and IR drop are taken from sign-off.

======================== ============================= ===============================
Figure                   Plan                          Measured
======================== ============================= ===============================
``LANES``                5 (4 to 6)                    4
synthesized cells        at most 76,000                72,182 (commit 22b4d00),
                                                       about 73,250 after efd0e6a
placed cells             about 38,000, without taps,   116,443 after routing
                         fill and decap
die                                                    3,467.94 x 2,320.16 um
core                     about 3,075 x 2,050 um (3:2)  3,447.70 x 2,298.40 um
utilization              46%, cells, taps and SRAMs    46.06% at floorplan,
                                                       47.06% after routing
SRAM area                8 x 284,538 um2               2,276,308 um2
setup WNS, ss_100C_1v60  not negative                  +0.356 / +5.719 / +1.826 ns
                                                       (core, pix, mem)
hold WNS, ff_n40C_1v95   not negative                  +0.111 / +0.111 / +0.097 ns
                                                       (core, pix, mem)
power, tt_025C_1v80      from the workload activity    see runs/signoff_2.rst
======================== ============================= ===============================

Placed cells count the buffers added by placement, the clock tree and timing
repair, besides the synthesized cells. The outline is derived from the cell
area in *Lifou-SMC stress map codec: specification*, section 8.4.

2 Hand-off views
================

The views handed to chip integration are given in the following table. The
project's Makefile builds them from the final routed database.

===================== ============================================ ===========================
View                  Content                                      Corners or modes
===================== ============================================ ===========================
GDS                   full layout, cells and SRAMs merged          one
LEF                   outline, pins, obstructions on met1 to       one
                      met4, supply pins on met5
Liberty               timing model of the ports                    ss_100C_1v60,
                                                                   ff_n40C_1v95,
                                                                   tt_025C_1v80
netlist               routed Verilog with the scan chains          one
SPEF                  parasitics of the routed block               each corner above
SDC                   the block's constraints                      ``func``, ``shift``
clock latency report  insertion of each clock region               slow and fast corners
===================== ============================================ ===========================

Each Liberty view is written with only its own corner loaded, so that the fast
view carries the fast clock-to-output and hides no hold miss at the chip
level.

The clock latency report gives, for every region, the smallest, mean and
largest ``core_clk`` insertion at its flop and SRAM clock pins. It also gives
the mean insertion of ``pix_clk`` and ``mem_clk`` at their port registers,
because the port budgets count from that mean.

3 Pins
======

The pins of each interface stand on one edge, as given in the following table.

============== ===================================================================
Edge           Pins
============== ===================================================================
west           ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_sof``,
               ``pix_cfg``, ``pix_data``
north, west    ``mem_clk``, ``mem_rst_n``, ``mrd_valid``, ``mrd_data``,
half           ``mrd_first``, ``mrd_last``, ``mrd_ready``
north, east    ``mwr_valid``, ``mwr_data``, ``mwr_first``, ``mwr_last``,
half           ``mwr_abort``, ``mwr_ready``
east           ``comp_valid``, ``comp_data``, ``comp_sof``, ``comp_ready``,
               ``stat_irq``, ``stat_flags``
south          ``core_clk`` at the middle of the edge, ``core_rst_n``,
               ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``,
               ``scan_out``
============== ===================================================================

The layers and positions of the signal pins in the final layout are given in
the following table. Positions are along the edge, as x from the west edge or
y from the south edge, and the LEF is the reference for them.

======= ====== ===== ======================================== =======================
Edge    Layer  Pins  Group                                    Position (um)
======= ====== ===== ======================================== =======================
west    met3   65    pixel input, ``pix_clk``, ``pix_rst_n``  y 1,232.50 to 1,433.78
north   met2   68    memory read                              x 1,202.67 to 1,629.55
north   met2   1     ``mem_rst_n``                            x 1,665.43
north   met2   1     ``mem_clk``                              x 1,802.51
north   met2   69    memory write                             x 1,838.39 to 1,904.63
east    met3   67    compensation                             y 1,401.14 to 1,552.10
east    met3   9     status                                   y 1,671.78 to 1,682.66
south   met2   16    ``scan_in``                              x 693.91 to 1,455.67
south   met2   4     ``scan_en``, ``scan_clk``,               x 1,526.51 to 1,664.51
                     ``core_rst_n``, ``scan_mode``
south   met2   1     ``core_clk``                             x 1,734.43
south   met2   16    ``scan_out``                             x 2,012.27 to 2,027.91
======= ====== ===== ======================================== =======================

``core_clk`` lies 0.46 um east of the middle of the die (x = 1,733.97 um).
Note that ``mem_clk`` is placed in the east half of the north edge, between
the read and write streams, and not in the west half with the read stream.

Every input is budgeted with a ``sky130_fd_sc_hd__buf_2`` driver and every
output with a 15 fF load. The port budgets are given in the interface
datasheet, section 2.

4 Clocks
========

4.1 Clock targets
-----------------

The clocks are given in the following table. Targets hold at the slow corner
(ss, 1.60 V, 100 C), and insertion counts from the block's clock pin.

=========== ============ =========== ========================= ==========
Clock       Period (ns)  Frequency   Insertion                 Skew
=========== ============ =========== ========================= ==========
core_clk    13.333       75 MHz      2.6 to 3.4 ns             0.6 ns
pix_clk     21.367       46.8 MHz    at most 3.5 ns            0.5 ns
mem_clk     14.992       66.7 MHz    at most 3.5 ns            0.5 ns
scan_clk    40.0         25 MHz      not bound                 per tree
=========== ============ =========== ========================= ==========

``pix_clk`` comes from the video receiver and ``mem_clk`` is the memory
controller's user clock. Both are asynchronous to ``core_clk`` and to each
other. Every crossing is inside the block, so the chip needs no timing between
the three domains.

4.2 core_clk
------------

``core_clk`` comes from the chip clock generator and enters at the middle of
the south edge. The insertion window holds at every flop and SRAM clock pin of
the block. The compensation block's port flops hang off the same ``core_clk``
spine and are balanced to 3.0 ns, so the flops on the two sides of the
compensation port are within 0.4 ns of each other. Both insertions count from
the same point of the spine, so the chip clock owner must connect the block's
pin at that point with no delay of its own.

Inside the block the pin feeds a clock mux and a root buffer. The regional
clock gates sit within 150 um of the pin. From each gate a buffer and an even
number of inverters, placed at most 1,200 um apart, carry the gated clock to
the centre of each group of its sinks, where the region's tree starts. The
SRAM clock pins of each bank row have trunks of their own. The regions and their insertion are given in
the following table.

=========== ============================== ========= ====== ====== ====== ====== ====== ======
Region      Content                        Plan (ns) Sinks  Min    Mean   Max    Early  Late
=========== ============================== ========= ====== ====== ====== ====== ====== ======
lane 0      ``g_lane[0].u_lane``           padded    2,754  4.065  4.101  4.146  3.862  4.354
lane 1      ``g_lane[1].u_lane``           padded    2,754  4.026  4.100  4.168  3.825  4.376
lane 2      ``g_lane[2].u_lane``           padded    2,754  4.020  4.082  4.161  3.819  4.369
lane 3      ``g_lane[3].u_lane``           padded    2,754  4.023  4.307  4.615  3.822  4.846
inbank      ``u_inbank``, core half of     about 3.3 226    4.093  4.144  4.898  3.889  5.143
            ``u_rd_fifo``
outbank     ``u_outbank``, core half of    padded    746    3.956  4.033  4.209  3.758  4.419
            ``u_wr_fifo``
packer      ``u_packer``                   padded    1,014  4.154  4.191  4.230  3.946  4.442
front       ``u_front``, ``u_comp``, core  padded    4,106  4.006  4.106  4.534  3.805  4.760
            half of ``u_pix_fifo``
root        synchronizers and gate         padded    20     4.032  4.150  4.309  3.830  4.524
            enables on the ungated clock
all                                                  17,128 3.956  4.135  4.898  3.758  5.143
=========== ============================== ========= ====== ====== ====== ====== ====== ======

The trunks to the far taps are the longest, up to 3.1 mm, and the nearer taps
are padded to the latest. The measured figures are at ss_100C_1v60 in
``func`` mode, from the clock latency report of the final layout of the
release run (``runs/signoff_3.rst``). Sinks are flop and SRAM clock pins.
Minimum, mean and maximum are nominal, and the early and late figures carry
the early and late derates.

Every region misses the insertion window of 2.6 to 3.4 ns by 0.4 to 1.7 ns,
and the skew over the block is 0.942 ns against the limit of 0.6 ns. Its
latest pins are the clock pin of input bank 2 and the north half of lane 3,
which detailed routing delayed by up to 0.5 ns after the taps had been
balanced on global routes. The block's compensation port flops are in the
front region, so a chip-side balance of 3.0 ns leaves the two sides about
1.0 to 1.5 ns apart, not within 0.4 ns. At ff_n40C_1v95 the insertion is
1.340 to 1.857 ns with derates and the skew is 0.357 ns. In ``shift`` mode
``scan_clk`` reaches the core flops about 2.3 ns later than ``core_clk`` at
ss_100C_1v60, since padding on its path brings the three domains together.

``pix_clk`` reaches its 801 flops at 2.071 to 2.340 ns with derates (skew
0.048 ns) and ``mem_clk`` its 640 flops at 2.913 to 3.355 ns (skew 0.129 ns),
both within their limits of 3.5 ns and 0.5 ns.

At least 92% of the ``core_clk`` flops sit behind a regional gate (99.54% of
17,112 in the final layout), and the lanes and the packer stop in every
blanking interval, so the load on the chip's clock source changes with the
frame.

4.3 Test clock
--------------

Each functional clock root is a mux that selects ``scan_clk`` while
``scan_mode`` is 1. The chip must hold ``scan_mode`` and ``scan_en`` at 0 in
functional operation. ``scan_clk`` is defined only in ``shift`` mode.

5 Resets
========

``core_rst_n``, ``pix_rst_n`` and ``mem_rst_n`` are active low and
asynchronous, and each belongs to one domain. The block synchronizes both
edges itself, so the chip may assert and release them at any time and in any
order. Every clock must run while a reset is low, and each reset must be held
for its minimum length, given in the interface datasheet, section 8.2. At power
on, holding all three low together for 342 ns with the clocks running is
enough.

After ``core_rst_n`` the geometry is invalid and frames are skipped until the
host commits one (section 10). ``mem_rst_n`` must also reset the memory
controller's stream logic, as the interface datasheet, section 5.3, requires.

6 Supplies
==========

The block has one supply and one ground, named in the LEF, and the SRAMs'
``vccd1`` and ``vssd1`` are joined to them inside. The grid has met1 rails,
met4 vertical straps and met5 horizontal straps, and the met5 straps cross the
SRAMs to their met4 pins. The chip grid must feed both ends of every met5
strap, at the west and east edges. Those points are the sources of the block's
IR analysis.

The static drop inside the block is at most 3% of the supply per rail, from
the strap ends to every cell, with 6 mW for each SRAM because the macros have
no characterized power. The chip's own drop up to the strap ends adds to the
block's, so the chip must keep that drop within its own share of the total
budget. The measured figures are given in the following table. Pitches are
between straps of one net.

=============================== ============== =========================
Figure                          Limit          Measured
=============================== ============== =========================
static drop, supply rail        3%             see runs/signoff_2.rst
static drop, ground rail        3%             see runs/signoff_2.rst
met5 strap pitch and width                     27.6 um, 1.6 um
met4 strap pitch and width                     55.2 um, 1.6 um
met1 rail width                                0.48 um
total current at tt_025C_1v80                  see runs/signoff_2.rst
=============================== ============== =========================

Each net has 83 met5 straps across the full width of the die, the supply
straps from y = 24.68 um and each ground strap 13.8 um above a supply strap.
Every strap is a supply pin of the LEF. The chip grid therefore feeds 332
strap ends, at x = 0 and x = 3,467.94 um.

Signals route on met1 to met4 only. The block fills those layers, and met5
carries its straps, so no chip signal should cross the block.

7 Scan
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

Each chain stays within one clock domain, the chains of a domain are balanced,
and they are stitched by placement. No chain ends on a synchronizer's first
stage. The final layout holds 18,553 scan flops, split between the domains as
given in the following table.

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

8 Memory controller
===================

The memory controller connects to the read and write streams on the north
edge, in ``mem_clk``. It must meet the following obligations.

1. It transfers beats by valid and ready, marks the first and last beat of
   every map, and keeps the controller rules of the interface datasheet,
   section 5.3.
2. It keeps two maps, the last good one and the one being written, because an
   aborted or dropped write map must leave the previous map in place. A panel
   map takes at most 1,773,900 words (7,095,600 bytes).
3. It offers the map just written as the next frame's read map, and offers a
   read map for every frame that is not skipped, also under ``map_clear``.
   For a new panel with no stored map it offers a one-beat map of zeros with
   first and last, and the host sets ``map_clear`` for that frame.
4. It sustains each stream at the worst-case rate of the interface datasheet,
   section 5.2, which is about 83% of ``mem_clk`` cycles during active lines,
   on both streams at once.
5. It drives the stream inputs within the 6.0 ns input budget and samples the
   block's outputs within the 6.0 ns output budget.

After a core reset the block closes every open write map with one aborted
beat, so the controller is never left waiting for an ``mwr_last`` (interface
datasheet, section 8.3).

A stored map keeps the panel's ageing across power cycles, so the first frame
after a reset reads it unchanged. The first geometry committed after a reset
does not clear it.

9 Compensation block
====================

The compensation block receives the decoded stress on the east edge, in
``core_clk``. It must meet the following obligations.

1. Its port flops hang off the ``core_clk`` spine and are balanced to 3.0 ns.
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

10 Video source and host
========================

The video receiver sends pixel pairs in ``pix_clk`` with no back-pressure and
marks the first pair of each frame with ``pix_sof``. The host configures the
block only through packets on the same bus, sent in vertical blanking between
a frame's last pair and the next ``pix_sof``. After every ``core_rst_n`` it
must send the geometry and the stress table again, and it must not send a
``pix_sof`` within 8 ``pix_clk`` cycles after a pixel or core reset ends.

A frame's commit waits until the previous frame has drained. The vertical
blanking of 30 lines (about 667 us) must exceed the drain time, or the first
pairs of the next frame are dropped. The drain time of a full-size frame has
not been measured yet, since the testbench runs reduced geometries.

``stat_irq`` is a level in ``core_clk``, so a receiver in another clock domain
must synchronize it. The flags are cleared only by a status clear packet,
which acts at the next frame start.
