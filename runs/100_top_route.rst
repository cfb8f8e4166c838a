================================================
Runs 104 and 105: First Routed Top and Sign-Off
================================================

Run 104 took the top from its netlist of run 063 through placement, clock
tree, routing, the timing ECO stage and the final stage to a merged GDS,
with the constraints of run 101, the block corners of run 102 and the pin
registers of run 103. The whole sign-off of the top then ran on its final
DEF and GDS. Run 105 repeated the stages from the clock tree on with a
setup margin. Both runs read one held copy of the tile's and the store's
final views (``PARTITION_VIEW_DIR=build/top_work/views`` for the flow and
``-D views=build/top_work/views`` for sign-off), because both partitions
were being built again while they ran.

1. Flow
=======

The flow was run as ``make LEVEL=wgu_top THREADS=4`` with the stages up to
``final views``. Setup at SS and hold at SS and FF at each stage are given
in the following table, in ps.

=================  ==============================  ==============================
Stage              Run 104 (setup, hold SS, FF)    Run 105 (setup, hold SS, FF)
=================  ==============================  ==============================
Place              +45.1                           the placement of run 104
Clock tree         +13.1, 15.8, 3.2                +16.2, 15.8, 3.2
Global route       -86.9 after repair              not kept
Route              -0.8, 35.6, 12.3                -4.0, 36.4, 12.2
Timing ECO         +0.3, 35.6, 12.3                +15.2, 36.4, 12.2
Final              +0.3, 35.6, 12.3                +15.2, 36.4, 12.2
Sign-off (func)    -10.6, hold met                 +15.7, +11.6
=================  ==============================  ==============================

Global routing of run 104 left no gcell edge over its real tracks, and
7,814 edges over the capacity that the layer adjustments leave, by 8,612
tracks in all. The tightest place is in the south strip under the store's
west edge.

::

   [INFO GRT-9010] 7814 gcell edges exceed the adjusted capacity by 8612 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (193.8, 12.5) (196.1, 14.8) um: 109% of what detailed routing can fill; 0.3% of the die is above 100%.

Repair on the global routes started from -332.1 ps on the east column bus
(``column_data`` to ``u_tile3/load_data``) and ended at -86.9 ps with 541
ends below zero. Detailed routing ended without violation in both runs,
and no antenna violation was found. Run 105 ended with 49,279 cells, of
which 21,470 are buffers and delay cells, 13.6% SLVT, and 6,896 um² of cell
area. Its repairs after global routing added 5,755 buffers for slew and
capacitance, and its hold repairs 9,179 cells in all. The kept net ``u_load_decoder.busy_column_load`` has 209.5 ps of
setup slack.

The layout picture ``doc/figures/wgu_top_layout.png`` was drawn by
``flow/picture.tcl`` from the final DEF of run 105.

2. Sign-Off
===========

The whole sign-off ran on run 104 under the machine's lock with four
cores. It was stopped after 73 minutes in the DRC check, when 55 of its 374
windows had finished, so the checks after it did not run and there is no
verdict line. The results are given in the following table.

==============================  ===================================================================
Result                          Checks
==============================  ===================================================================
Passed                          lock, size, design, exceptions, constrained, sdc
Passed, with a stale pending    antenna, placement, equiv, grid, lvs, electrical, parasitics,
row                             corners, clocks, routing
Open on this top's files        structure (``reg_addr[1:0]`` unread), crossings (``scan_in``
                                untimed in func), slack (setup -10.6 ps, 7 ends; ``u_store/clk``
                                minimum period -2.9 ps)
Open on the RTL in progress     rtl (1,108 of 8,637 registers differ), gatesim (walker assertion
                                on ``row_flush``), macros (12 tile ports that the held view
                                lacks), power and ir (workload fails on the final netlist)
Failed in the testbench         bench, coverage, mutants (``mask_shapes``: PASS_CYCLES 1671 over
                                1400)
Not run                         drc (stopped), levels, goals, faults, record
==============================  ===================================================================

The RTL in the working tree had changed since the netlist of run 063 was
synthesized. The tile has new ports (``row_flush``, ``cfg_row_limit``,
``cfg_row_extra``) that neither the held tile view nor the top's netlist
has, and the top's own RTL differs as well. The checks in the fourth row
therefore compare the layout with a different design, and must be judged
again when the flow is rerun on the final RTL.

