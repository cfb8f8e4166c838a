.. ============================================================================
.. 151_a1_rtl_and_proofs.rst
.. A1 RTL patches, synthesis and equivalence proofs
.. ============================================================================

==================================================
Run 151: A1 RTL, Synthesis and Equivalence Proofs
==================================================

The two A1 changes of the plan (section 8) were written as RTL patches
against the frozen A0 RTL, ``eco/a1_rounding.patch`` for the tile and
``eco/a1_status.patch`` for the top. ``a1.mk`` copies ``rtl/`` to
``build/a1/rtl``, applies the patches, synthesizes the tile and the top
with the A0 synthesis target, and proves netlists equal to the A1 RTL. The
sign-off configurations ``signoff/wgu_tile-a1.toml`` and
``signoff/wgu_top-a1.toml`` were written and tried with short runs only.
Every synthesis and proof ran on 2 threads.

1. Changes
==========

In the tile, the rounding select of ``wgu_accum_adder.sv`` becomes
``round_up_3 & (round_or_sticky | result_lsb)``, which is the change that
run 146 proved on its patched layout. In the top, ``busy_column_load``
leaves the load decoder as an output, and the control holds it in
``busy_load_bit``, which drives STATUS bit 5. The term sets the bit, a STATUS
write with bit 5 set clears it, a set wins over a clear in the same cycle,
and the ``clk`` reset clears it, as for the other status bits. The tile's
patch replaces one statement and its comment. The top's adds 11 lines and
removes 1 in three files. Lint of the top with every warning enabled gave
the same 8 warnings on the A0 and the A1 RTL.

The A1 RTL in ``build/a1/rtl`` differed from ``rtl/`` in the four patched
files alone, and in exactly the lines of the patches. ``a1-rtl`` applies
each patch with no fuzz and stops when a hunk fails or needs an offset.
Both cases were seen to stop it, on a copy of the rounding patch with one
context line changed and on one with its hunk moved by two lines. A failed
``a1-rtl`` leaves the previous copy in place.

.. code-block:: none

   bad_context.patch: 1 out of 1 hunk FAILED -- saving rejects to file rtl/wgu_accum_adder.sv.rej
   a1-rtl: bad_context.patch does not apply
   bad_offset.patch: Hunk #1 succeeded at 252 (offset 2 lines).
   a1-rtl: bad_offset.patch does not apply cleanly

2. Synthesis
============

``make a1-synth`` synthesized both levels in 35 s. The top was timed by the
partitions' A0 views, as in A0. The figures of the two syntheses are given
in the following table.

==========  ======================  ======================  ==================
Level       Cells A0 / A1           Registers A0 / A1       Estimate slack
==========  ======================  ======================  ==================
wgu_tile    39,726 / 39,822         10,358 / 10,358         +5 / +1 ps
wgu_top     28,691 / 28,650         9,032 / 9,033           +1 / +1 ps
==========  ======================  ======================  ==================

The tile's A1 netlist has the cell count of the synthesis in run 146. The
top's one new register is ``u_control.busy_load_bit``. The top was
synthesized again twice during this run, because its settings file and
``rtl/wgu_store.sv`` changed in the checkout, and each time gave the same
figures. The proofs below were repeated on the last netlists.

3. Proofs
=========

Each proof ran with ``scan_en`` held at 0 and the hints of the A1
synthesis. The patched tile is the database of run 146
(``build/a1trial/a1_rounding.odb``). The patched top is the database that
``flow/a1_status.tcl`` wrote from the copy of the routed top in
``build/a1top_base`` (run 152), which was written twice, at 04:07 and at
04:31, with the same content. The verdicts are given in the following
table, with the time of the check alone.

==========  ====================================  ==============  ======
Level       Netlist against the A1 RTL            Verdict         Time
==========  ====================================  ==============  ======
wgu_tile    A1 synthesis                          equivalent      30 s
wgu_tile    patched tile (database)               equivalent      34 s
wgu_tile    patched tile (its written netlist)    equivalent      21 s
wgu_tile    routed A0 tile                        different       181 s
wgu_top     A1 synthesis                          equivalent      17 s
wgu_top     patched top (database)                equivalent      287 s
wgu_top     patched top (its written netlist)     equivalent      239 s
wgu_top     A0 synthesis                          no answer       751 s
==========  ====================================  ==============  ======

The two A0 netlists are the bad inputs of the targets, and each made the
target fail. The tile's difference was first seen at the write data of a
lane 0 accumulator SRAM. The top's search ran out of its share of the 900 s
budget with one register of the reference without a partner, which is the
status bit that the A0 netlist lacks.

.. code-block:: none

   Found difference for PO: g_lane[0].u_lane.u_accumulators.g_macro[1].u_sram.u_macro.wd_in[0] (index 0)
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 751 s

4. Sign-off Configurations
==========================

Both A1 configurations include the locked limits of their level, name the
A1 design description, read the patched layout and the A1 synthesis, and
compare the layout with the routed A0 DEF in a ``[frozen]`` table. They keep
the ports, clock tree, placement, base layers, pins, pin order, outline, V0
and M1. Goals bound cells added, removed, moved and resized to 0.
``signoff validate`` accepted both, and ``--only lock,design`` passed at
both levels.

The frozen check was run on the two patched layouts, with the A0 DEF that
each was made from. The first runs failed on M1 alone, with 19 changes in
the tile and 28 in the top besides the spare cells, every one a VIA12 cut
that comes or goes, because a VIA12 has an M1 enclosure. Signals route from
M2 up, so each cut stands on a cell pin, and run 146 found M1 equal in the
GDS comparison of the tile. The nets of these cuts are listed in
``except`` with that reason, and so is the top's spare flop as the one new
sink of its clock leaf. Two listed nets that the check did not count were
removed. The tile's run also read the placement and the goals. The figures
are given in the following table.

=================================  ================  ================
Figure                             wgu_tile          wgu_top
=================================  ================  ================
cells added / removed              0 / 0             0 / 0
cells moved / resized              0 / 0             0 / 0
nets rerouted                      20                74
M1 changes allowed by except       19                39
clock tree changes allowed         0                 1
=================================  ================  ================

The top's script routed 40 nets again (run 152). The check counts 74 nets
whose wires differ, so the detailed router also moved wires of 34 nets
that the change does not touch, three of them at VIA12 cuts
(``_25726_``, ``net11110``, ``net13804``).

The store has no A1 change and no A1 configuration. A ``[frozen]`` table
of the store would start from its final layout itself, which the check
refuses (``frozen.start is the final layout itself``). The top's A1
configuration reads the store's A0 views and A0 run, and a run of the
levels check on it accepted the A0 runs of both partitions.

5. Not Run
==========

No whole sign-off was run at any level, and no bench, gate-level
simulation, timing, DRC or LVS was run on the A1 netlists. The A1
descriptions keep the A0 testbench, which expects ties away from zero and
STATUS bit 5 at 0, so the A1 bench is not yet written. No make target
builds the patched layouts into ``build/a1``, their GDS, or the tile's A1
timing views, which the top's A1 configuration reads, so the frozen runs
pointed the configurations at the trial folders. The routed A0 top in
``build/wgu_top`` has been rebuilt since ``build/a1top_base`` was copied,
and commit 99a5559 changed the top's clock tree meanwhile. A frozen run
against the rebuilt top failed on 49,153 moved cells,
so the top's change must be made again on the current A0 top, and its
``except`` list follows from that layout. The levels check accepted the
store's A0 run although ``rtl/wgu_store.sv`` had changed in the checkout
since that run, which suggests that it compares only files that both runs
read.
