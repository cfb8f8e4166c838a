===========================================
Run 136: Top Bench in Four-State Simulation
===========================================

The top-level testbench passed in the sign-off command's two-state
simulation (Verilator), but six of its twelve runs failed in the team's
four-state simulator: ``arith``, ``collisions``, ``errors``,
``loads_backpressure``, ``reset_both`` and ``reset_clk``. They stopped on the
lane assertion "adder output out of step with the index line", on the walker
assertion "row command into a full queue" (at a queue depth of 32), or on a
pass that never set done. All twelve had passed there before the row-command
prefetch. The simulator was run with the settings in ``tools/tools.mk``
(one thread, 1 ns time unit), on the design's and the bench's file lists and
the models in ``sim/``.


1 Cause
=======

The prefetch opens a row stream as soon as the row-pointer table has been
written, before any pass command bounds it by a row count. That stream
visits every table word whose nonempty flag is set. A ``clk`` reset sets
every flag, as the Interface Specification (section 8) requires, so a stream
after a partial table load also reads words that were never written. Their
contents are whatever the macro powered up with. Each end read from such a
word reaches the walker's clamp compare, which decides whether the row is
queued or dropped and whether a credit returns. The rows lie beyond the
pass's row count and are discarded later, but by then they have already
moved the queue count and the sequencer's credit count.

In the four-state simulation the power-up contents are unknown, so the queue
count, the credits and then the lane's clock-gate enable become unknown, and
every stage valid bit behind the gate follows. The two-state simulation
starts the macro model at zero, and a zero end is an empty row that is
dropped with its credit, so the fault never showed there. In silicon the
garbage ends should not change a result, because their rows lie beyond the
slot limit and leave the queue unused. They still change how many prefetched
rows are queued, so PASS_CYCLES would depend on the power-up state.

The trace of ``arith`` (seed 12) shows it. One row-pointer beat writes word 0
of each lane, and the stream then reads word 1 of lane 0:

.. code-block:: none

   674.5 ns   table write, lane 0 word 0, data 0000000000000001
   679.5 ns   table write, lane 7 word 0
   691.7 ns   stream read, lane 0 word 0
   699.5 ns   stream read, lane 0 word 1 (never written), no pass command yet
   700.2 ns   table read data xxxxxxxxxxxxxxxx
   703.8 ns   tile 0 lane 0 walker: row slot 4, row_end unknown,
              row_queue_push, row_credit and then the sequencer's credits unknown

The other five runs show the same step, with an unknown ``row_end`` on slot
16 or 32 between 744 ns and 802 ns. Neither a register without reset nor the
gated clock is involved. The clock-gate enable only turns unknown after the
credits have.


2 Fix
=====

The sequencer (``rtl/wgu_sequencer.sv``) now keeps one flag per table word
that is cleared by the ``clk`` reset and set by a write to the word. An
unbounded stream serves a lane's first pending word only if that word has
been written since the reset, and otherwise waits there. The stream must not
skip the word, because the walker takes each row's start from the end of the
row before it. Once the pass command bounds the stream, the waiting lanes go
on through their words below the row count as before, so a table written
before a ``clk`` reset still serves a pass after it, with no prefetch ahead
of the command. A table write restarts the stream, so the flags never change
under an open stream. The change costs 256 flags at either size and does not
depend on the row queue depth.

The walker (``rtl/wgu_walker.sv``) also gains a simulation check that stops
on an unknown row end, so the next fault of this kind is named where it
enters the lane. With the sequencer of before the fix it fires at 703.8 ns in
``arith``.


3 Results
=========

The runs before and after the fix are compared in the following table. The
first pair used the committed testbench at a queue depth of 64. The second
pair used the testbench as revised in the working tree at a depth of 32, the
depth at which the prefetch was added. "Known" marks the short-row check
with the table loaded just before the command (1,671 cycles against 1,400),
which the committed testbench expects to fail and the revised one measures
against the specification's 1,700 for a pass without lead time.

==================  ===========  ===========  ===========  ===========
Run                 Before, 64   After, 64    Before, 32   After, 32
==================  ===========  ===========  ===========  ===========
workload            pass         pass         pass         pass
loads_backpressure  fail         pass         fail         pass
back_to_back        pass         pass         pass         pass
busy_buffer         pass         pass         pass         pass
collisions          fail         pass         fail         pass
mask_shapes         known        known        pass         pass
drain_clear         pass         pass         pass         pass
errors              fail         pass         fail         pass
reset_clk           fail         pass         fail         pass
reset_reg           pass         pass         pass         pass
reset_both          fail         pass         fail         pass
arith               fail         pass         fail         pass
==================  ===========  ===========  ===========  ===========

Every PASS_CYCLES line of the runs that passed before is unchanged after the
fix, and the workload still reads 1,353 cycles. The failing runs before the
fix ended as follows:

.. code-block:: none

   arith: pass: no reg_irq within 1000 reg_clk cycles
   arith: flags of the build step: STATUS 0000000X, expected 00000000
   wgu_lane: adder output out of step with the index line   (tile 0 lane 1, 1,459 ns, loads_backpressure)
   wgu_walker: row command into a full queue                (depth 32)

The final RTL, with both changes, at depth 64 and with the revised testbench,
passed all twelve runs in the four-state simulator, and so did the same
runs at size 1. ``make xcheck`` passed with the same STATUS and ID reads as
before the fix. On the same RTL and testbench the sign-off command's
function checks passed, and ``make bench-size1`` read 1,175 cycles:

.. code-block:: none

   PASS  design       14 of 14 items passed, 82 s
   PASS  bench        16 of 16 items passed, 500 s
   figures: bench_pass_cycles=1353
   NOTE short_rows_late_pass_cycles 1671
   NOTE short_rows_early_pass_cycles 1337


4 Not Checked
=============

The changed top has not been synthesized or timed. The flags add 256
registers to the top, a second select beside the first-word search, and one
more term in the lane eligibility ahead of the round-robin pick. The top's
netlists no longer match the RTL until they are rebuilt. No run starts the
design from a random state, and ``make xcheck`` never writes the table, so it
does not reach this path. No run checks the prefetch waiting on a word
written before a ``clk`` reset, which is argued above and not simulated. A
pass whose row count covers table words never written is outside the
specification and still reads unknown ends, which the new walker check
reports.
