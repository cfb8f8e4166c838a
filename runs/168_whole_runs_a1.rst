.. ============================================================================
.. 168_whole_runs_a1.rst
.. CI at the top's ECO, the A1 top's proof and whole runs
.. ============================================================================

==============================================================
Run 168: CI at the Top's ECO, the A1 Proof and the Whole Runs
==============================================================

Run 167 left the layouts of the row stores signed off at the tile and the
store, the top's whole run open on two stale items, and the A1 top with an
undecided equivalence proof and no whole run. CI failed on the commit that
closed it. This run fixed CI and the A1 proof, gave the store a bench of
its own, and made the whole sign-off of the top, the A1 tile, the store and
the A1 top on the layouts of run 167, which did not change.


1 CI at the Top's Routed ECO
============================

CI builds the top only as far as it needs and judges the flow's report of
that stage. It stopped at routing, whose fast hold is -8.3 ps since the
port repair of run 167 is shared between the route and ECO stages:

.. code-block:: none

   wgu_top    route  fast_hold_ps               -8.3  FAIL
   make[2]: *** [Makefile:588: ci-checks] Error 1

The ECO stage ends at +0.6 ps (and the final stage at +10.1 ps). CI now
builds the top to its routed ECO and judges that stage, which
``check_flow.py`` reads from ``5_eco.txt`` with the router count required
as at routing. ``make ci-checks LEVEL=wgu_top`` passed on the run 167
build (flow figures +9.5 ps SS, +21.7 ps SS hold, +0.6 ps FF hold, 0 router
violations).


2 Equivalence of the A1 Top
===========================

The A1 top's layout proof against the A1 RTL ended INCONCLUSIVE in run 167,
while the A0 top on the same layout proves in 6 s and the A1 synthesis in
7 s. Four jobs on copies of the proof's inputs did not decide it either:

=======================================  ================================
Job                                      Result
=======================================  ================================
Budget 3,000 s                           no relation found, at 800 s
Reset named (64 cycles), mode replace    budget of the search used up
                                         at 2,077 s
A0 synthesis stages as hints             no relation found
Reset named, mode reset                  stopped by hand, undecided, at 500 s
=======================================  ================================

The change builds ``u_control.busy_load_bit`` from a spare scan flop,
which keeps its spare name (``spare_load_decoder_0_0_SDFHx1``). Every
other register of the layout carries its synthesized name, which the
checker pairs first. With the flop renamed in the checker's copy of the
netlist to the register's synthesized name, the proof closed in about a
minute, and through ``make a1-equiv`` in 10 s. Registers stay free in the
proof (not paired one to one), so the name guides the search only.
``drop_ports.py --spare-flop-name`` now gives the name to the one spare
flop whose D is off its tie net, and fails when there is none or several.
On the A0 netlist it stops with ``one spare flop in use expected ... found
none``. ``make a1-equiv`` passed at the tile (25 s) and at the top.


3 Frozen Exception Lists
========================

The A1 top's ``[frozen]`` list still named run 161's nets. Run by itself
on the A1 top of run 167 with the nets that the change taps, the frozen
check failed on two VIA12 cuts of neighbouring nets that the router's
incremental pass had routed again, and on two listed nets whose cuts did
not move:

.. code-block:: none

   fail layer/M1: 2 changes: net16401 (VIA12 new at 87.777 9.531),
        net19554 (VIA12 new at 164.511 11.151)
   fail listed: 2 frozen.except names that match no change: _01275_, _06737_

With the list corrected, the item passed 10 of 10 by itself, and so did the
A1 tile's with the list corrected in run 167.


4 The Store's Own Bench
=======================

At a release only a level's own bench counts for mutants and coverage. The
store's was the block's bench, which does not show the store's grant order
at its ports, and it caught 76.7% of the store's mutants (26 of 30 needed).
A store-level bench written from the interface specification
(``tests/unit/wgu_store_tb.sv``) now drives the store at its pins in 11
runs, with the grant checker on every response and a workload of 0.75
requests per lane per cycle that gives the store's power. Runs with
``--only`` gave the following figures for the bench alone and with the
extra benches, which were the same.

=========================  ===================  ===================
Figure                     Block bench          Store bench
=========================  ===================  ===================
Mutants, all               76.7%                100% (30 of 30)
Mutants, control           85%                  95% (19 of 20)
Lines / branches           passed               100% / 98.9%
Gate-level runs            passed               passed (22 items)
Simulation time            about 20 s           0.9 s
=========================  ===================  ===================

