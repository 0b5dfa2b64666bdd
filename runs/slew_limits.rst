.. ============================================================================
.. slew_limits.rst  Slew limits and the synthesis estimate, placement trials
.. ============================================================================

======================================
Slew limits and the synthesis estimate
======================================

1 Cause
=======

Release 1.0's constraints held every pin to 0.5 ns, because the SRAM view
limits its address and mask pins to 0.04 ns. Rebuilt from synthesis at
commit 4ce9916, placement added 32,020 cells to the 71,737 of synthesis,
14,638 of them slew buffers and 20,792 setup cells. Slew repair met 10,486
slew and 3,212 capacitance violations and inserted 20,618 buffers. After it
no endpoint failed (WNS +0.161 ns), yet setup repair still inserted 16,566
buffers and resized 50,979 cells, as its log says, for slack on paths that
met.

The constraints now hold each path to its own limit (specification,
section 8.5), and synthesis times the scan twins and the port budgets as
placement does. Every run below went from synthesis through placement with
4 threads, at ss_100C_1v60 with ideal clocks and placement parasitics.

2 Runs
======

The runs are given in the following table. Slew and setup count the cells
of the placed database by cause. Added is placed less synthesized cells, and
the cell area leaves out taps and SRAMs. Runs B to J read a copy of the SRAM
view that holds the address and mask pins to 0.5 ns (section 4). Run K is
the state of commit 6b8a71c, whose copy of the view drops their limit.

==== ======================== ==== ====== ======= ====== ====== ====== ========= =============== ======
Run  Settings                 Seed Synth. Placed  Slew   Setup  Added  Area um2  Failing after   WNS
                                                                                 slew repair     core
==== ======================== ==== ====== ======= ====== ====== ====== ========= =============== ======
A    release constraints      1    71,737 103,757 14,638 20,792 32,020 1,260,064 0 (+0.161)      +1.032
B    data 1.5, clocks 0.5     1    69,026 80,093  4,486  7,561  11,067 1,039,288 194 (-0.688)    +1.228
B2   as B                     2    69,026 80,201  4,110  7,812  11,175 1,039,513 227 (-0.604)    +1.083
C    data 1.0, clocks 0.5     1    69,026 87,055  4,487  14,538 18,029 1,079,316 43 (-0.375)     +1.237
D    B, floorplan read        1    69,672 80,008  3,997  7,360  10,336 1,040,544 199 (-1.667)    +0.813
E    B, placement read        1    69,289 79,584  4,198  7,117  10,295 1,039,157 55 (-0.543)     +1.487
F    B, aim 0.97              1    69,615 79,978  4,528  6,670  10,363 1,041,540 4 (-0.308)      +1.489
F2   as F                     2    69,615 79,980  4,442  5,674  10,365 1,042,485 27 (-0.694)     +1.423
G    F, floorplan read        1    70,605 80,766  3,954  8,206  10,161 1,040,875 76 (-0.976)     +1.555
H    F, latency 0             1    69,664 76,295  5,971  213    6,631  1,038,094 31 (-0.488)     +0.653
H2   as H                     2    69,664 76,428  6,102  248    6,764  1,038,545 0 (+0.007)      +0.934
H3   as H                     3    69,664 79,808  3,853  6,759  10,144 1,041,430 0 (+0.172)      +1.470
I    H, floorplan read        1    70,450 80,960  4,427  6,337  10,510 1,044,703 34 (-0.742)     +1.496
J    H, hand_over 0           1    69,680 80,463  3,341  7,944  10,783 1,037,489 48 (-0.910)     +1.324
J2   as J                     2    69,680 80,261  3,059  8,654  10,581 1,036,538 28 (-0.830)     +1.386
K    H, commit 6b8a71c        1    69,664 79,306  3,904  5,518  9,642  1,038,804 4 (-0.296)      +1.327
==== ======================== ==== ====== ======= ====== ====== ====== ========= =============== ======

The slew limits (commit 1042a70) take the cells that placement adds from
32,020 to about 11,000 and the cell area from 1.260 to 1.039 mm2. Slew
repair inserts 6,283 buffers instead of 20,618, and the synthesized netlist
loses 2,711 cells, because synthesis buffers to the same limit. A data limit
of 1.0 ns (run C) needed 9,590 slew buffers for the same slack. After run B's
placement 49,062 of 238,603 data pins lie above 0.5 ns, 47 above 1.0 ns and
none above 1.25 ns.

After slew repair in run B, 194 endpoints failed, most of them in the lane
decoders (``u_dec.load_slot`` to ``u_dec.map_value``) and on the front's
dispatch (``g_lane[3].u_lane.slot_count[1]`` to
``u_front.assembly_pairs[360]``, -0.688 ns). Synthesis had met them with
0.04 ns to spare on plain flops, and placement swaps each flop for its scan
twin. The setup times at ss_100C_1v60 are given in the following table, for
0.2 ns of data slew and 0.3 ns of clock slew.

============ ========== ========== ==========
Flop         Plain (ns) Scan (ns)  Added (ns)
============ ========== ========== ==========
``dfxtp_1``  0.329      0.505      0.18
``dfrtp_1``  0.338      0.722      0.38
``edfxtp_1`` 0.581      0.961      0.38
============ ========== ========== ==========