The three open items that belong to this top's files were mended.

1. The register map addresses 32-bit words, so ``reg_addr[1:0]`` are
   unread by design. They are listed under ``[[allow]]`` with that reason.
2. With the setup check of the scan ports removed in the functional mode,
   sign-off takes ``scan_in`` as untimed and its paths into the partitions
   as crossings. They are listed as a static crossing in the functional
   mode, with the reason of run 101.
3. The worst setup end at sign-off was the east column bus, which the
   flow's final stage read at +0.3 ps.

::

   fail setup/func/SS: -0.01061 ns (at least 0), u_load_decoder.column_data[177]$_DFFE_PP_/QN to u_tile3/load_data[49];
   7 of 19784 endpoints miss, by 0.03698 ns in all

Run 105 keeps 15 ps of setup in hand (``SETUP_MARGIN``). A sign-off run of
the timing checks alone (``--only slack,electrical,clocks``) on run 105 then
read setup +15.7 ps and hold +11.6 ps over both modes and corners, and
clocks and electrical passed. Only the store's minimum period remains.

::

   fail min_period/func/SS: -0.002904 ns (at least 0), u_store/clk; 1 of 1 endpoints miss
   figures: period_ns=0.714 setup_slack_ns=0.015715 hold_slack_ns=0.011555

That minimum period is the store's own setup miss of -2.9 ps, which its
timing view carries, and is closed in the store.

3. Fixes in the Flow
====================

The GDS merge read the partitions' abstracts from relative paths, which
the merge takes from the DEF's folder. It found neither, drew each
partition as an empty cell, and placed the three mirrored tiles by their
corners without their size. In the first merged GDS of run 104, tile 1
stood 146.34 um too low, tile 3 150.12 um too far west, and tile 2 both.
The Makefile now names the abstracts in full, and the next merge placed
every block where the DEF has it.

::

   Warning: Macro not found in LEF file: wgu_tile - creating dummy macro (line=956442, cell=, file=6_final.def)
   wgu_tile m0 *1 31.968,178.74 (31.968,32.4;182.088,178.74)         first merge, tile 1
   wgu_tile m0 *1 31.968,325.08 (31.968,178.74;182.088,325.08)       second merge, tile 1

The final stage of run 105 first read setup -1.4 ps, against +15.2 ps in
the ECO stage and +15.7 ps at sign-off. It read the extracted parasitics
once for both corners, and the constraints before them, so that the port
budgets counted from a register picked on estimated clock arrivals.
``flow/final.tcl`` now reads the parasitics for each corner and the
constraints again after them, as the ECO stage does, and then read
+15.2 ps. ``flow/route.tcl`` reads its parasitics for each corner too. This
changes the partitions' routing stage in the same way.

=================================  ========  ========
Final stage of run 105 (ps)        Before    After
=================================  ========  ========
Setup at SS                        -1.4      +15.2
Hold at SS                         36.4      36.4
Hold at FF                         12.2      12.2
=================================  ========  ========

4. Clock Arrival at the Partitions
==================================

The final stage of run 105 gives the following arrivals at SS, from
``6_final.levels.txt``.

==========  ========  ========  ==========  ===========
Instance    Pin (ps)  Tree      Registers   Mean offset
==========  ========  ========  ==========  ===========
u_store     160.1     296.2     456.4       -46.5
u_tile0     280.5     195.3     475.8       -27.1
u_tile1     281.7     195.4     477.1       -25.8
u_tile2     287.7     196.1     483.8       -19.1
u_tile3     286.5     195.9     482.4       -20.4
top                             502.8
==========  ========  ========  ==========  ===========

5. Not Checked
==============

DRC did not finish. Its 55 finished windows hold many classes of finding,
most of them via and cell-layer classes (``V4.M5.AUX.2``, ``LIG.S.4-5``),
but also ``M4.S.5`` (3,506), ``M5.S.5`` (912) and a few on M2 and M4,
which were not compared with a stock block's. The levels, goals, faults
and record checks were not run. No whole sign-off ran on run 105, whose
GDS was merged afresh. Flat timing across the levels was not run, and the
store's registers arrive about 47 ps before the top's. Both runs rest on
the netlist of run 063 and views held from the partitions' runs of the
same afternoon, so every figure here must be read again on the final RTL.
