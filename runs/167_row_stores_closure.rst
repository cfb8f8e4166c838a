.. ============================================================================
.. 167_row_stores_closure.rst
.. Closure of the row stores' layouts and A1 on them
.. ============================================================================

==================================================
Run 167: Closure of the Row Stores' Layouts
==================================================

Run 166 left the tile, the store and the top at the final stage on the row
stores' RTL, with a whole sign-off of the tile only. This run made the
whole sign-off of the store and the top, built the A1 stepping on the new
A0 layouts and ran the project's own checks on them. Three defects of the
layouts came up and were fixed at their cause, each with a new build of the
levels that follow from it.


1 Tile: Rounding Select Kept by Name
====================================

The A1 rounding change takes over each lane's ``round_up`` net. On the
tile of run 166 a placement repair had renamed lane 1's select, so the
change found one lane, and the kept-net check of flat timing failed on the
other (``round_up not found``). The select was left out of the kept nets
because of its fanout. It now joins them (``ECO_NETS``), so no repair
renames or rebuffers it.

With both lanes found, the A1 change missed setup at SS by 22.9 ps in lane
1: in A1 the select comes from sticky through a spare OA21, about 250 ps
later than from its A0 register, and still drives five levels of decode to
the result registers. The routed ECO now takes a slack for each kept net
(``ECO_NET_SLACK_OF``) and keeps 300 ps on the select, against 110 ps on the
other kept nets.

.. code-block:: none

   ECO: kept net g_lane[0].u_lane.u_accum_adder.round_up 318.1 ps of 300
   ECO: kept net g_lane[1].u_lane.u_accum_adder.round_up 314.5 ps of 300

=========================  ==============  ==============
Tile (flow, final)         Run 166         Run 167
=========================  ==============  ==============
Cells                      44,318          44,299
Utilization                61.3%           61.4%
Setup at SS                +0.1 ps         +6.4 ps
Hold at FF                 +9.6 ps         +10.1 ps
A1 change, setup at SS     lane 1 missing  +6.4 ps
=========================  ==============  ==============


2 Top: Port Budgets Against the Hierarchy
=========================================

Built on the new tile, the top met its own timing (+15.0 ps at SS, +10.0 ps
at FF), but flat timing of the hierarchy failed: setup -18.5 ps at SS on
``drain_data`` outputs, and hold -22.7 ps at FF on ``scan_in`` and -4.0 ps
on ``load_data`` inputs. The clock arrivals of the
routed hierarchy, read by register group in flat timing, show the cause.

===============  ===========  ===========  ==========================
Registers        SS (ps)      FF (ps)      Count
===============  ===========  ===========  ==========================
Tiles            481 to 499   295 to 317   44,908
Store            445 to 457   273 to 284   9,953
Top, ports       517 to 547   335 to 351   1,289
Top, others      509 to 551   324 to 358   5,763
===============  ===========  ===========  ==========================

(10th to 90th percentile of each group.) The top's own registers arrive
about 40 ps after the tiles' at both corners. The flow's estimate at the
tree had them 20 ps apart, and routing added 27 ps to the top's mean and
3 ps to the partitions' pins. Sign-off at the top judges the ports against
the top's own registers, and flat timing against every register, whose mean
the tiles set. The route and ECO stages therefore repair the stream and
scan inputs with their minimum delay 40 ps lower (20 before, scan inputs
new) and the stream outputs against a 340 ps output delay (290 in the
constraints). The top built in the sign-off folder is byte for byte the
trial's.

