.. ============================================================================
.. specification.rst  Lifou-SMC stress map codec specification
.. ============================================================================

=========================================
Lifou-SMC stress map codec: specification
=========================================

1 Design
========

Lifou-SMC is the OLED burn-in stress map codec of the cluster timing controller.
The panel is 1920 x 720 at 60 Hz with 2080 x 750 total pixels, and the
controller keeps one 32-bit stress counter per subpixel in external memory, as
a compressed map. Every frame the block streams the map in, sends each decoded
counter to the compensation block, adds the luminance-weighted stress of the
frame's subpixels, re-encodes the map and streams it back.

The block is the single level ``lifou_smc``, built in sky130hd at 75 MHz. It
holds ``LANES`` lanes, eight 512 x 32 SRAMs and three asynchronous clock
domains. ``LANES`` may be 4 to 6 and is 4, the count whose size comes nearest
the planned 38,000 cells (section 8). Each lane takes one subpixel per
``core_clk`` cycle, so four lanes take 300 M subpixels/s. The compensation
port takes four values a cycle, which is also 300 M subpixels/s, so the block
handles 300 M subpixels/s with any tile mix against the panel's peak of
280.8 M/s.

2 Map format
============

2.1 Tiles
---------

A tile holds the counters of 16 subpixels of one color from 16 consecutive
pixels of one line (a span). Tiles follow raster order, line by line and span
by span, with red, green and blue tiles in that order within a span. Tile ``n``
of a frame of ``S`` spans and ``L`` lines is tile ``n = 3 (l S + s) + c`` for
line ``l``, span ``s`` and color ``c``, and a frame holds ``3 S L`` tiles.

The fields of a tile are packed LSB first, as the following table gives.

========== ============ ===================================================
Field      Bits         Content
========== ============ ===================================================
mode       1:0          0 flat, 1 four-bit, 2 eight-bit, 3 twelve-bit
drop       6:2          low bits dropped, 0 to 22 (23 to 31 are a map error)
base       38:7         counter of subpixel 0, exact
residual k 39+(k-1)w .. residual of subpixel k (k = 1 to 15), w bits,
                        two's complement, w = 0, 4, 8 or 12
========== ============ ===================================================

A tile is therefore 39, 99, 159 or 219 bits long. Tiles are packed without
gaps. Bit ``b`` of a frame's map is bit ``b mod 32`` of word ``b div 32``. A
64-bit beat ``k`` carries word ``2k`` in bits 31:0 and word ``2k+1`` in bits
63:32. A map ends on a beat boundary and is zero-padded.

2.2 Decoding
------------

A tile decodes to ``v0 = base`` and, for ``k = 1`` to 15,
``vk = clamp(base + (rk << drop), 0, 2^32 - 1)`` with ``rk`` sign-extended.
A flat tile decodes to 16 copies of ``base``. The decoder accepts any drop from
0 to 22 in every mode.

2.3 Encoding
------------

The encoder takes the 16 updated counters ``u0`` to ``u15`` of a tile and forms
the 33-bit signed residuals ``dk = uk - u0`` (k = 1 to 15) with their maximum
``dmax`` and minimum ``dmin``. The mode and drop are chosen as follows.

1. Flat (mode 0, drop 0) when ``dmax = dmin = 0``.
2. Four-bit (mode 1, drop 0) when ``-8 <= dmin`` and ``dmax <= 7``.
3. Eight-bit (mode 2, drop 0) when ``-128 <= dmin`` and ``dmax <= 127``.
4. Otherwise twelve-bit (mode 3) with the smallest drop ``d`` from 0 to 22 for
   which ``(dmax + 2^d - 1) >> d <= 2047`` and ``dmin >> d >= -2048``
   (arithmetic shift). Drop 22 always qualifies. A drop above the programmed
   error bound is held at the bound, and the tile is counted as clamped.

Residual ``k`` is coded as ``rk = sat_w((dk + tk) >> d)``, where ``tk`` is the
dither, ``>>`` is an arithmetic shift and ``sat_w`` saturates to
``-2^(w-1)`` .. ``2^(w-1) - 1``. Saturation only acts on a clamped tile. The
dither ``tk`` is the low ``d`` bits of the lane's dither generator (section
2.5), which advances once after each of the 15 residuals of every tile that is
not flat. With ``d = 0`` the dither is zero.

Residuals span 33 bits, so only a bound of 22 never clamps:
``(2^32 - 1 + 2^22 - 1) >> 22 = 1024``, while at 21 the same spread gives 2048.

2.4 Weighting
-------------

The increment of a subpixel is a piecewise-linear function of its 10-bit code
with 8 segments for each color. Segment ``s`` of color ``c`` has a start code,
an offset in units of 1/256 stress and a slope of the form ``+-2^a +-2^b``
in units of 1/256 stress per code step. The shift-and-add form follows the
quantized twiddle factors of "A Simple Approach to OFDM" (section III).

1. The segment is the highest ``s`` whose start is at most the code. The start
   of segment 0 is taken as 0.
2. ``x = code - start_s`` (0 to 1023).
3. ``inc = offset_s + (+-(x << a_s)) + (+-(x << b_s))``, with the signs of the
   segment, computed exactly (28 bits signed is enough).
4. A negative ``inc`` is clamped to 0, so a counter never falls.
5. The stress added is ``(inc >> 8) + (inc[7:0] > q ? 1 : 0)``, where ``q`` is
   bits 7:0 of the lane's stress generator (section 2.5). A blank subpixel
   (section 4.3) adds 0.
6. The updated counter is ``min(v + added, 2^32 - 1)``.

The stress generator advances once after every subpixel of every tile that the
lane processes, blank or not, so results never depend on stalls.

2.5 Pseudo-random generators
----------------------------

Each lane ``i`` has two Galois generators that shift right. Each is loaded with
its seed by ``core_rst_n`` only and runs on across frames.

=========== ====== ================= ===========================
Generator   Bits   Feedback mask     Seed
=========== ====== ================= ===========================
stress      16     ``16'hB400``      ``16'hACE1 ^ (i << 8)``
dither      32     ``32'h80200003``  ``32'h9E3779B9 ^ i``
=========== ====== ================= ===========================

One step is ``state = (state >> 1) ^ (state[0] ? mask : 0)``. The value used
for a subpixel or a residual is the state before its step.

2.6 Compensation values
-----------------------

Each decoded counter ``v`` goes to the compensation stream as
``min(v >> out_shift, 65535)``.

3 Configuration
===============

3.1 Packets
-----------

Configuration arrives on the pixel bus as packets, one 32-bit word in
``pix_data[31:0]`` of each pair that has ``pix_valid`` and ``pix_cfg`` high.
Bits 59:32 of a packet word are ignored. A packet is a header word, ``N`` data
words and a check word, on consecutive packet words.

============ ====================================================
Header bits  Content
============ ====================================================
31:24        8'hC5
23:16        ``N``, the count of data words, 1 to 16
15:8         0 (any other value rejects the packet)
7:0          address of the first register word
============ ====================================================

The check word makes the 32-bit sum of all ``N + 2`` words zero. A packet is
rejected, and flag ``packet_rejected`` is raised, when its header is malformed
(marker, count, or an address range past the last register), its sum is not
zero, a pixel pair or a frame start arrives before its last word, a packet
word was lost to a full FIFO (section 4.2), or it arrives between a frame's
first pixel and its last. Packets are accepted at any other time, also while
frames are skipped, while the previous frame drains and back to back. A pair
with both ``pix_sof`` and ``pix_cfg`` is a frame start, and its ``pix_cfg`` is
ignored. A rejected packet changes no register. After a rejected header,
packet words are skipped until the next pixel pair or frame start.

