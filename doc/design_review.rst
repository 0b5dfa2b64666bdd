.. ============================================================================
.. design_review.rst  Lifou-SMC design review findings and their cover
.. ============================================================================

=======================
Lifou-SMC design review
=======================

1 Review
========

The architecture plan of Lifou-SMC was reviewed before any design work by
readers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were reported. Every finding was fixed in the plan, and
the fixes now stand in *Lifou-SMC stress map codec: specification*, whose
sections the tables cite.

A run named ``+test=NAME`` is a run of the top-level testbench. The records of
placed and routed runs are kept in runs/.

2 Findings on the plan
======================

The twelve findings on the plan are given in the following table.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Failing case                         | Severity | Fix, or reason for none              | Covered by                     |
+=====+======================================+==========+======================================+================================+
| 1   | A tile of base 0 beside a saturated  | serious  | Drop and bound run 0 to 22, drops 23 | ``+test=clamp`` with spreads   |
|     | counter needs 4,095 at drop 20,      |          | to 31 are a map error, and only a    | of 2^31 and 2^32 - 1 at bounds |
|     | above the 2,047 that twelve bits     |          | bound of 22 never clamps             | 20, 21 and 22, and             |
|     | hold, so it clamped every frame      |          | (specification, sections 2.1 and     | ``+test=map_errors`` for drops |
|     | although the plan said a bound of 20 |          | 2.3).                                | above 22.                      |
|     | never clamps. Drop 21 still          |          |                                      |                                |
|     | overflows with the rounding          |          |                                      |                                |
|     | headroom.                            |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 2   | The plan sent the last compensation  | serious  | Values 0 to 3 always lie in words 0  | The latency assertion in       |
|     | beat of a tile at E7, one cycle past |          | to 3, so they are decoded at E2 and  | ``smc_comp``, in every bench   |
|     | the six allowed after its first read |          | the beats leave at E3 to E6 (section | run, with every tile mode at   |
|     | address, although a flat tile needs  |          | 6.2).                                | bit offsets 0 and 31 in        |
|     | only that first access.              |          |                                      | ``+test=basic``. Setup slack   |
|     |                                      |          |                                      | of the E1 to E3 stages in      |
|     |                                      |          |                                      | every placed and routed run    |
|     |                                      |          |                                      | (runs/).                       |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 3   | Lane select, residual shift, 32-bit  | serious  | Two stages. The lane unpacks,        | Setup slack of the lane decode |
|     | add, two saturations, the output     |          | shifts, adds and saturates (about    | stage and the port stage in    |
|     | shift and 2.5 mm of wire came to     |          | 9.5 ns), and the port stage shifts,  | every placed and routed run    |
|     | about 15 ns in one cycle of about 12 |          | saturates, selects the lane and      | (runs/).                       |
|     | ns.                                  |          | crosses to the east edge (about 8    |                                |
|     |                                      |          | ns).                                 |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 4   | The header walk issued a tile every  | serious  | A first access waits for room for    | The latency assertion in       |
|     | two cycles while the port drains one |          | four beats in the compensation       | ``smc_comp`` at frame start    |
|     | every four, so at frame start tile 9 |          | output and a free map slot in its    | and in steady traffic, and     |
|     | left 25 cycles after its first       |          | lane (section 6.2).                  | ``+test=capacity`` (at least   |
|     | access.                              |          |                                      | 281 M subpixels/s).            |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 5   | A pixel reset at line 360 left half  | serious  | A pixel reset ends the frame early   | ``+test=resets``, each reset   |
|     | of frame N's map in the read FIFO as |          | with blank pixels. A core reset      | alone in mid-frame, checking   |
|     | the first tiles of frame N + 1, and  |          | closes the write map with            | the written map, the last      |
|     | the write map of frame N got no      |          | ``mwr_last`` and ``mwr_abort`` and   | flags and the first frame      |
|     | ``mwr_last``.                        |          | discards the read stream (section    | after the reset.               |
|     |                                      |          | 7.3).                                |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 6   | With the pixel FIFO full at pair 100 | serious  | Every entry carries the count of     | ``+test=fifo_full``, checking  |
|     | and pairs arriving at full rate,     |          | pixel pairs dropped ahead of it, a   | that only the pairs that met a |
|     | every freed slot went to a new gap   |          | pending frame start and a lost-word  | full FIFO are lost and         |
|     | entry, so pairs 100 to 959 were      |          | flag (section 4.2).                  | counted, and that the frame    |
|     | lost, and a ``pix_sof`` pair could   |          |                                      | start survives.                |
|     | be lost too.                         |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 7   | An ``out_shift`` packet late in      | moderate | The staged set is committed at the   | ``+test=packets``, with        |
|     | blanking split the first ten tiles   |          | first ``pix_sof`` after the previous | packets early and late in      |
|     | from the rest, and a geometry change |          | frame has drained, and the fetch and | blanking and during active     |
|     | came after tiles 0 to 9 had been     |          | the compensation stream start after  | pixels.                        |
|     | decoded from the old map.            |          | the commit (section 3.3).            |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 8   | A flush passed through a             | moderate | The internal reset is asserted only  | ``+test=resets``, asserting    |
|     | synchronizer, so ``mrd_ready``       |          | after every far half has closed its  | that ``mrd_ready``,            |
|     | stayed high for two or three         |          | port, by the handshake of section    | ``mwr_valid`` and              |
|     | ``mem_clk`` edges after              |          | 7.3 (case c below), which replaced   | ``comp_valid`` are low and no  |
|     | ``core_rst_n`` fell, while the core  |          | the plan's asynchronous flush.       | pixel is taken while the logic |
|     | was already in reset.                |          |                                      | behind them is in reset, and   |
|     |                                      |          |                                      | ``+test=reset_min``.           |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 9   | The falling slope 2^0 - 2^2 from     | moderate | A negative increment is clamped to   | ``+test=basic``, with a stress |
|     | code 768 gave an increment of -465,  |          | zero (section 2.4).                  | table that holds a falling     |
|     | and a counter cleared by             |          |                                      | segment.                       |
|     | ``map_clear`` wrapped to             |          |                                      |                                |
|     | 4,294,966,831.                       |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 10  | The die equalled the core at 46%     | moderate | A core of about 3,075 x 2,050 um.    | The utilization script in      |
|     | utilization without its taps (about  |          | The cell count that sets ``LANES``   | every placed and routed run    |
|     | 51,000, 0.064 mm2), and the bands    |          | excludes taps, fill and decap.       | (runs/), and the outline goal  |
|     | summed to 2,033 um in a die of 2,030 |          |                                      | at RTL freeze.                 |
|     | um.                                  |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11  | After mirroring, the read-port pins  | moderate | Those nets reach the banks on        | The pin-access and congestion  |
|     | ``addr1[7:8]`` (bottom edge of the   |          | reserved tracks in the 60 um gaps    | map at global route of the     |
|     | LEF) and ``addr1[2:6]`` and ``csb1`` |          | between the SRAMs.                   | first floorplan (runs/).       |
|     | (east edge) face away from the       |          |                                      |                                |
|     | middle band.                         |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12  | Four words a cycle give 0.57         | moderate | A 16-bit pointer, the staging-full   | ``+test=workload``, with spans |
|     | worst-case tiles a cycle (about 700  |          | stall inside the one-cycle loop, and | of three twelve-bit tiles      |
|     | M subpixels/s), not 1,200 M. A       |          | staging sized for three tiles        | finishing together, and setup  |
|     | 14-bit pointer spans only 512 of the |          | finishing together (section 6.4).    | slack of the packer pointer    |
|     | 2,048 words, and three tiles of a    |          |                                      | loop in every placed and       |
|     | span can finish in consecutive       |          |                                      | routed run (runs/).            |
|     | cycles.                              |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+

3 Findings of a second reading
==============================

