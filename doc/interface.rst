.. ============================================================================
.. interface.rst  Lifou-SMC ports, registers and their rules
.. ============================================================================

=============================
Lifou-SMC interface datasheet
=============================

1 Design
========

Lifou-SMC (``lifou_smc``) is the OLED burn-in stress map codec of the cluster
timing controller. It takes pixel pairs and configuration packets from the
video receiver, reads each frame's compressed stress map from the memory
controller, sends every decoded counter to the compensation block and writes
the updated map back. The codec arithmetic is given in *Lifou-SMC stress map
codec: specification*, sections 2 and 3. This datasheet gives what is seen at
the ports and in the registers.

The block has three asynchronous clock domains. The pixel input is in
``pix_clk``, both memory streams are in ``mem_clk``, and the compensation
stream, the status outputs and every register are in ``core_clk``. Every port
has a register behind it, and every crossing is an asynchronous FIFO or a
synchronizer inside the block.

A frame passes the ports in the following order.

1. In vertical blanking the host sends configuration packets on the pixel bus.
   Each is checked and written to the staged register set.
2. The frame's first pixel pair carries ``pix_sof``. Once the previous frame
   has drained, the staged set is committed and the frame starts.
3. The block reads the frame's map on the read stream and sends every decoded
   counter on the compensation stream, ahead of the pixels.
4. The stress of each subpixel is added as its pixels arrive, and the updated
   map leaves on the write stream, which ends with ``mwr_last``.
5. The memory controller offers the next frame's map after it has taken that
   ``mwr_last``.

2 Ports
=======

2.1 Port list
-------------

The ports are given in the following table. Budgets are in ns and count from
the mean clock arrival at the port registers.

================== === ===== ========= ================ ====================
Port               Dir Width Clock     Side             Budget
================== === ===== ========= ================ ====================
``core_clk``       in  1               south, middle
``core_rst_n``     in  1     none      south            asynchronous
``scan_clk``       in  1               south
``pix_clk``        in  1               west
``pix_rst_n``      in  1     none      west             asynchronous
``mem_clk``        in  1               north
``mem_rst_n``      in  1     none      north            asynchronous
``pix_valid``      in  1     pix_clk   west             input 11.5
``pix_sof``        in  1     pix_clk   west             input 11.5
``pix_cfg``        in  1     pix_clk   west             input 11.5
``pix_data``       in  60    pix_clk   west             input 11.5
``mrd_valid``      in  1     mem_clk   north, west half input 6.0
``mrd_data``       in  64    mem_clk   north, west half input 6.0
``mrd_first``      in  1     mem_clk   north, west half input 6.0
``mrd_last``       in  1     mem_clk   north, west half input 6.0
``mrd_ready``      out 1     mem_clk   north, west half output 6.0
``mwr_valid``      out 1     mem_clk   north, east half output 6.0
``mwr_data``       out 64    mem_clk   north, east half output 6.0
``mwr_first``      out 1     mem_clk   north, east half output 6.0
``mwr_last``       out 1     mem_clk   north, east half output 6.0
``mwr_abort``      out 1     mem_clk   north, east half output 6.0
``mwr_ready``      in  1     mem_clk   north, east half input 6.0
``comp_valid``     out 1     core_clk  east             output 6.0
``comp_data``      out 64    core_clk  east             output 6.0
``comp_sof``       out 1     core_clk  east             output 6.0
``comp_ready``     in  1     core_clk  east             input 6.0
``stat_irq``       out 1     core_clk  east             output 6.0
``stat_flags``     out 8     core_clk  east             output 6.0
``scan_mode``      in  1     scan_clk  south            input 10.0 in shift
``scan_en``        in  1     scan_clk  south            input 10.0 in shift
``scan_in``        in  16    scan_clk  south            input 10.0 in shift
``scan_out``       out 16    scan_clk  south            output 10.0 in shift
================== === ===== ========= ================ ====================

