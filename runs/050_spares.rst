=====================================
Run 050: Spare Cells at Placement
=====================================

Spare cells were added to the placed tile, store and top by
``flow/spares.tcl``, which placement sources after its own legalization. Each
level gets one cluster on every square of a 40 um grid that holds rows, one
cluster beside each part of the logic that the A1 stepping changes, and one
more wherever rows lie beyond 27 um of a cluster. A set holds one SDFHx1,
NAND2xp5, NOR2xp33, INVx1, AO21x1, OA21x2, XOR2xp5 and BUFx2, all LVT, with
a TIELOx1 driving every input of the set, the flop's clock included. The
number of sets follows from the level's share setting.

The placement script was being changed for scan stitching and pin buffers
while this run was made, and the tile and store stopped in it on a setting
that only the top defines. The spares were therefore added to the placed
checkpoints of each level in a separate session that ran the same
``flow/spares.tcl`` with the level's settings, and the slack was read in that
session before and after. The top was also taken through ``make place`` with
the spares in place, which gave a share of 2.60% and a reach of 29.5 um
before the change to the reach described below.

1. Clusters
===========

The figures below are those of ``scripts/check_spares.py`` on the DEF of each
session. Reach is the distance from a cell's centre to the centre of the
nearest spare flop.

==========  ========  ====  ===========  ==========  =========  ===========
Level       Clusters  Sets  Spare cells  Area (um²)  Share (%)  Reach (um)
==========  ========  ====  ===========  ==========  =========  ===========
wgu_tile    21        7-8   1,192        136.9       2.51       25.2
wgu_store   53        3-4   1,488        170.8       2.80       27.0
wgu_top     76        2-3   1,336        153.4       2.73       26.5
==========  ========  ====  ===========  ==========  =========  ===========

At the top, legalization in the crowded south strip moved one cluster 8.9 um,
which left a cell in the channel between tiles 0 and 1 at 29.3 um from a
spare flop:

.. code-block:: text

   max displacement            8.9 u
   spare reach: round 1 added 4 clusters for 45 cells
   max displacement            1.9 u

A cell beyond 27 um now gets a cluster of its own and the rows are legalized
again, so that buffers added later keep some margin. The tile's two lane
clusters lie within 10 um of the rounding logic of each lane, and the top's
within 10 um of the load decoder's busy column load term and of the status
register.

2. Timing
=========

Placed slack at SS, by the placement estimate, before and after the spares
were added in the same session, is given in the following table (ps).

==========  ==========  ==========  ===========  ===========
Level       WNS before  WNS after   TNS before   TNS after
==========  ==========  ==========  ===========  ===========
wgu_tile    +21.5       +21.5       0.0          0.0
wgu_store   +24.7       +24.7       0.0          0.0
wgu_top     -425.2      -426.6      -7,290.4     -7,749.4
==========  ==========  ==========  ===========  ===========

The top's negative slack comes from its placement before the spares. Their
own share of it is 1.4 ps of WNS and 459 ps of TNS, from cells that
legalization pushed aside in the south strip.

3. Checks
=========

The clock tree stage ran on the tile with its spares. It built the tree over
7,768 sinks, the spare flops not among them, and every spare was still in
place afterwards, at 2.39% of the grown cell area. Repair left the tie nets
alone, with this warning:

.. code-block:: text

   [WARNING RSZ-9918] 149 constant output(s), such as spare_round_0_0_tie/L,
   hold too many pins or too much wire and were left so.

``signoff run --early`` passed on the tile's DEF with spares (SIGNOFF
PARTIAL, 5 checks passed). The check fails as it should on the tile's DEF
without spares and on a copy with one spare input taken off its tie:

.. code-block:: text

   FAIL no spare cells (instances named spare_*)
   FAIL spare area 0.00% of cell area, under 2.0%
   FAIL no spare flop
   FAIL rounding logic g_lane[0].u_lane.u_accum_adder: no spare AO21|OA21, INV within 10 um
   SPARES FAIL 5 findings

   FAIL spare_grid_0_0_0_NAND2xp5/A is not tied
   SPARES FAIL 1 findings

4. Not Checked
==============

Detailed routing of the tile stopped at pin access to the SRAMs (DRT-0073),
as in run 011, so whether every tie connection stays on M2 and above was not
seen on a routed layout. The check judges it only on a routed DEF. The share
after routing is not known at any level, and at the top not even after the
clock tree. The timer lists each spare flop as an unclocked register pin in
``check_setup``. Equivalence of a netlist with spare flops against the RTL
was not run. An earlier top placement had lost the net
``u_load_decoder.busy_column_load`` in repair, and the check fails on such a
layout, since the A1 change connects to that net.
