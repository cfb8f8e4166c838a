==========================================
Run 138: Bench Checks for Mutant Survivors
==========================================

The sign-off command's mutant check passed its bars at every level, but left
survivors: seven at the tile, six at the store and two at the top. Each one
was judged against the Interface Specification and the RTL. Where the
mutant changes what the ports show, a directed check was added to an
existing run of ``tb/wgu_tb.sv``, so the bench keeps its twelve runs. Where
it cannot, the reason is given below. No RTL and no mutant draw was changed.
The partitions' mutants run in the top-level bench, so a check must see them
at the top's ports.


1. Added Checks
===============

The new checks are given in the following table.

=============  ==============================================================  ==================
Run            Check                                                           Survivors caught
=============  ==============================================================  ==================
collisions     A pass with each lane on a bank of its own, then one pass for   store 10 and 15
               every bank with all lanes on it, 64 nonzeros per lane. Because
               a bank grants one waiting request in every cycle, a shared
               bank may add at most (NLANES - 1) x 64 cycles, plus 32 for the
               lanes' start and finish, to PASS_CYCLES.
arith          Seven directed updates, each in every lane. Cases 0 to 4 add    tile 22
               a one-bit window sum, 2^40 below an accumulator of 2^45, which
               must set inexact. Cases 5 and 6 cancel two products of the
               smallest exponent sum exactly, with a zero operand (+0, -0 and
               two subnormals) in every other sample, and must leave the
               accumulator exact with no flag.
mask_shapes    A table whose every fourth slot is an empty row inside a        top 104
               group with nonzeros, so the lanes receive and drop empty rows.
               After 300 cycles of prefetch a pass of two rows leaves a full
               queue to be dropped while the next stream arrives behind its
               end token. A full pass on the same table and a drain follow.
=============  ==============================================================  ==================

The expected values of the arithmetic cases come from the bench's own model
and agree with the reference model (``model/wgu_arith.py``): 0x5600_0000
with inexact for cases 0 to 4, 0x3F80_0000 and +0 without flags for cases 5
and 6. The bank check measured 98 cycles for the lanes on their own banks
and 546 to 555 for a shared bank, against a limit of 578. Both arbiter
mutants took 618 cycles:

.. code-block:: text

   ERROR 6974.219 ns collisions: every lane on bank 4: PASS_CYCLES 618 is over 578, so the bank left a cycle without a grant
   ERROR 14094.219 ns collisions: every lane on bank 14: PASS_CYCLES 618 is over 578, so the bank left a cycle without a grant
   ERROR 8094.265 ns arith: pass: STATUS bf000002 after done, expected 9f000002
   ERROR 15769.197 ns mask_shapes: drain beat 0 word 1: lane 1 accumulator 0 is c4cf62c9, expected c4e1f8fd

Top mutant 104 lets the lane's clock gate close while the walker still owes
row credits. By the RTL, the owed credit then stays asserted at the tile
pin, so the top counts a credit in every cycle and overfills the row queue.
In the run, the drain after the full pass read wrong accumulators in lane 1,
while PASS_CYCLES (1,285) matched the clean run. The fault needs rows dropped
in the cycles where others are popped, and a later pass on the same table,
because a table write flushes the queues and restores the credits.


2. Survivors Without a Port Effect
==================================

The remaining survivors are given in the following table. The top's mutant
96 had already been proved equivalent by the command.

=========  ===================================================  ==========================================================
Mutant     Change                                               Reason
=========  ===================================================  ==========================================================
tile 4     ``sum_lost[12]`` compares with 7 instead of 39       A spurious sticky bit needs bit 12 of the sum inside the
                                                                frame and below the result's last place, so inexact is
                                                                already set. The bit also lies below the guard bit, so
                                                                no tie can turn. Cases 0 to 4 cover the window bits
                                                                where a sticky bit can be lost.
tile 9     index memory ``write_ready`` stuck at 1              Index reads happen only while a walker runs a pass, and
                                                                index loads wait for every pass to end (sections 4.5
                                                                and 10), so a load write never meets a read.
tile 15    ``fetch_word[8]`` stuck at 0 in lane 1               After word 255 the prefetch reads up to two more words,
                                                                which are never popped because k stops at 1,023. The
                                                                queue is cleared at the next pass start.