2.2 Electrical and timing
-------------------------

Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output carries
15 fF. An input budget is the delay outside the block, from the clock edge to
the pin, and an output budget is the time that the receiver needs before the
next edge. The minimum external delay is 0 ns at every port, so hold is met
with an input that changes at the clock edge itself. ``comp_ready``,
``mrd_valid`` and ``mwr_ready`` drive only a skid buffer or a register.

The time left inside the block is given in the following table, at the slow
corner.

===================== ============================== ==========
Interface             Period - budget - uncertainty  Left (ns)
===================== ============================== ==========
pixel inputs          21.367 - 11.5 - 0.641          9.2
memory stream ports   14.992 - 6.0 - 0.450           8.5
compensation, status  13.333 - 6.0 - 0.400           6.9
scan ports in shift   40.0 - 10.0 - 1.200            28.8
===================== ============================== ==========

2.3 Ports during reset
----------------------

A port is closed while the logic behind it is in reset, from the points given
in section 8.1 until the reset's handshake has ended. The outputs then hold
the values in the following table.

========================================== =========================== =========
Output                                     Value while closed          Closed by
========================================== =========================== =========
``mrd_ready``                              0                           core, mem
``mwr_valid``                              0, except a beat held from  core, mem
                                           before a core reset and the
                                           closing beat (section 8.3)
``mwr_first``, ``mwr_last``, ``mwr_abort`` no defined value while      core, mem
                                           ``mwr_valid`` is low
``mwr_data``                               not defined                 core, mem
``comp_valid``, ``comp_sof``               0                           core
``comp_data``                              not defined                 core
``stat_irq``, ``stat_flags``               0                           core
``scan_out``                               not defined outside shift
========================================== =========================== =========

A pixel port closed by a core or pixel reset ignores every pair. A closed
memory port ignores ``mrd_valid``, and ``mwr_ready`` except for the held beat
and the closing beat (section 8.3). A closed compensation port ignores
``comp_ready``. ``mwr_data``, ``mwr_first``, ``mwr_last``, ``mwr_abort`` and
``comp_data`` have no defined value while their valid is low, in reset or not.
The write flags are still known after reset, so a four-state check covers
them with the control outputs and leaves out only the two data buses.

3 Pixel input
=============

3.1 Pixel pairs
---------------

A pair is taken at every rising edge of ``pix_clk`` with ``pix_valid`` high.
There is no back-pressure. The kinds of pair are given in the following
table.

=========== ========= ========= ==========================================
pix_valid   pix_cfg   pix_sof   Pair
=========== ========= ========= ==========================================
0           any       any       none
1           0         0         pixel pair
1           0         1         first pixel pair of a frame
1           1         0         packet word in ``pix_data[31:0]``
1           1         1         first pixel pair of a frame, ``pix_cfg``
                                ignored
=========== ========= ========= ==========================================

The fields of a pixel pair are given in the following table. Bits 59:32 of a
packet word are ignored.

=========== ========== ========================
Bits        Pixel      Color
=========== ========== ========================
9:0         0          red
19:10       0          green
29:20       0          blue
39:30       1          red
49:40       1          green
59:50       1          blue
=========== ========== ========================

3.2 Frames
----------

A frame of ``S`` spans and ``L`` lines starts with the pair that carries
``pix_sof`` and counts pairs from there. Pair ``j`` of line ``l`` holds pixels
``2j`` and ``2j + 1``, a line holds ``8 S`` pairs, and the frame is complete
when ``8 S L`` pairs have been counted. Dropped pairs (section 3.3) are
counted. The panel uses ``S = 120`` and ``L = 720``, so a frame is 691,200
pairs. Horizontal and vertical blanking carry no pairs and are not counted.

A frame ends early when a ``pix_sof`` pair arrives before it is complete, or on
a ``pix_rst_n``. Its remaining pixels are then blank, every one of its tiles is
still decoded, sent and written back, and flag ``ended_early`` is raised. The
new frame's ``pix_sof`` pair waits until the early frame has drained (section
4.4), so the pairs behind it fill the FIFO and are then dropped and counted.