A second reading of the plan found the five faults in the following table.
Each is settled in the specification.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Failing case                         | Severity | Fix, or reason for none              | Covered by                     |
+=====+======================================+==========+======================================+================================+
| a   | Programming the geometry after a     | serious  | The geometry is invalid after a      | ``+test=packets`` (a skipped   |
|     | core reset erased the stored map,    |          | reset, frames are skipped until one  | frame) and ``+test=resets``.   |
|     | because the first commit counted as  |          | is committed, and the first commit   |                                |
|     | a geometry change. A frame could     |          | after a reset is not a change        |                                |
|     | also start with the reset geometry.  |          | (section 3.3).                       |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| b   | After a reset of one domain alone,   | serious  | The flags ``mrd_first`` and          | ``+test=resets``.              |
|     | the block and the memory controller  |          | ``mwr_first`` mark the first beat of |                                |
|     | disagreed on where a map starts.     |          | every map (section 5.2). Read beats  |                                |
|     |                                      |          | are discarded until ``mrd_first``    |                                |
|     |                                      |          | after a core or memory reset, and    |                                |
|     |                                      |          | the controller drops an unfinished   |                                |
|     |                                      |          | write map on ``mwr_first``.          |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| c   | A reset was asserted asynchronously  | serious  | The request and acknowledge          | ``+test=resets`` and           |
|     | into the logic of a domain whose     |          | handshake of section 7.3. The        | ``+test=reset_min``.           |
|     | clock was running.                   |          | minimum reset lengths include its    |                                |
|     |                                      |          | time.                                |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| d   | A truncated or corrupt read map was  | serious  | Every map error closes the write map | ``+test=map_errors``.          |
|     | written back as a good map.          |          | with ``mwr_abort``, so the memory    |                                |
|     |                                      |          | keeps the previous map (section      |                                |
|     |                                      |          | 4.4).                                |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| e   | The next frame's map could be read   | serious  | The memory controller offers a map   | Every bench run, since the     |
|     | before the current frame's map had   |          | only after it has taken the previous | bench's memory keeps the rule, |
|     | been written.                        |          | ``mwr_last`` (section 5.2, rule 1).  | and ``+test=stalls``.          |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+

4 Clock trunk estimate
======================

The trunk to the input banks is the longest of the ``core_clk`` tree, about
1.9 mm, and its insertion was estimated at 3.3 ns against the ceiling of
3.4 ns. It is not a fault and needed no change. The trunk uses the
strongest clock buffers on met4, and the nearer regions are padded to it. The
per-region clock latency report must show the input banks inside the window on
the first clock tree, and the insertion-window script checks it in every
placed and routed run (runs/).

5 Review of the clock tree change
=================================

The ``core_clk`` tree was changed after the first routed layout of the
four-lane design. Each trunk now starts with a ``clkbuf_16`` beside its gate
and goes on through an even number of ``clkinv_16``, at most 1,200 um apart,
to the centre of its tap. The SRAM clock pins of the input and output banks
have taps of their own, the padding buffers stand at the head of each trunk,
every tap is padded again on global routes, and leaf clusters hold 20 sinks.
The change was read by a reviewer who had no part in it. The trunks, the
padding, the gate enables, the half-cycle SRAM reads and the scan clock were
worked through for concrete taps of that layout at ss_100C_1v60, and the
insertion was recomputed from the stage delays.

The stage delays ahead of the trunks come from the clock tree record of the
first layout (runs/). Each trunk, old and new, was timed as a chain of its
own cells with the kit's ss_100C_1v60 library and the platform's met4
resistance and capacitance. A tree's delay is the tap's insertion before
padding in that layout's clock tree stage, less its stages ahead of the trunk
and its old trunk.

The finding is given in the following table.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Failing case                         | Severity | Fix, or reason for none              | Covered by                     |
+=====+======================================+==========+======================================+================================+
| 5.1 | The front tap (3,551 sinks, 2,459 um | serious  | None within this structure. With the | The insertion check of the     |
|     | of trunk from its gate) cannot       |          | gates at the pin, a tap 2.5 mm away  | clock latency report on every  |
|     | arrive before 3.73 ns at             |          | leaves at most 1.3 ns (late) for its | routed layout, with the stage  |
|     | ss_100C_1v60, or 3.91 ns with the    |          | tree, which is three levels at most, | delays of the latest path in   |
|     | late derate, against the ceiling of  |          | and the tree builder gives the front | the run record.                |
|     | 3.4 ns. The pin, clock mux, root     |          | four. A structure with fewer stages  |                                |
|     | buffer and gate take 1.12 ns, the    |          | beyond the gates (for example a met4 |                                |
|     | new trunk (one clkbuf_16 and two     |          | spine across the middle band with    |                                |
|     | clkinv_16, 813 um apart) 0.86 ns,    |          | the leaf buffers on it) must be      |                                |
|     | and the four-level tree 1.72 ns.     |          | planned before another build, or the |                                |
|     | Even the lowest stage delays of the  |          | miss stays an open item with this    |                                |
|     | clock tree record give 3.47 ns late  |          | estimate.                            |                                |
|     | (1.16 + 0.45 + 2 x 0.25 + 4 x 0.34). |          |                                      |                                |
|     | Lane 3 north (2,500 um, three        |          |                                      |                                |
|     | levels) needs 3.60 ns (3.78 ns       |          |                                      |                                |
|     | late). Every other tap is padded to  |          |                                      |                                |
|     | the latest, so no sink can be in the |          |                                      |                                |
|     | window, and the compensation port    |          |                                      |                                |
|     | flops sit at least 0.73 ns after the |          |                                      |                                |
|     | chip's balance of 3.0 ns, where 0.4  |          |                                      |                                |
|     | ns is allowed.                       |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+

The other cases showed no fault. Every trunk carries an even number of
inverters, and the flow stops on an odd count. The falling edge at the sinks
trails the rising edge by about 0.15 ns, most of it from the clock mux, and
the inverter pairs shorten that lag slightly rather than add to it, so the
half-cycle reads of the SRAMs lose nothing to the change. A gate enable
leaves its register at about 4.1 ns and changes while the gate's clock is
high, with about 9 ns of setup to the next rising edge at the gate. The gates
stay within 132 um of the pin, and ``scan_clk`` takes the same trunks behind
the clock mux.

6 Review of the mem_clk trunk and the balance on routes
========================================================

The ``mem_clk`` tree was changed on the same layout. Its mux at the north
edge now drives taps through trunks as the ``core_clk`` gates do, one for the
read FIFO and one for the rest of the domain, each halved until it spans at
most 1,000 um. After global routing every tap is padded at its trunk head to
the latest tap of its clock, the trees below the taps go through the
router's clock-tree repair after detailed routing, and the ECO stage times
shift mode on the same extraction as the functional mode. The change was
read by a reviewer who had no part in it. The crossings, the write-back path,
the half-cycle SRAM read, hold between taps, the padding and the shift mode
were worked through with the figures of the final layout at ss_100C_1v60.
Separate timing sessions on the final layout, one corner each with the
kit's extraction rules, checked the shift hold at ss_100C_1v60, the setup of
the SRAM read and of the write port at ss_100C_1v60, and the clock pin slew
at tt_025C_1v80.

The findings are given in the following table.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Failing case                         | Severity | Fix, or reason for none              | Covered by                     |
+=====+======================================+==========+======================================+================================+
| 6.1 | The tree repair on detailed routes   | moderate | Removed (commit fcd18c7). The        | The skew check of the clock    |
|     | left the trees as they were. Its     |          | balance rests on global-route        | latency report on every routed |
|     | first round changed 1,188 clock      |          | parasitics, and the clock latency    | layout (0.395 ns nominal on    |
|     | cells and was undone, because setup  |          | report of each routed layout judges  | this one, limit 0.6 ns).       |
|     | slack fell from 70.1 to 7.6 ps, two  |          | the skew.                            |                                |
|     | pins went over a limit and the       |          |                                      |                                |
|     | ``pix_clk`` skew rose from 72.5 to   |          |                                      |                                |
|     | 127.4 ps. The second round, on       |          |                                      |                                |
|     | ``mem_clk`` alone, changed 0 cells.  |          |                                      |                                |
|     | The router still measures 501.7 ps   |          |                                      |                                |
|     | of ``core_clk`` skew against its     |          |                                      |                                |
|     | goal of 0.35 ns, while the log says  |          |                                      |                                |
|     | that 1,646 tree cells were evened    |          |                                      |                                |
|     | out.                                 |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 6.2 | The balance on global routes rounds  | minor    | Fixed (commit fcd18c7): whole stages | The balanced-tap table of the  |
|     | each shortfall to the nearest stage  |          | below the shortfall, then a second   | route stage and the clock      |
|     | of an assumed 0.15 ns, but the       |          | round with the stage delay measured  | latency report in every routed |
|     | stages took 0.157 to 0.183 ns. The   |          | in the first.                        | run (runs/).                   |
|     | ``inram_west`` tap needed 0.240 ns,  |          |                                      |                                |
|     | got two stages (0.365 ns) and ended  |          |                                      |                                |
|     | at 4.477 ns, 0.125 ns past the 4.352 |          |                                      |                                |
|     | ns target, so the balance made a new |          |                                      |                                |
|     | latest tap. ``outram_west``,         |          |                                      |                                |
|     | ``inbank_east`` and                  |          |                                      |                                |
|     | ``mem_write_north_south`` overshot   |          |                                      |                                |
|     | by 0.088, 0.093 and 0.082 ns. The    |          |                                      |                                |
|     | latest pin of the final layout is    |          |                                      |                                |
|     | the bank 1 SRAM clock in             |          |                                      |                                |
|     | ``inram_west`` (4.665 ns late),      |          |                                      |                                |
|     | which launches the half-cycle read.  |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+