The survivor is mutant 93, the clock gate enable of bank 8's data register
stuck at 1, which reloads the word that the macro holds. The branch not
reached lies in an assertion's code. The bench met these points that the
documents do not give, and keeps its own rule for each: the first cycle in
which the store accepts a transfer after its reset (8 cycles, the top's
rule), the cycles of ``col_req_credit``, ``load_credit`` and ``load_idle``
against their events, credits still owed when ``load_idle`` rises, the
value of ``load_idle`` in reset and of ``col_rsp_data`` while not valid,
and the first tie-break after a reset.


5 Whole Sign-off
================

Each level was run by itself with ``signoff run ... --record``, one at a
time, on the layouts of run 167. The top's run answers the two stale items
of run 167, and the A1 tile's the corrected frozen list. The store was run
again on its own bench. Every run gave SIGNOFF PASS.

=========================  ==========  ==========  ==========  ==========
Sign-off figure            Top         A1 tile     Store       A1 top
=========================  ==========  ==========  ==========  ==========
Checks passed              29          29          28          30
Setup at SS                +8.1 ps     +3.2 ps     +2.3 ps     +7.4 ps
Hold at FF                 +2.7 ps     +8.5 ps     +0.9 ps     +2.7 ps
Static IR drop             1.96%       0.21%       0.27%       2.30%
Power (TT, workload)       340.6 mW    48.1 mW     143.7 mW    362.0 mW
Mutants, all / control     100 / 90%   86.7 / 95%  100 / 95%   100 / 90%
DRC windows, markers       399, 0      55, 0       122, 0      399, 0
LVS                        passed      passed      passed      passed
=========================  ==========  ==========  ==========  ==========

The top's port skew of ``clk`` is 10.4, 9.3 and 10.0 ps at SS, TT and FF,
and its survivors are mutants 98 and 105, as in run 167. The store's power
rose from 122.3 to 143.7 mW because its workload is now the store bench's,
with a table load behind full-rate requests, and its IR drop from 0.25% to
0.27% with it. The top's run took the store's earlier figure, and the A1
top's the new one, which raised the A1 top's power to 362.0 mW and its IR
drop to 2.30% against the 2.4% limit. The A1 top's port skew of ``clk``
is 10.5, 9.7 and 10.3 ps, its hold at FF is set by the same store-to-tile
column response as A0's, and its survivors are 98 and 105.

Three proofs of mutant survivors were run again with ``make -f
tools/mutant_proofs.mk``: tile 4 is equivalent (3 s), the bad inputs tile
28 and top 26 at the store's ports end in differences, and store 93 at the
store's ports, expected equivalent, ended undecided after 814 s. The proofs
of tile 15, 93, 94 and 109 quote lines that the row stores changed, and
were not run.

Release bars were then applied with ``signoff run --release`` (without
``--record``, its folder outside the build folder) at the tile and the
store. The tile gave SIGNOFF PASS with 29 passed: by its own bench alone
26 of 30 mutants (85% needed) and 19 of 20 in control, 100% of lines and
99.6% of branches, and every figure within the record check's tolerance of
runs/signoff.csv. The store gave SIGNOFF PASS with 29 passed: by its own bench alone 30 of 30 mutants and 19 of 20 in control, 100% of lines and 98.9% of branches, with its figures within the record check's tolerance. The top and the A1
levels were not run with ``--release``.


6 A1 Checks of the Project
==========================

On the A1 layouts of run 167: flat timing +5.8 ps setup at SS and +6.7 ps
hold at FF (func), shift +17.0 / +6.7 ps; all 24 scan chains shift with no
error; the four-state reset run passes; ``make a1-equiv`` proves both
levels.


7 Not Checked
=============

No ``make signoff`` from a clean checkout ran, so the runs above were made
one level at a time on layouts built in run 167, and ``--release`` ran
at the tile and the store alone. The top was not judged again with the store's new power figure.
The hand-off views were written again on these layouts (``make handoff-*``
for both steppings and every level, each file check passing), but not
through ``make handoff``, whose first step would have routed the tile and
the store again in a build folder whose stamps predate the route script of
run 167. In a copy of that build folder, ``make final views`` ran the
tile's and the store's route and ECO stages again with the committed
scripts, and both gave the same databases byte for byte, so no later stage
ran. The top's GDS was merged again there because its merge stamp names
the partition abstracts by their full paths, and ``make a1-current`` then
built both A1 layouts again, with the same databases and DEFs. The merged
GDS files of the top and the A1 top differ in their bytes from those that
were signed off, which was not traced further. The top's clock insertion was
not changed.
