.. ============================================================================
.. equivalence.rst  Proof of the frame size product against the RTL
.. ============================================================================

=====================================
Equivalence of the frame size product
=====================================

1 Finding
=========

Sign-off's ``rtl`` check compares the final netlist with the RTL point by
point. It passes, but 16 of its compare points rest on random runs and not
on a proof. The fifth sign-off run, on the frozen RTL of release 1.0, printed
the following lines (the excerpts of the sixth and seventh runs leave notes
out).

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1136 s
           note: not a full proof: 16 of 56328 compare points rest on 20000 random cycles (u_front.frame_pairs[10], u_front.frame_pairs[11], u_front.frame_pairs[12] and 13 more)

The check's list of open points, from the run of section 2, names the next
states of ``u_front.frame_pairs[16:10]`` and ``u_front.tiles_q[15:7]``. Both
registers are loaded at a configuration commit from ``spans_by_lines``, the
product of spans (8 bits) and lines (11 bits) in the front. ``frame_pairs``
holds the product times 8, so its bits 10 to 16 are product bits 7 to 13, and
``tiles_q`` holds the product times 3. Every open point is thus a middle bit
of one multiply.

2 Cause
=======

The check proves each point with a SAT sweep of ABC (``&fraig`` and ``&sat``),
first at 100 and then at 3,000 conflicts a point, and gives what is left to 64
random runs of 20,000 cycles. Synthesis does not keep the product as the RTL
writes it. It folds the increment of the span count into the multiply, as
lines plus ``staged_spans`` times lines (an 11 by 7 bit multiply and an add),
and rewrites the times 3 of ``tiles_q`` into other sums. The middle columns of
the netlist's multiply therefore share no inner point with the RTL's, and the
sweep cannot prove them within its conflict limit. The lowest and highest
product bits are proved.

The check was run alone on the synthesized netlist of commit 4ce9916, whose
RTL, constraints and synthesis script are those of release 1.0 and which has
release 1.0's 71,737 cells. It read a DEF written from that netlist with no
placement, through a copy of the sign-off configuration that differs only in
``files.def`` and was not committed. It left the same 16 points, and its last
sweep left a cone of 2,668 AND nodes, 54 levels deep, over 276 inputs.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1224 s
           pass registers: 18556 of 18572 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 16 of 56328 compare points rest on 20000 random cycles (u_front.frame_pairs[10], u_front.frame_pairs[11], u_front.frame_pairs[12] and 13 more)

The same run with ``patience = 10`` kept the conflict limit at 3,000 and left
the same cone, so that setting does not close the note. The RTL is not changed
for the check.

3 Proof
=======

The flow's own equivalence check (``make eq``) proves a netlist equal to the
RTL at every output but ``scan_out`` and at every SRAM pin, with registers
free to be matched in any way, from any power-up state of the netlist. Its
certificate is checked by a separate checker. Run on the synthesized netlist,
it passed. Because ``frame_pairs`` sets the last pair of every frame and
``tiles_q`` sets the tile counts of the fetch and the packer, this proof
covers the 16 points through everything that they drive. It does not prove
them as register functions by name, since the registers cannot be paired by
name (the tools README, section 5, gives the reason).

Sign-off's ``equiv`` check proves the final netlist equal to the synthesized
one register by register, and fails on any point it cannot decide. It passed
on the fifth run and on release 1.0. The two proofs together tie the final
netlist to the RTL at those outputs and pins.

The runs are given in the following table. All used 2 threads on commit
4ce9916.

================================== ============== ==================================== ========
Run                                Netlist        Result                               Time
================================== ============== ==================================== ========
synthesis (``make synth``)         \-             exit 0, 71,737 cells                 34 s
sign-off ``--only rtl``            synthesized    PASS, 16 points on random runs       1,224 s
sign-off ``--only rtl``,           synthesized    PASS, the same 16 points             1,241 s
``patience = 10``
``make eq``                        synthesized    exit 0, equivalent, 144 outputs      49 s
                                                  and 472 SRAM pins compared
``make eq``, repeated              synthesized    exit 0, equivalent                   61 s
the same job without the           synthesized    exit 0, equivalent                   76 s
synthesis stages as guides
equivalence check, registers       synthesized    no answer (exit 2), 108 RTL          153 s
paired by name                                    register bits have no partner
================================== ============== ==================================== ========

The comparison of the two checks on the 16 points is given in the following
table.

=========================== ============================ ============================
Figure                      sign-off ``rtl`` alone       with ``make eq``
=========================== ============================ ============================
points proved               56,312 of 56,328             144 outputs, 472 SRAM pins
16 product bits             64 random runs of 20,000     proved through what they
                            cycles                       drive
scan                        ``scan_en`` held at 0,       ``scan_en`` held at 0,
                            ``scan_out`` not compared    ``scan_out`` taken off
=========================== ============================ ============================

4 Not run
=========

``make eq`` was not run on the final netlist of release 1.0, nor on the
globally placed netlist (CI runs it there at every landing), because no
layout was built for this record. That the synthesized netlist of commit
4ce9916 equals the one of release 1.0 rests on unchanged inputs and the same
cell count. It was made on 2 threads, where the flow uses 4, and the two
netlists were not compared. No full sign-off run was made. The ``rtl`` check
is expected to print the same note on every run.
