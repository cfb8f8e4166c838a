.. ============================================================================
.. 158_a1_on_current_a0.rst
.. Both A1 changes on the A0 layouts of the closing run
.. ============================================================================

==============================================
Run 158: A1 Changes on the Current A0 Layouts
==============================================

Runs 146 and 152 tried the two A1 changes on copies of earlier A0
databases. Here ``make a1-layout-all`` applied both to the A0 layouts that
the closing run 156 judged: the tile of run 147 and the top of run 154,
whose clock tree had changed since run 152. Each script ran unchanged on a
copy of the routed A0 database in ``build/a1/<level>``, and found its cells
and nets by query. The tile's A1 timing views were written from the patched
layout, one corner to a session, and both GDS files were merged from the
patched DEFs, the top's with the A1 tile inside.


1. Layouts
==========

The two changes are compared in the following table. Slacks are the flow's
own, in ps, in the functional mode, before and after the change.

=============================  ===============  ===============
Figure                         Tile, rounding   Top, status bit
=============================  ===============  ===============
Spare cells used               6                13
Nets rerouted                  20               35
Cells added, moved, resized    0                0
Router violations, opens       0, 0             0, 0
Setup at SS, A0 / A1           +6.0 / +6.0      +13.6 / +13.7
Hold at FF, A0 / A1            +10.9 / +10.9    +12.3 / +12.3
=============================  ===============  ===============

The status flop took its clock from ``clknet_leaf_177_clk`` in the south
strip and joined chain 21 after ``u_load_decoder.chunk_local[0]``.


2. Checks
=========

Every check of this run passed. They are given in the following table.

=====================================  ==========================================  ============
Check                                  Result                                      Time
=====================================  ==========================================  ============
``make a1-equiv LEVEL=wgu_tile``       A1 synthesis and patched layout equal to    26 s, 32 s
                                       the A1 RTL
``make a1-equiv LEVEL=wgu_top``        A1 synthesis and patched layout equal to    17 s, 298 s
                                       the A1 RTL
``make a1-masks LEVEL=wgu_tile``       nothing below V1 differs                    minutes
``make a1-masks LEVEL=wgu_top``        nothing below V1 differs                    about 15 min
``make a1-flat-timing``                func setup +4.4 ps at SS, hold +5.6 ps at   minutes
                                       FF; shift setup +219.1 ps, hold +5.6 ps
``make a1-scan-check LEVEL=wgu_top``   every chain of the A1 top, A1 tile and A0   minutes
                                       store shifted without error
``--only frozen``, tile and top        10 of 10 items at each level                218 s, 338 s
=====================================  ==========================================  ============

The shapes that differ on V1 and above are counted in the following table.
The top's figures include its four A1 tiles.

=========  =========  =========  =========  =========  =========  =========
Level      M2         V1         M3         M4         M5         M6, M7
=========  =========  =========  =========  =========  =========  =========
wgu_tile   106        78         93         35         15         2, 0
wgu_top    622        434        538        223        118        64, 33
=========  =========  =========  =========  =========  =========  =========

The frozen check of the sign-off command (``--only frozen`` with each A1
configuration, against the A0 DEF) passed 10 of 10 items at both levels:
cells added, removed, moved and resized 0, nets rerouted 20 at the tile and
41 at the top, where the detailed router also moved six neighbours. The
top's list of excepted nets, written for the layout of run 152, named nets
that the change no longer touches here and missed four that it does, so it
failed once and was written again for this layout. Its except names are
therefore tied to the A0 top of run 154.

Two more checks of the sign-off command ran on the A1 levels alone. At the
tile, ``--only slack`` passed 42 of 42 items (setup +4.5 ps at SS, hold
+10.4 ps at FF). At the top, ``--only bench`` with the A1 testbench passed
15 of 16 items and failed only the late short-rows case of
``mask_shapes`` (1,658 cycles), the miss that A1 shares with A0; it now
stands in signoff/pending for the A1 top as well.

In the A1 hierarchy the rounding paths keep at least 16.1 ps of setup
slack at SS in every lane (the sticky net of lane 0 in each tile; 32.7 ps
in lane 1), and the new select net ``round_up`` 129.0 ps.

The shift test's netlist writer left out only tap cells, and the final
layout's filler cells stopped the first A1 scan run. It now leaves out
filler and decap cells too.


3. Not Run
==========

The A1 sign-off runs of the tile and the top were not made, so the A1
stepping is not signed off: its bench, gate-level simulation, coverage and
mutants with the A1 testbench patch, drc, lvs, IR drop and timing in
sign-off's own extraction. The A1 tile's views were not compared with the
A0 views. No hand-off target packs the files of either stepping.
