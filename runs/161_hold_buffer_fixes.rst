.. ============================================================================
.. 161_hold_buffer_fixes.rst
.. Hold repair fixes of run 149 applied to the flow
.. ============================================================================

=============================================
Run 161: Hold Repair Fixes in the Flow
=============================================

The fixes that run 149 tried on copies of the placed tile and store were put
into the flow, and every level was built again to its final database with
``make final views LEVEL=<level> THREADS=4``, the tile and the store side by
side and then the top on their new views. The tile's and the store's stages
up to placement were copied from the build of commit b49d9ad, whose stamps
matched that commit, because no change reaches them. Whenever a settings
file, the tool include or a stage script changed in a way that an earlier
stage does not read (a variable that only later stages use, or the input
margin of section 1.5, which only the top sets), the stamps of those earlier
stages were written again with ``make -o`` instead of running them:
placement and before at every level, the clock tree for the store and the
top, routing for the store, and routing and the ECO for the tile and the
store at the end. Each time, ``make final views`` then ran only the later
stages. The top was built from synthesis on the partitions' new views, and
its clock tree stage was kept when only its routing settings changed. Each
level was then timed by ``signoff run --only timing`` in a folder of its
own.


1. Causes and Changes
=====================

1.1 Scan Hops Between Clock Leaves
----------------------------------

The chains were stitched along a curve over the core before the tree
existed, so about every other hop joined two leaves of the tree and took
hold cells for their skew (run 149, section 2.1). The clock tree stage now
runs ``flow/scan_regroup.tcl`` after the SRAM clock pins join the register
tree and before timing repair. It traces every chain from its ``scan_in``
port, keeps its head and tail, takes the body leaf by leaf in the order in
which the old chain first reaches each leaf, connects each moved scan input
straight to the QN of its new predecessor, and removes the hop buffers that
drive nothing afterwards. It stops on a hop that inverts or reaches more
than one scan input. Synchronizer stages are in no chain and the tail keeps
its place, so no chain ends on a synchronizer's first stage. The chain
description ``scan_chains.txt`` is written again, so the shift test and the
metal-only changes follow the new order, and ``make scan-check`` now takes
the latest stage database of each level that exists, which fails the test
where it predates the regrouped description.

The regroup logged the following lines.

.. code-block:: none

   wgu_tile:  scan regroup: 4 chains, 2333 scan inputs moved, 1 hop cells removed, hops between clock nets 2352 before and 352 after
   wgu_store: scan regroup: 4 chains, 4543 scan inputs moved, 9 hop cells removed, hops between clock nets 4570 before and 501 after
   wgu_top:   scan regroup: 4 chains, 2263 scan inputs moved, 10 hop cells removed, hops between clock nets 2284 before and 283 after

The chain wire grows from 16,009 to 21,523 um in the tile and from 16,283
to 31,544 um in the store (sum of the Manhattan hops between cell centres),
because the leaves of one chain are scattered over its region.

1.2 Padding Beyond the Margin
-----------------------------

Hold repair also padded ends that already met the margin. Every hold repair
of the flow (clock tree, both repairs of the routing stage, ECO) now passes
the router's option that keeps nothing in hand at those ends, through
``HOLD_REPAIR_ARGS`` of the tool include.

1.3 Delay Cells
---------------

The router's hold repair chooses among RVT cells alone, so the LVT delay
cells that the settings freed were never used. ``HOLD_DELAY_CELLS`` now
names ``HB*_ASAP7_75t_R`` at every level, and the routing stage frees them
around both of its repairs as the clock tree stage and the ECO already did.

1.4 Global-Route Estimate of the Clock
--------------------------------------

The hold ends that the routing stage found short on the global routes were
timed again on the routed and extracted layouts. On 1,351 ends of the top
within 10 ps of hold at FF on the global routes (108 of them failing), the
capture clock read 54.0 ps later on average (median 57.5 ps, 4.6 to 74.3 ps)
than on the extracted layout of run 154. On the 271 ends that the placement
estimate also put within 10 ps, it read 2.5 ps earlier than the extracted
layout. In the store, timed on the clock tree database and the routed layout
of this run's second store build, on 679 such ends (483 of them port
registers), it read 29.3 ps later (median 29.8 ps). Hold repaired against
the global routes thus pads these ends for a clock that arrives earlier once
routed. In the store it left ``load_data`` ends with up to 13 ps of hold
beyond the margin and an ``HB3xp67``, and the first store layout of this run
missed setup at sign-off by 1.5 ps there (section 3). The top and the store
now set ``HOLD_AFTER_EXTRACTION``, and their routing stage repairs setup
alone on the global routes and hold only on the extracted wires. The
router's setup repair still mends hold misses below zero on its own, which
put 1,919 buffers into the top and 665 into the store on the global routes.