3.2 Registers
-------------

The registers are written only by packets. They are given in the following
table. Reset values are zero except where the table says otherwise, and bits
that the table does not name are ignored. The offset is unsigned.

============ =========================================================
Word         Content
============ =========================================================
0x00-0x2F    stress table: word ``2 (8c + s)`` holds ``start[9:0]`` in
             bits 9:0 and ``offset[15:0]`` in bits 31:16; word
             ``2 (8c + s) + 1`` holds ``a[3:0]`` in 3:0, the sign of the
             ``a`` term in 4 (1 negative), ``b[3:0]`` in 11:8 and the sign
             of the ``b`` term in 12; reset value ``0x1000``, a slope of
             ``2^0 - 2^0 = 0``, so the reset table adds no stress
0x30         ``bound[4:0]``, error bound; values above 22 are held at 22;
             reset value 22
0x31         geometry: spans minus one in 6:0, lines minus one in 25:16
0x32         ``out_shift[4:0]``; values above 16 are held at 16
0x33         ``map_clear`` in bit 0, for the next frame only
0x34         interrupt mask in 7:0
0x35         status clear in 7:0, one bit per flag
============ =========================================================

3.3 Staging and commit
----------------------

The data words of a packet are written as they arrive to a pending copy of
the registers (908 bits, behind a local clock gate, section 7.2), and each sets
the written flag of its register word (54 flags, cleared at every header). At
a good check word every register word whose flag is set moves from the pending
copy to the staged register set, in the cycle of the check word. The head of
the pixel FIFO therefore never waits for a packet, and a packet or a frame
start can follow a check word in the next entry.

The staged set is committed to the active set at the first frame start
(``pix_sof``) after the previous frame has drained from every unit. A frame
has drained when the front has counted its last pair and holds none of its
pairs or tiles, and every other unit is done with it, as its status signal
shows: ``fetch_busy``, every ``lane_busy[i]``, ``pack_busy``,
``writeback_busy`` and ``comp_busy`` are low (section 6.5). The condition must
hold at two successive edges. The write FIFO and the memory port are not part
of it, so the last beats of the write map can still be waiting for
``mwr_ready`` at the commit.

A packet that completes before the frame-start pair in the stream is staged
before that commit. The status clear acts at the next commit, skipped or not,
and ``map_clear`` at the next commit of a frame that is not skipped. Each is
cleared in the staged set once it has acted. A frame start that arrives before the previous frame has drained
waits at the head of the pixel FIFO. The fetch and the compensation stream of a frame
start only after its commit, so a frame never mixes two configurations.

After ``core_rst_n`` the geometry is invalid. A frame whose commit leaves the
geometry invalid is skipped: its pixels are discarded, no map is read or
written, and flag ``frame_skipped`` is raised. The first geometry committed
after a reset is not a change. A later commit that changes the geometry to a
different value applies ``map_clear`` to its frame. Under ``map_clear`` the frame's read map is
consumed to its last beat and discarded, and every tile decodes as zero.

4 Frames
========

4.1 Frame sequence
------------------

A frame starts with the pair that has ``pix_sof``, which is the frame's first
pair. Pixel pairs are counted from there. Pair ``j`` of line ``l`` holds pixels
``2j`` and ``2j + 1``, and a line holds ``8 S`` pairs. A frame is complete
when its ``8 S L`` pairs have been counted. Pairs after a complete frame
and before the next frame start are dropped and flag ``overlong`` is raised.
Pairs before the first frame start after a core or pixel reset, whether the
reset came during a frame, after a complete one or in blanking, and the pairs
of a skipped frame, are dropped without a flag. A frame start before the
frame is complete, or a pixel-domain reset, ends the frame early: the rest of
the frame is completed with blank pixels, and flag ``ended_early`` is raised.

4.2 Full pixel FIFO
-------------------

The pixel FIFO holds 32 entries of 86 bits, each a pixel pair or a packet
word with its flags. A pixel pair or packet word that finds it full is
dropped. Every entry carries the count of pixel pairs dropped ahead of it
(saturating at ``2^21 - 1``), a pending frame-start flag and a lost-word flag,
so a full FIFO loses only the pairs that met it and later pixels keep their
positions. When a pair with ``pix_sof`` is dropped, the count restarts at one
and the next entry carries the frame start. A dropped packet word does not
count as a pair. It sets the lost-word flag of the next entry, which rejects
the open packet. A dropped pixel is blank. Flag ``pixels_dropped`` is raised
for every drop.

An entry can carry both a pending frame start and a ``pix_sof`` of its own,
and each starts a frame of its own. The front takes the pending start first,
then the dropped pairs that the entry counts, as blank pairs, and then the
entry's own frame start, which ends the pending frame early if it is not
complete (section 4.1).

4.3 Blank pixels
----------------

A blank pixel adds no stress to any of its subpixels, whatever the stress table
gives for its code. Dropped pixels and the pixels that complete a frame that
ended early are blank. Their counters are still decoded, sent to the
compensation stream and written back.

4.4 Map errors
--------------

A map error is a tile with a drop above 22, a map whose last beat arrives
before the last bit of the frame's last tile (short), or one that runs past the
beat that holds that bit (long). The tile at which an error is found and every
later tile of the frame decode as zero, the rest of the read map is consumed to
its last beat, flag ``map_error`` is raised, and the frame's write map is closed
with ``mwr_abort`` so that the memory keeps the previous map. A frame under
``map_clear`` has no map errors.

5 Interfaces
============

5.1 Ports
---------

The ports are given in the following table. Port budgets count from the mean
clock arrival at the port registers.

================================== ===== ========= ======= ========================
Port                               Dir   Clock     Side    Budget
================================== ===== ========= ======= ========================
``core_clk``                       in              south   middle of the edge
``core_rst_n``, ``scan_clk``       in              south
``pix_clk``, ``pix_rst_n``         in              west
``mem_clk``, ``mem_rst_n``         in              north
``pix_valid``, ``pix_sof``,        in    pix_clk   west    input 11.5 ns
``pix_cfg``, ``pix_data``
``mrd_valid``, ``mrd_data``,       in    mem_clk   north   input 6.0 ns
``mrd_last``, ``mrd_first``
``mrd_ready``                      out   mem_clk   north   output 6.0 ns
``mwr_valid``, ``mwr_data``,       out   mem_clk   north   output 6.0 ns
``mwr_last``, ``mwr_abort``,
``mwr_first``
``mwr_ready``                      in    mem_clk   north   input 6.0 ns
``comp_valid``, ``comp_data``,     out   core_clk  east    output 6.0 ns
``comp_sof``
``comp_ready``                     in    core_clk  east    input 6.0 ns
``stat_irq``, ``stat_flags``       out   core_clk  east    output 6.0 ns
``scan_mode``, ``scan_en``,        in    scan_clk  south   input 10.0 ns in shift
``scan_in[15:0]``
``scan_out[15:0]``                 out   scan_clk  south   output 10.0 ns in shift
================================== ===== ========= ======= ========================

``pix_data`` holds pixel 0 of the pair in bits 29:0 and pixel 1 in bits 59:30,
each with red in its low 10 bits, green in the next 10 and blue in the top 10.

5.2 Memory streams
------------------

Both streams transfer a beat when valid and ready are high at a rising edge of
``mem_clk``. Each frame that is not skipped reads one map and writes one map.
The first beat of a map has ``mrd_first`` (``mwr_first``) and the last has
``mrd_last`` (``mwr_last``). The memory controller must keep these rules.

