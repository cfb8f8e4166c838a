.. ============================================================================
.. 149_hold_buffers.rst
.. Hold buffers of every level by stage and class of path
.. ============================================================================

==================================================
Run 149: Hold Buffers by Stage and Class of Path
==================================================

The routed layouts of runs 145 (tile), 085 (store) and 144 (top) hold
48,710 hold buffers: 5,295 in each of the four tiles, 15,407 in the store
and 12,123 in the top. That is 15% of the block's 317,342 routed cells.
Each buffer was counted by the stage that added it and classed by the worst
hold path that it lies on, with ``scripts/count_hold_buffers.tcl`` in the
router's shell. The script writes the cell list of every stage database of a
level in flow order, and on ``6_final`` it compares the lists, times hold at
SS and FF on the final extraction and classes every buffer. It was run with
the environment that the Makefile gives a layout stage, two threads, and the
partitions' final views copied beside the build:

.. code-block:: none

   for stage in 2_floorplan 3_place 4_cts 5_route 5_eco 6_final; do
     INPUT_DB=build/$LEVEL/$stage.odb HOLD_COUNT_DIR=$OUT $(PNR_CMD) scripts/count_hold_buffers.tcl
   done

The tile's ``3_place.odb`` had been rebuilt after its clock tree stage, so
the script left it out, and the tile's placement and clock tree stages count
together. The top was rebuilt from a changed working tree 20 minutes after
it was counted, so its figures are those of the layout of run 144 as it
stood then. They come from the script before its last two edits, which added
the scan hop table and search each corner apart for the worst path. Its scan
hops were counted on the same layout by a first version of that table.

1 Counts
========

1.1 By Stage
------------

The stage databases hold the following hold buffers. A buffer belongs to
the first stage from which it stays in every later one. The last column
gives the buffers that the repair's own summaries report for the stage.

======  ============  ========  ========  ========  ========  ========
Level   Stage         Cells     Hold      Added     Removed   Reported
======  ============  ========  ========  ========  ========  ========
tile    4_cts         47,387    2,912     2,912     0         2,909
tile    5_route       49,611    5,139     2,228     1         2,228
tile    5_eco         49,767    5,295     156       0         156
store   3_place       46,277    14        14        0         14
store   4_cts         52,638    5,582     5,568     0         5,553
store   5_route       62,907    15,370    9,953     165       11,178
store   5_eco         62,944    15,407    37        0         33
top     3_place       36,264    2         2         0         2
top     4_cts         38,978    2,243     2,241     0         2,241
top     5_route       54,436    11,945    9,731     29        9,731
top     5_eco         55,330    12,123    178       0         178
======  ============  ========  ========  ========  ========  ========

The final stage adds none. The top's routing stage grows the top by 15,458
cells. Of these, 9,702 are hold buffers and 6,017 are buffers of design
repair on the global routes, most of them on nets into or over the
partitions. The store's routing stage reports 11,178 hold buffers, of which
1,225 are taken out again within the stage.

1.2 By Class of Path
--------------------

The class of a buffer is that of the worst hold path through it, at either
corner, in this order of precedence: scan shift (a scan input pin, a
``scan_in`` port or a ``scan_out`` port at either end), SRAM inputs, ports
of the level (top ports at the top, partition ports in a partition),
partition pins at the top, ``reg_clk`` paths, register to output port, and
other register to register. Every buffer lay on a timed path. The figures
per class and stage are given in the following table, with the tile's
placement stage in its clock tree column.

======  ==============  =====  ======  =======  =====  ======  ======
Level   Class           Place  Tree    Route    ECO    Total   Spare
======  ==============  =====  ======  =======  =====  ======  ======
tile    scan            0      813     1,644    78     2,535   1,464
tile    SRAM            0      834     49       16     899     352
tile    partition port  0      1,015   1        6      1,022   9
tile    output port     0      0       145      0      145     87
tile    register        0      249     389      56     694     468
store   scan            0      994     4,332    0      5,326   2,577
store   SRAM            0      2,890   5,086    31     8,007   2,360
store   partition port  14     1,517   306      6      1,843   0
store   output port     0      0       212      0      212     210
store   register        0      2       17       0      19      18
top     scan            0      978     1,932    36     2,946   1,634
top     top port        2      847     1,723    125    2,697   957
top     partition pins  0      1       3,554    0      3,555   3,189
top     reg_clk         0      1       1        0      2       0
top     output port     0      188     435      0      623     311
top     register        0      197     2,086    17     2,300   1,713
======  ==============  =====  ======  =======  =====  ======  ======