Pairs after a complete frame and before the next ``pix_sof`` are dropped and
raise ``overlong``. Pairs before the first ``pix_sof`` after a core or pixel
reset are discarded without a flag, whether the reset came during a frame,
after a complete one or in blanking. Pairs of a skipped frame (section 4.5)
are also discarded without a flag.

A blank pixel adds no stress, whatever the stress table gives for its code.
Dropped pixels and the pixels that complete an early frame are blank.

3.3 Full pixel FIFO
-------------------

The pixel FIFO holds 32 entries, each a pair or a packet word. A pixel pair or
packet word that finds it full is dropped, and flag ``pixels_dropped`` is
raised. The next entry carries the count of pixel pairs dropped ahead of it,
saturating at ``2^21 - 1``, and a pending frame start when a ``pix_sof`` pair
was among them. Drops that no pair follows leave in an entry of their own.
When a ``pix_sof`` pair is dropped, the count restarts at one with it. Later
pixels therefore keep their positions, and only the pairs that met a full FIFO
are lost. Of frame starts dropped with no entry between, only the last is
carried, and the frames of the others are lost.

An entry that carries a pending frame start can be a ``pix_sof`` pair itself.
Each start then begins a frame of its own: the pending start first, then the
dropped pairs that the entry counts, as blank pairs, and then the entry's own
start, which ends the pending frame early if it is not complete (section
3.2).

A dropped packet word is not counted as a pair, so it never moves a pixel
position. It sets a lost-word flag on the next entry instead, and the open
packet is rejected.

4 Configuration
===============

4.1 Packets
-----------

A packet is a header word, ``N`` data words and a check word, on consecutive
packet words. Data word ``k`` is written to register word ``A + k``. The header
is given in the following table.

=========== ================================================
Bits        Content
=========== ================================================
31:24       ``8'hC5``
23:16       ``N``, the count of data words, 1 to 16
15:8        0
7:0         ``A``, the register word of the first data word
=========== ================================================

The check word makes the 32-bit sum of all ``N + 2`` words zero. For example,
the packet ``C501_0032``, ``0000_0004``, ``3AFE_FFCA`` sets ``out_shift`` to 4.

A packet is rejected, and ``packet_rejected`` is raised, in the following
cases. A rejected packet changes no register.

1. Its marker is not ``8'hC5``, ``N`` is 0 or above 16, or ``A + N - 1`` is
   above ``0x35``.
2. Its header bits 15:8 are not zero.
3. Its sum is not zero.
4. A pixel pair or a frame start arrives before its last word, dropped or
   not.
5. One of its words was lost to a full pixel FIFO (section 3.3).
6. It arrives between a frame's first pair and its last.
7. A ``pix_rst_n`` arrives before its last word.

A packet of which no word reached the pixel FIFO raises only
``pixels_dropped``. Whether a packet flushed by a pixel reset raises
``packet_rejected`` is free.

After a rejected header, packet words are skipped until the next pixel pair or
frame start. In vertical blanking no pixel pair arrives, so one bad header
loses every later packet up to the next frame start.

Packets are accepted at every other time, so also while frames are skipped
for want of a geometry, while the previous frame drains and back to back.

4.2 Registers
-------------

The registers are written only by packets and cannot be read back. Every
register has a staged copy, written by packets, and an active copy, used by
the frame. The register words are given in the following table. Bits that
the table does not name are ignored.

============== ============== ======= ======== ======================================
Word           Field          Bits    Reset    Meaning
============== ============== ======= ======== ======================================
0x00-0x2E even stress table           0        start and offset, section 4.3
0x01-0x2F odd  stress table           0x1000   slope, section 4.3
0x30           ``bound``      4:0     22       error bound, values above 22 act
                                               as 22
0x31           spans - 1      6:0     none     ``S - 1``, 1 to 128 spans
0x31           lines - 1      25:16   none     ``L - 1``, 1 to 1024 lines
0x32           ``out_shift``  4:0     0        compensation shift, values above
                                               16 act as 16