1. It offers a frame's map only after it has accepted the previous frame's
   ``mwr_last``, aborted or not.
2. When ``mwr_last`` comes with ``mwr_abort``, it keeps the previous map.
3. When ``mwr_first`` arrives, it drops any unfinished write map.

The controller must not send ``mrd_first`` inside a map, and the block ignores
it there. The controller's stream logic is reset with ``mem_rst_n``. After a
core or memory reset, read beats are discarded until one with ``mrd_first``.

Once ``mwr_valid`` or ``comp_valid`` is high, the beat and its flags stay
unchanged until it is taken, except under reset. ``mwr_data``, ``mwr_first``,
``mwr_last``, ``mwr_abort`` and ``comp_data`` have no defined value while valid
is low.

5.3 Compensation stream
-----------------------

A tile's 16 values leave in four beats, in tile order. Beat ``j`` holds values
``4j`` to ``4j + 3``, the lowest in bits 15:0. ``comp_sof`` marks the first beat
of a frame. A beat transfers when ``comp_valid`` and ``comp_ready`` are high at
a rising edge of ``core_clk``. With ``comp_ready`` high, each beat leaves at
most 6 cycles after the edge at which the input-bank SRAMs capture its tile's
first read address.

5.4 Status
----------

``stat_flags`` holds eight sticky flags, set by the events below and cleared by
a committed status clear. A set in the cycle of a clear wins. ``stat_irq`` is high while any flag that the mask
enables is set. Both are registered.

===== ================== ===================================================
Bit   Flag               Set when
===== ================== ===================================================
0     packet_rejected    a packet is rejected (section 3.1)
1     pixels_dropped     a pixel pair or packet word meets a full FIFO
2     map_error          a map error is found (section 4.4)
3     tile_clamped       a tile's drop is held at the bound
4     ended_early        a frame ends early (section 4.1)
5     overlong           pixels beyond the geometry are dropped
6     stream_abandoned   a memory-domain reset abandons a frame's streams
7     frame_skipped      a frame is skipped for want of a geometry
===== ================== ===================================================

6 Units and pipeline
====================

6.1 Units
---------

The units, their modules and clock regions are given in the following table.

======================================= ================ =========
Unit                                    Module           Region
======================================= ================ =========
pixel input and configuration parser    ``smc_front``    front
input banks and fetch sequencer         ``smc_inbank``   inbank
decoder lane                            ``smc_dec``      lane_i
weighting lane                          ``smc_wgt``      lane_i
encoder lane                            ``smc_enc``      lane_i
lane (decoder, weighting, encoder)      ``smc_lane``     lane_i
packer with bank allocator              ``smc_packer``   packer
output banks and write-back reader      ``smc_outbank``  outbank
compensation output                     ``smc_comp``     front
clock-domain crossings                  ``smc_afifo``    pix, mem, core
reset control                           ``smc_rstctl``   each domain
======================================= ================ =========

SRAMs (``smc_sram``), clock gates (``smc_icg``), clock muxes (``smc_clkmux``),
synchronizers (``smc_sync``) and reset synchronizers (``smc_rstsync``) stand
behind wrappers.

Tile ``n`` goes to lane ``n mod LANES``. The front, the fetch sequencer, the
compensation output and the packer each take tiles in tile order, so no unit
reorders.

6.2 Decode path
---------------

The fetch sequencer reads a tile in two 4-word accesses, one word from each
bank per access, into the window of its lane. Word ``w`` of a map sits in bank
``w mod 4`` of the input ring. The first access holds the header, so the next
tile's start is known one cycle after it and the header walk is a two-cycle
loop. The SRAM's own input register is the address register. A tile's first
access is issued only when its lane has a free map slot, the compensation
output has room for its four beats, the tile's words have been filled (or the
map has ended) and at least four cycles have passed since the previous tile's
first access. The stages are given in the following table, from edge E0, at
which the input-bank SRAMs capture a tile's first read address.

====== ======================================================================
Edge   Stage
====== ======================================================================
E0     first access address captured by the SRAMs
E1     words 0 to 3 (half-cycle read, rotated) in the lane window; second
       access address captured
E2     values 0 to 3 unpacked from words 0 to 3 and decoded to 32 bits;
       words 4 to 7 in the window
E3     beat 0 (shift by ``out_shift``, saturate, lane select) in the port
       register; values 4 to 7 decoded; unpacked tile in the map slot
E4-E6  beats 1 to 3 in the port register, one a cycle
====== ======================================================================

Values 0 to 3 end at window bit 105 at the latest (offset 31, then
``7 + 32 + 3 x 12`` bits), so words 0 to 3 always hold them.

The read stream fills the input ring, 2,048 words in the four input banks,
one beat a cycle. The fill takes the next frame's map as soon as the
controller offers it, also after any reset once the controller offers the map
from its ``mrd_first``, and holds the words in the ring until the frame's
commit. It stops while the ring is full or already holds the ends of the
current and the next map. The fill is closed only while a frame abandoned by
a memory-domain reset (section 7.3) runs on, and it reopens when that frame
has finished.

The SRAM has a timing view at the typical corner only (tt, 1.8 V, 25 C), so
every timing figure of a path through it, the half-cycle read included, is an
estimate at ss_100C_1v60 and ff_n40C_1v95. The constraints scale the SRAM's
arcs and the checks at its pins by the worst ratio of the kit's flops
(``dfxtp_1``, ``sdfxtp_1``, ``sedfxtp_1``, ``sdfrtp_1`` and ``sdfstp_1``) at
a corner to their timing at tt_025C_1v80, read at the first and middle points
of each table by ``scripts/corner_ratios.py``. The arcs also carry the 5% of
the cells. The timer holds one derate for every corner, so each factor stands
at all three, as the following table gives.

========================= =============================================== ========
SRAM timing               Worst flop ratio to tt_025C_1v80                Derate
========================= =============================================== ========
arcs, late                clock to Q, 2.245 at ss_100C_1v60, x 1.05       2.36
arcs, early               clock to Q, 0.584 at ff_n40C_1v95, x 0.95       0.55
pin checks, late (setup)  setup, 2.518 at ss_100C_1v60                    2.52
pin checks, early (hold)  hold, 0.539 at ff_n40C_1v95                     0.53
========================= =============================================== ========

The SRAM's hold requirement is -0.056 ns at every pin, so the factor of 0.53
makes it -0.030 ns. Sign-off takes an early check derate below one as a
relief, so the constraints put the 0.026 ns on the hold uncertainty of the
SRAM clock pins instead (0.076 ns), and those pins' setup uncertainty is the
largest of any clock's in the mode. With these derates the half-cycle read
keeps 1.545 ns of setup slack at ss_100C_1v60 on the final layout's own
extraction (reroute stage of release 1.2), from an input
bank's ``dout1`` to a lane's ``window_high``.

6.3 Lane pass
-------------

A lane holds a stage register, a pixel slot and two map slots. The front's
tile bus runs from the west end of the middle band to every lane column, so
each lane registers it before any wide logic. The stage register follows the
bus while it is empty. A tile taken at edge ``n`` is held in it from edge
``n``, and it moves to the pixel slot at the first later edge at which the
slot is empty or a pass ends. ``tile_pixel_ready[i]`` is the inverse of the
stage register's valid bit, so the front sees a lane register alone, and the
stage register and the slot together hold two tiles. Every enable of the stage
register and the slot comes from lane registers.