The other cases showed no fault. Every path between ``mem_clk`` and
``core_clk`` ends on a synchronizer's first stage or starts at a FIFO word,
and each carries the 10 ns bound without clock latency. The bound holds
against the latencies of this layout. A word of the write FIFO and its pointer
are both launched in the output-bank region of the latency report (4.066 to
4.329 ns), and the word is read two ``mem_clk`` cycles (30 ns) after the
pointer. ``mem_clk`` reaches at most 3.246 ns with the late
derate (limit 3.5 ns) with a skew of 0.250 ns (limit 0.5 ns). The write port
registers sit 1.4 to 1.8 mm south of the ``mwr`` pins, and the worst
``mwr_data`` output still has 3.74 ns of setup slack at ss_100C_1v60. The
half-cycle read from input bank 3 to the lane 3 window keeps 0.446 ns of
setup slack, with 0.456 ns between the two clock arrivals after the common
path is credited. Routed hold stays positive at ff_n40C_1v95 (0.087 ns on
``mem_clk`` before the ECO, 0.173 ns after it), so the taps that were padded
on different estimates do not break hold. In shift mode the separate session
found a worst hold of 0.637 ns at ss_100C_1v60, which agrees with the ECO's
0.636 ns. The port registers under ``scan_clk`` spread by 0.244 ns, against
1.2 ns. The worst clock pin slew at tt_025C_1v80 is 0.128 ns (limit
0.150 ns). Hold in shift mode at ff_n40C_1v95, the port skew of sign-off on
this layout and the ``mem_clk`` insertion on another placement were not
checked.

7 Clock trees from the mux
==========================

The clock trees were changed again in commit 39bbb02. The ``core_clk`` mux
drives one root buffer for the eight regional gates and one for the free
taps, each trunk runs on ``clkinv_16`` stages behind a small head cell, and a
planned distribution of branch and leaf buffers replaces the tree builder
below each tap. Padding (``clkbuf_4``) goes ahead of each tap, and on global
routes every tap is padded to the latest tap of its clock. The change was
read by a reviewer who had no part in it, against the requirements and
sections 5, 7.1 to 7.3 and 7.5 of the specification. Concrete sinks were
timed in separate sessions on a trial of this structure, on the placement of
the current RTL, with parasitics from its global routes after the balance.
Setup was timed at ss_100C_1v60 and hold at ff_n40C_1v95, both with the 5%
derate, in ``func`` and in ``shift``, before the timing repair of the route
stage.

The findings are given in the following table.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Failing case                         | Severity | Fix, or reason for none              | Covered by                     |
+=====+======================================+==========+======================================+================================+
| 7.1 | The balance on global routes counts  | serious  | Count the first round with the       | fixed in f2983d2 (padding      |
|     | stages with 0.165 ns, but a clkbuf_4 |          | largest stage delay measured in the  | counted at 0.26 ns), clock     |
|     | stage ahead of a clkinv_16 tap took  |          | clock tree stage (0.252 ns mean      | report of the routed layout,   |
|     | 0.246 ns on average (0.20 to 0.34 ns |          | there), so that whole stages stay    | runs/clock_tree_4.rst          |
|     | in single paths), and the second     |          | below each shortfall, and stop the   |                                |
|     | round cannot remove a stage. The     |          | route stage when a tap ends more     |                                |
|     | packer tap was 0.662 ns short of the |          | than half a stage past its target.   |                                |
|     | 3.591 ns target, got four stages and |          | Even an exact balance leaves every   |                                |
|     | ended at 4.228 ns mean (4.299 ns     |          | sink near 3.59 ns, above the 3.4 ns  |                                |
|     | max), and comp_north ended at 3.822  |          | ceiling (specification, section      |                                |
|     | ns. core_clk then spans 3.281 ns     |          | 7.5).                                |                                |
|     | (lane0_north) to 4.299 ns nominal, a |          |                                      |                                |
|     | skew of 1.018 ns. Only front_south   |          |                                      |                                |
|     | and the north taps of lanes 0, 2 and |          |                                      |                                |
|     | 3 were left unpadded, at 3.43 to     |          |                                      |                                |
|     | 3.52 ns.                             |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 7.2 | The free tap is split by location    | serious  | Split the taps after the gates,      | fixed in f2983d2 (free taps    |
|     | before the gate enable registers and |          | enable registers and reset           | split after the move), trial F |
|     | the core reset controller are moved  |          | controller are placed, or give the   | of runs/clock_tree_4.rst,      |
|     | to the gate row, so its taps keep    |          | gate row a tap of its own beside the | section 8 (no clock pin over   |
|     | sinks up to 2.2 mm apart.            |          | gate root.                           | 0.5 ns)                        |
|     | clock_tap_free_west_north_west at    |          |                                      |                                |
|     | (789, 1280) drives a branch buffer   |          |                                      |                                |
|     | at (1750, 61), and the gate enables  |          |                                      |                                |
|     | of lanes 2 and 3 at y = 48 hang on a |          |                                      |                                |
|     | tap at (1909, 496). On global routes |          |                                      |                                |
|     | 27 clock-net inputs exceed the 0.5   |          |                                      |                                |
|     | ns transition limit of the           |          |                                      |                                |
|     | constraints at ss_100C_1v60, the     |          |                                      |                                |
|     | worst 0.669 ns at the leaf of        |          |                                      |                                |
|     | outbank_gate_enable and              |          |                                      |                                |
|     | packer_gate_enable, 512 um from its  |          |                                      |                                |
|     | tap. Repair cannot resize these      |          |                                      |                                |
|     | cells.                               |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 7.3 | Trunk segments of 610 to 710 um,     | moderate | Shorten the trunk step to about 500  | not needed: trunk segments of  |
|     | inside the 800 um step, miss the     |          | um and drop the allowance of a third | the new tree reach 0.291 ns    |
|     | same limit: 0.565 ns at the input of |          | over it, and make the clock tree     | (section 8); the clock stage   |
|     | clock_tap_mem_write_south_south (707 |          | stage fail on a clock pin over the   | does not check slew            |
|     | um from its last trunk inverter) and |          | limit.                               |                                |
|     | 0.568 ns at the first balance buffer |          |                                      |                                |
|     | of the packer tap (610 um). A branch |          |                                      |                                |
|     | net of mem_read_west_east reaches    |          |                                      |                                |
|     | 0.547 ns at leaves 440 um away.      |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 7.4 | In shift mode at ff_n40C_1v95, 302   | moderate | The ECO stage repairs hold in both   | ECO stage of commit c0d96d8    |
|     | endpoints miss hold on global routes |          | modes, and it must complete on this  | (shift hold at ff met), and    |
|     | (TNS -22.6 ns). The worst, -0.378    |          | structure before the miss can be     | sign-off slack                 |
|     | ns, runs from u_wr_fifo.wr_gray[3]   |          | judged.                              |                                |
|     | (free tap, scan_clk at 1.597 ns) to  |          |                                      |                                |
|     | the first stage of u_wr_pointer_sync |          |                                      |                                |
|     | (mem_write_south_south, 2.248 ns).   |          |                                      |                                |
|     | Such paths exist only in shift mode, |          |                                      |                                |
|     | so the repair of the route stage     |          |                                      |                                |
|     | does not see them. On the routed     |          |                                      |                                |
|     | layout shift hold still starts at    |          |                                      |                                |
|     | -0.121 ns on 201 endpoints, and that |          |                                      |                                |
|     | ECO run stopped at extraction.       |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 7.5 | The stage table of the specification | minor    | Correct both sections from the       | corrected in 626a094           |
|     | (section 7.5) counts the driving pin |          | figures of this trial.               |                                |
|     | among the loads: the gate root       |          |                                      |                                |
|     | drives 8 gates (not 9), the front    |          |                                      |                                |
|     | gate 4 trunks (not 5), and the tap   |          |                                      |                                |
|     | and each branch buffer 10 buffers    |          |                                      |                                |
|     | (not 11). Section 7.2 still gives    |          |                                      |                                |
|     | 2.3 ns between the gates and the     |          |                                      |                                |
|     | flops, where the trial shows 0.69 ns |          |                                      |                                |
|     | at the gates and about 3.6 ns at the |          |                                      |                                |
|     | flops.                               |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+