0x33           ``map_clear``  0       0        the next frame decodes as zero
0x34           mask           7:0     0        interrupt mask, bit ``i`` enables
                                               flag ``i``
0x35           status clear   7:0     0        bit ``i`` clears flag ``i``
============== ============== ======= ======== ======================================

The geometry has no reset value. It is invalid after ``core_rst_n`` and becomes
valid when a packet writes word ``0x31``.

4.3 Stress table
----------------

The table holds 8 segments for each color ``c`` (0 red, 1 green, 2 blue).
Segment ``s`` of color ``c`` takes words ``16 c + 2 s`` and ``16 c + 2 s + 1``,
whose fields are given in the following table. Green segment 3, for example,
is in words ``0x16`` and ``0x17``.

=========== ========== ================================================
Word        Bits       Field
=========== ========== ================================================
even        9:0        ``start``, the first code of the segment
even        31:16      ``offset``, unsigned, in 1/256 stress units
odd         3:0        ``a``, the first shift of the slope
odd         4          sign of the ``a`` term, 1 for negative
odd         11:8       ``b``, the second shift of the slope
odd         12         sign of the ``b`` term, 1 for negative
=========== ========== ================================================

The increment is computed as in the specification, section 2.4. A zero slope
is written as ``+2^a - 2^a``. The reset table has zero offsets and the slope
``2^0 - 2^0`` in every segment, so it adds no stress.

4.4 Commit
----------

The staged set is committed to the active set at the first ``pix_sof`` after
the previous frame has drained from every unit, as the specification defines
in section 3.3. By then every compensation beat of that frame has been taken,
and its read map has been taken up to ``mrd_last`` unless a memory-domain reset
abandoned it. Up to nine beats of its write map, eight in the write FIFO and
one at the port, can still be waiting for ``mwr_ready``, and they leave ahead
of the next map. The fetch and the compensation stream of a frame start after
its commit, so a frame never mixes two configurations. Whether a packet joins a
commit is decided by stream order alone. A packet whose last word comes
before the frame's ``pix_sof`` pair is part of that commit. The block stages
a checked packet in the cycle in which it takes the check word, so a commit
never waits for a packet, and packets back to back or a ``pix_sof`` pair
right after a check word lose nothing. A ``pix_sof`` pair that comes before
the previous frame has drained waits at the head of the pixel FIFO.

The status clear acts at the next commit, skipped or not. ``map_clear`` acts at
the next commit of a frame that is not skipped, so a skipped frame leaves it
staged. Each is cleared in the staged set once it has acted. The interrupt
mask, the bound, ``out_shift`` and the stress table act from the commit on.

4.5 Geometry and skipped frames
-------------------------------

A frame whose commit leaves the geometry invalid is skipped. Its pairs are
discarded, no map is read or written, no compensation beat is sent, and
``frame_skipped`` is raised. A skipped frame never ends early. The first
geometry committed after a reset is not a change, so the stored map is kept.
A later commit that changes the geometry to a different value applies
``map_clear`` to its frame. A packet that writes the same geometry again is
not a change.

5 Memory streams
================

5.1 Ports
---------

The stream ports are given in the following table. Every signal is in
``mem_clk``.

============== === ==========================================================
Port           Dir Meaning
============== === ==========================================================
``mrd_valid``  in  a read beat is offered
``mrd_data``   in  word ``2 k`` in bits 31:0, word ``2 k + 1`` in 63:32
``mrd_first``  in  first beat of a map
``mrd_last``   in  last beat of a map
``mrd_ready``  out the block takes the offered beat
``mwr_valid``  out a write beat is offered
``mwr_data``   out word ``2 k`` in bits 31:0, word ``2 k + 1`` in 63:32
``mwr_first``  out first beat of a map
``mwr_last``   out last beat of a map
``mwr_abort``  out with ``mwr_last``, the map is bad and must not be kept
``mwr_ready``  in  the controller takes the offered beat
============== === ==========================================================

5.2 Beats and maps
------------------