The bus joins two gated regions, so the top level gates each side of the
handshake with the other side's enable register (section 7.2). The front's
ready input for lane ``i`` is ``tile_pixel_ready[i]`` and ``g_lane[i].enable``,
and the lane's valid input is ``tile_pixel_valid[i]`` and ``front_enable``. A
tile therefore moves only at an edge at which both enable registers are high,
and the front and the lane count the same transfers. Both registers are high
whenever the front holds a tile, because the front holds tiles only while the
frame window is open and keeps its own clock request while it holds one.

A tile's pass starts when its pixel slot and map slot are both full. The pass
takes one subpixel a cycle: the one-value decoder gives ``vk``, the weighting
lane computes the update, and the encoder lane stores it in the filling one of
its two 16 x 32-bit buffers and tracks ``dmax`` and ``dmin``. The other buffer
is coded one residual a cycle, and the finished tile (mode, drop, base and
residuals, LSB-aligned) waits for the packer. The map slot and pixel slot are
freed at the end of the pass, and a staged tile enters the pixel slot at the
same edge, so passes can follow each other without a gap.

The stage register was added for timing. On release 1.0's placement the bus
reached lane columns up to about 2.7 mm from the front, and a take enabled 356
slot flops in the same cycle (178 in each of the two pixel slots, a fanout of
178 on each enable net at global placement). That path, from the front's lane
select to the slot enables, had 5.74 ns of setup slack after placement repair.
With the stage register the bus into it has 8.38 ns, and the ready path from
the lane back to the front's pixel head logic has 1.78 ns. These figures come
from placements of the lane change (commit 66f068b) and of a rebuild of
release 1.0 (commit d7a3923), made with the flow's placement stage at
ss_100C_1v60.

6.4 Packer
----------

The packer accepts at most one tile a cycle, in tile order. Its pointer loop
holds only a length lookup from the tile's mode, the staging-full stall and a
16-bit add, and closes in one cycle. Each tile is aligned to the pointer by a
250-bit shifter and merged into a word staging sized for the three tiles of a
span finishing together. The bank allocator writes up to four words a cycle to
the output ring. After a frame's last tile the tail word is flushed and the map
is padded to an even word count. The write-back reader sends the ring's words
in beats to the write FIFO.

6.5 Unit interfaces
-------------------

All core units use valid/ready handshakes unless the table says otherwise. The
interfaces between the core units are given in the following table.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``frame_start``
     - front, all
     - one-cycle pulse at commit
   * - ``frame_map_clear``
     - front, all
     - the frame decodes as zero
   * - ``frame_tiles[18:0]``
     - front, all
     - ``3 S L``
   * - ``cfg_table[863:0]``
     - front, lanes
     - segment ``8c + s`` at bit ``36 (8c + s)``: start[9:0], offset[25:10], a[29:26], sign a[30], b[34:31], sign b[35]
   * - ``cfg_bound[4:0]``
     - front, lanes
     - active error bound
   * - ``cfg_out_shift[4:0]``
     - front, comp
     - active output shift
   * - ``tile_pixel_valid[i]``, ``tile_pixel_ready[i]``
     - front, lane
     - one tile of codes for lane ``i``, taken into the lane's stage register while it is empty (the lane's ready), with each side gated by the other side's enable register (section 6.3)
   * - ``tile_codes[159:0]``, ``tile_blank[15:0]``, ``tile_color[1:0]``
     - front, lanes
     - code ``k`` in bits ``10k+9:10k``, blank mask and color (shared bus, registered in every lane)
   * - ``fetch_busy``
     - inbank, front and packer
     - high from ``frame_start`` until every tile has been issued and read, and the read map's last beat is in the input ring or a memory-domain reset has abandoned the frame
   * - ``lane_busy[i]``
     - lane, front
     - high while the lane holds any part of a tile: in its stage register or pixel slot, in the decoder window from E1 to E5, in a map slot or the one-value decoder's output, or from the start of its pass until the packer takes the coded tile (``coded_valid[i]`` and ``coded_ready[i]``)
   * - ``pack_busy``
     - packer, front
     - high from ``frame_start`` until the map's last word is in the output ring and ``map_end`` is sent
   * - ``writeback_busy``
     - outbank, front
     - high from ``frame_start`` until the map's last beat has been passed to the write FIFO
   * - ``comp_busy``
     - comp, front
     - high while beats reserved by ``comp_reserve`` have not been taken at the port
   * - ``read_words[127:0]``
     - inbank, lanes
     - the current access, word 0 in 31:0, zero for a zero tile
   * - ``read_first[i]``, ``read_second[i]``
     - inbank, lane
     - words 0 to 3 (4 to 7) of lane ``i``'s tile are on the bus
   * - ``read_offset[4:0]``
     - inbank, lanes
     - bit offset of the tile in word 0
   * - ``read_zero_late[i]``
     - inbank, lane
     - the tile was found past the map end after its header, so it decodes as zero
   * - ``slot_release[i]``
     - lane, inbank
     - pulse when a map slot is free again
   * - ``comp_reserve``
     - inbank, comp
     - pulse at E0, four beats reserved
   * - ``comp_room``
     - comp, inbank
     - room for four more beats
   * - ``value_valid[i]``, ``value_data[i][127:0]``
     - lane, comp
     - four decoded values of the lane's tile, one group a cycle
   * - ``coded_valid[i]``, ``coded_ready[i]``, ``coded_bits[i][218:0]``, ``coded_mode[i][1:0]``
     - lane, packer
     - one coded tile, bits LSB first, zero above its length
   * - ``tile_clamped[i]``
     - lane, front
     - pulse for each clamped tile
   * - ``bank_write[3:0]``, ``bank_row[3:0][8:0]``, ``bank_data[3:0][31:0]``
     - packer, outbank
     - word writes to the output ring
   * - ``words_committed[11:0]``
     - packer, outbank
     - complete words in the ring (mod 4096)
   * - ``map_end``, ``map_abort``
     - packer, outbank
     - pulse when the frame's words are all in the ring, with the abort
   * - ``words_read[11:0]``
     - outbank, packer
     - words sent (mod 4096)
   * - ``frame_error``
     - inbank, all
     - a map error in this frame
   * - ``pix_down``, ``mem_down``
     - reset control, core
     - the far domain is in reset

The tile bus is the one unit interface that is registered where it arrives
(section 6.3). A tile taken into an empty lane reaches its pixel slot one edge
after the take. The front sends at most one tile a cycle and holds it until
its lane takes it. The lane's ready is high from the edge at which the staged
tile enters the pixel slot, so the lane can take its next tile at the
following edge, and the stage costs the lanes no rate. It is not on the fetch
path, so the compensation latency of section 6.2 does not include it.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks and their targets are given in the following table. All targets
are at the slow corner (ss, 1.60 V, 100 C).

========== ======== =========== =================== =========
Clock      Period   Setup unc.  Insertion           Skew
========== ======== =========== =================== =========
core_clk   13.333   0.400       2.6 to 3.4 ns       0.6 ns
pix_clk    21.367   0.641       at most 3.5 ns      0.5 ns
mem_clk    14.992   0.450       at most 3.5 ns      0.5 ns
scan_clk   40.0     1.200       not bound           per tree
========== ======== =========== =================== =========

Hold uncertainty is 0.05 ns for every clock. Each functional clock root is a
clock mux that selects ``scan_clk`` in shift mode.

7.2 Regional clock gates
------------------------

