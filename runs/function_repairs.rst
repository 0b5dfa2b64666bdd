.. ============================================================================
.. function_repairs.rst  Function repairs, SRAM derate and their layout
.. ============================================================================

==================================================
Function repairs and the SRAM derate: their layout
==================================================

1 Cause
=======

Verification of release 1.1 against the specification, the interface
datasheet and the integration notes found eight function faults, each with a
legal input: a frame start right behind a dropped frame start taken as a
pair, a pixel reset two ``pix_clk`` cycles after a frame start losing the
next frame, ``overlong`` raised by pairs after an idle pixel reset, packets
back to back or a frame right after a packet overflowing the pixel FIFO, a
compensation stall within the stated 57 cycles losing pairs at four lanes,
the input ring left empty after every core or memory reset, no
``stream_abandoned`` for a memory reset in the last beats of a write map,
and a FIFO half clearing its pointers before the far half held. It also found
the SRAM's typical-only timing carried to ss_100C_1v60 with a 10% derate,
while the kit's own flops are 1.56 to 2.25 times slower there.

2 Fix
=====

The RTL of commit 4a09005 mends each cause (specification, sections 4.1,
4.2, 3.3, 6.2, 7.2, 7.3 and 8.3): separate done flags for an entry's pending
and own frame starts, the head's state cleared by a pixel reset, a pending
copy of the registers that a checked packet leaves in the cycle of its check
word, a 32-entry pixel FIFO, the fill closed only during an abandoned frame,
the write map's last beat kept in the write FIFO until it is taken, and FIFO
pointers cleared only by the far request or the internal reset. The deeper
store is clocked in every ``pix_clk`` cycle, so the front's pending, staged
and active registers take local clock gates. The change was reviewed before
it was built (``doc/design_review.rst``, section 13). The testbench of commits
d766fa8 and dbd9d38 has a test for each fault, each seen failing on the RTL
of 3c1d7a4, and ``make late-request`` runs the reset test with the far
request made late, which the sign-off bench may not do.

The constraints of commit cb536e0 derate the SRAM's arcs by the kit flops'
worst clock-to-Q ratios to tt with the 5% OCV on top (2.36 late, 0.55 early),
its setup checks by the setup ratio at ss (2.52), and its hold at ff through
the hold uncertainty of its clock pins (0.076 ns), in both modes
(``scripts/corner_ratios.py`` prints the ratios). On release 1.1's layout the
half-cycle read kept 0.838 ns of setup slack at ss under them, against 1.334
ns under the old 10%.

3 Builds
========

The builds that decided something are given in the following table. Trials
a to c ran to the clock tree on release 1.1's outline with 6 threads. The
figures are the stage logs' own.

========= ========= ================================== ============================================
Build     Commit    Change                             Outcome
========= ========= ================================== ============================================
trial a   (working) a clock gate on each of the 32     2,054 gate copies, 1,478 of them in the
                    pixel FIFO entries                 pixel FIFO; ``pix_clk`` skew 1.454 ns at the
                                                       clock tree
trial b   (working) a gate on each group of 8 entries  1,263 copies; ``pix_clk`` skew 0.521 ns,
                                                       47.12% at the clock tree
trial c   (working) plain 32-entry store, gates on the 957 copies, ``pix_clk`` skew 0.322 ns;
                    front's staged and active sets     46.86% expected once placed on release 1.1's
                                                       outline, so the core is sized again
build 1   (working) core sized by the formula          the clock tree's distribution below
                                                       outbank_south (6 branches more than 400 um
                                                       apart) repeated a level until memory ran out;
                                                       fixed in 9a0154f
build 2   cb536e0   new SDC, 3,422.86 x 2,290.24 um    route stage ``core_clk`` 2.882 to 3.483 ns,
                    die                                skew 0.601 ns: repair had put a ``buf_6`` on
                                                       the front gate's 15 trunks; fixed in 1f0853c
build 3   1f0853c   copy taps' trunks of a gate with   route stage 2.863 to 3.309 ns, skew 0.446 ns,
                    more than 6 through a buffer       setup +0.219 ns; sign-off run 1 below
build 4   8c6e755   clusters of 50 um, antenna nets    route stage 2.860 to 3.362 ns, skew 0.501 ns,
                    routed again, buffer names         setup +0.017 ns, +0.138 ns after the ECO;
                                                       sign-off run 2 below
build 5   (working) the front's 15 copy trunks through route stage 2.800 to 3.285 ns, skew 0.485 ns;
                    three buffers of at most 6         the ECO left setup at -0.061 ns on 3
                    trunks in place of one             endpoints, and the reroute stage stopped on
                                                       net _009039_, still over an antenna ratio
                                                       after it was routed again; not carried on
========= ========= ================================== ============================================

A trial that sized up the heads behind the buffer (``clkbuf_8`` and
``clkinv_8``) made the latest tap 0.105 ns later at the clock tree (3.304
against 3.199 ns), from the buffer's larger load, and was stopped there.

4 Sign-off runs
===============