The estimate also counted a clock tree of 1,175 ps at the ports, so inputs
started up to 1.9 ns late and outputs were due early, where placement times
both from the registers' edge. Run G shows the input side:
``mrd_valid`` to ``u_memport.out_data[47]`` failed by 0.976 ns. Synthesis now
aims 3% short of each period and adds no tree at the ports (commit
ed25d44). After slew repair 0 to 31 endpoints fail (runs H, H2, H3 and K)
against 194 and 227, for 638 more synthesized cells and the same placed area. Reading
the floorplan of a first pass did not pay in either form (runs D, G and I),
and reading an earlier placement (run E) gained no cells, so synthesis runs
once.

3 Setup repair at placement
===========================

Setup repair at placement sizes the whole netlist for slack and area, and in
most runs then buffers paths that meet. In runs H and H2 it kept its
buffering step back (213 and 248 setup cells). In run H3, with no endpoint
failing before it, it inserted 6,787 buffers and removed 3,527. Variants of
the placement's repair were run from the global placement of runs B, H and
H3 in sessions of their own, and are given in the following table.

=================================== ===== ============ ============ ==============
Repair after slew repair            Run   Setup cells  Area um2     WNS core (ns)
=================================== ===== ============ ============ ==============
as the flow (``repair_timing``)     B     7,561        1,039,288    +1.228
failing paths' cells only (hook)    B     0            1,020,020    -0.742
``-setup_margin -0.01``             B     7,464        1,039,551    +1.130
``-skip_buffering``                 B     7,727        1,040,845    +1.099
no price of period in area          B     7,537        1,037,793    +1.320
slack spent on area                 B     0            1,038,943    +0.195
slack spent on area                 H     6,333        1,034,819    +0.405
slack spent on area                 H3    89           1,039,197    +0.528
``-skip_buffering``                 H3    7,794        1,040,569    +1.444
=================================== ===== ============ ============ ==============

The rows without an option name use settings of the layout tool's own, of
which the first is kept in ``tools/pnr_hooks.tcl``. No setting removed the
buffering on paths that meet in every run, and repair limited to the cells
of failing paths repaired none of run B's 194 failing endpoints at
placement. The clock tree and route stages now use that limit, since
after slew repair few endpoints fail there (``runs/area_recovery.rst``). Leaving setup
repair out at placement in run H3 left 76,419 cells (+0.171 ns), but the
clock tree stage's own setup repair then inserted 5,446 buffers and removed
2,412, for 80,853 cells after the tree against 77,865 in run H. The setup
count at placement therefore moves by up to 6,500 cells between runs of the
same netlist, while the cell area stays within 0.5%.

4 Clock and SRAM pins
=====================

The SRAM's address and mask pins can only be limited through the view, since
the constraints can't name a pin (``set_max_transition`` refuses pins,
instances and nets with STA-0100). With a copy of the view that holds them
to 0.5 ns, run H left none of the 176 pins over 0.5 ns (worst 0.308 ns).
With the copy of commit 6b8a71c, which drops the limit, run K left 93 over
0.5 ns (worst 0.769 ns).

Repair honours limits by path. With ``set_max_transition -data_path 0.8``
added on every clock, slew repair of run B's global placement left no
clocked pin over 0.8 ns and seven unclocked ones (reset inputs) at up to
1.08 ns, which only the design limit reaches.

Run H was taken through the clock tree stage (37 s), which added 1,570
cells, 1,365 of them clock cells and 68 hold buffers, for 77,865 in all. The clock report now
judges the clock-path limit in every session. At ss_100C_1v60 in ``func``
mode and at the other corners every clock tree pin met 0.5 ns, but in
``shift`` mode 10 of 21,347 failed. They are the ``scan_clk`` feed from its
pin to the three clock muxes, whose nets ``func`` mode times as data and
buffers to 1.5 ns:

.. code-block:: text

   slow.shift  clock: FAIL slew: 10 of 21347 clock tree pins over their limit, 0 unread, worst 0.664 ns at load_slew51428/A
   slow.shift  clock: FAIL slew: u_core_clkmux.u_cell/A1 0.660 ns (limit 0.500)
   slow.shift  clock: FAIL slew: u_pix_clkmux.u_cell/A1 0.625 ns (limit 0.500)
   slow.shift  clock: FAIL slew: u_mem_clkmux.u_cell/A1 0.641 ns (limit 0.500)

Slew repair on the tree stage's database with the ``shift`` mode timed
beside ``func`` brought the three mux inputs to 0.361, 0.354 and 0.423 ns,
and the clock report then passed the slew in both modes (0 of 21,355 pins
over the limit, worst 0.428 ns).

5 Open
======

The layout's copy of the SRAM view must hold the address and mask pins to
0.5 ns, and the tree stage must repair slew in ``shift`` mode as well, before
these limits can be signed off. The routing, ECO and reroute stages, the
sign-off command's electrical check on a routed layout and the power of the
workload were not run on these netlists. The sign-off command's early run on
run B's placement passed its sdc, constrained, exceptions and placement
checks, and read the limits as set (1.5 ns on the design, 0.5 ns on the clock
paths of each clock). The equivalence check proved run H's placed netlist
equal to the RTL.
