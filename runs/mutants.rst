.. ============================================================================
.. mutants.rst  Mutant survivors and their answers
.. ============================================================================

==================================
Mutant survivors and their answers
==================================

1 Run
=====

The sign-off command's bench, coverage and mutant checks were run on the RTL
of commit bca6157 with the bench of commit 47f2a12, and again on the RTL of
commit ff54ef5, which adds the gate enable registers and the core reset
copies, with the bench of commit 6c11a30. They were run a third time on the
RTL and bench of commit 6c456c3, after the answers of sections 2 and 3 were
tried. Every run drew the same mutants, and in the third the command replaced
mutants 11 and 98, which its own proofs found equivalent. The results are
given in the following table.

=========================== ============ ============ ============
Figure                      bca6157      ff54ef5      6c456c3
=========================== ============ ============ ============
mutants caught, all         28 of 30     29 of 30     29 of 30
mutants caught, control     17 of 20     17 of 20     17 of 20
lines covered               99.2%        99.2%        99.2%
branches covered            98.4%        98.4%        98.4%
twelve runs, simulation     1.56 s       1.36 s       1.29 s
=========================== ============ ============ ============

The command lists four survivors on 6c456c3, as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1550 s
   note: survivor 16 (all): rtl/smc_rstctl.v:56: u_pix_reset.reset_active stuck at 0 in '~reset_active', ...
   note: survivor 99 (control): rtl/smc_outbank.v:192: 'words_committed != read_word' stuck at 1 in ...
   note: survivor 104 (control): rtl/smc_inbank.v:192: '~header_busy' stuck at 1 in ...
   note: survivor 109 (control): rtl/smc_front.v:514: u_front.entry_lost stuck at 0 in '~entry_lost', ...

Mutants 104 and 109 are proved equivalent below, so two survivors remain.

2 Survivors
===========

The survivors and their outcome are given in the following table.

====== ================================ ===================================
Number Mutation                         Outcome
====== ================================ ===================================
5      ``u_wr_fifo.rd_bin_seen[2]``     caught by ``test=capacity``
       stuck at 0 (``smc_afifo.v``)
16     ``u_pix_reset.reset_active``     survives, changes the pixel port
       stuck at 0 in ``internal_rst_n`` only when ``pix_clk`` is slower
       (``smc_rstctl.v``)               than three ``core_clk`` cycles
99     ``words_committed != read_word`` survives, changes power alone
       stuck at 1 in ``clock_request``
       (``smc_outbank.v``)
104    ``~header_busy`` stuck at 1 in   equivalent, proved
       ``pipeline_idle``
       (``smc_inbank.v``)
109    ``~entry_lost`` stuck at 1 in    equivalent, proved by a model
       the packet buffer write          check of the buffer's write
       (``smc_front.v``)                control; the equivalence checker
                                        gave no answer
====== ================================ ===================================

Mutant 5 halves the write FIFO's room on alternate passes of the read
pointer, which costs only speed. After the 40 us write stall of the capacity
run the bench now requires the ring's backlog to leave at one beat a
``mem_clk`` cycle, at least 510 beats in 512 cycles. The design sends 512,
the mutant 423, so the run fails.

Mutant 104 drops a term that the other two already cover, because
``header_busy`` and ``second_busy`` are both loaded from ``first_busy`` and
``header_busy`` is never high alone. The equivalence checker proved the
mutated ``smc_inbank``, synthesized, equal to the original RTL from a reset
of two clock cycles, with registers matched freely and the SRAMs compared at
their pins. The proof took 315 s and its certificate was checked. The
module is unchanged in ff54ef5 and 6c456c3.

Mutant 109 also writes the word that follows a lost packet word into the
packet buffer, at the slot of the cut packet's next word. The buffer is read
only by the staged-register writes of a checked packet, one slot a cycle
from slot 0. A packet that is applied has written each of its slots before
its check word, and the packet received while another is applied writes its
slot k at least one cycle after that slot is read, so the stray word is never
read. The equivalence checker was run again on ``smc_front`` with a budget
of 3,600 s on two threads, and again gave no answer. Its search for a
relation between the registers of the two designs used up its share of the
budget at 2,743 s without finding one, and it reported the stray slot bits
as points that differ when registers are paired by name.