Each region (``front``, ``inbank``, ``outbank``, ``packer`` and each lane)
sits behind its own gate near the ``core_clk`` root. A region's enable is a
register on the ungated root clock that holds the region's request, so the
region is clocked one cycle after its request rises. A transfer into a region
is accepted only in a cycle in which the region's enable register is high, and
a tile on the bus from the front to a lane needs both regions' enable
registers (section 6.3). The request of the lanes and the packer is the
front's frame window (``frame_window``), which opens at a frame's commit and
closes at the second successive edge at which the frame has drained (section
3.3), so they stop in every blanking interval. The front also runs while the
pixel FIFO holds an entry or a packet is open, while a pixel or memory reset
is held, and while the write FIFO holds a beat (section 7.3). The input banks
run while the read FIFO holds a beat, and the output banks while the
write-back has beats to send. The synchronizers of each FIFO's core half run
on the ungated root clock, so a waiting entry can wake its region. At least
92% of ``core_clk`` flops sit behind a regional gate.

The gates take their clock from the mux, at about 0.5 ns, about 2.5 ns
before the flops of the regions. Each gate's enable pin is therefore driven by a gate enable
register of its own, with no logic between, and that register is placed beside
the gate. It loads the next value of the region's enable register, and it is
also set in every cycle in which the region's reset copy (section 7.3) is
asserted, so each region takes its reset at a clock edge whatever its enable
register held before. The gate enable registers have no reset, because a reset
would close the gates during reset. Nothing but the packer's gate would use a
packer enable, so the packer has a gate enable register alone. The registers
of each gate are given in the following table.

======================== ====================== ==========================
Gate                     Enable register        Gate enable register
======================== ====================== ==========================
``u_gate_front``         ``front_enable``       ``front_gate_enable``
``u_gate_inbank``        ``inbank_enable``      ``inbank_gate_enable``
``u_gate_outbank``       ``outbank_enable``     ``outbank_gate_enable``
``u_gate_packer``        none                   ``packer_gate_enable``
``g_lane[i].u_gate``     ``g_lane[i].enable``   ``g_lane[i].gate_enable``
======================== ====================== ==========================

Below each lane's regional gate, the lane's wide registers that load once a
tile sit behind local gates of their own (``smc_icg``, as the regional gates).
These registers have no reset, and each loads only in cycles in which its
enable is high, which on the workload is 1 to 2% of the cycles
(``runs/power_split.rst``). A local gate takes its clock from ``lane_clk`` and
its enable from the term that loads its registers. The enables come from lane
registers, from the input bank's registers (``read_first``, ``read_second``)
and, for ``hand_over``, from the packer's ``coded_ready``, all on
``core_clk``. The gate's latch is transparent while ``lane_clk`` is low and
holds while it is high, so the enable has a full cycle to the gate's
clock-gating check and needs no register of its own. A local gate is forced
open by ``scan_en`` as every other gate is, and in capture it passes the clock
only when its enable is high, as its registers then load only with the enable
high. The local gates of each lane are given in the following table.

================================ ==================================== ============================== =====
Gate                             Registers                            Enable                         Flops
================================ ==================================== ============================== =====
``u_lane.u_dec.u_gate_low``      ``window_low``, ``window_offset``    ``read_first``                 133
``u_lane.u_dec.u_gate_high``     ``window_high``                      ``read_second``                122
``u_lane.u_dec.u_gate_slot_0``   ``slot_0``                           ``slot_write & ~write_slot``   217
``u_lane.u_dec.u_gate_slot_1``   ``slot_1``                           ``slot_write & write_slot``    217
``u_lane.u_enc.u_gate_coded``    ``coded_bits``                       ``hand_over``                  219
``u_lane.u_gate_slot``           ``slot_codes``, ``slot_blank``,      ``slot_load``                  178
                                 ``slot_color``
================================ ==================================== ============================== =====

Below the front's regional gate, the three register sets of the
configuration (section 3.3) sit behind local gates of the same kind, which
take their clock from the front's gated clock. The sets load only at a data
word, a check word or a commit, a few cycles in a frame. The pending set has
no reset. The staged and active sets have one, and their gates are also open
while the front's reset copy is asserted, so that they load their reset
values at a clock edge even where the reset has no falling edge, as at the
start of a simulation. The enables come from front registers on
``core_clk``. The local gates of the front are given in the following table.

============================ ============= ================================== =====
Gate                         Registers     Enable                             Flops
============================ ============= ================================== =====
``u_front.u_gate_pending``   pending set   ``data_write``                     878
``u_front.u_gate_staged``    staged set    ``commit | check_good | ~rst_n``   879
``u_front.u_gate_active``    active set    ``commit | ~rst_n``                870
============================ ============= ================================== =====

Synthesis removes the start of segment 0 of each color from every set,
because that start is taken as 0 (section 2.4), so the pending set keeps 878
of its 908 bits. The four lanes thus hold 4,344 flops behind local gates, and
the front 2,627. A regional gate that closes stops its region's clock low, so
every gated clock below it stays low whatever the local latches hold, and no
local gate can pass an edge that its regional gate has not passed. Every flop
behind a local gate counts as behind its regional gate.

7.3 Resets
----------

Each domain has its own reset input (``core_rst_n``, ``pix_rst_n``,
``mem_rst_n``). A reset touches the far half of every FIFO of its domain
through a handshake, so that no logic in a running domain sees an asynchronous
edge.

1. The reset input is synchronized into its own domain as a request.
2. From the request on, the domain's ports accept no transfer, and the
   domain's own half of each of its FIFOs holds at once: it stops taking or
   giving entries and keeps its pointers.
3. The far half of each FIFO of the domain synchronizes the request, holds its
   own port, stops taking or giving entries, clears its pointers and returns
   an acknowledge. It keeps its pointers cleared while it sees the request.
4. Once every acknowledge is back, the domain's internal reset is asserted, at
   a clock edge, and clears the pointers of the domain's own halves.
5. When the reset input rises, the request falls and the internal reset is
   released. Each far half then drops its acknowledge, and the domain's ports
   accept transfers again once every acknowledge has fallen.

A half's pointers are thus cleared only while the half that reads them holds,
so every pointer that a running half reads moves by Gray steps, and the
order of the request and pointer crossings does not depend on wire delays.

The internal core reset reaches the core regions as registered copies on the
ungated root clock, one for each placement region, so that no reset net spans
the die. Each copy drives the asynchronous resets of its own region and is held
inactive in shift mode. The copies are given in the following table.

========================= =====================================================
Reset copy                Flops that it resets
========================= =====================================================
``front_reset_n``         ``u_front``, the core half of ``u_pix_fifo``,
                          ``u_drop_sync``
``comp_reset_n``          ``u_comp``
``packer_reset_n``        ``u_packer``
``inbank_reset_n``        ``u_inbank``, the core half of ``u_rd_fifo``
``outbank_reset_n``       ``u_outbank``, the core half of ``u_wr_fifo``
``g_lane[i].reset_n``     ``g_lane[i].u_lane``, ``g_lane[i].enable``
``root_reset_n``          ``front_enable``, ``inbank_enable``, ``outbank_enable``
========================= =====================================================

Every core region is therefore reset one ``core_clk`` cycle after the internal
core reset is asserted, and released one cycle after it is released. The core's
ports stay closed through that cycle. After the release they stay closed while
any acknowledge is still seen, and in the cycle in which the copies release the
regions the acknowledge synchronizer still shows values sampled before the
request fell. The core half of each FIFO takes its region's copy, so its
acknowledge to the far domain stays high until that region is out of reset. A
far port opens at least two of its own clock cycles after the request falls,
which is later than the release of the copies two ``core_clk`` cycles after it,
because every far clock is slower than ``core_clk``.

A far half in reset acknowledges at once, so resets asserted together cannot
wait on each other. The effect of each reset alone is as follows.

