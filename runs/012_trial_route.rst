===================================================
Run 012: Partitions Routed with Macros on the Grid
===================================================

The floorplan and placement scripts were run unchanged except for one line
each in the macro placement, which put the macro rows on multiples of 2.16 um
(run 011). That copy stood outside the repository, and its databases in a
scratch folder, so none of this run's views is a hand-off view. The clock
tree, routing and final stages of this repository followed, then the three
timing views and the GDS merge, at three threads for each level.

1. Results
==========

The last pass of the flow is summarized in the following table. Slack comes
from the flow's own extraction, in ps.

==========  ========  =========  ==========  =========  =========  ==========  =====
Level       Cells     SLVT       Setup SS    TNS SS     Hold SS    Hold FF     DRC
==========  ========  =========  ==========  =========  =========  ==========  =====
wgu_tile    36,564    11.5%      -0.1        -0.1       +38.1      +12.0       0
wgu_store   46,464    19.1%      -3.4        -3.6       +17.7      +4.0        0
==========  ========  =========  ==========  =========  =========  ==========  =====

The runtimes of the stages are given in the following table, in seconds.

==========  ==========  ========  ========  ==================
Level       Clock tree  Routing   Final     Views and GDS
==========  ==========  ========  ========  ==================
wgu_tile    53          76        16        64
wgu_store   60          216       21        181
==========  ==========  ========  ========  ==================

Neither level overflowed the real tracks in global routing. The store had
1,273 tracks over the adjusted capacity, all in the crossbar band between the
bank rows, with 1.6% of the die over 100%. Detailed routing closed both
levels without a violation, and no signal wire lies on M1. The A1 nets of the
tile keep their names and at least 194 ps of slack at SS, against the 110 ps
needed:

.. code-block:: text

   g_lane[1].u_lane.u_accum_adder.sticky                                 194.1
   g_lane[1].u_lane.u_accum_adder.round_or_sticky                        194.1
   g_lane[1].u_lane.u_accum_adder.round                                  417.8

Sign-off was run on the tile's DEF and GDS of an earlier pass for placement,
macros, grid, routing, antenna, parasitics, slack, clocks, electrical, DRC and
LVS. Placement, macros, grid, routing, parasitics, clocks, DRC and LVS
passed, and antenna has nothing to judge on ASAP7. On the last pass, slack
and electrical were run again:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 210 s
   fail setup/func/SS: -0.001 ns (at least 0), col_rsp_data[113] to col_rsp_data_q[113]$_DFF_P_/D;
        13 of 16248 endpoints miss, by 0.0046 ns in all
   figures: period_ns=0.714 setup_slack_ns=-0.001 hold_slack_ns=0.01264

Sign-off of the store ran on an earlier pass for placement (passed), slack
and electrical. It failed hold at FF by 1.9 ps on ``load_data[14]`` and the
slew limit on 82 scan-enable pins (up to 493 ps at SS against 320 ps), which
the last pass mends in the flow's own report. The store's last pass has not
been through sign-off.

2. Changes Found by the Trial
=============================

**North-bank SRAM clocks.** A single buffer beside the leaf left 56 ps of wire
and a slew of 141.8 ps at the clock pins of the store's north banks, which lie
110 to 127 um from the nearest leaf. A second BUFx12f now stands at each SRAM
clock pin farther than 40 um (``CTS_SRAM_REACH``). The store's cells after the
tree fell from 52,673 to 44,851, mostly in hold buffers.

**Scan enable.** After routing, the SE pins of the store's output registers
had slews of up to 493 ps against the 320 ps limit. The functional
constraints hold ``scan_en`` at 0, which hides its slew from design repair
and from the flow's limit report. Its case is now lifted for design repair
after the tree, after global routing and after the first detailed route, and
for the limit reports.

**Hold padding of the input ports.** Hold buffers put in against the
placement estimate were too many once the routed clock had moved, and setup
repair did not take them out. ``col_rsp_data[199]`` held hold by 21.9 ps at
FF and missed setup by 0.7 ps at SS. The clock tree stage now repairs hold
to a margin of 0, and the full margin of 10 ps is applied after global
routing. The tile went from -0.7 to +0.3 ps of setup.

**Ports without a buffer.** ``cfg_start`` and ``rst_n`` met logic directly,
which sign-off fails. The clock tree stage now puts a BUFx4 on every port
that meets anything but a buffer or inverter, ahead of timing repair, and
holds it with ``set_dont_touch``, because setup repair took an unheld one out
again. Sign-off's electrical check passed on the tile afterwards.

3. Top
======

The top's placed database was taken through the clock tree and routing
stages with these partitions' slow and fast views. The tree reached the
partition clock pins at about 160 ps and the top's own registers at up to
486 ps (4 to 13 levels), because each partition pin is reached early by the
partition's own insertion delay. Setup missed by 125 ps on the row commands
from the sequencer to ``u_tile3`` (TNS -10.0 ns). Global routing then stopped
the stage as meant:

.. code-block:: text

   [INFO GRT-9011] Tightest area (182.4, 166.4) (184.7, 168.7) um: 142% of what detailed routing can fill
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion map shows the overflow in the vertical channels between the
tile columns and the store, worst where they meet the channel between the
tile rows. Those channels carry the lane ports of all eight lanes. The top's
placement predates these views, so its partition pins may not match them,
and the figures only show that the stages run at the top.

4. Left Open
============

The remaining setup misses of about 1 ps sit on input ports, whose delay
window of 0 to 500 ps against the mean arrival leaves about 25 ps between the
hold padding at FF and setup at SS. The store's last miss is the output
``load_credit``, whose register stands 165 um from its pin and takes five
buffers to reach it.