The buffer's write control was then checked alone, and the make target
``prove-mutant`` repeats that check. It builds a copy of ``smc_front`` (four
lanes, the top's value) with the mutant and one flag for each buffer slot,
set by a write that only the mutant makes and cleared by a write that both
make, with the property that no flagged slot is read while a packet is
applied. Both buffers start equal, so a slot without its flag holds the same
word in both designs, and the property therefore makes the mutant equal to
the design at every output. The model check runs from a start of zeros with
every input free, ``rst_n`` included, so it covers every state reached after
a reset. The target passes only on a proof, and a counterexample, an
undecided result or a time-out (300 s by default) fails it. The target
``test-prove-mutant`` runs the same check on a planted fault, a flag set on
the last data slot by the check word, and passes only when the check finds a
counterexample. On the RTL of 6c456c3 the two targets gave the following
lines.

.. code-block:: text

   mutant_proof: PASS m109: property proved in 10 s, invariant of 438 clauses over 461 flops
   mutant_proof: FAIL planted: counterexample in frame 3, after 0 s
   test-prove-mutant: the check fails on the planted fault

Frame 3 is the first in which a packet can be applied. A first run of the
check, made before the targets were written, also took 10 s and found an
invariant of 492 clauses.

A model check of the two whole ``smc_front`` copies against each other was
stopped after about 20 minutes without an answer, and so was a check that
compared the buffer contents in place of the flags.

3 Open
======

Mutant 16 leaves the pixel domain's internal reset inactive. The pixel FIFO's
own request holds its write half and clears its pointers at the first
``pix_clk`` edge, and the port register is blocked by the request. The
design's internal reset holds the write half's handshake flops for one more
``pix_clk`` cycle after the request falls, so the mutant's hold ends one edge
earlier. At the specified clocks the port's blocking ends at the same edge as
the mutant's hold, because the core half's acknowledge falls within three
``core_clk`` cycles (40.0 ns) of the request's fall, before the second
``pix_clk`` edge (42.7 ns), which samples it, so the blocking ends at the
third edge. With ``pix_clk`` slower than three ``core_clk`` cycles the first
edge samples it, and the mutant's pixel port then takes its first word one
cycle before the design's. Both timings meet the rule of the specification
(section 7.3) that the port opens once every acknowledge has fallen, so no
test of the specification can catch the mutant, and a proof with free clock
ratios cannot hold. A simulation of four pixel resets on the RTL of 6c456c3,
at each ``pix_clk`` period, gave the following times from the reset's rise to
the first word taken into the pixel FIFO.

=============== =================== ===================
``pix_clk``     Design              Mutant 16
=============== =================== ===================
21.367 ns       129.9 to 142.0 ns   129.9 to 142.0 ns
30.0 ns         182.8 to 206.6 ns   182.8 to 206.6 ns
45.0 ns         274.1 to 309.8 ns   229.1 to 264.8 ns
60.0 ns         392.3 to 410.9 ns   332.3 to 350.9 ns
=============== =================== ===================

Mutant 99 keeps the output banks' gate open in every cycle. It changes no
port, because the extra edges reach the output banks only while they are
idle and hold their state, so only a check of the gate can catch it. A bench
check was tried in which a probe, bound to the kit's gate cell, counted the
edges of each regional gate and required every gate to stay closed in the
last 1 us of the 3 us that follow a case's last beat. It passed all twelve
runs on the design, failed the eight case runs on the mutant (75 edges of
the ``outbank`` gate in 1 us), and in the command's mutant check the mutant
was caught by ``test=clamp``, with 18 of 20 control mutants caught. The
command's design check refuses such a bench, so the check was withdrawn.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 3 s
   fail bench/inside: 1 places where the bench reaches inside the design:
   tb/lifou_smc_tb.sv:66 bind sky130_fd_sc_hd__sdlclkp_4

A proof at the block's ports was not run for mutant 99. It would compare the
output banks' SRAMs at their pins, where the clock pins see the extra edges.
Mutants 16 and 99 therefore stay survivors, and the command's bars are met
with them.

4 Release 1.1
=============

The mutant check was run again on the RTL of commit 0df1061, which adds the
lanes' local clock gates. The front and the packer are unchanged from
6c456c3. The check passed (2 of 2 items, 296 s), set mutant 104 aside by its
own rule and redrew it, and listed four survivors. They are given in the
following table.

====== ================================== =================================
Number Mutation                           Outcome
====== ================================== =================================
17     ``u_pix_reset.reset_active`` stuck the same mutation as 16, open as
       at 0 (``smc_rstctl.v:56``)         in section 3
99     ``words_committed != read_word``   open as in section 3
       stuck at 1 (``smc_outbank.v:192``)
109    ``entry_lost`` stuck at 0 in       equivalent, proof repeated
       ``~entry_lost``
       (``smc_front.v:514``)
111    ``merge`` stuck at 1 in            equivalent, proved
       ``merge && (distance == 0)``,
       logic of ``slot_first``
       (``smc_packer.v:200``)
====== ================================== =================================

The command now names mutant 109 by the signal (``entry_lost`` stuck at 0),
where section 2 names the term (``~entry_lost`` stuck at 1). Both are the
same change to the buffer write.

4.1 Mutant 109
--------------

``make prove-mutant`` and ``make test-prove-mutant`` were repeated on the
RTL of 0df1061 and gave the following lines. The first proof ran with the
scripts of section 2. The scripts now read the RTL through slang, so the
model differs slightly and the invariant has 520 clauses.

.. code-block:: text

   mutant_proof: PASS m109: property proved in 7 s, invariant of 438 clauses over 461 flops
   mutant_proof: FAIL planted: counterexample in frame 3, after 0 s
   mutant_proof: PASS m109: property proved in 10 s, invariant of 520 clauses over 461 flops
   mutant_proof: FAIL planted: counterexample in frame 3, after 1 s

4.2 Mutant 111
--------------

In every cycle without a merge the mutant also writes the slot of the bit
pointer's word. The write keeps the bits below the bit offset and loads the
bits above it from the selected lane's tile, or zeros outside the tile
phase. The design holds zeros there. The next merge writes the same slot
again, keeping only the bits below the offset, and the banks read only
words below the pointer's word, so every word written to a bank is
unchanged. Only ``bank_data`` of a bank whose ``bank_write`` is low can
differ. That bank's SRAM write port is deselected in that cycle, so no
output of the block changes.

``make prove-mutant-111`` proves this on the packer alone. The copy adds a
second staging array, written as the mutant writes it, and a second
``bank_data`` register read from it as the banks read. The rest of the
packer is shared, because ``slot_first`` drives only the staging writes. The
target checks that claim on the unmodified packer in each run, with a
selection of the output cone of ``slot_first``, which must reach
``bank_data`` and no other output. The property is that no bank's written
data differ. It is checked together with an invariant that makes it
inductive:

- at most 23 words are pending between ``drain_word`` and the pointer's
  word;
- ``slot_pointer`` equals ``drain_slot`` plus the pending count, modulo 24,
  and ``drain_slot`` and ``drain_word`` agree in their two low bits;
- the pending words' slots are equal in both arrays, and the pointer's slot
  is equal below the bit offset.

Every input of the packer is free in every cycle, ``rst_n`` included, at
the top's four lanes. That covers every input the packer can be given,
and the regional clock gate only removes edges, which the packer sees as
cycles that it never had. The model starts from zeros. The staging has no
reset, but after a reset no word is pending, so its contents are free.
Property-directed reachability gave no answer on this copy in 300 s
(frame 6), nor on a first copy without the invariant, which was stopped
after about five minutes. The target therefore checks the first eight
cycles from the start and then proves the property by one-step induction. A separate
one-step induction with SMT (SymbiYosys, Yices) on the same copy, from any
state after a reset, also passed, in 213 s. The same induction on Z3 had
no answer after 14 minutes and was stopped.

``make test-prove-mutant-111`` plants a fault in the copy, an extra write
that also clears the previous tile's bits below the offset, and passes only
on a counterexample. The two targets gave the following lines.

.. code-block:: text

   mutant_proof: slot_first reaches bank_data alone
   mutant_proof: PASS m111: property proved by induction in 161 s over 1872 flops
   mutant_proof: FAIL planted111: counterexample in frame 3, after 1 s
   test-prove-mutant-111: the check fails on the planted fault

The planted fault first breaks the invariant, in frame 3. Checked against
the data property alone, without the invariant, the same fault made a
bank's written word differ in frame 5.

Mutants 109 and 111 are therefore equivalent, and mutants 17 and 99 stay
survivors for the reasons of section 3.

5 Function repairs
==================

The mutant check of the second sign-off run of the function repairs (RTL of
commit 4a09005, bench of dbd9d38) caught 28 of 30 mutants in the whole draw
and 18 of 20 in control logic. The first run, on the bench of d766fa8, also
left mutant 95, which the rejected-packet test of dbd9d38 now catches in
``test=fifo_full``. The survivors are given in the following table.

====== ================================== =================================
Number Mutation                           Outcome
====== ================================== =================================
14     ``u_memport.wf_hold`` stuck at 0   survives; no legal input reaches
       in ``last_held <= 1'b0``           it
       (``smc_memport.v``)
21     ``u_front.staged_lines`` never     survives; no port sees the reset
       reset (``smc_front.v``)            value
95     ``u_front.written[11]`` stuck at   caught by ``test=fifo_full``
       1 (``smc_front.v``)
101    ``words_committed != read_word``   survives, changes power alone (as
       stuck at 1 in ``clock_request``    mutant 99 of section 3)
       (``smc_outbank.v``)
105    ``~header_busy`` stuck at 1 in     equivalent (as mutant 104 of
       ``pipeline_idle``                  section 2)
       (``smc_inbank.v``)
====== ================================== =================================

Mutant 14 keeps the held last beat's flag through a core reset. It shows
only if a new write beat waits in the write FIFO when the held beat is
taken, which the mutant then pops unsent. After a core reset the FIFO is
empty, and a new write map needs a committed frame, which the interface
datasheet (section 8.3) lets start only once the controller offers the map
again, and the controller offers it only after it has taken ``mwr_last``,
the held beat itself (section 5.3). A ``map_clear`` frame started at once
after the reset, against that rule, made the mutant send a beat outside any
map, so the case was kept out of the bench. The new test
``held_last_beat_core_reset`` holds the beat across a core reset and checks
that it leaves alone and that the next map is whole.

Mutant 21 leaves ``staged_lines`` unreset. It is written only with
``staged_spans`` and the geometry's valid flag, by a good packet to register
0x31, and until then every commit skips its frame. The skipped commit copies
it into ``frame_pairs``, ``tiles_q`` and ``active_lines``, which are read
only in an active frame, at a frame start of a valid geometry and under the
active geometry's valid flag, and each of these follows a commit that
reloads them from the written value.