The other cases showed no fault. The half-cycle read from input bank 0 to the
lane 3 window keeps 0.384 ns of setup slack, with the falling edge at the
SRAM at 4.056 ns and the capturing edge at the window at 3.273 ns (late and
early derate, 0.073 ns of common path credited). Its hold slack at
ff_n40C_1v95 is 7.6 ns. Every gate enable meets its clock gating check. The
gates take their clock at 0.69 ns, the enable registers at about 3.86 ns
(late), and the worst setup slack is 8.512 ns (``g_lane[2].u_gate``). The
worst hold slack at ff_n40C_1v95 is 1.279 ns (``g_lane[3].u_gate``). The
enable registers lie outside the window with every other sink, as finding 7.1
states. In ``func`` at ff_n40C_1v95, 155 endpoints miss hold before repair
(TNS -17.8 ns), and the route stage of the same structure ends at 0.104 ns
after detailed routing, so hold between padded and unpadded taps is repaired.
Every sink of a gate or side mux falls to one tap in the count check of the
clock tree stage. After the balance ``pix_clk`` spans 0.225 ns and
``mem_clk`` 0.477 ns, inside their limits of 0.5 ns, although the balance
widened the ``mem_clk`` skew from 0.449 ns.

The double spacing on met3 and met4 was not checked on the routed wires, and
no timing was run on detailed routes of this structure beyond the route
stage's own report.

8 Inverter distribution below the taps
======================================

The clock trees were changed in commit f2983d2. The ``core_clk`` mux is
sized up in place to ``mux2_8`` and drives the eight regional gates
directly. The taps, leaves (``clkinv_8``, at most 30 pins) and branches
(``clkinv_16``, at most 13 leaves) are inverters, and the count of
inverters on each trunk, with its head cell, makes the count of inversions
even. The free taps are split after the enable registers and the reset
controller are moved to the root, and the balance on global routes counts a
padding stage at 0.26 ns. The change was read by a reviewer who had no part
in it, against the requirements and sections 5, 7.1 to 7.3 and 7.5 of the
specification. Concrete sinks were worked through on the routed layout of
that commit, in separate timing sessions with parasitics extracted by the
flow's pattern rules. Setup was timed at ss_100C_1v60 and hold at
ff_n40C_1v95, with the 5% derate, in ``func`` and in ``shift``. Arrivals are
given without derate unless a path is quoted.

The findings are given in the following table.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Failing case                         | Severity | Fix, or reason for none              | Covered by                     |
+=====+======================================+==========+======================================+================================+
| 8.1 | In shift mode at ff_n40C_1v95, 673   | moderate | Not fixed. Keep the repair off the   | repaired by the ECO stage of   |
|     | endpoints miss hold on the routed    |          | scan_clk net and drive the three mux | the 8c74504 build (shift hold  |
|     | layout before the ECO stage (TNS     |          | inputs from one balanced buffer      | at ff +0.160 ns), and          |
|     | -229.5 ns), 82 of them between       |          | tree, so that shift mode sees the    | sign-off's slack check there   |
|     | registers. The worst, -0.536 ns,     |          | skew of the trees alone. Until then  |                                |
|     | runs from u_wr_fifo.wr_gray[3]       |          | the ECO stage must repair these      |                                |
|     | (free_west_south_south) to the first |          | paths (finding 7.4).                 |                                |
|     | stage of u_wr_pointer_sync           |          |                                      |                                |
|     | (mem_write_south_south). On that     |          |                                      |                                |
|     | path the core_clk mux switches at    |          |                                      |                                |
|     | 0.46 ns and the mem_clk mux at 1.33  |          |                                      |                                |
|     | ns, because scan_clk reaches the     |          |                                      |                                |
|     | latter through six inverters and two |          |                                      |                                |
|     | buffers that the repair put on the   |          |                                      |                                |
|     | scan_clk net. Every mem_clk tap      |          |                                      |                                |
|     | (1.91 to 2.09 ns nominal) and        |          |                                      |                                |
|     | pix_clk tap (1.85 to 1.93 ns) is     |          |                                      |                                |
|     | therefore later than every core_clk  |          |                                      |                                |
|     | tap (1.34 to 1.55 ns). The outbank   |          |                                      |                                |
|     | north taps feed u_memport.out_data   |          |                                      |                                |
|     | on 67 of these paths, down to -0.495 |          |                                      |                                |
|     | ns.                                  |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 8.2 | The balance counts a stage at 0.26   | minor    | Not fixed. Count stages by the       | fixed in 573d292: no tap       |
|     | ns, but one stage ahead of the       |          | nearest whole stage with the delay   | passes its target; on the      |
|     | outbank_east_north tap added 0.383   |          | measured ahead of each tap, and let  | route stage of the trial       |
|     | ns (2.889 to 3.272 ns mean) and      |          | the second round take a stage out of | build, core_clk 2.774 to 3.222 |
|     | ahead of outbank_west_north 0.364 ns |          | a tap that ends more than half a     | ns, skew 0.447 ns              |
|     | (2.888 to 3.252 ns), against the     |          | stage past its target. The sign-off  | (runs/clock_tree_5.rst)        |
|     | 3.188 ns target. The 29 stages took  |          | extraction must confirm the window   |                                |
|     | 0.281 ns on average. Six large taps  |          | and the skew.                        |                                |
|     | were left short by up to a stage     |          |                                      |                                |
|     | (the packer at 2.929 ns, 0.259 ns    |          |                                      |                                |
|     | short). On the routed layout         |          |                                      |                                |
|     | core_clk spans 2.593 ns              |          |                                      |                                |
|     | (lane0_north) to 3.130 ns            |          |                                      |                                |
|     | (u_wr_fifo.store[7][54] in           |          |                                      |                                |
|     | outbank_east_north), a skew of 0.537 |          |                                      |                                |
|     | ns against 0.6 ns, and 7 sinks of    |          |                                      |                                |
|     | lane0_north lie below the 2.6 ns     |          |                                      |                                |
|     | floor of the window.                 |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 8.3 | The spacing rule of the trunk, tap   | minor    | Not fixed. Give the balance nets the | partly: the 0.727 ns end of    |
|     | and branch nets is not kept on every |          | clock rule, type the mux and gate    | the mem_clk trunk came from    |
|     | clock net. Of the 244 nets driven by |          | output nets as clock nets, and       | the router's detour, fixed in  |
|     | trunk, tap, branch, balance and root |          | repair antennas on clock nets with   | 4861469 (trunk through the     |
|     | cells, 12 nets between balance       |          | diodes only.                         | gap); a diode-only repair on   |
|     | stages and their taps carry no       |          |                                      | clock nets was tried and       |
|     | non-default rule. The output nets of |          |                                      | rejected                       |
|     | the three clock muxes and of the     |          |                                      | (runs/clock_tree_5.rst, trial  |
|     | regional gates are typed as signal   |          |                                      | P), so load cells stay; the    |
|     | nets, with no rule. The antenna      |          |                                      | balance, mux and gate nets     |
|     | repair after the balance hung 20     |          |                                      | still have no rule             |
|     | cells with open outputs (antload76   |          |                                      |                                |
|     | to antload95) on the last trunk net  |          |                                      |                                |
|     | of 20 taps, one of them 767 um from  |          |                                      |                                |
|     | clock_trunk_mem_write_south_south_1. |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+

The other cases showed no fault. The inverters were counted on the path of
every clock pin of a flop or SRAM, 18,586 in all, and every pin sees an even
count under ``core_clk``, ``pix_clk``, ``mem_clk`` and ``scan_clk``. Each is
reached through exactly one tap. The latest rising arrivals are 3.130 ns
(``core_clk``), 1.883 ns (``pix_clk``) and 2.573 ns (``mem_clk``), well below
the half periods. The input bank SRAMs take the falling edge at 2.50 to
2.74 ns after it, and the half-cycle read from input bank 3 to the lane 0
window keeps 1.41 ns of setup slack at ss_100C_1v60 and 7.13 ns of hold
slack at ff_n40C_1v95. The gates take their clock at 0.483 ns and the gate
enable registers at 2.875 to 2.913 ns, inside the window. The clock gating
check of every gate keeps at least 9.078 ns of setup slack and 1.053 ns of
hold slack. In ``func`` at ff_n40C_1v95 no endpoint misses hold. The worst
slack between taps is 0.123 ns, from the unpadded lane0_north tap to the
padded lane0_south tap. Trunk segments reach 1,337 um, inside a third over
the 1,100 um step, with at most 0.291 ns of slew. No clock pin exceeds the
0.5 ns limit at ss_100C_1v60. The worst are 0.443 ns at the leaves of a
branch of lane2_north with 13 leaves, 0.348 ns at the flops of a leaf with
30 pins and 0.330 ns at the branches of the front_north tap. ``pix_clk``
spans 0.224 ns and ``mem_clk`` 0.283 ns.

