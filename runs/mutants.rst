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
copies, with the bench of commit 6c11a30. Both runs drew the same mutants, and the
command replaced the same two that its own proofs found equivalent.
The results are given in the following table.

=========================== ============ ============
Figure                      bca6157      ff54ef5
=========================== ============ ============
mutants caught, all         28 of 30     29 of 30
mutants caught, control     17 of 20     17 of 20
lines covered               99.2%        99.2%
branches covered            98.4%        98.4%
twelve runs, simulation     1.56 s       1.36 s
=========================== ============ ============

2 Survivors
===========

The survivors of the first run and their outcome are given in the following
table.

====== ================================ ===================================
Number Mutation                         Outcome
====== ================================ ===================================
5      ``u_wr_fifo.rd_bin_seen[2]``     caught by ``test=capacity``
       stuck at 0 (``smc_afifo.v``)
16     ``u_pix_reset.reset_active``     survives, not proved
       stuck at 0 in ``internal_rst_n``
       (``smc_rstctl.v``)
99     ``words_committed != read_word`` survives, changes power alone
       stuck at 1 in ``clock_request``
       (``smc_outbank.v``)
104    ``~header_busy`` stuck at 1 in   equivalent, proved
       ``pipeline_idle``
       (``smc_inbank.v``)
109    ``~entry_lost`` stuck at 1 in    survives, proof undecided
       the packet buffer write
       (``smc_front.v``)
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
module is unchanged in ff54ef5.

3 Open
======

Mutant 109 writes a lost packet word into the packet buffer. The packet is
cut by that word, which is then read as a header, and every packet that is
later applied writes each of its buffer words before its check word, so the
stray word is never applied. The equivalence checker found no difference in
``smc_front`` but gave no answer within its 723 s budget.

Mutant 16 leaves the pixel domain's internal reset inactive. The pixel FIFO's
own request already holds its write half and clears its pointers, and the
port register is blocked by the request, so no port change is expected.
Mutant 99 keeps the output banks' gate open in every cycle, so it changes
power and no port. Both change a module output, so a proof of the module
alone cannot hold, and a proof of the whole block was not run. A test of
either would have to watch a gate or an internal reset inside the design,
which the bench does not do, because its runs must also pass on the flat
netlists.