Run 1 was ``make signoff`` with ``--record`` on build 3 (commit 1f0853c, the
bench of d766fa8). It ended in SIGNOFF FAIL with 24 checks passed. DRC (3 of
3), LVS (10 of 10), setup (+0.357 ns) and hold (+0.120 ns) passed. The
failures were the following lines.

.. code-block:: text

   FAIL  antenna   fail nets: 1 nets break an antenna rule: _010188_ on met4 at
                   u_inbank.g_bank[3].u_sram.u_macro/din0[22] (ratio 642.40, at most 400.00)
   FAIL  clocks    fail slew/func/tt_025C_1v80: 156.29 ps (at most 150),
                   g_lane[1].u_lane.u_dec.slot_0[39]$_DFF_P_/CLK; 8 of 21096 pins over
   ERROR power     the parasitics do not fit the layout (instance
                   clock_heads_g_lane\[3\]_u_gate_u_cell65068:A not found)
   FAIL  parasitics 8 of 87775 loaded nets have no or partial parasitics

The antenna check counts an SRAM input pin's own met4 shape, which the
router's check leaves out, and the net reached its pin through a met4 jog.
Routed again on its own it reached the pin with 2.5 um of met4 and passed
that check, so the reroute stage of c038e7a now reads the routed DEF with
the same OpenROAD build and routes again each net that it finds. The clock
edge came from a gate copy whose 8 flops spread over 40 x 52 um, so clusters
now span at most 50 um. The buffer of the lane gates' copy taps kept the
brackets of the gate's name, which the extraction could not tie to the nets,
and 8c6e755 names it with letters, digits and underscores only.

Run 2 was ``make signoff`` with ``--record`` on build 4, in a clone at
commit b09f3d1 with the layout of 8c6e755 (``runs/excerpts/function_repairs_run2.txt``,
picture ``runs/repairs_route.png``). The sign-off command ended in SIGNOFF
PASS with 29 checks passed, and every own check passed but the clock
report, as the following lines give.

.. code-block:: text

   SIGNOFF PASS lifou_smc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  clock
   core_clk       front        4567    2.983    3.148    3.427    0.444     2.834    3.598
   core_clk       all         17598    2.838    3.165    3.427    0.589     2.696    3.598
   FAIL insertion: core_clk 2.838 to 3.427 ns (window 2.6 to 3.4)
   PASS skew: core_clk 0.589 ns (limit 0.6)

The latest sink is a flop of the front's staged registers. The front's
gate-copy taps are the latest taps of the tree, at the end of trunks of
about 2.3 mm from the front gate, behind the buffer that drives their
trunks, and the balance pads every other tap towards them, so on the final
extraction the latest sink passes the window by 0.027 ns. On the path to it
the front gate takes 0.525 ns, the buffer 0.449 ns, the trunk's head
0.464 ns and the gate copy 0.504 ns at ss. Build 5 split the buffer in
three and brought the route stage's latest sink 0.077 ns earlier, but its
ECO and reroute stages failed, so no layout that meets the window was
signed off. The miss stands in ``tb/pending``.

The half-cycle read, from an input bank's ``dout1`` to a lane's
``window_low``, keeps 0.714 ns of setup slack at ss_100C_1v60 on the reroute
stage's extraction, and the command's worst setup slack is +0.429 ns in
``func``. The logic power is 59.25 mW, with the 32-entry store at 9.16 mW
(``runs/power_split_repairs.rst``).

5 Before and after
==================

The figures of release 1.1's release run and of run 2 are given in the
following table.

================================== ===================== =====================
Figure                             Release 1.1 (b747165) Run 2 (8c6e755)
================================== ===================== =====================
synthesized cells                  69,140                72,449
final cells                        82,753                87,277
cell area                          1.088 mm2             1.239 mm2
die                                7.691 mm2             7.839 mm2
utilization                        45.59%                46.72%
setup, func, ss_100C_1v60          +0.460 ns             +0.429 ns
setup, shift, ss_100C_1v60         +13.897 ns            +13.283 ns
hold, ff_n40C_1v95                 +0.115 ns             +0.120 ns
core_clk insertion                 2.756 to 3.187 ns     2.838 to 3.427 ns
core_clk skew                      0.431 ns              0.589 ns
pix_clk, mem_clk skew              0.202, 0.366 ns       0.388, 0.394 ns
logic power                        53.55 mW              59.25 mW
pixel FIFO store power             2.36 mW               9.16 mW
front staged and active tables     3.72 mW               0.06 mW
IR drop                            0.40%                 0.41%
stall room near a frame start      36 cycles (bench)     75 cycles
================================== ===================== =====================

The stall room of release 1.1 is that of the new bench on its RTL, which
lost pairs from a stall of 37 cycles.

6 Not run or open
=================

- The ``core_clk`` window and the logic power goal are missed, as above.
- Release 1.1's figures were not measured again with the new derate, except
  the half-cycle read on its layout (0.838 ns).
- The deep-frame stall room is checked at 57 and 75 cycles, not searched.
- Run 1 ran DRC and LVS on build 3, which passed; run 2 ran them on build 4.
- No release run was made of the function repairs.