Setup in ``shift`` keeps 13.99 ns at ss_100C_1v60. The extraction with the
kit's rules of the sign-off corners, the ECO stage on this layout and the
spacing of the routed clock wires were not checked.

9 Finding of the sixth layout run
=================================

The sixth sign-off run (``runs/signoff_6.rst``) found one more fault in the
plan's floorplan and one in the clock trunk's routing, given in the following
table.

+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No. | Finding                              | Severity | Fix                                  | Covered by                     |
+=====+======================================+==========+======================================+================================+
| 9.1 | The plan gives 60 um between the     | major    | The output row's centre gap is 150   | fixed in d83384f: the worst    |
|     | SRAMs, but the clock root, the       |          | um wide, and each bank row is        | detour fell from 1,736 um to   |
|     | regional gates, their enable         |          | centred on its own. The other gaps   | 769 um, and the ECO of f4d7caa |
|     | registers and the core reset sit in  |          | stay at 60 um.                       | met every slew, setup and hold |
|     | the south channel under the output   |          |                                      | check in three rounds          |
|     | row's centre gap, so every trunk     |          |                                      | (runs/signoff_6.rst)           |
|     | into the middle band, the gate       |          |                                      |                                |
|     | enables, the reset copies, the scan  |          |                                      |                                |
|     | chains and the write-back path cross |          |                                      |                                |
|     | it. On the route of e1859f9 the      |          |                                      |                                |
|     | router led 80 nets up to 1.7 mm      |          |                                      |                                |
|     | round a bank, and 168 pins missed    |          |                                      |                                |
|     | the slew limit at the kit's slow     |          |                                      |                                |
|     | extraction.                          |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 9.2 | The trunk net into                   | minor    | The reroute stage moves the load     | fixed: 0.420 ns on the flow's  |
|     | ``clock_trunk_inram_west_east_1``    |          | inverter of a trunk net over 0.45 ns | extraction; sign-off's         |
|     | runs 1.2 mm up the output row's      |          | 150 um towards its driver and routes | electrical check 19 of 19 on   |
|     | centre gap, and the router left it   |          | its two nets again (8d099f8), and    | release 1.0                    |
|     | with 647 um on met2. Sign-off's      |          | saves its database only once its     | (runs/signoff_7.rst)           |
|     | extraction read 0.524 ns at the      |          | slew check passes (a045f5b).         |                                |
|     | inverter's input at ss_100C_1v60,    |          |                                      |                                |
|     | over the 0.5 ns limit, and 0.583 ns  |          |                                      |                                |
|     | once the net had tracks of twice the |          |                                      |                                |
|     | width and spacing, although the      |          |                                      |                                |
|     | flow's extraction read 0.457 ns; the |          |                                      |                                |
|     | cause of that difference was not     |          |                                      |                                |
|     | found.                               |          |                                      |                                |
+-----+--------------------------------------+----------+--------------------------------------+--------------------------------+

10 Review of the lane stage register
====================================

The lane stage register of commit 66f068b changed the pipeline, and with it
sections 6.3, 6.5 and 8.3 of the specification and section 6.3 of the
interface datasheet. The change was read by reviewers who had no part in it,
who were given only the requirements and the changed plan and worked concrete
cases through it. Working back-to-back tiles to one lane and to different
lanes, a pass running when the stage fills, a core reset with a tile staged,
pixel and memory resets alone, blanking, throughput, stall room and
compensation latency, they found no fault in the pipeline itself. Their
findings on the documents are given in the following table.

The testbench is locked for release 1.1, so no run or assertion could be
added. The last column names the existing runs that exercise each case, as
traced in those runs on the RTL of 66f068b, and marks what no run covers as
an open item.

+------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No.  | Failing case                         | Severity | Fix, or reason for none              | Covered by                     |
+======+======================================+==========+======================================+================================+
| 10.1 | Section 3.3 and the interface        | moderate | Section 3.3 gives the drain          | ``+test=packets``,             |
|      | datasheet's section 4.4 commit a     |          | condition once, as ``smc_front``     | ``+test=capacity`` and         |
|      | frame only after the previous one    |          | forms it: the front's own state and  | ``+test=fifo_full`` hold a     |
|      | has drained from every unit, but     |          | ``fetch_busy``, every ``lane_busy``, | frame start at the head of the |
|      | section 6.3 named only               |          | ``pack_busy``, ``writeback_busy``    | pixel FIFO while the frame     |
|      | ``lane_busy``, and section 6.5 gave  |          | and ``comp_busy`` low at two         | before drains (for up to 58,   |
|      | the front no status from the fetch,  |          | successive edges, without the write  | 458 and 72 cycles) and check   |
|      | the packer, the output banks or the  |          | FIFO and the memory port. Section    | the written maps, so an early  |
|      | compensation queue. Once the packer  |          | 6.5 lists the four missing signals   | commit would show. In every    |
|      | has taken the last coded tile, every |          | and defines ``lane_busy`` once, up   | such wait the write-back was   |
|      | ``lane_busy`` is low while the       |          | to the packer's take of the coded    | the last unit busy. Open: no   |
|      | packer still flushes its tail word   |          | tile. Section 7.2 closes the frame   | run makes the fetch, a lane,   |
|      | and the write-back reader still      |          | window on that condition. The RTL    | the packer or the compensation |
|      | reads the ring, so a commit on       |          | waits for every unit.                | queue the last unit at a       |
|      | ``lane_busy`` alone would restart    |          |                                      | commit, and no assertion ties  |
|      | both and cut the map. Sections 6.3   |          |                                      | the commit to the condition.   |
|      | and 6.5 also gave ``lane_busy`` two  |          |                                      |                                |
|      | extents, and neither reached a coded |          |                                      |                                |
|      | tile waiting for ``coded_ready``.    |          |                                      |                                |
+------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 10.2 | Section 7.2 accepts a transfer into  | minor    | Section 6.3 gives the handshake as   | Every run moves every tile     |
|      | a region only while the region's     |          | ``lifou_smc`` wires it: the front's  | through the gated handshake,   |
|      | enable register is high, but section |          | ready for lane ``i`` is              | and a lost or doubled tile     |
|      | 6.3 made ``tile_pixel_ready`` the    |          | ``tile_pixel_ready[i]`` and          | shows in the compared          |
|      | stage register's empty state alone.  |          | ``g_lane[i].enable``, and the lane's | compensation beats and written |
|      | Read so, a tile offered while a      |          | valid is ``tile_pixel_valid[i]`` and | maps. Open: no run offers a    |
|      | lane's enable register is low would  |          | ``front_enable``, so a tile moves    | tile while either enable       |
|      | count as taken at the front and be   |          | only while both enable registers are | register is low, because both  |
|      | lost at the lane.                    |          | high. Sections 6.5 and 7.2 refer to  | are high whenever the front    |
|      |                                      |          | it.                                  | holds a tile, so the gating    |
|      |                                      |          |                                      | itself is never exercised.     |
+------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 10.3 | Release 1.0's interface datasheet    | minor    | Section 8.3 says how                 | ``+test=fifo_full`` prints     |
|      | gave the 37 pairs as 60 ``core_clk`` |          | ``+test=fifo_full`` counts: from the | ``comp_stall_pairs`` 37 and    |
|      | cycles and the change printed 59,    |          | fall of ``comp_ready`` to the        | ``comp_stall_cycles`` 59 and   |
|      | while 37 pair times are 790.6 ns, or |          | arrival of the first dropped pair,   | fails below 36 pairs. On the   |
|      | 59.3 cycles. Neither document said   |          | rounded to the nearest whole period, | RTL of d7a3923 it takes the    |
|      | how the bench counts the cycles, and |          | so 37 pairs print as 59 to 61 cycles | same pairs in every phase. The |
|      | the 48 pairs of a stall deep in a    |          | by phase. Release 1.0's seventh      | cycle figure is printed, not   |
|      | frame read as a figure of the        |          | sign-off run printed 59 as well, so  | checked. Open: no run stalls   |
|      | present design.                      |          | the 60 was not the bench's figure.   | deep in a frame, so the 48     |
|      |                                      |          | Section 8.3 and the interface        | pairs are not confirmed on the |
|      |                                      |          | datasheet's section 6.3 mark the 48  | stage register.                |
|      |                                      |          | pairs as a release 1.0 figure that   |                                |
|      |                                      |          | was not measured again.              |                                |
+------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 10.4 | The documents gave no reason for the | minor    | Section 6.3 gives the reason with    | No bench run applies. The      |
|      | stage register, so a reader could    |          | figures. On release 1.0's placement  | figures come from placements   |
|      | not tell what it gained against the  |          | the bus ran up to about 2.7 mm, and  | of 66f068b and of a rebuild of |
|      | edge that it adds on each tile's way |          | a take enabled 356 slot flops        | d7a3923, made with the flow's  |
|      | to its pass.                         |          | (fanout 178 on each enable net) with | placement stage at             |
|      |                                      |          | 5.74 ns of setup slack. With the     | ss_100C_1v60. Open: they have  |
|      |                                      |          | stage the bus has 8.38 ns, and the   | no record in runs/, and the    |
|      |                                      |          | ready path back to the front's pixel | setup paths of the next placed |
|      |                                      |          | head logic 1.78 ns.                  | run (``make setup-paths``) are |
|      |                                      |          |                                      | to confirm them.               |
+------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 10.5 | Section 6.5 said that ready rises in | minor    | Section 6.5 says that ready is high  | ``+test=capacity``,            |
|      | the cycle after a staged tile enters |          | from the edge at which the staged    | ``+test=fifo_full`` and        |
|      | the slot. Read as one cycle after    |          | tile enters the pixel slot, since    | ``+test=resets`` take a tile   |
|      | the slot load, a lane that loads its |          | ``smc_lane`` clears the stage's      | at the edge after a slot load  |
|      | slot at edge m, with the front's     |          | valid bit at that edge, so the next  | (2,789, 624 and 8 times), and  |
|      | next tile for it waiting, would take |          | tile can be taken at the following   | the first two check the        |
|      | that tile at edge m+2 rather than    |          | edge.                                | capacity (300.1 M subpixels/s  |
|      | m+1.                                 |          |                                      | against 281) and the stall     |
|      |                                      |          |                                      | room (37 pairs against 36).    |
|      |                                      |          |                                      | Open: no assertion checks the  |
|      |                                      |          |                                      | edge at which ready rises.     |
+------+--------------------------------------+----------+--------------------------------------+--------------------------------+