A beat transfers when valid and ready are high at a rising edge of
``mem_clk``. A one-beat map carries first and last together. The block may
raise ``mrd_ready`` without ``mrd_valid``, and a beat that the controller
withdraws before ``mrd_ready`` is not a transfer. Once the block raises
``mwr_valid`` it holds the beat and its flags unchanged until it is taken,
except when a memory-domain reset ends the stream.

A map holds the ``3 S L`` tiles of a frame, packed as the specification gives
in section 2.1. It ends on a beat boundary and is padded with zeros. The write
map of a frame is the read map of the next frame, unless it was aborted or
dropped. The map sizes of the panel are given in the following table.

=============================== ============ ============ ============
Tiles                           Bits         Words        Beats
=============================== ============ ============ ============
259,200 flat (39 bits)          10,108,800   315,900      157,950
259,200 twelve-bit (219 bits)   56,764,800   1,773,900    886,950
=============================== ============ ============ ============

At the worst case each stream carries 1,232 beats a line, in a line time of
1,040 ``pix_clk`` cycles (22.22 us, 1,482 ``mem_clk`` cycles), so each stream
must move a beat in 83% of ``mem_clk`` cycles on average during active lines.

5.3 Controller rules
--------------------

Each frame that is not skipped reads one map and writes one map, under
``map_clear`` too. The memory controller must keep the following rules.

1. It offers a frame's map only after it has taken the previous frame's
   ``mwr_last``, aborted or not.
2. When ``mwr_last`` comes with ``mwr_abort``, it keeps the previous map.
3. When ``mwr_first`` arrives, it drops any unfinished write map.
4. It sends ``mrd_first`` only on the first beat of a map.
5. Its stream logic is reset with ``mem_rst_n``, so after a memory-domain
   reset it starts its next read map with ``mrd_first`` and does not wait for
   an ``mwr_last`` that will never come (section 8.3).

After a core or memory-domain reset the block takes read beats and discards
them until one with ``mrd_first``, which starts a map. A pixel-domain reset
touches neither stream.

5.4 Map errors and cleared maps
-------------------------------

The outcomes of a bad or cleared read map are given in the following table. A
tile decoded as zero sends zeros on the compensation stream and is written
back as zero plus the frame's stress. ``map_error`` is bit 2 of
``stat_flags``.

================================ ====================================== =============
Read map                         Outcome                                Write map
================================ ====================================== =============
frame under ``map_clear``        every tile decodes as zero, the map    normal
                                 is taken to ``mrd_last`` and
                                 discarded, no ``map_error``
tile with a drop above 22        that tile and every later tile decode  ``mwr_abort``
                                 as zero, ``map_error``
short map (``mrd_last`` before   the first tile not wholly in the map   ``mwr_abort``
the last bit of the last tile)   and every later tile decode as zero,
                                 ``map_error``
long map (the beat with the      every tile decodes normally, the map   ``mwr_abort``
last bit lacks ``mrd_last``)     is taken to ``mrd_last`` and the
                                 rest discarded, ``map_error``
``mrd_first`` inside a map       the flag is ignored and the beat is    normal
                                 taken as part of the map
================================ ====================================== =============

Every map error is known before the write map's last beat leaves, because the
last tile is fetched only after the beat that holds its last bit has arrived.

6 Compensation stream
=====================

6.1 Ports
---------

The compensation ports are given in the following table. Every signal is in
``core_clk``.

============== === ==========================================================
Port           Dir Meaning
============== === ==========================================================
``comp_valid`` out a beat is offered
``comp_data``  out four 16-bit values, the lowest in bits 15:0
``comp_sof``   out first beat of a frame
``comp_ready`` in  the compensation block takes the offered beat
============== === ==========================================================

6.2 Beats
---------

A beat transfers when ``comp_valid`` and ``comp_ready`` are high at a rising
edge of ``core_clk``. The block holds an offered beat unchanged until it is
taken, except on a core reset.

