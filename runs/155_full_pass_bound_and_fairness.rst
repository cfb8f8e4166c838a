.. ============================================================================
.. 155_full_pass_bound_and_fairness.rst
.. Every full pass held to 1,400 cycles, and bank grant fairness
.. ============================================================================

==================================================
Run 155: Full-Pass Bound and Bank Grant Fairness
==================================================

The Interface Specification, section 8, now bounds every full pass at 1,400
cycles, also one whose command is applied straight after the last
row-pointer write. The 1,700-cycle bound for such a pass was a relaxed
target and is removed from the specification, the plan and the review
table. Section 10 now specifies the banks' grant order: while a lane's
request to a bank waits, the bank grants every other lane at most once.


1. Full-Pass Bound
==================

The ``late`` short-rows case of ``mask_shapes`` in ``tb/wgu_tb.sv`` was held
to its own limit of 1,700 cycles and had to come less than 300 cycles after
the load. It is now held to the pass limit of 1,400 like every other full
pass, and its lead is only printed. The plusarg ``+short_rows_limit=N`` can
still tighten the case, never loosen it. The design misses the bound:

.. code-block:: none

   NOTE short_rows_late_pass_cycles 1658
   NOTE short_rows_late_lead 63
   ERROR 23822.225 ns mask_shapes: short rows first, table loaded just before the command (lead 63 cycles): PASS_CYCLES 1658 is over the limit of 1400

The miss stays in the sign-off bench, so every level that runs the top's
bench fails it. ``signoff run signoff/wgu_tile.toml --only
bench,coverage,mutants,gatesim`` showed what follows from it: bench 14 of 15
runs, gatesim 22 of 24 (``mask_shapes`` on both netlists), and coverage and
mutants not measured, because each needs every run to pass with no mutant
on. Each of these items stands in signoff/pending at every level, with the
top's levels items. At size 1 the late case takes 1,389 cycles and passes.

The other two short-rows cases pass (``least`` 1,360 cycles at a lead of 305,
``early`` 1,357), and the other eleven runs of the bench pass. Run 148
modelled a sequencer that takes the rows from the table writes, which would
meet the bound only for tables loaded in beat order, and it is not built.


2. Bank Grant Fairness
======================

The bench cannot reach inside the design, because the sign-off command runs
the same bench on the synthesized and routed netlists, where the store's
request and grant signals no longer exist. The fairness rule is therefore
checked by an assertion in the store's simulation-only assertion group of
``rtl/wgu_store.sv``, which every run of the bench executes at every level.
For each bank and waiting lane it records the other lanes granted during the
wait, and fails if one of them is granted again. This is a change to the RTL
after the freeze, for store mutant 29 (run 138), which moves lane 6 behind
lanes 0 to 5 on a bank and survived because the grant order was free. The
synthesized netlists of the store and the top are the same byte for byte
before and after the change.

The assertion was seen to fail once on a bad input, on copies of the RTL
outside the repository with an arbiter that never makes lane NLANES - 2
eligible after a grant (mutant 29's change, in every bank):

.. code-block:: none

   %Error: wgu_store.sv:275: Assertion failed in wgu_tb.dut.u_store.g_fair_bank[13].g_fair_lane[6]: bank 13 granted lane(s) 00000001 a second time while lane 6 waited

The results on the two arbiters are given in the following table.

=====================  ======  ==========================  =============================
Arbiter                Size    Runs                        Result
=====================  ======  ==========================  =============================
As built               2       all twelve                  silent
As built               1       collisions, workload,       silent
                               mask_shapes
Lane 6 held back       2       collisions                  fires (bank 13, lane 6)
Lane 2 held back       1       collisions                  fires (bank 13, lane 2)
=====================  ======  ==========================  =============================


3. Not Checked
==============

No cover shows how often a lane waits behind every other lane, so the
assertion's reach rests on the bad arbiter firing under the same stimulus.
At size 1, nine of the twelve runs were not repeated with the assertion.
The mutant check could not measure whether mutant 29 is now caught, because
it needs the bench to pass with no mutant on (section 1).
