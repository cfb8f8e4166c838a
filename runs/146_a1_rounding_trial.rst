.. ============================================================================
.. 146_a1_rounding_trial.rst
.. A1 rounding change tried on a copy of the routed tile
.. ============================================================================

==============================================
Run 146: A1 Rounding Trial on the Routed Tile
==============================================

The A1 rounding change (round to nearest even) was applied by
``flow/a1_rounding.tcl`` to a copy of the tile's routed database
(``6_final`` as the flow last built it, 49,767 cells, +6.0 ps of setup at SS
in the flow), in a build folder of its own. The script only reconnects
spare gates and rewires: it frees spares from their tie nets, connects
them, destroys the wires of every touched net, routes those nets again by
incremental global routing and detailed routing, and writes the database,
DEF, netlist and SPEF of the patched tile. It was run with the tile's flow
environment as the Makefile exports it, and with ``BUILD_DIR=build/a1trial``,
``INPUT_DB=build/a1trial/6_final.odb`` and
``OUTPUT_DB=build/a1trial/a1_rounding.odb``. A run takes 22 s on 4 threads.

1. Cause
========

The plan (section 2) gives every rounding net 110 ps of setup slack at SS for
two spare gates and their detour. The first form of the change, one OA21 per
lane on ``round_or_sticky`` and ``result_lsb`` with the registered guard copy,
routed clean but missed setup at SS by 26.5 ps in lane 0 and 10.2 ps in
lane 1. The 110 ps is read on the paths that the kept nets have in A0, which
end at the inexact flag. In A1 the late input, sticky, also drives the
select, and the select passes about 270 ps of decode and fanout (OAI21, AND2
to 8 loads, AND2 to 16, INV to 7, OAI22) before the result registers. In A0
the select comes straight from a register and has 251 ps or more to spare, so the
slack of the kept nets does not bound this path. The failing path of lane 0
in the first form was the following.

.. code-block:: none

   538.4 ^ _70765_/Y (AND3x1_ASAP7_75t_R)          end of the sticky tree
   553.0 v _70766_/Y (INVx1_ASAP7_75t_R)           sticky
   604.3 v _70768_/Y (OR2x2_ASAP7_75t_R)           round_or_sticky, wire to y = 61 um
   652.1 v spare_round_0_0_OA21x2/Y (OA21x2)       round_up
   921.2 ^ result[7]$_DFF_P_/D                     slack -26.5

2. Fix
======

The gates now stand beside the sticky inverter and drive the wire to the
select's loads themselves, which skips the OR2 and relieves the INVx1 of the
long wire. Round OR lsb comes early from a NAND2 on the complements of both
bits, which are the QN nets of ``normalized_3[38]`` and ``normalized_3[40]``.
Each lane computes its select as follows.

.. code-block:: none

   round_or_lsb  = NAND2(~round, ~result_lsb)
   round_up      = OA21(A1 sticky, A2 round_or_lsb, B round_up_3)
   round_up_fast = OA21(A1 sticky, A2 round_or_lsb, B round_up_3)