``core_rst_n``
   Clears the core logic, the configuration and the status, and flushes the
   three FIFOs. The memory half then closes the write map of every read map
   whose ``mrd_first`` it has taken and whose ``mwr_last`` has not left, with
   one zero-data beat that has ``mwr_last`` and ``mwr_abort`` (and
   ``mwr_first`` when no beat of that map has left), so the memory keeps the
   previous map and the controller is never left waiting. The acknowledge does
   not wait for this beat to be taken. No other beat is newly offered while the
   core is in reset. A beat already offered stays until it is taken, and the
   closing beat follows it unless that beat had ``mwr_last``. The read stream is
   discarded until the next ``mrd_first``. No frame starts until a geometry is
   committed.
``pix_rst_n``
   Ends the frame in progress early (section 4.1) and rejects an open packet.
   Both map streams of that frame close normally. The reset flushes the pixel
   FIFO, and the front clears the state of the FIFO's head entry with it, so
   the first entry after the reset is taken afresh.
``mem_rst_n``
   Abandons both streams of the frame in progress, which completes inside the
   block and writes no further beat. Every tile not yet fetched when the core
   sees the reset decodes as zero, without a map error, and flag
   ``stream_abandoned`` is raised. A frame is in progress from its commit
   until its ``mwr_last`` has left the port. The memory port keeps a map's
   last beat in the write FIFO until ``mwr_ready`` takes it, so the front
   raises the flag when the core sees the reset while the frame window is
   open or while the write FIFO held a beat in the cycle before. The
   controller's stream logic is reset together with the block's memory
   domain. Traffic resumes with the next frame, whose maps start with
   ``mrd_first`` and ``mwr_first``, and the input ring's fill takes the next
   map once the abandoned frame has finished (section 6.2).

Each reset must be held low for at least 16 cycles of the slowest clock it
touches: 342 ns for ``core_rst_n`` and ``pix_rst_n`` (16 x 21.367 ns) and
240 ns for ``mem_rst_n`` (16 x 14.992 ns). The handshake takes at most
``2 + 1 + 2`` cycles of its own clock and ``2 + 1`` of the far clock, and the
core regions take their copies one ``core_clk`` cycle later. The copies do
not delay the pixel and memory resets, because the core half of each FIFO
takes and acknowledges their requests on the ungated root clock. The time until
the logic is in reset, and how long it then stays in reset before a reset of
minimum length rises, are given in the following table.

=============== ==================================== ========= ===============
Reset           Logic in reset within                Minimum   Held in reset
=============== ==================================== ========= ===============
``core_rst_n``  6 x 13.333 + 3 x 21.367 = 144 ns     342 ns    198 ns
``pix_rst_n``   5 x 21.367 + 3 x 13.333 = 147 ns     342 ns    195 ns
``mem_rst_n``   5 x 14.992 + 3 x 13.333 = 115 ns     240 ns    125 ns
=============== ==================================== ========= ===============

A reset of minimum length therefore holds its logic in reset for at least 8
cycles of every clock that it touches.

Every clock must run while a reset is asserted. A port stays closed for a few
cycles after its reset input rises, until the handshake has ended: about
128 ns after ``pix_rst_n`` and 118 ns after ``core_rst_n`` on the pixel port.
Pairs in that window are dropped without a flag, so the video source must send
no ``pix_sof`` within 8 ``pix_clk`` cycles of a reset's end.

7.4 Modes
---------

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1, every functional clock root selects ``scan_clk``, every clock gate is
forced on through its test enable, and every internal reset is held inactive.
Only ``scan_clk`` is defined in ``shift``. Capture (``scan_mode`` 1,
``scan_en`` 0) is not a timed mode of this block. Its pulse comes from
``scan_clk`` through every root, so in capture the paths between the
functional domains launch and capture on one clock. The layout's shift
scene therefore times hold on the data pins of those paths, and the hold
buffers that it adds there are kept (678 on recovery-2, ``runs/area_recovery.rst``),
so that a capture pulse loads the values that the functional logic presents. Scan is full scan over 16 chains,
each within one clock domain, balanced within each domain, stitched by
placement, and never ending on a synchronizer's first stage. Within a domain
a chain takes the flops of one regional gate after another, so consecutive
flops share a gate's tree except where the chain passes to the next gate.
The gates' groups are taken from west to east by the mean position of their
flops, each in a serpentine of its own. Flops clocked from the ungated root
(the reset controller, the regions' reset copies, the enable and gate enable
registers, and the core side of the FIFOs and synchronizers) form one more
group, which takes its place in that order by the mean position of its flops
as a gate's group does. The ``pix_clk`` and ``mem_clk`` domains have no gates
and are one group each. The walk of each domain is then cut into chains of
equal length.

``scan_en`` reaches the flops and the local gate copies (section 7.5)
through a buffer tree of ``buf_16`` planned with the placement regions. Leaves (at most 30 flops within 160 um) and
branches (at most 8 buffers within 400 um) are built for each region, up to
one buffer at the region, and these are joined in pairs up to a root beside
the port buffer, with a repeater at least every 400 um. The sizes keep the
tree's edges under 0.5 ns at ss_100C_1v60 on its global routes, so that
repair does not rebuild it. The port buffer also drives the test enables of
the regional gates, which stand beside it. The layout holds the tree to the
data slew limit of section 8.5, because its slew repair runs with ``scan_en``
free. Its delay, and with it the 10 ns budget of the port (section 5.1), is
timed in no mode, because ``func`` and ``shift`` both hold ``scan_en``
constant and capture, the one use in which it switches, is not timed.

7.5 Clock trees
---------------

The ``core_clk`` pin feeds the clock mux, which is sized up in place to
``mux2_8`` and drives the eight regional gates directly and one root buffer
(``clkbuf_16``) for the trunks of the free taps. Each gate's sinks are split
by location into taps of at most 700 um across and 2,000 sinks, and the free
taps are split once the enable registers and the reset controller stand at
the root. Below each tap inverter the sinks are gathered into leaves of
``clkbuf_16`` (at most 20 pins within 120 um) under branches of ``clkinv_16``
(at most 20 leaves within 400 um), and the tap drives at most five branches.
A trunk runs from a small head inverter (``clkinv_4``) beside its gate
through ``clkinv_16`` stages about 1100 um apart, across to the nearest gap
of the output bank row, up, and across to the centre of its tap. Its count of
stages makes the count of inversions down to the sinks even: where it would
be odd, one stage is left out if the others then stay within a third over
1100 um, and one is added otherwise, since a buffer head (``clkbuf_4``) takes
about twice the delay of the inverter. Trunk, tap and branch nets are routed on met3 and met4 with double
spacing. ``pix_clk`` and ``mem_clk`` have taps of the same kind from their
muxes; their trunks run straight from the mux, except where that line would
cross a macro, and then climb through the nearest bank gap as well.

The insertion window and the skew of section 7.1 are targets of the clock
trees. They are judged on the propagated arrival at every flop and SRAM clock
pin at ss_100C_1v60 in ``func``, on the extracted layout, without the 5% OCV
derate, because the derate stands for variation that the setup and hold
checks apply to both the launch and the capture paths of each check. The
clock report prints the derated arrivals beside the nominal ones, and fails
on a nominal arrival outside a window, on skew over its limit and on gate
coverage under 92%.

