.. ============================================================================
.. clock_tree.rst  Clock tree runs: trunks, taps and padding
.. ============================================================================

===========================================
Clock tree of core_clk on the 4-lane design
===========================================

1 Runs
======

The runs started from the placed four-lane design (102,000 to 107,000 placed
cells as the RTL moved, 45.7 to 46.0% utilization) and built the planned trunk of ``core_clk``: the clock mux
and a root buffer at the pin, the eight regional gates and their enable
registers in a row within 150 um of the pin, a placed chain of
``clkbuf_16`` trunk buffers from each gate towards its sinks, and the tree
builder's trees below the chains. Insertion is read at ss_100C_1v60 from
placement parasitics, with clock wires on met4.

2 Where the time goes
=====================

The stage delays on the clock path to a packer flop are given in the
following table, under the 5% late derate of the constraints.

============================== ==============
Stage                          Delay (ns)
============================== ==============
``core_clk`` input, ``buf_2``  0.04
clock mux, ``mux2_4``          0.31
root buffer, ``clkbuf_16``     0.31 to 0.38
regional gate, ``sdlclkp_4``   0.50
trunk buffer, ``clkbuf_16``    0.38, up to 0.72 behind 1,500 um of wire
padding buffer, ``clkbuf_2``   0.16
tree level, ``clkbuf_16``      0.34 to 0.46
============================== ==============

The stages ahead of the trunks take 1.18 ns, and the tree builder needs four
levels (1.5 to 1.7 ns) for a lane half or the front column, so a region two
trunk buffers from the root cannot arrive much before 4.0 ns.

3 Changes
=========

The first build put a tap buffer at the centre of each gate's sinks, with
trunk buffers every 500 um. The input banks then got an eight-level tree
across the whole bank row (5.47 ns mean), and padding took every region to
a mean of about 5.5 ns. Three changes brought the latest region to 4.0 ns:
trunk steps of 1,300 um, taps halved until their sinks spread over at most
1,000 um (the bank rows, the lanes and the registers on the root clock), and
no tap buffer at the centre, since the tree builder's own root buffer goes
there. The tree builder's distance and cluster settings changed nothing, and
shorter trunk steps added stages.

On global routes the 1,300 um trunk wires ran partly on met3 and reached a
slew of 0.64 ns, over the 0.5 ns limit of the constraints, and repair put
buffers of its own into them. The trunk step is now 900 um, which keeps the
routed slew under the limit and costs under 0.1 ns in the far regions.

The results of each step are given in the following table, as the earliest
and latest arrival over every flop and SRAM clock pin after padding.

===================================== ============= ============= =========
Variant                               Nominal (ns)  Derated (ns)  Skew (ns)
===================================== ============= ============= =========
tap per gate, trunk step 500 um       5.14 to 5.75  4.88 to 6.04  0.61
trunk step 1,500 um, wide taps halved 4.15 to 4.50  3.94 to 4.72  0.35
no tap buffer at the centre           4.19 to 4.40  3.98 to 4.62  0.21
taps within 1,000 um                  3.93 to 4.22  3.74 to 4.43  0.28
trunk step 900 um (final)             4.02 to 4.20  3.82 to 4.41  0.17
===================================== ============= ============= =========

In the final tree ``pix_clk`` reached 2.06 to 2.31 ns and ``mem_clk`` 2.56
to 2.88 ns with derates, within their 3.5 ns, with skews of 0.03 and
0.05 ns. Every clock met setup and hold at both corners after repair (core
setup +0.633 ns, hold at ff_n40C_1v95 +0.100 ns).

4 Open
======

The specification's window of 2.6 to 3.4 ns with derates is missed by about
1.0 ns in every region (3.82 to 4.41 ns), since the padding brings each
region to the latest one. The skew of 0.6 ns is met. Meeting the window needs fewer stages than
the planned trunk gives at the slow corner, such as gates at the regions
rather than at the root, or a tree of two levels under each tap. The
figures rest on placement parasitics and the SRAM's typical-only view.