The last column counts the buffers that the routed slack does not need. On
each end's worst path, buffers are taken out in path order wherever the
least hold slack through them, at SS and at FF, stays at or above the 10 ps
margin. Each path is taken by itself, so the figure is an estimate.

Over the whole block, with four tiles, scan shift takes 18,412 buffers,
SRAM inputs 11,603, partition ports 5,931, registers 5,095, the top's
partition pins 3,555, the top's ports 2,697 and output ports 1,415.

Every hold buffer is a plain buffer. The tile uses ``BUFx2_ASAP7_75t_R``
(3,655) and ``BUFx4_ASAP7_75t_R`` (1,640). The store and the top use the
same two cells for 14,517 and 11,327 buffers, and other sizes and threshold
voltages of ``BUFx2`` to ``BUFx12f`` for the rest. No delay cell (``HB*``)
stands in any level.

2 Causes
========

2.1 Scan Hops Between Clock Nets
--------------------------------

A scan hop whose two registers hang on the same clock net almost never
needs a hold buffer. A hop between two clock nets almost always does,
because it sees the skew between two branches of the tree and the 5% derates
on the part of the tree that the registers do not share. The scan hops of
each level are given in the following table.

======  ==========  ======  ========  =======
Level   Clock nets  Hops    Buffered  Buffers
======  ==========  ======  ========  =======
tile    one         8,000   84        84
tile    two         2,352   2,016     2,439
store   one         4,141   12        12
store   two         4,570   4,067     5,297
top     one         6,969   97        97
top     two         2,045   1,868     2,828
======  ==========  ======  ========  =======

The buffered hops are short (1.7 to 2.0 um on average), so the chain order
does not make long hops. Their capture clock is 21 to 26 ps later than the
launch clock on the worst path at FF. The scan input's hold time is about
-4 ps and the clock to QN delay about 30 ps there, so a hop of 15 ps of
skew or more misses the 10 ps uncertainty and the 10 ps margin. The chains
are ordered along a curve over the core before the tree is built, and the
tree's leaf clusters and the clock gates' groups do not follow that curve.
The scan flops hang on 295 clock nets in the tile, 371 in the store and
224 at the top, but in the store every other hop joins two of them.

2.2 Padding Beyond the Margin
-----------------------------

The router's hold repair also pads ends that already meet the margin, by up
to 0.6% of the cell area in each call, as the repair itself reports. The
flow runs it at the clock tree stage, twice in the routing stage and once in
the ECO. In the tile's routing stage, 299 ends that were at most 5.5 ps
short of the 10 ps margin took 1,044 buffers, and after detailed routing 29
ends at most 2.7 ps short took 1,184. Trial B of section 3 leaves this
padding out and needs 1,866 fewer hold buffers in these two stages.

At the top, the repair on the global routes read 4,074 ends failing setup
(worst -411 ps) and 2,831 ends failing hold (worst -70.9 ps at FF). After
detailed routing and extraction, 285 ends failed setup (worst -41.5 ps) and
no end failed hold (46 were under the margin, worst +4.1 ps). The repair on
the global routes added 8,572 hold buffers against that estimate, and 6,564
of the 9,731 buffers of the stage are spare on the routed layout. On the
store's clock tree database the global-route estimate puts the mean register
clock at 187.3 ps at FF, against 162.9 ps on the placement estimate and
166.6 ps routed. On the tile's it moves by 0.8 ps.

2.3 SRAM Inputs
---------------