An intermediate tile build (before the select's 300 ps) had left the top
8.9 ps short of setup at SS on its inputs, and a trim of the inputs' hold
cells down to 2 ps of margin was tried for it. On the final tile that trim
made flat hold worse, so it was dropped.

=====================  ==========  ==============  ==========  ==========
Top                    Run 166     Before the fix  Trim        Run 167
=====================  ==========  ==============  ==========  ==========
Cells                  34,735      33,933          33,933      34,546
Flow setup at SS       +19.2 ps    +15.0 ps        +14.7 ps    +9.5 ps
Flow hold at FF        +10.1 ps    +10.0 ps        +2.0 ps     +10.1 ps
Flat setup at SS       +5.8 ps     -18.5 ps        -18.0 ps    +5.8 ps
Flat hold at FF        +9.3 ps     -22.7 ps        -27.8 ps    +7.1 ps
=====================  ==========  ==============  ==========  ==========

The cause, a top tree that reaches its own registers 40 ps after the
partitions' once routed, is not removed. It is the top's clock insertion
traced in run 165, and stays open.


3 A1 on the New A0
==================

The A1 status change on the top stopped at its limit check: a 200 um
repeater hop was routed over 216 um and gave 370 ps of slew at SS against
320 ps. Its reach is now 150 um, which takes two more grid buffers. On the
run 167 layouts both changes connect spares only (tile 6, top 14), change no
cell, leave slack as it was (tile +6.4 ps SS, +10.1 ps FF; top +9.5 ps SS,
+10.1 ps FF) and keep every layer below V1 (``make a1-masks``, both levels).
``make a1-equiv`` proves the tile's A1 netlist equal to the A1 RTL. For the
top it ends undecided (INCONCLUSIVE, budget exhausted at 726 s of 900), on
the top built before the port fix and again on the final one, while the A0 top
proves in 15 s and the A1 synthesis proves. The checker pairs no register
with the A1 status bit and reports paired registers that differ with no
port showing it. Whether the change is wrong or the proof only harder is
not known, so the A1 top is not proved.

The A1 tile's whole run (``--record``) passed 24 checks, among them slack
(setup +3.2 ps at SS, hold +8.5 ps at FF), drc, LVS, IR and equivalence.
Its bench, coverage, mutant and gate-level checks failed only on their
pending rows, under which nothing failed, and those rows went. Frozen
failed on its exception list, which named two complement nets of run 161's
layout and missed one of this layout (``_01387_``, a new VIA12 cut on a
cell pin). The list now names this layout's nets; the check was not run
again, and its row stays pending. No A1 whole sign-off of the top was run.


4 Mutant Survivors
==================

The block's bench gained four cases inside its ``mask_shapes`` and
``errors`` runs: tables written over each other in order and from the last
beat down, empty words by the parity of their word number with beat 0
written again last, rows of one nonzero with empty rows between them, and a
full pass whose row ends all lie above 1,024. Each case was seen to fail on
a copy of the RTL carrying one survivor and to pass on the RTL as it is.

============  ====================================  ==========================
Mutant        Case                                  Result on the mutant
============  ====================================  ==========================
tile 0        ends above 1,024 (errors)             PASS_CYCLES 1,436 > 1,400
tile 19       parity of word numbers                lane 2 accumulator wrong
tile 22       tables written in order               lane 1 accumulator wrong
tile 28       empty rows between rows               97 cycles against 78
tile 108      tables written from the last beat     lane 0 accumulator wrong
top 92        beat 0 written again last             lane 1 accumulator wrong
============  ====================================  ==========================

The empty-rows case allows the second pass 4 cycles over the first, an
allowance of the bench and not of the specification (seeds 1 to 9 differed
by -1 to +1 cycle). The ends-above-1,024 case reads Interface Specification
section 8 as making a pass whose rows are all clamped a full pass, held to
1,400 cycles. Tile mutants 4, 6, 11, 12 and 95 and top mutants 98 and 105
stay survivors of the block's bench: 4 and 11 act only while the top holds
every index load back (the tile's pins bench catches both), 6 was proved
equivalent in run 150, 12 writes the same word half a cycle early, and 95,
98 and 105 change no port within the specified reset and idle behaviour
(runs 138, 150, 160 and a probe of this run for 98).

The store's survivors all change the order of bank grants, which no port
of the block shows. A store-level bench (``wgu_store_grant_tb``) now drives
all lanes into the same banks, and a checker predicts every response's cycle
and data at the store's pins from the grant rule of Interface Specification
section 10. Each survivor (1, 3, 12, 13, 14, 15, 26, 104) and a round-robin
grant fails it. It is an extra bench of the store's configuration and runs
in ``make pins-bench``. A first version inside the block's bench reached
into the store and was refused by the design check, so it was not kept.

=======================  =============  =============  ===================
Mutants (all / control)  Before         After          Block's bench alone
=======================  =============  =============  ===================
Tile                     86.7% / 90%    93.3% / 95%    86.7% / 95%
Store                    76.7% / 85%    100% / 95%     76.7% / 85%
Top                      100% / 85%     100% / 90%     100% / 90%
=======================  =============  =============  ===================

(Top after: the function checks of the changed bench in a scratch clone on
the same RTL and bench.) At a release only the block's bench counts, so the
store's 76.7% would fail a release run.


5 Whole Sign-off
================

Each level had one whole run of ``signoff run`` with ``--record`` on the
layouts of this run, one at a time. The tile's ran before the testbench
cases of section 4, and its bench, coverage, mutant and gate-level checks
were run again on the final bench (``--only``, all passed). The top's also
ran before them, and its bench and gate-level runs were run again on the
final bench (passed); its coverage and mutants on the final bench come from
the same RTL and bench in a scratch clone. The store's ran on the final
bench and the grant bench.

.. code-block:: none

   SIGNOFF PASS wgu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wgu_store: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL wgu_top (not signed off): 27 passed; failed: gatesim; open: levels; ...
           fail pending/*/test=mask_shapes,seed=6: nothing fails under the pending row wgu_top:gatesim:...
           levels wgu_store fail .../report.json says FAIL   (the store's run before its grant bench)

Both items of the top are answered: the stale row was removed, and the
store's run that its levels item reads is now PASS, so that row went too.
The top was not run again after that.

=========================  ==============  ==============  ==============
Sign-off figure            Tile            Store           Top
=========================  ==============  ==============  ==============
Setup at SS                +2.6 ps         +2.3 ps         +8.1 ps
Hold at FF                 +8.5 ps         +0.9 ps         +2.7 ps
Static IR drop             0.21%           0.25%           1.96%
Power (TT, workload)       48.1 mW         122.3 mW        340.6 mW
DRC windows judged         55 of 272       122 of 608      399 of 1,995
DRC markers judged         0               0               0
LVS                        passed          passed          passed
=========================  ==============  ==============  ==============

The top's port skew of ``clk`` is 10.4, 9.3 and 10.0 ps at SS, TT and FF.
Its hold at FF is set by store-to-tile column responses
(``u_store/col_rsp_data[906]`` to ``u_tile3/col_rsp_data[138]``). The own
checks of ``make signoff``'s A0 stage passed on these layouts: floorplan,
spares, scan shift and equivalence at every level, flat timing (+5.8 ps SS,
+7.1 ps FF hold), the tile's rounding slack (115.3 ps at worst against 110),
kept nets, cells (268,854, 92.7% of 290,000; SLVT 12.2%), xcheck,
``bench-no-lead`` (1,348), ``bench-reset-no-reload`` (1,340),
``bench-size1`` (1,170), ``model-random`` (1,383 and 1,193 against 1,384),
``model-stores`` and ``make pins-bench``.


6 Not Checked
=============

No ``make signoff`` from a clean checkout ran on these commits, and no
run with ``--release``. The top's whole run was not repeated after
its two stale items were answered. No A1 whole sign-off of the top, A1 flat timing,
A1 scan or A1 four-state run was made on the new A0, and the A1 top's
equivalence is not proved. ``make handoff`` was not rebuilt. The layout
picture was not drawn again (the picture step wrote no image), and local
CI was not run. The tile and store were not built again in the sign-off
build folder after the route and ECO scripts changed for the top. In a
scratch clone both ran their route and ECO stages again with the changed
scripts, and their ECO databases came out the same byte for byte, so no
later stage ran and their final files stayed those that were signed off.