Tiles leave in tile order, four beats a tile, so a frame sends ``12 S L``
beats (1,036,800 for the panel). Beat ``j`` of tile ``n`` holds values ``4 j``
to ``4 j + 3``. Tile ``n = 3 (l S + s) + c`` is color ``c`` of line ``l`` and
span ``s``, so value ``k`` of it belongs to pixel ``16 s + k`` of that line.
Each value is ``min(v >> out_shift, 65535)`` for the decoded counter ``v``.
``comp_sof`` marks beat 0 of tile 0, and comes once for every frame that is
not skipped.

With ``comp_ready`` high, each beat leaves at most 6 ``core_clk`` cycles after
the edge at which the input-bank SRAMs capture its tile's first read address.
This bound is checked by an assertion in the compensation output. The stream
runs ahead of the pixels, by up to two tiles for each lane plus the two tiles
that the compensation queue holds.

6.3 Stalls
----------

A low ``comp_ready`` stops the block in the following order.

1. The compensation queue (8 beats, two tiles) fills, and the fetch issues no
   new tile once the queue has no room for four more beats.
2. Each lane finishes the tiles already in its two map slots and then stops.
3. The front fills each lane's stage register and pixel slot (two tiles) and
   its own span assembler (8 pairs), and then stops reading the pixel FIFO.
4. The pixel FIFO (32 entries) fills, and the next pair is dropped.

Decoded values never wait for room, because the fetch reserves four beats
before it issues a tile. The read stream then stops when the input ring is
full, and the write stream when no coded tile is left.

With pixels at the full rate, ``comp_ready`` may stay low for 36 pair times
(770 ns), which is 57 whole ``core_clk`` cycles, and rise again without the
loss of a pair, at any point of a frame. The room is measured as the
specification gives in section 8.3, and blanking adds to it. After a stall
the block works off the pairs held in its buffers only at the margin of its
rate over the panel's, so a stall that comes before that backlog has cleared
has less room. Over every line the compensation block must also take at least
``12 S`` beats (1,440 for the panel) in the 1,667 ``core_clk`` cycles of a
line time, or the buffers fill and pixels are lost.

7 Status
========

``stat_flags`` holds eight sticky flags, and ``stat_irq`` is high while a flag
that the mask enables is set. Both are registered. A flag is set by the events
in the following table and cleared only by a committed status clear. If an
event comes in the cycle of its flag's clear, the flag stays set. Whether a
status clear clears a flag raised by its own frame start (a packet that the
frame start cuts, pairs dropped while it waits) is free.

===== ================== ======================================================
Bit   Flag               Set when
===== ================== ======================================================
0     packet_rejected    a packet is rejected (section 4.1)
1     pixels_dropped     a pixel pair or packet word meets a full FIFO
2     map_error          a map error is found (section 5.4)
3     tile_clamped       a tile's drop is held at the bound
4     ended_early        a frame ends early (section 3.2)
5     overlong           pairs after a complete frame are dropped
6     stream_abandoned   a memory-domain reset comes while a frame is in
                         progress (section 8.3)
7     frame_skipped      a frame is skipped for want of a geometry
===== ================== ======================================================

A status clear needs a commit, so flags cannot be cleared while no
``pix_sof`` arrives.

8 Resets
========

8.1 Handshake at the ports
--------------------------

Each domain has its own active-low reset input, ``core_rst_n``, ``pix_rst_n``
or ``mem_rst_n``. A reset reaches the far half of every FIFO of its domain
through a request and acknowledge handshake, so that no logic of a running
domain sees an asynchronous edge. Every clock must run while a reset is low.

The handshake sets the port windows in the following table. ``R`` is the
clock period of the reset's domain and ``F`` that of the slowest far domain
that the reset touches. A transfer in the window before a port closes is
flushed with the FIFO behind it.

=================== ========================= ================================
Ports               Close after the fall      Open after the rise
=================== ========================= ================================
the reset's domain  2 R                       the later of 6 R and 4 R + 3 F
far domains         2 R + 2 F                 4 R + 3 F
=================== ========================= ================================