The store's 8,007 SRAM buffers sit on 1,522 SRAM input pins, 5.3 buffers and
about 90 ps at FF for each. The SRAM model asks 50 ps of hold. On the worst
hold path of each bank the SRAM's clock arrives 24 to 34 ps after the
launching register's in the south banks and 45 to 68 ps after it in the north
banks, whose clock pins have a second buffer at the die's edge. The launching
registers stand 145 um from the SRAMs on average. The same paths leave only
4 to 34 ps of setup at SS.

The flow frees the LVT delay cells ``HB*_ASAP7_75t_L`` for hold repair at
the clock tree stage and in the ECO, but the router's hold repair chooses
among its RVT buffers alone, so it never uses them. With
``HB*_ASAP7_75t_R`` free it used ``HB1xp67`` to ``HB4xp67``, which give 13
to 42 ps at FF against 14 to 21 ps for ``BUFx2_ASAP7_75t_R``, with less
area for each ps. The routing stage bars every delay cell.

2.4 Partition Ports
-------------------

Each partition takes a minimum input delay of 0 from its own mean register
clock, so every input path is padded inside the partition. The top's routed
timing shows how early the data really comes. The following table gives the
earliest and median arrival at the partitions' data inputs, counted from
the partition's mean register clock (pin arrival plus the view's mid tree
delay), and the top's hold slack at those pins.

=========  ======================  =====  ======  ======  ======  =======
Partition  Inputs                  Pins   Corner  First   Median  Slack
=========  ======================  =====  ======  ======  ======  =======
tile       load_data               512    FF      146.9   189.0   185.9
tile       row_end                 64     FF      85.4    134.6   121.9
tile       cfg_row_limit           36     FF      78.6    128.2   118.0
tile       col_rsp_data            1,024  FF      34.0    49.6    56.4
tile       load_data               512    SS      253.4   324.9   345.3
tile       cfg_row_limit           36     SS      182.0   264.3   273.8
tile       col_rsp_data            1,024  SS      81.3    119.1   158.4
store      load_data               512    FF      17.3    77.9    59.0
store      col_req_addr            96     FF      36.6    62.1    78.0
=========  ======================  =====  ======  ======  ======  =======

Times are in ps. In each tile, the 197 input ends that top registers drive
carry 395 buffers, at most 45.3 ps on one end, although the top's data
arrives at least 78.6 ps late at FF. The 260 ends that the store drives
(``col_rsp_*``, ``col_req_credit``) carry 627. The store's ``load_data``
ends carry 1,571 buffers, and some of their data arrives 17.3 ps after the
store's mean, so a uniform budget there would only move the buffers to the
top.

At the top, 3,475 of the 3,555 partition pin buffers sit on the store's
``col_rsp_data`` outputs to the tiles. The store's mean register clock is
31.5 ps earlier than tile 0's at FF and 52.6 ps at SS, and both sides pad
the path for their own budget, uncertainty and margin. On the routed top
these pins keep at least 56 ps of hold slack at FF (73 ps on the median
pin), and 3,189 of the 3,555 buffers are spare. All but one were added by
the routing stage.

2.5 Candidates Ruled Out
------------------------

The corner scaling of the partitions' insertion delay does not add hold
buffers. Against the top's mean register clock the partitions' mean clocks
stand at -56.8 ps (store), -4.2 ps (tile 0) and -34.0 ps (tile 2) at SS, and
at -25.7, +5.8 and -14.1 ps at FF. The partitions are relatively later at
FF, which helps the paths from the partitions to the top, and the paths from
the top into the partitions keep 59 ps (store) and 118 ps (tile) or more of
hold slack at FF. Long scan hops are ruled out by section 2.1.

3 Trials
========

The clock tree and routing stages of the tile and the store were run again
from the placed databases of runs 145 and 085, with copies of
``flow/cts.tcl`` and ``flow/route.tcl`` changed for each trial, in a folder
of their own, with two threads and no ECO. Trial A, the unchanged flow,
reproduced both layouts exactly. In trials D to F each scan chain kept its
head and tail, and its body was regrouped by clock net in the order in which
the nets first appear along the old chain. The results are given in the
following table.