Padding (``clkbuf_4``) goes ahead of each tap. At placement the ``core_clk``
taps are padded only up to 2.5 ns, because routing delays the far taps more
than the near ones, and on global routes every tap is padded towards the
latest tap of its clock, and a ``core_clk`` tap at least to a mean of 3.0 ns,
where the chip owner balances the compensation block's port flops. A stage
there takes 0.24 to 0.56 ns, depending on the slew at the trunk's end, so the
balance counts stages at 0.40 ns in its first round and at each tap's own
measured stage delay afterwards, in up to four rounds. No tap passes its
target, and each ends less than the stage delay it was counted at below it
(up to 0.56 ns for a tap that got no stage). The stages of the latest sink
of release 1.0's commit 0d98cd3, in the north half of the front, are given
in the following table, as measured on its global routes at ss_100C_1v60
without derate, before the balance counted stages as above. They show where
the insertion goes, not a latency that the trees reach.

=========================================== ========== ============
Stage                                       Delay (ns) Arrival (ns)
=========================================== ========== ============
pin and clock mux (``mux2_8``, 9 loads)     0.52       0.52
regional gate (``sdlclkp_4``, 4 trunks)     0.55       1.07
head and three trunk inverters, 2.6 mm      1.11       2.18
tap and branch inverters (20 leaves)        0.88       3.06
leaf buffer (20 flops)                      0.46       3.52
=========================================== ========== ============

The leaves were chosen for sign-off's clock edge of 150 ps at the flops at
tt_025C_1v80. Leaves of ``clkinv_8`` with 30 pins reached the sinks 0.14 ns
earlier, but with edges up to 206 ps. With the balance counted from a single
stage delay of 0.26 ns, the ``core_clk`` sinks of commit 0d98cd3 lay at 2.798
to 3.413 ns on its route stage, a skew of 0.616 ns (``runs/clock_tree_4.rst``).
With the counting above, the trial build of ``runs/clock_tree_5.rst`` reaches
them at 2.774 to 3.222 ns, a skew of 0.447 ns. The route stage of release
1.2 reaches them at 2.781 to 3.267 ns on global routes (skew 0.486 ns), and
its final views at 2.763 to 3.280 ns (skew 0.517 ns,
``runs/clock_window.rst``).

Each local gate of section 7.2, in the lanes and in the front, is copied once
for each leaf cluster of its registers (at most 8 pins within 50 um), after
the first timed placement. ``sdlclkp_4``, the largest gate of the kit, keeps
sign-off's clock edge of 150 ps at tt_025C_1v80 up to about 0.046 pF, which
sets the cluster. Clusters of 60 um left one copy at 156 ps. Each copy takes the gate's enable and test enable, stands at
the centre of its cluster, and drives the cluster itself, in place of a leaf
buffer. The routes of a cluster still move its edge by about 10 ps, so the
ECO stage gives a copy whose flops see over 0.25 ns at ss_100C_1v60 on its
own extraction a second copy for the farther half of them. The copies of each region form taps of their own, beside the region's
other taps, of at most 40 copies. A gate that feeds more than six trunks (the
front gate feeds 18, each lane gate 7 or 8) drives the trunks of its copy
taps through one inverter (``clkinv_16``) beside it, which counts among
their inversions and keeps the gate's own load light without a buffer on
all its trunks, so the balance pads them as it pads any tap and the copies' delay,
which differs from a ``clkbuf_16`` leaf's, is not seen as skew within a tap. A
gate copy is a sink of its branch buffer, and the balance measures its tap at
the flops behind the copies. Its enable is timed by its clock-gating check,
and its test enable, a leaf of the ``scan_en`` tree, is held constant in both
timed modes.

The ``core_clk`` trees aim at an earliest sink of 2.70 ns or later and a
skew of 0.50 ns or less, so that the chip owner keeps 0.1 ns of the window
and of the skew limit. The balance leaves a tap up to one stage below its
target, and a tap with a wide spread of its own can then reach below the
aim. A tap therefore gets one trim stage (``clkbuf_16``, counted at 0.25 ns)
ahead of it where its earliest sink lies more than 0.45 ns before the latest
sink of its clock, or on ``core_clk`` below 2.75 ns, and where its latest sink
with 0.25 ns added stays at or below its clock's latest. A trim that takes
no more than the 0.25 ns counted thus leaves its clock's latest sink where it
was, and a tap too late for a stage keeps none and is listed. This is done on global routes after the balance and again
by the ECO on the extraction of the route stage, at ss_100C_1v60 in ``func``,
each time against the latest sinks measured before that pass's trims. The
aims keep 0.05 ns for the move from global routes to the extracted layout,
where release 1.0's earliest sink came 0.06 ns sooner.

The registers of each port group are judged by sign-off's clocks check, which
bounds their spread about the group's mean arrival at every corner, and those
of the compensation port also by the clock report, which holds them within
0.4 ns of 3.0 ns at ss_100C_1v60 in ``func``.

8 Sizes and margins
===================

8.1 Lane count
--------------

The planned size of about 38,000 cells was estimated before any synthesis,
with a lane of about 6,100 cells (decoder 2,300, encoder 3,000, weighting
800). The first synthesis of the whole block at five lanes gave 86,000 cells,
of which each lane held about 10,400 (decoder 5,100, encoder 3,200, weighting
1,300). The decoder is the largest difference, because its 256-bit window, the
aligner that extracts a tile's fields from any offset in it and its two map
slots are wide registers and multiplexers of full width, which the estimate
counted at a fraction of their size. Four lanes are the fewest that carry the
panel's rate (section 8.1's table) and therefore come nearest the estimate, so
``LANES`` is 4, and synthesis then gives 72,216 cells. The function is neither
padded nor cut to meet the estimate. The throughput of each resource at four
lanes is given in the following table, against the panel's 280.8 M subpixels/s
during active pixels.

=============================================== ================= =======
Resource                                        Capacity          Load
=============================================== ================= =======
lanes (4 x 75 M)                                300 M/s           94%
compensation port (4 values x 75 M)             300 M/s           94%
input-bank fetch (one tile in four cycles)      300 M/s           94%
read and write streams (64 x 66.7 M, 219 bits)  311 M/s           90%
output-bank writes (four words a cycle)         700 M/s           40%
=============================================== ================= =======

8.2 Capacity
------------

Capacity is the highest pixel rate that the block takes without a loss. It is
measured on frames of 16 spans by 24 lines offered at 282, 292, 300 and
308 M subpixels/s, with the memory and the compensation block never
stalling, as the highest rate whose written map shows the stress of every
pair. It must reach 281 M subpixels/s. A last frame offered far beyond the
capacity must drop pairs, and each pair of its written map must then be
either whole or blank, as the drop accounting of section 4.2 requires.

8.3 Compensation stalls
-----------------------

With pixels arriving at the full rate, ``comp_ready`` may stay low for 36
pair times (770 ns), which is 57 whole ``core_clk`` cycles, and rise again
without the loss of a pair, at any point of a frame.

A stall stops the fetch once the compensation queue (8 beats) holds two tiles.
The lanes then finish the tiles in their map slots, and the pairs that arrive
meanwhile fill the lanes' stage registers and pixel slots, the front's span
assembler and the 32 entries of the pixel FIFO. When ``comp_ready`` rises, the
fetch resumes only once the queue has room for a tile, and the lanes then gain
on the pixels only by the 19.2 M subpixels/s by which their 300 M/s exceed the
panel's 280.8 M/s, so a backlog of 36 pairs takes about 11 us, half a line
time, to clear. A dropped pair still takes the lanes a pair time as a blank
pair, so a drop does not relieve the buffers, and an overflow goes on losing
pairs while the backlog lasts. The room is therefore the longest stall that
ends and loses no pair. It is least shortly after a frame start, when the
fetch has gained little on the pixels, and a stall that comes before the
backlog of an earlier one has cleared has less.