The internal reset is asserted once every far half has acknowledged, at most
``5 R + 3 F`` after the fall. The core's logic takes it one ``core_clk`` cycle
later, at most ``6 R + 3 F`` after the fall of ``core_rst_n``. Every port is
therefore closed in the first cycle after its reset input rises. The ports open
again within the times in the following table.

=============== ================ =============================== ===========
Reset           R, F             Ports open after the rise       Time (ns)
=============== ================ =============================== ===========
``core_rst_n``  core, pix        4 x 13.333 + 3 x 21.367         118
``pix_rst_n``   pix, core        6 x 21.367                      129
``mem_rst_n``   mem, core        4 x 14.992 + 3 x 13.333         100
=============== ================ =============================== ===========

Pairs that reach the pixel port before it opens are discarded without a
count or a flag, and a ``pix_sof`` among them is lost with its frame. The
video source must therefore send no ``pix_sof`` within 8 ``pix_clk`` cycles
after ``pix_rst_n`` or ``core_rst_n`` rises.

8.2 Minimum lengths
-------------------

Each reset must be held low for at least 16 cycles of the slowest clock that it
touches, as given in the following table. The logic is in reset at most
``5 R + 3 F`` after the fall, or ``6 R + 3 F`` for ``core_rst_n``, so it then
stays in reset for at least 8 cycles of each clock.

=============== ========================== ===========
Reset           Slowest clock touched      Minimum
=============== ========================== ===========
``core_rst_n``  ``pix_clk``, 21.367 ns     342 ns
``pix_rst_n``   ``pix_clk``, 21.367 ns     342 ns
``mem_rst_n``   ``mem_clk``, 14.992 ns     240 ns
=============== ========================== ===========

8.3 Effects of each reset
-------------------------

The effect of each reset alone on the traffic of every domain is given in the
following table.

=============== ================================= ================================= =================================
Interface       ``core_rst_n``                    ``pix_rst_n``                     ``mem_rst_n``
=============== ================================= ================================= =================================
pixel input     pairs discarded while closed,     pairs discarded while closed,     no effect
                a packet cut by the reset is      frame in progress ends early,
                rejected after it                 open packet rejected
read stream     closed, then beats discarded      no effect, the map is read to     closed, then beats discarded
                until ``mrd_first``               ``mrd_last``                      until ``mrd_first``
write stream    open write map closed by one      no effect, the map closes         no further beat of the frame,
                beat with ``mwr_last`` and        with ``mwr_last``                 next map starts with
                ``mwr_abort``                                                       ``mwr_first``
compensation    closed, an unfinished tile is     no effect                         tiles not yet fetched decode as
                lost, next frame starts with                                        zero
                ``comp_sof``
status          cleared                           ``ended_early`` if a frame was    ``stream_abandoned`` if a frame
                                                  incomplete, ``packet_rejected``   was in progress
                                                  if a packet was open
registers       reset, geometry invalid, frames   no effect                         no effect
                skipped until one is committed
pseudo-random   reloaded with their seeds         no effect                         no effect
generators
=============== ================================= ================================= =================================

After ``core_rst_n`` the memory half of the write FIFO closes the write map of
every read map whose ``mrd_first`` it has taken and whose ``mwr_last`` has not
left. It offers one beat with zero data, ``mwr_last`` and ``mwr_abort``, and
also ``mwr_first`` when no beat of that write map has left. The acknowledge
does not wait for this beat to be taken. No other beat is newly offered while
the core is in reset. A beat already offered when the reset arrives stays
offered until it is taken (section 5.2), and the closing beat follows it
unless that beat carried ``mwr_last``. After ``core_rst_n`` alone the first
``pix_sof`` must wait until the controller offers the stored map again, up to
one map's read time after the reset.