=====  =====  =================================  ======  ======  ======  =====  =====
Level  Trial  Change                             Tree    Route   Cells   SS     FF
=====  =====  =================================  ======  ======  ======  =====  =====
tile   A      none                               2,909   2,228   49,611  +5.7   +11.0
tile   B      no padding beyond the margin       2,148   1,123   47,741  +0.0   +10.1
tile   C      RVT delay cells free for hold      1,857   2,455   48,778  +1.6   +9.3
tile   D      chains regrouped by clock net      2,254   808     47,544  +2.9   +12.1
tile   E      B and D                            1,850   416     46,745  +0.8   +10.1
tile   F      B, C and D                         740     572     45,756  +0.5   +9.3
store  A      none                               5,553   11,178  62,907  +0.0   -1.2
store  C      RVT delay cells free for hold      3,528   6,877   57,813  -0.3   +0.5
store  F      B, C and D                         779     2,602   50,132  +0.1   +0.8
=====  =====  =================================  ======  ======  ======  =====  =====

The tree and route columns give the hold buffers that each stage reported,
and the last two columns the worst setup slack at SS and hold slack at FF
after routing, in ps. The regrouping cut the hops between two clock nets from
2,352 to 352 in the tile and from 4,570 to 501 in the store. The hold
buffers left after routing in trials A and F are given by class in the
following table, from the script.

======  ==============  =======  =======
Level   Class           Trial A  Trial F
======  ==============  =======  =======
tile    scan            2,456    100
tile    SRAM            883      328
tile    partition port  1,016    596
tile    output port     145      7
tile    register        639      235
store   scan            5,326    153
store   SRAM            7,976    2,383
store   partition port  1,837    852
store   output port     212      0
store   register        19       5
======  ==============  =======  =======

Trial F leaves the tile 3,855 cells (7.8%) and 4.2% of cell area smaller,
and the store 12,775 cells (20.3%) and 11.6% of cell area smaller. In trial
F, 2,323 of the store's 2,383 SRAM input buffers are RVT delay cells
(``HB1xp67`` to ``HB4xp67``). Trial A's store ends its routing
stage 1.2 ps short of hold at FF, as run 085's did before its ECO. Trial C's
store misses setup at SS by 0.3 ps, and the trials other than A end under
the 6 ps setup margin and some under the 10 ps hold margin, which the ECO
stage would take up.

4 Proposed Fixes
================

These were not applied to the flow. Each of them changes the layout of every
level, which would then need its closure and whole sign-off again, and the
closing sign-off of commit 06ced09 was made on the layouts without them.

1. Regroup each scan chain by clock net after the tree is built, before
   timing repair, and write the chain description again. Trial D saved
   2,067 cells in the tile. On the hop counts of section 2.1 the store and
   the top would save about 4,900 and 2,500.
2. Keep hold repair to the ends that miss the margin, with the router's
   option for it. Trial B saved 1,870 cells in the tile.
3. Free ``HB*_ASAP7_75t_R`` instead of the LVT delay cells for hold repair,
   in the routing stage too. Trial C saved 833 cells in the tile and 5,094
   in the store.

Together (trial F) they saved 3,855 cells in each tile and 12,775 in the
store, about 28,200 cells over the five partitions, before the ECO stage.

A budget of 50 ps for the minimum input delay of the tile's inputs from top
registers would remove their 395 buffers in each tile and leave the top's
earliest arrival 28.6 ps above it at FF, before the top's own uncertainty
and margin. It changes the partition's port budget and its sign-off
configuration, and was not tried.

5 Not Checked
=============

The top was not rebuilt with any change, and the store only with trials C
and F. The ECO and final stages were not run in the trials, and neither
were scan shift simulation, sign-off or flat timing, so the trial layouts
are not shown to pass. The regrouped chains were not written out, their
wire length was not measured, and the new hop order was not simulated. The
partition port arrivals rest on the partitions' timing views, not on flat
timing. The store's 6,300 cells of growth from run 083 were not traced,
because run 083's layout is no longer kept. The spare counts take each path
by itself and would be smaller where buffers share paths. Shift-mode hold
was not timed by the script, which times the functional constraints, where
the scan input's hold check is active too.
