.. ============================================================================
.. 162_a1_signoff_and_handoff.rst
.. A1 whole sign-off, hand-off views and A1 on the new layouts
.. ============================================================================

====================================================
Run 162: A1 Sign-off, Hand-off Views, A1 on Run 161
====================================================

The A1 stepping was judged by the whole sign-off command at the tile and
the top, on the A1 layouts of run 158, which are the closing A0 layouts of
run 156 with both metal-only changes. The hand-off target was built on the
same layouts, and the top's drc had its second draw. Once the hold fixes of
run 161 had rebuilt every A0 level, both changes were applied again to the
new layouts and checked by the project's own A1 targets and by the
command's frozen check.


1. Whole A1 Sign-off on the Run 156 Layouts
===========================================

Each run was made from a clean clone of the commit given, with ``-j 6``,
while other work shared the machine. The first tile run was made before
signoff/pending listed the A1 items that the shared miss holds open, and
without ``--record``, so it ended SIGNOFF FAIL on exactly those items and on
the missing record row. The runs with the rows listed ended as follows.

.. code-block:: none

   SIGNOFF OPEN wgu_tile-a1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wgu_top-a1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: antenna, rebuilt, faults, record

The figures of the runs are given in the following table.

===========================  ==============  ==============
Figure                       wgu_tile-a1     wgu_top-a1
===========================  ==============  ==============
Commit                       dec927a         dec927a
Time                         4,001 s         7,805 s
Setup at SS                  +4.5 ps         +11.1 ps
Hold at FF                   +10.4 ps        +12.1 ps
Port skew of clk, worst      8.2 ps          9.5 ps
Static IR drop, VDD / VSS    0.17 / 0.18%    1.91 / 1.71%
Frozen items passed          10 of 10        10 of 10
DRC windows judged           55 of 272       399 of 1,995
Cells added, removed, moved  0, 0, 0         0, 0, 0
Bench runs passed            14 of 15        15 of 16
===========================  ==============  ==============

Every open item comes from the late short-rows case of ``mask_shapes``
(1,658 cycles against 1,400), which the A1 RTL keeps from A0. Gate-level
simulation failed that run alone, on both netlists and from every start;
coverage and mutants need every run to pass. The A1 top reads the store's
A0 run of run 156 for its levels check, since the store has no A1 change,
and its levels check is open because both partition runs say OPEN. The A1
top's frozen check allowed one clock tree change (the status flop as a new
sink) and 33 cuts of VIA12 on the nets that its except list names. Its
port skew of ``clk`` was 7.6, 8.4 and 9.5 ps at SS, TT and FF over 1,291
port registers.


2. Second DRC Draw at the Top
=============================

``signoff run signoff/wgu_top.toml --only drc --seed 2`` on the run 156
layout judged 399 of the die's 1,995 windows, other than those of the
default draw, and found 0 violations (321,686 markers in 16 rules that stock
blocks break too, not judged). The run took 8,512 s with four cores on a
loaded machine.


3. Hand-off Views
=================

``make handoff-<stepping>-<level>`` was run for both steppings and every
level on the run 156 layouts, and each folder's check passed with its 11
files. The store's A1 files equal its A0 files. At the tile and the top the
LEF and both SDC files of A1 equal A0's. The tile's SS timing model is the
same in both steppings and its TT and FF models differ. The top's models,
written one corner to a session with the partitions' models of that corner,
differ at every corner. The clock insertion delays read in those sessions
went into the integration notes, section 4, and agree between A0 and A1 to
within 0.1 ps. The folders hold 3.4 GB in all.


4. A1 on the Run 161 Layouts
============================

``make a1-current`` applied both changes to the layouts of run 161. The
tile's change went through unchanged. The top's change stopped on its own
check, with hold at FF at -12.5 ps after the change:

.. code-block:: none

   Startpoint: spare_load_decoder_0_0_SDFHx1
   Endpoint: u_load_decoder.skid_data[185]$_DFFE_PP_
    319.1  319.1   clock network delay (propagated)
    371.0  371.0   clock network delay (propagated)
          -12.5   slack (VIOLATED)

The status flop had taken its clock from the leaf nearest to it and joined
the chain link nearest to it, whose next flop hung on another leaf 52 ps
later. The chains of run 161 are regrouped by leaf, so that hop carried the
skew between two leaves. The script now takes the nearest link whose two
flops hang on one ungated leaf of ``clk`` and clocks the flop from that
leaf (``clknet_leaf_42_clk``, chain 21 between
``u_sequencer.command_end[61]`` and ``u_load_decoder.column_target[0]``).
The results on the new layouts are given in the following table.

=============================  ===============  ===============
Figure                         Tile, rounding   Top, status bit
=============================  ===============  ===============
Spare cells used               6                13
Nets rerouted                  20               33
Router violations              0                0
Setup at SS, A0 / A1           +3.9 / +3.9      +12.5 / +12.5
Hold at FF, A0 / A1            +5.8 / +5.8      +10.2 / +10.2
Equivalence, synthesis         proved, 39 s     proved, 15 s
Equivalence, layout            proved, 34 s     proved, 294 s
Changed shapes on V1           64               383
Layers below V1 that differ    0                0
Frozen items passed            10 of 10         10 of 10
=============================  ===============  ===============

Slacks are the flow's own, in ps, in the functional mode. The frozen tables
of both configurations named nets of the run 156 layouts. The tile's now
also names ``_01529_``, the fourth complement net feeding the new NAND2
gates, which gains cuts on the new layout. The top's names the new clock
leaf, scan enable, reset copy and tapped nets, and drops five names of the
old layout that no change matched. ``make a1-scan-check LEVEL=wgu_top``
shifted all 24 chains (longest 2,976 flops), and ``make a1-flat-timing``
passed at SS and FF in both modes: setup +7.5 ps at SS, hold +15.2 ps at
SS and +5.9 ps at FF.


5. Layout Checks of the Run 161 Layouts
=======================================

Sign-off's layout checks were run with ``--only`` on the A0 layouts of run
161, each level in a folder of its own with three cores. The results at the
time of this record are given in the following table. A dash marks a check
that was not asked for, and "running" one that had not ended.

=========  ======  =======  =======  =======  ========
Level      lvs     routing  ir       clocks   drc
=========  ======  =======  =======  =======  ========
wgu_tile   pass    pass     pass     pass     pass
wgu_store  pass    pass     pass     pass     pass
wgu_top    pass    pass     running  running  -
=========  ======  =======  =======  =======  ========

At the tile, the static drop was 0.17% on VDD and 0.18% on VSS, the port
skew of ``clk`` 7.8, 7.4 and 8.3 ps at SS, TT and FF, and the deck found 0
violations on 55 of 272 windows. At the store, the drop was 0.26% on VDD
and 0.34% on VSS (0.24 and 0.30% before the fixes), the port skew 17.5,
11.0 and 9.4 ps, and the deck found 0 violations on 122 of 608 windows.
The top's IR and clocks checks had not ended when this was written.


6. Local CI
===========

``.ci/run`` with an empty HOME, a fresh clone of commit fc5fbd9 and a fresh
build folder passed in 3,238 s, on a machine that also carried the A1 top's
sign-off and the top's second drc draw.


7. Not Run
==========

The whole sign-off of the run 161 layouts was not run at any level, in
either stepping, and no closing ``make signoff`` with the A1 stage was made.
Each step of its A1 stage was run on its own here. The hand-off
views of the run 161 layouts were not built. ``signoff run --release`` was
not run, because every level has open items. A1 gate-level simulation,
coverage and mutants were measured only as far as the shared miss allows.