After ``mem_rst_n`` the frame in progress completes inside the block. Tiles
fetched before the core sees the reset decode normally, every later tile
decodes as zero, and no map error is raised. The switch tile depends on the
crossing delay, so the testbench takes it from the output. A frame is in
progress from its commit until its ``mwr_last`` has left the port (the port
keeps a map's last beat in the write FIFO until ``mwr_ready`` takes it). A
memory reset while a frame is in progress raises ``stream_abandoned``.
Whether a memory reset within two ``core_clk`` cycles plus one ``mem_clk``
cycle after ``mwr_last`` has left raises it is free. A map that was being read
ahead of its frame's commit is discarded and read again from its
``mrd_first``.

8.4 Resets together
-------------------

A far half in reset acknowledges at once, so resets asserted together never
wait on each other, and their order and overlap are free. Resets together act
as the union of their effects. While ``core_rst_n`` is low, a closing beat
that has not left when the memory port closes is not sent.

When a pixel or memory reset overlaps ``core_rst_n``, the ports of that domain
also wait for the core halves of its FIFOs, which acknowledge until the core's
logic is out of reset. Those ports then open at most ``7 R + 3 F`` after
``core_rst_n`` rises, with ``R`` the ``core_clk`` period and ``F`` that of the
port's domain, as the following table gives. They open within the later of
this time and the time of section 8.1 after their own reset rises.

=============== =============================== ===========
Ports           Open after ``core_rst_n`` rises Time (ns)
=============== =============================== ===========
pixel           7 x 13.333 + 3 x 21.367         157
memory streams  7 x 13.333 + 3 x 14.992         138
=============== =============================== ===========

9 Requests that meet
====================

The outcomes where two requests meet on one register, bank, buffer or port are
given in the following table.

=================================== =================================================
Meeting                             Outcome
=================================== =================================================
packet against the frame start      stream order decides: a packet whose last word
                                    comes before the ``pix_sof`` pair joins that
                                    commit, also when the ``pix_sof`` pair follows
                                    its check word at once, and a ``pix_sof``
                                    before its last word rejects it (section 4.4)
packet against packet               back to back, each is staged in the cycle of
                                    its check word, and none waits
packet during active pixels         rejected, no register changes
packet in the drain window          staged, committed at the next ``pix_sof``
                                    together with the packets before it
two packets on one register         the later one in stream order wins
status clear against a flag event   section 7
compensation stall against fetch    the fetch stops first and the pixel FIFO last,
                                    formula in section 6.3
fill against fetch on an input      order free, never one row in one cycle: a tile
bank                                is fetched only once the eight words it can span
                                    are filled or the map has ended, and the fill
                                    writes a row only one cycle after the last
                                    access that reads it
packer staging against write-back   order free, never one row in one cycle: the
on an output bank                   reader reads only committed words, and the
                                    packer writes each word once, complete, and
                                    stalls while the ring holds 2,048 words
write-back of frame N against the   never meet: the controller offers map N + 1
read of frame N + 1                 only after map N's ``mwr_last`` (rule 1)
next map against the commit         the fill takes map N + 1 as soon as the
                                    controller offers it, also after any reset
                                    once the map is offered from its
                                    ``mrd_first``, and holds its words in the
                                    input ring until the commit. Only a frame
                                    abandoned by a memory reset closes the fill,
                                    until that frame has finished
memory reset against the end of a   ``stream_abandoned`` while the map's
write map                           ``mwr_last`` has not left the port, free
                                    within two ``core_clk`` cycles plus one
                                    ``mem_clk`` cycle after it (section 8.3)
pixel FIFO full                     the pair or word is dropped and counted
                                    (section 3.3)
read FIFO full                      ``mrd_ready`` falls, nothing is lost
write FIFO full                     ``mwr_valid`` stays high, the write-back
                                    waits, and the packer stalls once the ring
                                    is full
a reset against traffic in another  section 8.3
domain
=================================== =================================================

10 Test ports
=============

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1, every functional clock root selects ``scan_clk``, every clock gate is
forced on, the local gates of the lanes and the front among them, and every
internal reset is held inactive. In capture (``scan_mode`` 1, ``scan_en`` 0)
a local gate passes the capture pulse only when the enable of its registers
is high, so those registers load in capture exactly where an enabled register
would (specification, section 7.2). The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``. Each chain stays within one clock domain, and no chain ends
on a synchronizer's first stage.
