.. ============================================================================
.. cell_growth.rst  Cells added by each stage of the layout, by cause
.. ============================================================================

==============================
Cell growth by stage and cause
==============================

1 Counts
========

``make cell-growth`` counts the cells of each stage's database by the prefix
that each repair gives the cells it adds. The counts below come from the
clean-checkout build of commit 8c74504, whose synthesis gave 71,737 cells.
Fillers, decaps, taps and the SRAMs are not counted. They are given in the
following table.

============= ========= ========= ========= =========
Cause         Placement Tree      Route     ECO
============= ========= ========= ========= =========
synthesized   66,769    66,520    65,138    65,138
slew          14,355    14,686    18,272    18,811
capacitance   141       141       138       138
setup         21,903    22,177    24,963    24,963
hold          0         95        716       1,828
clock         0         1,059     1,088     1,088
scan          34        34        34        42
ports         296       296       296       296
antenna       0         0         253       289
ties          43        43        43        43
total         103,541   105,051   110,941   112,636
============= ========= ========= ========= =========

Placement repair adds 36,258 cells and replaces 4,968 synthesized ones.
Setup counts both rebuffered paths (15,533 cells) and the logic cones that
repair rebuilds (6,370). The tree stage adds the clock cells, the route
stage a further 3,586 slew buffers and 2,786 setup cells on global routes,
and the ECO mostly hold buffers, of which 1,112 it adds in both modes.

2 Sources
=========

The placement's slew and setup buffers were traced back through their
buffer chains to the cell that drives them. Of 29,888 such buffers, 13,187
hang on unnamed combinational cells of the synthesized netlist, which gives
no unit, and the rest on the registers of the units in the following table.

=============================== ======= ========
Driving unit                    Setup   Slew
=============================== ======= ========
``u_front``                     3,966   2,548
``scan_en`` port buffer         20      1,691
``g_lane[0..3]`` decoders       1,322   1,361
``g_lane[0..3]`` encoders       870     1,152
``u_packer``                    424     247
``u_outbank``                   244     177
``u_memport``                   286     117
``u_inbank``                    201     154
=============================== ======= ========

The front holds the pixel assembly and dispatch registers, whose outputs
reach all four lanes across the middle band, so its broadcast to the lane
columns is the largest single source. The scan enable reaches all 18,586
scan flops and takes 1,691 slew buffers. The global route converged with no
overflow after 21 extra iterations, with 12.4% of the die above what detailed
routing can fill. The tightest area, at 136%, is the clock root by the
``core_clk`` pin (1,780 to 1,808 um in x, 83 to 110 um in y), where the gates,
their enable registers, the reset controller and the trunk heads stand.

3 Open
======

The causes are counted here as they stood in release 1.0. Release 1.1
takes them at their causes, and its baseline rebuild and first passes are
recorded in ``runs/area_recovery.rst``, where the front's broadcast is
registered at the lane columns by the RTL freeze of release 1.1. The slew
pins that the ECO stage leaves are recorded in the
sign-off run record.