1.5 Knock-on Fixes
------------------

The repair on extracted wires picked the port budgets' reference register
before routing. It now reads the constraints again after the parasitics, as
the ECO does, and then reads the tile's ``scan_in`` ends 3.6 ps worse at FF
than before, as the ECO does.

The ECO tightened the A1 rounding paths of the tile to their 110 ps of
room in one repair. On the new tile that repair stopped at 62.5 ps on lane
0's ``result_lsb``, because the router gives up early on a miss over 4% of
the period. It now asks for the room 20 ps at a time, which gave 116.1 and
131.9 ps.

In the store, the ECO's trim of hold cells on late paths now also takes the
two smaller RVT delay cells, and ends that stay short of hold after the
ECO's own cell have their hold cells swapped (``ECO_HOLD_SWAP_CELLS``)
where setup keeps its margin. The swap took 4 cells on the second store
layout and found nothing to do on the final one, where the trim took 60.

Flat timing of the hierarchy takes the top's stream input budget from the
mean clock arrival over every register, the partitions' included, and the
top alone from its own registers. At FF the first reference stood 19.4 ps
earlier. Padded to the top's own margin, the second top layout of this run
read +8.1 ps of hold at ``load_data[85]`` alone and -11.3 ps in flat
timing, where the padding beyond the margin had covered the difference
before. The top's repairs on extracted wires and its ECO now take the
minimum delay of ``load_valid``, ``load_last``, ``load_data`` and
``drain_ready`` 20 ps lower (``INPUT_HOLD_EXTRA``), and sign-off reads the
constraints as written.

The tile was also tried with the store's ECO cells for ends short of hold
(``ECO_HOLD_CELL``). It brought the tile's hold to 10.0 ps at FF but left
``col_rsp_data_q[215]`` at -2.9 ps of setup at SS after routing, because the
cell's wires cost 9 ps more than the ECO estimated, so it was left out.


2. Results
==========

The levels before (the layouts signed off in run 156) and after are given
in the following table. Hold cells are counted by name (``hold<n>`` and
``eco_hold<n>``) in the final DEF, cells and area from the final stage's
report, and slack and port skew from ``signoff run --only timing``. The
port skew is that of ``clk`` in the functional mode, the worst over SS, TT
and FF.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         Tile        Tile        Store       Store       Top         Top
                               before      after       before      after       before      after
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Hold cells                     5,295       1,449       15,407      1,980       10,505      3,671
of which delay cells           0           1,393       0           730         0           2,075
Routed logic cells             49,767      46,057      62,944      48,971      53,476      45,801
Cell area (um2)                7,653.8     7,327.3     8,535.9     7,369.1     7,396.1     6,775.4
Setup at SS (ps)               +4.1        +5.0        +1.8        +0.6        +11.1       +10.6
Hold at FF (ps)                +10.4       +5.8        +1.5        +1.3        +12.1       +5.2
Port skew (ps)                 8.2         8.3         17.7        17.5        9.5         13.3
=============================  ==========  ==========  ==========  ==========  ==========  ==========

Over the six instances, ``scripts/check_cells.py`` counted the routed logic
cells below against the specification's 290,000.

.. code-block:: none

   before  315488 logic cells, 108.8% of 290000 (at most 319000)
   after   279000 logic cells, 96.2% of 290000 (at most 319000)

The hold cells in each stage database of the levels are given in the
following table, counted by name as above. The setup repair of the clock
tree and routing stages mends hold misses below zero on its own, and its
cells are counted with the stage.

======  ==========  ==========  ==========  ==========  ==========
Level   Run         Place       Tree        Route       ECO
======  ==========  ==========  ==========  ==========  ==========
tile    156         3           2,912       5,139       5,295
tile    161         3           744         1,448       1,449
store   156         14          5,582       15,370      15,407
store   161         14          899         1,978       1,980
top     156         2           2,891       10,262      10,505
top     161         2           826         3,657       3,671
======  ==========  ==========  ==========  ==========  ==========

The final stage adds none. In the top's routing stage of this run, the
setup repair on the global routes found 1,224 ends short of hold (worst
-74.7 ps) and added 1,919 buffers, and the repair on extracted wires found
702 (worst -52.3 ps with the input margin of section 1.5) and added 912.


3. Closure
==========

The tile closed at its ECO with setup +4.3 ps at SS and hold +5.9 ps at FF
in the flow. Hold stays under the 10 ps margin at four ``scan_in`` ends,
each fed through its port buffer and one ``HB3xp67``: they are 4.1 ps short
with 30.7 ps of setup, and no RVT cell adds less than about 14 ps at FF for
28 ps at SS, so hold repair left them (RSZ-0064). Sign-off read +5.0 ps of
setup and +5.8 ps of hold.