Here ``round_up_3`` is the old driver of the select (an INVx1 on the
register's QN), moved onto a net of that name. The script walks from the
select back to the register and stops if the copy has any other load or the
wrong polarity. The select's load with the least setup slack in A0 moves to
``round_up_fast``, so that it sees one load and a short rise time, and the
other loads stay on ``round_up``. Each gate is the free spare nearest to the
sticky inverter. The spare cells used are listed in the following table.

======  ==========================  ==========================  ===========================  ==================
Lane    OA21 for round_up           OA21 for round_up_fast      NAND2                        Load moved
======  ==========================  ==========================  ===========================  ==================
0       spare_grid_0_0_3_OA21x2     spare_grid_0_0_1_OA21x2     spare_grid_0_0_2_NAND2xp5    ``_45692_/A2``
1       spare_round_1_1_OA21x2      spare_round_1_0_OA21x2      spare_round_1_3_NAND2xp5     ``_45950_/A1``
======  ==========================  ==========================  ===========================  ==================

Lane 0 takes the cluster on the 40 um grid at about (10, 21) um, 5 um from
its sticky logic, and not the lane's own cluster at (10, 55) um, which
stands beside the select's loads.

3. Results
==========

Twenty nets were routed again: in each lane ``round_up``, ``round_up_3``,
``round_up_fast``, ``round_or_lsb``, ``sticky``, the two register QN nets
and the tie nets of the three spare sets. The router left no violation and
no open net. The script's report reads as follows.

.. code-block:: none

   spare_cells                      6
   rerouted_nets                    20
   changed_cells                    0
   router_violations                0
   open_nets                        0
   spare_grid_0_0_1_OA21x2/Y            16.1     73.5  g_lane\[0\].u_lane.u_accum_adder.round_up_fast
   spare_round_1_0_OA21x2/Y             32.7     73.3  g_lane\[1\].u_lane.u_accum_adder.round_up_fast

Timing was read in a fresh session for each database and mode, with the
extracted SPEF for each corner and the SDC read after it. The figures before
and after are given in the following table, in ps. A select figure is the
worst path through that net.

=========================================  ===============  ===============
Figure                                     A0               A1
=========================================  ===============  ===============
Func setup / hold, SS                      +6.0 / +34.8     +6.0 / +34.8
Func setup / hold, FF                      +86.1 / +10.9    +86.1 / +10.9
Shift setup / hold, SS                     +185.4 / +34.8   +185.4 / +34.8
Shift setup / hold, FF                     +189.1 / +10.9   +189.1 / +10.9
TNS, every mode and corner                 0.0              0.0
Lane 0 select, setup SS / hold FF          +250.7 / +58.6   +16.1 / +73.5
Lane 0 other loads, setup SS / hold FF                      +129.0 / +74.0
Lane 1 select, setup SS / hold FF          +269.0 / +53.5   +32.7 / +73.3
Lane 1 other loads, setup SS / hold FF                      +151.8 / +59.8
First form, lane 0 / lane 1, setup SS                       -26.5 / -10.2
Router violations                          0                0
=========================================  ===============  ===============

4. Unchanged Layers
===================

The script compares the master, site, orientation and placement status of
every instance before and after the change and stops on any difference. It
also stops if the pins of a net change outside its plan. A comparison of the
two DEFs found the components and the special nets identical, the wiring
changed on the twenty nets above and nowhere else, and no M1 wire or patch
in the signal routing. 36 VIA12 sites went and 42 came, and the M1
enclosure of each lies within the M1 of the pin that it lands on. Both DEFs
were then streamed to GDS with the cell layouts and compared layer by layer
with an XOR. Every layer up to M1 matches, and the differences lie on M2 to
M6 and V1 to V5 alone.

5. Function
===========

A scratch copy of the tile's RTL was changed in one line of
``wgu_accum_adder.sv``, to
``assign round_up = round_up_3 & (round_or_sticky | result_lsb);``, and the
equivalence check of the flow was run on the patched netlist against it, in
a scratch folder, with ``scan_en`` held at 0. It proved them equal in 24 s.
The check's hints came from a synthesis of that copy. With the A0 synthesis
stages as hints, the same check found no relation between the registers in
its 900 s and gave no answer. As controls, the A0 netlist was proved equal
to the A0 RTL in 22 s, and the A0 netlist against the changed copy gave a
difference, first seen at the write data of a lane 1 accumulator SRAM.

6. Not Checked
==============

The patched tile was not signed off, and no DRC, LVS or gate-level
simulation was run on it. Its timing comes from the flow's extraction, which
read port paths up to 4.9 ps better than sign-off. The top was not
timed with the patched tile. The change needs three spare cells a lane,
where the plan counts two, and it no longer uses ``round_or_sticky``. The
plan's 110 ps rule on the kept nets does not cover the select's decode, and
the kept-net check would fail the patched tile, since its sticky paths keep
16.1 ps and 32.7 ps.
