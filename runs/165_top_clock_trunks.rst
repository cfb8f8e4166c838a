.. ============================================================================
.. 165_top_clock_trunks.rst
.. Cause of the top's later clock sinks, and partition trunks
.. ============================================================================

=====================================
Run 165: Top Clock Trunks
=====================================

On the layouts of run 161, judged in run 163, the top's ``clk`` reached its
latest sink at 563.9 ps at SS against 486.0 ps on those of run 156, and its
earliest at 173.7 ps against 88.7 ps. Every picosecond of insertion carries
the 5% OCV. This run traced the cause on both final databases and tried a
fix on a copy of the run 161 placement. The figures below come from scratch
sessions with the slow libraries, the partitions' slow views, the SPEF and
the constraints' derates, so they read 3 to 4% above the integration notes'
figures. The change from run 156 to run 161 agrees with the notes: +78.1 ps
at the latest sink and +85.1 ps at the earliest.


1 Cause
=======

A register inside a partition sees the partition's clock pin plus the
partition's own insertion delay, about 230 ps in a tile and 320 ps in the
store at SS, which the views of both runs give within 2 ps. The tree builder
balances the top's registers to the latest partition pin plus that delay, so
the whole top follows the pin that the builder hangs deepest.

On the run 161 placement the builder made fewer, larger leaf clusters (219
leaves of about 45 sinks, mostly BUFx8, against 321 of about 24, mostly
BUFx4) and hung the west tiles' pins one level deeper, behind a BUFx4. Those
pins arrived at 311.1 ps against 250.9 ps, and the top's registers moved by
the same amount. The store's pin, 13 um from the port, was routed out and
back to match the later top. The latest sinks are load decoder registers
beside the port, padded with fanout-1 cells, so balancing and not distance
sets the latency.

No setting caused it. CTS rerun with today's script on the run 156
placement and views rebuilt run 156's tree exactly (128.7 to 469.4 ps in
the builder's figures). The same placement with run 161's views, which
differ by 0.2 fF of clock pin load and insertion tables within 2 ps, gave
164.6 to 493.1 ps, and the run 161 placement gave 196.4 to 520.6 ps. With
the partitions' clock pins taken off the tree, the run 161 placement needed
only about 375 ps (derated) for the registers and the port spine. The spine
of run 154 is the same in both runs and does not set the latency, hold
repair leaves the tree cell for cell as built, and the tree's settings have
not changed since commit 06ced09.

The following table compares the final layouts (SS, late unless named).

=====================================  ==========  ==========
Figure                                 Run 156     Run 161
=====================================  ==========  ==========
Earliest sink (store pin), early       106.2 ps    191.3 ps
Latest sink                            506.9 ps    585.0 ps
Top registers, mean (7,641)            488.2 ps    555.3 ps
West tile pins                         250.9 ps    311.1 ps
East tile pins                         232.2 ps    297.9 ps
Cells from root to tile pins           4           5
Cells from root to latest register     9           11
Leaf buffers / deepest level           321 / 12    219 / 15
Routed clock wire                      14,922 um   16,033 um
=====================================  ==========  ==========


2 Fix
=====

Each pair of facing tile pins and the store's pin now hang from a held
chain of BUFx16f cells of their own, which starts beside the port, runs
along the strip and up the channel on the port's side, and ends between the
tiles (``CTS_TRUNK_*`` in the top's settings, section "Partition clock
trunks" of flow/cts.tcl). Buffers stand at most 175 um apart, at the
corners, four to a tile column and one for the store. The builder then
treats each chain as one sink with its insertion delay, as it does for the
spine.

CTS and routing were run with the change on a copy of the run 161
placement, with the following results at the routing stage.

=========================================  ================  ================
Figure                                     Run 161           With trunks
=========================================  ================  ================
``clk`` range, SS                          191.2-584.8 ps    113.9-463.0 ps
Top registers, mean, SS                    555.2 ps          453.7 ps
Tile pins / store pin, SS                  297-311 / 218 ps  221-222 / 132 ps
Latest register, FF                        371.5 ps          289.8 ps
Spine spread, SS / FF                      7.9 / 5.6 ps      9.2 / 4.1 ps
Setup SS / hold FF (flow)                  +9.5 / +9.9 ps    +9.2 / +9.9 ps
Hold buffers, CTS + routing stages         909 + 2,831       525 + 2,230
Cells / area / SLVT                        45,787 / 6,772    45,300 / 7,091
                                           um² / 16.3%       um² / 19.7%
Router violations                          0                 0
=========================================  ================  ================

At the CTS stage the latest register fell from 546.6 to 471.1 ps. On the run
156 placement the same change gave 484.9 and 482.0 ps with run 156's and
run 161's views, against 491.7 and 520.2 ps without it, so the latency no
longer depends on where the builder hangs the partitions.

Two other fixes were tried and dropped. A tree built only on ``clk`` and
the clock-gate nets left the two gated subtrees about 200 ps late. Holding
the spine's nets let its spread grow from 6.6 to 17.7 ps.


3 Final Top and Sign-off
========================

The change was committed (fb3ec5f) and the top was built again to its
final stage from the run 161 placement in a build folder of its own, with
the run 161 partitions. The flow's final report and flat timing read as
follows.

=========================================  ===============
Figure                                     With trunks
=========================================  ===============
Setup SS / hold FF (flow, final)           +20.2 / +10.2 ps
Flat timing, setup SS / hold FF            +7.5 / +5.7 ps
Cells / area / SLVT                        45,302 / 7,093 um² / 19.7%
Router violations                          0
=========================================  ===============

``signoff run --only corners,parasitics,slack,clocks,electrical`` then
failed the slack check on hold at FF in both modes:

.. code-block:: none

   FAIL  slack        46 of 48 items passed, 527 s
           fail hold/func/FF: -0.00517 ns (at least 0), u_store/col_rsp_data[66]
           to u_tile0/col_rsp_data[66]; 9 of 20593 endpoints miss, by 0.02038 ns in all

The store's clock pin now hangs from its own short trunk and arrives at
70.5 ps at FF, and tile 0's pin at 165.7 ps at the end of four trunk
buffers. The column responses from the store reach tile 0 in 256.7 ps
against a required 261.8 ps, with only 3.1 ps of common-path credit left.
The flow's own hold repair read these paths as met and inserted nothing.
The change was therefore taken out again (add87c3), and the trunks return
with the next closure of the top together with a fix for these paths, for
example a hold target for the partition-to-partition nets or a store trunk
that matches the tiles' at FF. The sign-off clocks check had not reported
when this record was written.


4 Not Checked
=============

Apart from the runs of section 3, no drc, lvs, IR or whole sign-off ran on
the change, no A1 stepping was built on it, and only one placement draw was
tried. The
common clock path from the top to a partition shrinks from 115 to 155 ps to
about 45 ps, so flat hold across the boundaries (+5.9 ps in run 163) must be
read again. The unbuffered run of 169 um up each channel reads 85 to 90 ps
of slew at SS. Setup repair at routing resized 7,455 cells against 5,831,
which raised area by 4.7% and SLVT by 3.4 points at the top, and the cause
was not found. The change moves the A0 tree, so the A1 changes must be
applied again on the new top.