The first store layout of this run repaired hold on the global routes and
ended its ECO at 0.0 ps of setup and +0.8 ps of hold. Sign-off failed it:

.. code-block:: none

   FAIL  slack        41 of 42 items passed, 1093 s
           fail setup/func/SS: -0.001471 ns (at least 0), load_data[262] to beat_data[262]$_DFF_P_/D; 10 of 19660 endpoints miss, by 0.006412 ns in all

That end carried ``BUFx2_ASAP7_75t_SL`` and ``HB3xp67_ASAP7_75t_R`` with
15.4 ps of hold at FF. With hold repaired on extracted wires (section 1.4)
the store's ECO reported the following.

.. code-block:: none

   ECO: 2 ends short of the hold margin, 2 cells added
   ECO: 60 ends short of the setup margin, 60 hold buffers trimmed
   slow_setup_ps            3.0
   fast_hold_ps             2.3

Sign-off read it 2.4 ps worse in setup, on ``load_data[108]`` into
``beat_data[108]``, and passed every timing check:

.. code-block:: none

   PASS  slack        42 of 42 items passed, 1139 s
   figures: period_ns=0.714 setup_slack_ns=0.000563 hold_slack_ns=0.001273 timed_endpoints=41416 exceptions=8 excepted_endpoints=8 max_delays_ns=0.194

The store's setup margin at sign-off is thus 1.2 ps smaller than in run
156, and its input ports stay the level's limit on both sides.

The top closed at its ECO with setup +12.5 ps at SS and hold +6.8 ps at FF
in the flow, with the input margin above, and +10.2 ps of hold in the final
stage's report on the constraints as written. The ECO's setup margin of 25 ps
was not reached, as in run 154, on ``drain_ready`` into the drain
collector's output registers. Sign-off read +10.6 ps of setup there and
+5.2 ps of hold at FF, on ``head_data[156]`` into ``store_load_data[156]``
inside the load decoder, below the flow's 10 ps on its own extraction.
Each level's timing run passed its eight groups (parasitics, electrical,
slack, corners, exceptions, constrained, clocks and sdc), with these
figures:

.. code-block:: none

   wgu_tile   figures: period_ns=0.714 setup_slack_ns=0.004981 hold_slack_ns=0.005758 timed_endpoints=43090 ...
   wgu_store  figures: period_ns=0.714 setup_slack_ns=0.000563 hold_slack_ns=0.001273 timed_endpoints=41416 ...
   wgu_top    figures: period_ns=0.714 setup_slack_ns=0.010648 hold_slack_ns=0.005194 timed_endpoints=41814 ...


4. Own Checks
=============

The project's checks that read the layouts were run on the final databases
of this run, with the results below. Flat timing ran for the top with every
partition bound, and for the tile and the store alone.

========================  ==========  ==========  ==========
Check                     Tile        Store       Top
========================  ==========  ==========  ==========
spare-check               pass        pass        pass
spare share               2.42%       2.69%       2.28%
scan-check                pass        pass        pass
equiv                     proved      proved      proved
check_floorplan.py        pass        pass        pass
flat-timing, setup SS     +4.0 ps     +4.0 ps     +7.5 ps
flat-timing, hold FF      +5.8 ps     +2.0 ps     +5.9 ps
========================  ==========  ==========  ==========

``scripts/check_eco_nets.py`` passed on the flat reports, with 119.5 and
131.2 ps of slack at SS on the two lanes' rounding nets in every tile.
``scripts/check_cells.py`` passed. The shift test took each level's
``6_final`` netlist and the regrouped descriptions:

.. code-block:: none

   SCAN 24 chains, longest 2975 flops, 9045 shift cycles
   SCAN PASS


5. Not Checked
==============

The whole sign-off was not run at any level, so DRC, LVS, the power grid,
IR drop, crossings, the bench and the A1 stepping are not shown on the new
layouts by this run. Run 162 applied the A1 changes to them and ran
sign-off's layout checks there. The regrouped chains were simulated in shift by
``make scan-check`` only, without timing. Shift-mode hold was timed by
sign-off's shift mode only. The store's chain wire doubled and was not
judged against a limit. The top's analysis of the global-route clock used
the layouts of run 154 and its own clock tree stage, not the layout of this
run. The tile was not built with ``HOLD_AFTER_EXTRACTION``, whose
global-route clock moved by 0.8 ps in run 149. A negative hold margin for
the setup repair on the global routes, which would keep its own hold buffers
out, was not tried. Hold stays under the flow's margins at sign-off in the
tile (+5.8 ps at the ``scan_in`` ends), the store (+1.3 ps) and the top
(+5.2 ps).
