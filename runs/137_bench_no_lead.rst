==============================================
Run 137: Short-Row Bound Without Prefetch Lead
==============================================

The Interface Specification, section 8, bounds a full pass at 1,400 cycles
only when its command is applied at least 300 cycles after the last
row-pointer write, with no ``clk`` reset since. A pass applied sooner is
bounded at 1,700 cycles. The ``mask_shapes`` run of ``tb/wgu_tb.sv`` held
the short-row mask to 1,400 cycles in both of its cases, so it failed on
the case whose table is loaded just before the command (1,671 cycles, run
135).


1. Change
=========

The short-row check now measures the lead at the ports. The load monitor
keeps the clk cycle of the last row-pointer payload beat and of the last
cycle with ``rst_n`` asserted. The apply of a command is not visible at the
ports, so a case with lead is measured to the command's request, which comes
before the apply, and the case without lead to the acknowledge, which comes
after it. Each case fails if its lead is on the wrong side of 300 cycles.

The cases and their limits are given in the following table.

=====  ===========================================  ============  ======
Case   Order of loads                               Lead          Limit
=====  ===========================================  ============  ======
late   indices, then row pointers, then command     under 300     1,700
least  indices, activations, row pointers, then     at least 300  1,400
       command once 300 cycles have passed
early  row pointers, indices, activations, 200      at least 300  1,400
       cycles, then command
=====  ===========================================  ============  ======

The ``least`` case is new. It puts the command as close to the 300-cycle
lead as the bench can show, which is the hardest case that the 1,400 bound
covers. Every case prints its figures as ``NOTE short_rows_<case>_pass_cycles``
and ``NOTE short_rows_<case>_lead``.

The plusarg ``+short_rows_limit=N`` replaces the late case's limit. The
target ``make bench-no-lead`` builds the bench at the sign-off size and runs
``mask_shapes`` with ``+short_rows_limit=1400``, outside the sign-off bench.
It stays a known miss of the project and fails until the late case meets
1,400 cycles.


2. Result
=========

The bench was run with ``signoff run signoff/wgu_top.toml --only
lock,design,bench`` and with ``make bench-no-lead``, on the RTL of commit
``df68f5f`` with a change to ``wgu_store.sv`` in the working tree. The
sign-off bench passed every run:

.. code-block:: text

   NOTE short_rows_late_pass_cycles 1671
   NOTE short_rows_least_pass_cycles 1381
   NOTE short_rows_early_pass_cycles 1346
   PASS  bench        16 of 16 items passed, 509 s
   figures: bench_pass_cycles=1353

The target failed as intended:

.. code-block:: text

   NOTE short_rows_late_pass_cycles 1671
   NOTE short_rows_late_lead 64
   ERROR 19662.225 ns mask_shapes: short rows first, table loaded just before the command (lead 64 cycles): PASS_CYCLES 1671 is over the limit of 1400
   NOTE short_rows_least_pass_cycles 1381
   NOTE short_rows_least_lead 305
   NOTE short_rows_early_pass_cycles 1346
   NOTE short_rows_early_lead 2766
   bench-no-lead: FAIL, short rows without lead took PASS_CYCLES 1671, over the limit of 1400

The check before and after the change is compared in the following table.

=====================================  ==============  ==============
Item                                   Run 135         Run 137
=====================================  ==============  ==============
``mask_shapes`` in the sign-off bench  fail            pass
Late case, PASS_CYCLES (limit)         1,671 (1,400)   1,671 (1,700)
Late case, lead to acknowledge         not measured    64
Least case, PASS_CYCLES (limit)        not run         1,381 (1,400)
Least case, lead to request            not run         305
Early case, PASS_CYCLES (limit)        1,337 (1,400)   1,346 (1,400)
Early case, lead to request            not measured    2,766
``make bench-no-lead``                 not present     fail, 1,671
=====================================  ==============  ==============

The early case moved from 1,337 to 1,346 cycles because the least case
ahead of it draws from the same random stream, so its column indices
changed.


3. Open Points
==============

The least case passes with 19 cycles to spare. Its lead to the apply is
longer than 305 cycles by the register crossing, so a pass applied at
exactly 300 cycles was not run. The late case is run at one lead only, and
the 1,700 bound is not probed at other leads below 300. Only seed 6 and
size 2 were run, and the four-state simulator was not run on the changed
bench. The target's build began before commit ``df68f5f`` was made, from
the working tree of that time, and gave the same figures as the sign-off
bench on the commit.