tile 93    lane 1 clock gate held open                          Every register behind the gate either holds its value
                                                                when the lane is idle with no event, or is data read
                                                                only under a valid bit that is 0 then.
tile 94    ``row_flush`` ignored in the queue push of lane 1    The flush resets the queue pointers and count, the
                                                                stream's end offset and the owed credits with priority,
                                                                so a row written in the flush cycle is never read.
tile 109   ``stage_valid[6]`` of lane 0 keeps its value in      A stale bit shifts out within seven cycles of the
           reset                                                release and causes only an accumulator read that no
                                                                output uses. No pass can start that soon, because
                                                                every command crosses from ``reg_clk``. At the tile's
                                                                own pins, only a ``cfg_start`` within seven cycles of
                                                                the release would see ``stat_pass_end`` later.
store 26,  bank data gate ``force_on`` inverted (banks 10       Outside reset the gate is open, and the data register
store 100  and 3)                                               takes a macro output that changes only after a read,
                                                                so it holds the same word. In reset it no longer
                                                                loads, which can change ``col_rsp_data`` only while
                                                                ``col_rsp_valid`` is 0, until the bank's next read.
store 93   bank 8 data gate enable stuck at 1                   The register takes the same held macro output at every
                                                                edge, so no pin changes in any cycle.
top 109    bank 8 macro enabled in idle cycles                  The idle read changes only the macro output, which the
                                                                data register loads only in the cycle after an issued
                                                                read, when it holds that read's word.
=========  ===================================================  ==========================================================

Store mutant 29 still survives with a port effect. It moves lane 6 behind
lanes 0 to 5 on bank 8, but the bank still grants one request in every
cycle. The Interface Specification, section 10, leaves the order of grants
between lanes free, so no check written from it can fail this mutant. The
plan names round-robin arbitration for the throughput model. A rule on the
grant order, or a bound on a lane's wait, in the specification would let
the bench test it.


3. Results
==========

Every level was run with ``signoff run ... --only mutants`` and ``--only
bench``, each with its own output folder. The mutant scores before and after
are compared in the following table.

=========  ======================  ======================  =====================
Level      Before, all             After, all              Before / after,
                                                           control
=========  ======================  ======================  =====================
wgu_tile   26 of 30 (86.7%)        27 of 30 (90.0%)        17 / 17 of 20
wgu_store  26 of 30 (86.7%)        28 of 30 (93.3%)        18 / 18 of 20
wgu_top    30 of 30 (100%)         30 of 30 (100%)         18 / 19 of 20
=========  ======================  ======================  =====================

The bench passed all twelve runs at every level, with the figure
``bench_pass_cycles=1353`` unchanged. The command's figure
``rtl_simulation_s`` for the twelve runs is given in the following table,
against 10.6 s at the store's sign-off run before the change. The machine
carried other sign-off runs at the time, so the times are high.

=========  ====================  =====================
Level      rtl_simulation_s      Bench check
=========  ====================  =====================
wgu_tile   13.6 s                15 of 15 items passed
wgu_store  13.2 s                15 of 15 items passed
wgu_top    11.0 s                16 of 16 items passed
=========  ====================  =====================

Simulated time grew from about 143 us to 165 us: ``collisions`` from 3 to
15 us, ``arith`` from 8 to 14 us and ``mask_shapes`` from 28 to 32 us. The
new section of ``mask_shapes`` draws from the bench's random stream, so the
later short-row cases now read 1,658, 1,360 and 1,357 cycles.

All twelve runs also passed in the four-state simulator at size 2, run by
hand with the settings of ``tools/tools.mk``, and in Verilator at size 1
(5.9 s in all). ``make bench-size1`` passed with ``pass_cycles`` 1,175. At
size 1 every shared bank took 290 cycles against a limit of 322. ``make
xcheck`` passed. ``make bench-no-lead`` failed as it is meant to, on the
known miss of run 137 (1,658 cycles against 1,400).

4. Not Checked
==============

The bank check holds a shared bank to the pass with private banks plus a
32-cycle margin, which was measured and is not a figure of the
specification. The mutants of the other draws (``--seed``) were not run.
The equivalence reasons above are argued from the RTL and were not proved.
The gate-level bench was not run, and the four-state simulator was not run
at size 1. The project's CI target for the function checks was not run,
because it also runs the lock and design checks. The bench check was run
alone at each level instead.