11 Review of the release 1.1 layout changes
===========================================

Release 1.1 changed the slew limits (section 8.5), the outline (section 8.4),
the placement density (section 8.6), the aim of the clock trees (section 7.5),
and the scan stitching and scan enable tree (section 7.4). The changes were
read by reviewers who had no part in them, who were given only the
requirements and the changed plan and worked concrete cases through it. The
outline arithmetic of release 1.0 and that of the growth of 1.16, the density
figures, the range of the data slew limit, the gate enable path (about 9 ns of
slack), the port budgets, the nominal window, the slew in shift mode, the
scaling of IR drop at a fixed aspect and the pin pitches showed no fault.
Their findings are given in the following table.

Findings 11.1, 11.2, 11.4 and 11.9 are settled by the first build of the
recovered outline, from which sections 8.4 and 7.5 are rewritten. The last
column marks as open what no check or run covers.

+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No.   | Failing case                         | Severity | Fix, or reason for none              | Covered by                     |
+=======+======================================+==========+======================================+================================+
| 11.1  | Section 8.4 still sized the core     | serious  | Section 8.4 rewritten from the first | ``make placement-growth`` and  |
|       | with release 1.0's growth of 1.41    |          | build of the recovered outline. The  | the floorplan check on that    |
|       | and gave no outline for release 1.1. |          | text of sections 7.4 and 7.5 is      | build                          |
|       | Sections 7.4 and 7.5 lacked the      |          | restored (commit 5bc77cc).           | (``runs/area_recovery.rst``).  |
|       | chain order, the scan enable tree    |          |                                      |                                |
|       | and the aim of the clock trees,      |          |                                      |                                |
|       | which the resolution of a merge had  |          |                                      |                                |
|       | dropped.                             |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.2  | The stage table of section 7.5 puts  | serious  | Section 7.5's stage table rewritten  | ``make placement-growth`` and  |
|       | the latest sink at 3.52 ns on global |          | from the first build of the          | the floorplan check on that    |
|       | routes, over the window's 3.4 ns,    |          | recovered outline.                   | build                          |
|       | and contradicts the arrivals given   |          |                                      | (``runs/area_recovery.rst``).  |
|       | after it (2.774 to 3.222 ns).        |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.3  | A trim stage takes 0.24 to 0.56 ns,  | serious  | Answered by the rule, which section  | The trim lines of the route    |
|       | and the band from the earliest-sink  |          | 7.5 now states as the flow applies   | stage and of the ECO, and the  |
|       | aim of 2.70 ns to 3.20 ns is only    |          | it. The trim is a ``clkbuf_16``      | clock report on the final      |
|       | 0.50 ns wide, so a trim could push a |          | counted at 0.25 ns, not a padding    | views against the window (2.6  |
|       | tap's sinks out of it.               |          | stage, and goes ahead of a tap only  | to 3.4 ns) and the skew limit  |
|       |                                      |          | where the tap's latest sink with     | (0.6 ns). Open: no check       |
|       |                                      |          | 0.25 ns added stays at or below its  | compares a trim's delay with   |
|       |                                      |          | clock's latest. A trim that takes    | the 0.25 ns counted, and none  |
|       |                                      |          | its counted delay therefore moves    | judges the aims.               |
|       |                                      |          | neither end of its clock's spread    |                                |
|       |                                      |          | outward. A tap too late for a stage  |                                |
|       |                                      |          | stays below the aim and is listed.   |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.4  | The growth of 1.16 that sizes the    | moderate | Section 8.4 rewritten from the first | ``make placement-growth`` and  |
|       | new outline was measured on a build  |          | build of the recovered outline, on   | the floorplan check on that    |
|       | at release 1.0's outline and         |          | which the growth is measured again   | build                          |
|       | density, which the new outline and   |          | to confirm the outline.              | (``runs/area_recovery.rst``).  |
|       | density change, so the figure is     |          |                                      |                                |
|       | circular.                            |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.5  | Section 8.5 holds the SRAM's address | moderate | Section 8.5 states how each SRAM     | The ECO's slew repair against  |
|       | and mask pins to 0.5 ns, but         |          | input is held. The layout's copy of  | the copy of the view. Open: no |
|       | sign-off holds the pins listed in    |          | the view states a limit of 0.5 ns on | own check of ``make signoff``  |
|       | its configuration to the             |          | each of ``addr0``, ``addr1`` and     | reads the SRAM pins' slew on   |
|       | constraints' 1.5 ns, so a slew       |          | ``wmask0``, because the timer        | the final views.               |
|       | between 0.5 and 1.5 ns there on the  |          | applies a library's default to       |                                |
|       | final views passes. The section also |          | output pins only. ``din0``,          |                                |
|       | read as if the view's default limit  |          | ``csb0``, ``web0`` and ``csb1``      |                                |
|       | kept the pins at 0.5 ns.             |          | carry no limit in the view and are   |                                |
|       |                                      |          | held to the data limit of 1.5 ns.    |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.6  | The SRAM's timing at ss_100C_1v60    | moderate | Sections 6.2 and 8.5 mark the        | Sign-off's slack check, which  |
|       | rests on its typical view (tt, 1.8   |          | SRAM-path figures as estimates. The  | notes the paths through the    |
|       | V, 25 C), yet sections 6.2 and 8.5   |          | constraints derate the SRAM's own    | SRAMs as estimates. Open: no   |
|       | gave the SRAM paths' figures as if   |          | delays by 10%, and its setup and     | view of the SRAM at the slow   |
|       | they were characterized there.       |          | hold come from the typical view      | or fast corner exists to       |
|       |                                      |          | without derate.                      | confirm the 10%.               |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.7  | Sign-off's clocks check requires the | moderate | None in the trees. Section 7.5       | Sign-off's clocks check on the |
|       | port registers of each group within  |          | states that port groups are judged   | final views.                   |
|       | 2% of the period or 300 ps of their  |          | by that check, and the clock         |                                |
|       | mean (3% or 500 ps with macros) at   |          | report's compensation port line      |                                |
|       | every corner, but the plan bounds    |          | holds those registers within 0.4 ns  |                                |
|       | only the domain's window and skew.   |          | of 3.0 ns. A timing run of sign-off  |                                |
|       |                                      |          | on the trial build of release 1.1's  |                                |
|       |                                      |          | netlist passed the check, 16 of 16   |                                |
|       |                                      |          | items.                               |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.8  | Section 8.5 understated the cost of  | minor    | Section 8.5 corrected from the kit's | Setup and hold in every mode   |
|       | a 1.5 ns edge. At ss_100C_1v60 and   |          | tables, which give 0.38 to 0.46 ns   | and corner, in the layout's    |
|       | 50 fF, ``nand2_1`` is 0.42 to 0.46   |          | for ``nand2_1`` over both inputs and | timing and in sign-off's,      |
|       | ns slower than with 0.5 ns (3.4% of  |          | edges, 0.26 to 0.41 ns for the setup | which read the slew of every   |
|       | the period), ``inv_1`` 0.45 ns, and  |          | of ``dfxtp_1``, and 1.0 ns on the    | pin.                           |
|       | the setup of ``dfxtp_1`` about 0.4   |          | tie cell ``conb_1``. The 1.5 ns is   |                                |
|       | ns larger. On the half-cycle SRAM    |          | the library's default limit. The     |                                |
|       | read 1.5 ns is 22.5% of the half     |          | limit stands, because timing counts  |                                |
|       | period. Output pin limits run from   |          | the slew of every pin in every path. |                                |
|       | 1.437 ns (``mux2i_1``) to 11.87 ns   |          |                                      |                                |
|       | (``buf_8``), so not every output pin |          |                                      |                                |
|       | has 1.5 ns.                          |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.9  | Section 8.4 states the taps' share   | minor    | Section 8.4 rewritten from the first | ``make placement-growth`` and  |
|       | two ways, as a fixed 1.64% of the    |          | build of the recovered outline.      | the floorplan check on that    |
|       | core in its text and, through the    |          |                                      | build                          |
|       | term 0.9836 x A_SRAM of its formula, |          |                                      | (``runs/area_recovery.rst``).  |
|       | as 1.64% of the core outside the     |          |                                      |                                |
|       | SRAMs.                               |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 11.10 | Stitching gate by gate gave no place | minor    | Section 7.4 states that the ungated  | The scan shift simulation      |
|       | in the chain order for the flops on  |          | flops of a domain form one group,    | through every chain on the     |
|       | the ungated root clock (gate enable  |          | which takes its place among the      | final netlist                  |
|       | registers, reset copies).            |          | gates' groups by the mean position   | (``make scan-flush``), and the |
|       | ``scan_en`` is held constant in both |          | of its flops. It also states that    | layout's slew repair with      |
|       | modes, so its tree and the 10 ns     |          | the layout holds the scan enable     | ``scan_en`` free. Open:        |
|       | budget of its port are timed in no   |          | tree to the data slew limit, and     | capture timing, with the delay |
|       | mode, and capture is not a mode of   |          | that its delay is not timed because  | of the scan enable tree, is    |
|       | the specification.                   |          | both modes hold ``scan_en``          | not covered.                   |
|       |                                      |          | constant.                            |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+

12 Review of the local clock gates
==================================

Release 1.1 puts local clock gates below the lane gates for the lane
registers that load once a tile (sections 7.2 and 7.5). Before the change was
built, a reviewer who had no part in it was given the requirements and the
changed plan and worked concrete cases through it: a gate's first cycle after
reset, blanking, a regional gate closing while a local gate is open, shift and
capture, and the gating check at the slow corner. The reviewer read the kit's
model and timing views of ``sdlclkp_4`` and built nothing. The findings are
given in the following table, in which the last column marks as open what no
check or run covers.

+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No.   | Case and finding                     | Severity | Fix, or reason for none              | Covered by                     |
+=======+======================================+==========+======================================+================================+
| 12.1  | First cycle after reset. The gate    | note     | None needed.                         | The four-state check (make     |
|       | enable register opens the lane       |          |                                      | xcheck) and the gate           |
|       | during reset and every local enable  |          |                                      | simulation of the sign-off     |
|       | is then low, so the gated registers  |          |                                      | command on the release build.  |
|       | hold, as the enabled flops did.      |          |                                      |                                |
|       | Before reset a four-state run shows  |          |                                      |                                |
|       | X pulses on the gated clocks, which  |          |                                      |                                |
|       | load X into registers that are X     |          |                                      |                                |
|       | already.                             |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.2  | Blanking. The frame window closes    | note     | None needed.                         | The locked bench (18 of 18,    |
|       | only once the lane has drained, so   |          |                                      | blanking in every frame).      |
|       | every local enable is low in the     |          |                                      | Open: no assertion ties the    |
|       | last cycles before the lane gate     |          |                                      | local enables to the lane      |
|       | closes and until the first tile      |          |                                      | gate, since the bench is       |
|       | after it opens.                      |          |                                      | locked.                        |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.3  | A regional gate closing while a      | note     | None needed.                         | The locked bench, coverage and |
|       | local latch holds 1. The gated clock |          |                                      | the mutant check on the new    |
|       | falls with lane_clk and stays low,   |          |                                      | RTL, the sign-off command's    |
|       | and on reopening the latch takes the |          |                                      | rtl and equiv checks on the    |
|       | enable at the first edge, so each    |          |                                      | release build. Open: no proof  |
|       | register loads in exactly the cycles |          |                                      | of the old RTL against the new |
|       | it loaded before.                    |          |                                      | one. The equivalence checker,  |
|       |                                      |          |                                      | run with the new RTL as        |
|       |                                      |          |                                      | reference against the          |
|       |                                      |          |                                      | synthesized netlist of         |
|       |                                      |          |                                      | 66f068b, ended undecided after |
|       |                                      |          |                                      | 1,151 s, because the local     |
|       |                                      |          |                                      | gates' latches have no partner |
|       |                                      |          |                                      | in the old netlist.            |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.4  | Section 7.2 said that the latch      | note     | Reworded: the latch is transparent   | Section 7.2.                   |
|       | holds the enable while lane_clk is   |          | while the clock is low, the gated    |                                |
|       | low, that the latches stay open with |          | clock stays low, and read_first,     |                                |
|       | outputs low while the lane gate is   |          | read_second and coded_ready come     |                                |
|       | closed, and that every enable comes  |          | from the input bank and the packer   |                                |
|       | from the lane's own logic.           |          | on core_clk (commit 73f8f85).        |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.5  | The gating check at ss. The copy's   | note     | None needed.                         | The sign-off command's slack   |
|       | clock arrives at 2.3 to 2.6 ns, the  |          |                                      | check in both modes at every   |
|       | enables launch at 2.7 to 3.2 ns, so  |          |                                      | corner, which times the gates' |
|       | setup has about 11 ns and hold about |          |                                      | enable pins                    |
|       | 0.3 ns, with no half-cycle path.     |          |                                      | (runs/release_1_1.rst).        |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.6  | Shift and capture. The gates are     | risk     | Section 7.5 reworded (commit         | The scan flush on the final    |
|       | forced open in shift and pass a      |          | 73f8f85). The copies' test enables   | netlist and hold in shift mode |
|       | capture pulse only with the enable   |          | are leaves of the scan enable tree.  | of the sign-off command's      |
|       | high, as the enabled flops loaded.   |          |                                      | slack check.                   |
|       | The test enable is held constant in  |          |                                      |                                |
|       | both timed modes, so section 7.5's   |          |                                      |                                |
|       | wording that it is timed as data was |          |                                      |                                |
|       | wrong. Ordering chains by regional   |          |                                      |                                |
|       | gate mixes flops of copy taps and    |          |                                      |                                |
|       | leaf taps.                           |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.7  | A copy of sdlclkp_4 driving 16 flops | fault    | Clusters of at most 8 flops within   | The clock report's slew at     |
|       | within 120 um gives 0.19 to 0.27 ns  |          | 60 um, which keep the copy under     | every corner and the sign-off  |
|       | edges at tt, over sign-off's 150 ps, |          | about 0.046 pF (commit 73f8f85).     | command's clocks and           |
|       | and 0.30 to 0.43 ns at ss.           |          |                                      | electrical checks on the       |
|       |                                      |          |                                      | release build.                 |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.8  | Copies are slower than leaf buffers  | risk     | The copies of a lane form taps of    | The route stage's balance      |
|       | and vary with their load, which      |          | their own, at most 40 copies a tap,  | table and the clock report on  |
|       | threatens the aims of 2.70 ns and    |          | which the balance pads as any tap.   | the final views                |
|       | 0.50 ns.                             |          |                                      | (runs/release_1_1.rst).        |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.9  | Hold on the direct register-to-      | risk     | The ECO repairs hold as on every     | The sign-off command's slack   |
|       | register paths that lost the enable  |          | path.                                | check at ff and the ECO's      |
|       | mux (stage to slot, assembly to      |          |                                      | buffer count.                  |
|       | coded_bits).                         |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.10 | The flow's equivalence check of the  | fault    | The check folds each copy back into  | make eq in CI on the placed    |
|       | placed netlist, which holds the gate |          | its gate after checking that the     | netlist, which proves it equal |
|       | copies, is untried. Run on trial-2's |          | copy shares the gate's clock and,    | to the RTL (177 s in CI on     |
|       | placed netlist, it found no partner  |          | through buffers, its enable and test | 8f992c0).                      |
|       | for 665 registers and ended          |          | enable (commit 2b37964), and make    |                                |
|       | undecided after 1,728 s.             |          | test-fold-gate-copies shows the fold |                                |
|       |                                      |          | stopping on a copy with another      |                                |
|       |                                      |          | enable.                              |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.11 | Coverage. The clock report's walk    | note     | None needed.                         | The clock report's coverage    |
|       | passes any clock gate and keeps the  |          |                                      | line on the final views.       |
|       | regional gate it found, so the 4,344 |          |                                      |                                |
|       | flops stay behind their regional     |          |                                      |                                |
|       | gates.                               |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 12.12 | Section 7.2 cites a record that was  | note     | The record runs/power_split.rst is   | runs/power_split.rst.          |
|       | on no branch of the plan, and its    |          | merged, and it states the clock      |                                |
|       | enable shares are of all cycles,     |          | share of each group.                 |                                |
|       | while the lanes run 40.4% of them.   |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+

13 Review of the function repairs
=================================

The function repairs change the bookkeeping of the front's head entry, the
way a checked packet reaches the staged set, the reset handshake of the
asynchronous FIFOs, the end of a write map at the memory port, the fill of
the input ring after a reset and the depth of the pixel FIFO, from 8 to 32
entries (specification, sections 3.3, 4.2, 6.2, 7.2, 7.3 and 8.3). A reviewer
who had no part in the change was given the requirements, the specification
and the changed plan, read the RTL change, ran only a lint of it, and built
and simulated nothing. The reviewer found no fault in the reset handshake
(each reset alone in every handshake cycle, overlapping resets, power-up from
unknown values), the memory port's held beats across resets, packets back to
back, the front head's two frame starts and its clear at a pixel reset, the
clock gates in shift, capture and at power-up, or the cell count (72,216
against the limit of 76,000).

The reviewer first read the change with a clock gate on every entry of the
pixel FIFO's store. On a trial build those gates gave 1,478 gate copies and a
``pix_clk`` skew of 1.45 ns at clock tree synthesis, and gates on groups of 8
entries still gave 573 copies and 0.52 ns, above the 0.5 ns limit. The store
is therefore plain, with enabled flops on ``pix_clk``, which keeps the
``pix_clk`` tree as it was, and the front's staged and active sets have local
gates beside the pending set's (section 7.2). The findings are given in the
following table.

+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| No.   | Case and finding                     | Severity | Fix, or reason for none              | Covered by                     |
+=======+======================================+==========+======================================+================================+
| 13.1  | The fifo_full run was tuned to the   | fault    | The fifo_full run reworked with      | ``+test=fifo_full``.           |
|       | 8-entry pixel FIFO. Its stall        |          | stalls that end, at every phase near |                                |
|       | measure expects a drop under a stall |          | a frame start and deep in a frame,   |                                |
|       | that lasts, and its lost packet      |          | with its stall lengths and lost      |                                |
|       | waits behind 64 lost pairs. With 32  |          | pairs taken from the new room.       |                                |
|       | entries the room is about 61 to 72   |          |                                      |                                |
|       | pairs, so the run would report that  |          |                                      |                                |
|       | the stall dropped no pair.           |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 13.2  | The reason for the change, that a    | risk     | The fifo_full run reworked as in     | ``+test=fifo_full``,           |
|       | stall of 57 cycles that ends loses   |          | 13.1, on a line of panel width deep  | ``+test=resets`` and the       |
|       | no pair, was not tested. The         |          | in a frame, requiring every pair to  | figures that the sign-off      |
|       | specification's section 8.3 and the  |          | keep its stress. Sections 7.3 and    | command records                |
|       | interface datasheet's sections 3.3   |          | 8.3 and the interface datasheet's    | (runs/signoff.csv).            |
|       | and 6.3 still gave 8 pairs, section  |          | sections 3.3 and 6.3 restated, and   |                                |
|       | 7.3 still cleared the pointers at    |          | the stall figures recorded from the  |                                |
|       | step 5, and the bench's bound on the |          | reworked run.                        |                                |
|       | pixel-reset flush and the stall      |          |                                      |                                |
|       | figures of runs/signoff.csv were     |          |                                      |                                |
|       | those of the 8-entry FIFO.           |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 13.3  | ``stream_abandoned`` can be raised   | note     | Documented as free. Whether a memory | The interface datasheet,       |
|       | for a map that completed. With       |          | reset within two ``core_clk`` cycles | sections 8.3 and 9.            |
|       | ``mwr_last`` taken at a ``mem_clk``  |          | plus one ``mem_clk`` cycle after     |                                |
|       | edge and ``mem_rst_n`` falling a few |          | ``mwr_last`` raises the flag is left |                                |
|       | ns later, the read pointer and the   |          | free.                                |                                |
|       | request cross through equal two-flop |          |                                      |                                |
|       | synchronizers and can land at the    |          |                                      |                                |
|       | same ``core_clk`` edge, so           |          |                                      |                                |
|       | ``write_tail`` still shows the write |          |                                      |                                |
|       | FIFO holding a beat. The window is   |          |                                      |                                |
|       | about one ``core_clk`` period, two   |          |                                      |                                |
|       | with metastability.                  |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 13.4  | Regions stay clocked for the whole   | note     | Not done. A request on the reset's   | None needed.                   |
|       | of a held far reset, because the     |          | rise alone, through a flop that      |                                |
|       | front requests its clock on          |          | marks it as seen, would save the     |                                |
|       | ``pix_down`` or ``mem_down`` and the |          | cycles, but resets are rare and      |                                |
|       | input bank on ``mem_down`` with no   |          | short against a frame, so the cost   |                                |
|       | frame running, while each action     |          | in the workload power is nil.        |                                |
|       | needs one or two clocked cycles. No  |          |                                      |                                |
|       | target measures it.                  |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 13.5  | Without the per-entry gates the      | risk     | Measured on sign-off run 2: the      | The workload power, the die    |
|       | 32-entry store is clocked in every   |          | store takes 9.16 mW and the logic    | goal and the floorplan check   |
|       | ``pix_clk`` cycle, about 9.6 mW      |          | 59.25 mW, 1.65 mW over the goal,     | of ``make signoff``. Open: the |
|       | against 2.4 mW for the 8-entry       |          | which stays open. The die is 7.839   | power goal.                    |
|       | store, while release 1.1's 53.55 mW  |          | mm2 at 46.72%; the measured growth   |                                |
|       | of logic left 4.05 mW under the goal |          | of 1.213 would give about 7.96 mm2,  |                                |
|       | of 57.6 mW. Only the staged and      |          | so the outline stays sized at 1.16   |                                |
|       | active gates and the removed packet  |          | (runs/power_split_repairs.rst,       |                                |
|       | buffer offset it. The die is 7.839   |          | specification, section 8.4).         |                                |
|       | mm2 at a growth of 1.16 and 7.898    |          |                                      |                                |
|       | mm2 at 1.186, against the maximum of |          |                                      |                                |
|       | 7.91 mm2.                            |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+
| 13.6  | New control logic had no bench case: | note     | Bench cases added: the two starts in | ``+test=fifo_full``,           |
|       | an entry with both a pending frame   |          | fifo_full, the pairs after a pixel   | ``+test=reset_min``,           |
|       | start and its own ``pix_sof``, a     |          | reset in reset_min, a memory reset   | ``+test=resets`` and the       |
|       | pixel reset after a complete frame   |          | and a core reset on a held last beat | mutant check.                  |
|       | followed by pairs, ``mwr_ready`` low |          | and the fill after an abandoned      |                                |
|       | on a held last beat followed by a    |          | frame in resets.                     |                                |
|       | core or memory reset, and the fill   |          |                                      |                                |
|       | reopening after an abandoned frame.  |          |                                      |                                |
+-------+--------------------------------------+----------+--------------------------------------+--------------------------------+

