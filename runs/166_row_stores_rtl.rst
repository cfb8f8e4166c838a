.. ============================================================================
.. 166_row_stores_rtl.rst
.. RTL of the row stores and the oldest-first grant
.. ============================================================================

=============================================
Run 166: Row Stores and Oldest-First Grant
=============================================

This run changes the RTL after its freeze. The reason is two failing tests
of the design as built and the reviewed plan that answers them:

* ``make bench-no-lead``: a full short-rows pass commanded at the last
  row-pointer beat took 1,658 cycles against 1,400 (run 138, and the
  sign-off bench's ``mask_shapes`` run at every level),
* ``make bench-reset-no-reload``: the same pass commanded straight after
  ``rst_n`` on the table loaded before it took 1,665 cycles (run 163),

and the plan of run 164 (Sieg-WGU Plan, section 12), reviewed in Sieg-WGU
Design Review, section 6, whose findings were all answered in the documents
before this RTL was written. ``make model-random`` also failed (1,400 cycles
over 10,000 random masks against 1,384), which the oldest-first grant
answers.


1 Change
========

Tile. Each tile keeps a row store of 32 entries of two groups of four
11-bit ends (``wgu_row_store``), written over the load port (target 2), with
a clock gate for each group and a flag F per word, recomputed one cycle
after each write for the word and its successor; ``rst_n`` sets every F.
Each lane has a three-stage row issue (``wgu_row_issue``) with a stage of
four rows and a word mask from the slot limit, registered at ``cfg_start``.
The walker lost its 64-row queue, clamp, credits and flush. The row port of
28 pins is gone, and ``load_target`` has two bits.

Top. The load decoder sends each tile its 128 bits of a row-pointer beat
as one row-store write, beside the table writes. The sequencer lost the row
prefetch, streams, flush and credits, and rebuilds the stores from the table
after ``rst_n``, word w of every lane before word w+1, while ``load_ready``
stays low and the register crossing takes no ``clk``-domain access. The pass
start waits only for the packets of Interface Specification, section 4.5,
with store writes counted per column buffer.

Store. Each request takes a 7-bit stamp at entry. Pair registers, kept once
for each bank row, order every two lanes' heads and the entries behind
them a cycle ahead, and each bank grants the oldest request, with round
robin among those that entered in the same cycle (``wgu_store_age``). The
store's fairness assertion now checks the specification's new bound and the
64-cycle stay.

Testbench. It follows the changed specification: up to 300 cycles for
``load_ready`` after ``rst_n``, the access bound during the rebuild, the late
case of ``mask_shapes`` with the command at the last beat of a rewritten
beat 31 (six offsets), the pass straight after ``rst_n`` in ``reset_clk``,
and the review's cases R1, R2, R4 and R5, still in twelve runs. The tile's
pins testbench writes rows over the load port. The A1 status patch was
realigned to the new top files.


2 Results
=========

The sign-off command's function checks at the top (``--only
lock,design,bench,mutants,coverage``) passed:

.. code-block:: none

   PASS  bench        16 of 16 items passed, 584 s
   PASS  coverage     3 of 3 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 960 s
   figures: bench_pass_cycles=1338

The own targets gave the following figures.

===============================  ==============  ==============
Target                           Before          Run 166
===============================  ==============  ==============
bench-no-lead (late case)        1,658           1,348
bench-reset-no-reload            1,665           1,340
bench-size1 workload             1,175           1,170
model-random, size 2 / size 1    1,400 / 1,198   1,383 / 1,193
xcheck                           pass            pass
===============================  ==============  ==============

The flow at every level reached its final stage with no router violation,
and flat timing of the whole hierarchy on those layouts passed: setup +5.8
ps at SS and hold +9.3 ps at FF in functional mode (+124.5 and +9.3 ps in
shift mode).

=========================  ============  ============  ============
Figure, routed (flow)      Tile          Store         Top
=========================  ============  ============  ============
Cells (run 161)            44,318        57,112        34,735
                           (46,057)      (48,971)      (45,801)
Utilization (target)       61.3% (62%)   55.5% (56%)   n/a
Setup at SS                +0.1 ps       +1.2 ps       +19.2 ps
Hold at FF                 +9.6 ps       +1.3 ps       +10.1 ps
SLVT                       6.8%          20.5%         25.7%
=========================  ============  ============  ============


3 Whole Sign-off of the Tile
============================

``signoff run signoff/wgu_tile.toml`` (without ``--record``) on the tile of
these layouts passed 25 checks, among them slack (setup +3.4 ps at SS, hold
+8.4 ps at FF), clocks, electrical, IR, power (48.0 mW), drc (0 on 55 of
272 windows), lvs, equivalence, crossings, bench and structure. It failed
four:

.. code-block:: none

   FAIL  coverage     3 of 4 items passed
           fail pending/*: nothing fails under the pending row wgu_tile:coverage: remove the row
   FAIL  gatesim      24 of 25 items passed
           fail pending/*/test=mask_shapes,seed=6: nothing fails under the pending row ...
   FAIL  mutants      2 of 3 items passed
           fail pending/*: nothing fails under the pending row wgu_tile:mutants: remove the row
   FAIL  record       11 of 16 items passed
           fail cell_area_um2: 7518.6, recorded as 7327.3 (within 147)

Coverage, gate-level simulation and mutants therefore pass on the new RTL,
and their pending rows were removed. Record compares against the figures of
run 163's recorded run, which a run with ``--record`` replaces. Coverage by
the design's own bench alone is 100.0% of lines and 99.6% of branches, and
the mutant score by the design's own bench alone, which binds at a release,
is 73.3% overall and 90.0% of control, under the 85% overall target; the
survivors include 6, 12, 19, 28, 95 and 108 (row store, row issue, lane
busy and the adder's lost-bit compare).


4 Not Checked
=============

No whole sign-off ran on the store's or the top's layouts, and the scan
shift simulation was not run. The A1 stepping was not rebuilt on the new A0
layouts, so its layouts, sign-off and pending rows still describe the A1 of
run 163. The mutant survivors 92 (a row-store flag write address stuck at
1), 98 (a reset stuck at 1 in the tile's start wait) and 105 (a bank's read
enable stuck at 1) have no catching test yet, and the proofs of the earlier
survivors quote lines that this RTL removed. The integration notes' clock
figures (section 4) are those of run 163.