The ``fifo_full`` run starts a stall at each of the first 24 pairs of a frame
of 16 spans by 1 line. At the first it searches for the longest stall after
which every pair keeps its stress, and at each later pair it checks that
length and searches lower only where it loses. It fails where the room is
shorter than 57 cycles. The least room is 75 cycles (1,000 ns, 46.8 pair
times), at pair 8, in the release run of release 1.2, printed as
``comp_stall_cycles``, ``comp_stall_ns`` and ``comp_stall_pairs``. Deep in a frame, at pair 300 of each line of a frame of
120 spans by 4 lines with the panel's line blanking, stalls of 57 and 75
cycles lose no pair. The room there is not searched, so it is known only to
be at least 75 cycles.

8.4 Outline
-----------

The core is a 3:2 rectangle sized for 46% utilization by cells, taps and
SRAMs once the design is routed. A tap of 0.46 um stands in every 28 um of
row outside the SRAMs, so taps take 1.64% of the row area that the SRAMs
leave (about 90,000 um2), and the core area is

::

    A_core = (g x A_cells + 0.9836 x A_SRAM) / (0.46 - 0.0164)

where ``A_cells`` is the area of the synthesized cells with every flop
replaced by its scan twin, ``A_SRAM`` that of the eight SRAMs and ``g`` the
placement growth. The height is rounded to whole rows and the width to whole
sites, and a margin of 10 um, rounded up to whole sites and rows, surrounds
the core.

The growth ``g`` is the cell area of the final views, without taps, fill and
decap, over ``A_cells``. It is measured on a routed build of the netlist,
never estimated, and ``make placement-growth`` prints it. A new netlist is
floorplanned first with the last measured growth, and its outline is fixed
with the growth that its own first routed build gives. The placement density
follows the same figure (section 8.6).

The netlist takes 1,021,672 um2 with its scan twins, and it is sized with
``g`` = 1.16 (1,185,140 um2 once grown). With the SRAMs (2,276,308 um2) and
72,120 taps this gives a core of 3,402.62 x 2,268.48 um, or 46.01% once the
core is rounded to whole rows and sites. The margin is 10.12 um at the west
and east edges and 10.88 um at the south and north edges, so the die is
3,422.86 x 2,290.24 um (7.839 mm2). Its routed builds measure a growth of
1.21 to 1.22 (1.216 on the final views of release 1.2), which would give a
die of about 7.96 mm2, over the specification's 7.91 mm2, while the final
views at 1.16 fill 46.76% of the core, inside 46% +-1. The outline therefore
stays sized at 1.16.

8.5 Slew limits
---------------

Each pin is held to the slew limit of the path that it lies on, as given in
the following table. The limits apply at ss_100C_1v60 in both modes.

============================== ========== ========================================
Pins                           Limit (ns) Set by
============================== ========== ========================================
clock networks of every clock  0.5        ``set_max_transition -clock_path`` on
                                          every clock
SRAM address and mask inputs   0.5        the layout's copy of the SRAM view
every other pin                1.5        ``set_max_transition`` on the design
============================== ========== ========================================

The data limit is the ``default_max_transition`` of sky130_fd_sc_hd at
ss_100C_1v60. The output pins of the library carry limits of their own, and
a pin is held to the tighter of its own and the design's. Of the 454 output
pins, 438 are limited to between 1.437 ns (``mux2i_1``) and 1.561 ns, 13 to
between 1.77 ns and 11.87 ns (``buf_8``), and the outputs of the tie cell
``conb_1`` to 1.0 ns. The delay and transition tables index the input
transition at 0.01, 0.028, 0.079, 0.224, 0.630, 1.775 and 5.0 ns, so a slew
up to the limit is read between characterized points at both ends of a net.
The setup, hold, recovery and removal tables index 0.01, 2.5 and 5.0 ns.

The limit is 11% of the ``core_clk`` period. The cost of an edge of 1.5 ns
against one of 0.5 ns is given in the following table for a few cells, from
the tables of ss_100C_1v60. A delay is that of the cell that receives the
edge, over both edges and every input, and a setup is taken with a clock edge
of 0.3 ns.

============================== ============ =============== ===============
Cell and arc                   Load         Added (ns)      Share of period
============================== ============ =============== ===============
``inv_1``, delay               5 fF         0.18 to 0.21    1.6%
``inv_1``, delay               50 fF        0.45            3.3%
``nand2_1``, delay             50 fF        0.38 to 0.46    3.4%
``buf_4``, delay               5 to 50 fF   0.26 to 0.35    2.7%
``dfxtp_1``, setup at D                     0.26 to 0.41    3.1%
``sdfxtp_1``, setup at D                    0.28 to 0.39    2.9%
============================== ============ =============== ===============

The setup grows most for falling data. On the half-cycle read from the input
banks, whose timing is an estimate (section 6.2), an edge of 1.5 ns is 22.5%
of the half period. Timing reads the slew of every pin from the layout and
counts it in every path, so the timing stays valid at any slew up to the
limit, and a net is sped up only where its path needs the time.

The limit stands on the design rather than on the data paths of the clocks,
because a clock's limit reaches only the pins that its arrivals reach. The
reset inputs, ``scan_en`` and the ``scan_clk`` feed to the clock muxes carry
no clock in ``func`` mode.

The clock limit is the edge for which the trees of section 7.5 are built. The
clock report reads the slew at every pin of every clock tree (buffers,
inverters, gates, muxes and clock pins) against it, at each corner and in
each mode, and fails where one is over. In ``shift`` mode it also covers the
``scan_clk`` feed from its pin to the three clock muxes. Sign-off further
holds the flops' clock pins to 150 ps at tt_025C_1v80.

The SRAM view limits its address and mask pins (``addr0``, ``addr1`` and
``wmask0``) to 0.04 ns, the last point of its tables, which no cell of the kit
can drive. Their setup (0.103 ns) and hold (-0.056 ns) are the same at every
point of those tables, and are estimates at ss_100C_1v60, like every figure of
the typical view (section 6.2). A slew limit in the constraints can name the
design, a port or a clock, but never a pin, so the layout holds these pins to
0.5 ns, the view's ``default_max_transition``, through its run-time copy of
the view. The copy states ``max_transition : 0.5`` on each of the three buses,
because the timer applies a library's default limit to output pins only. The
other inputs of the SRAM (``din0``, ``csb0``, ``web0`` and ``csb1``) carry no
limit in the view and are held to the data limit of 1.5 ns. Sign-off reads the
kit's view, and holds the pins that its configuration lists as macro pins, the
address and mask pins, to the 1.5 ns of the constraints. Their 0.5 ns is
therefore held by the layout's slew repair against the copy of the view, last
by the ECO's, and checked by the SRAM pin slew check of ``make signoff``
(``make sram-pin-slew``). It reads the slew at all 176 of these pins on the
final views, from the final database's own extraction, at each corner and in
each mode, and fails where one is over 0.5 ns or where fewer pins are read.

8.6 Placement density
---------------------

The placer packs the logic of each region up to its target density, and
repair, the clock trees, routing and the ECO then add cells among it.
Release 1.0 was placed at 0.46 and routed without a violation. On its
placement, after repair, 96% of the 55 um windows that hold logic are filled
to 65% of their free area or less. The target is therefore 0.65 over the
placement growth of section 8.4, 0.46 for release 1.0, and a netlist that
grows less is placed denser. A lower target spreads the logic and lengthens
its wires: at 0.32 the router foresaw a fifth fewer violations at placement,
but repair added 20,000 more cells. The packer's region is sized for the
same density, and the columns of the middle band are sized so that each
holds the same density of its own logic.
