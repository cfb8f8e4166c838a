====================================================
Run 102: Block Pins off the Top's Routing Tracks
====================================================

Run 102 placed the top on both partitions' final views and built its
clock tree (run 103 gives the figures). It was the first top to reach
detailed routing. Global routing
finished, and the detailed router stopped before its first iteration.

::

   [ERROR DRT-0073] No access point for u_tile0/scan_out[0] (wgu_tile). 3507 pins have none
   (fakeram_256x64/addr_in[0] N: 1, ..., wgu_store/col_req_addr[0] N: 1, ...,
   wgu_tile/load_data[35] FN: 1, wgu_tile/load_data[35] FS: 1, wgu_tile/load_data[35] N: 1,
   wgu_tile/load_data[35] S: 1, ...). 3507 pins of blocks lie on no track of their layer
   (place_macro puts them on tracks), or fixed metal shuts them in.

1. Cause
========

Every partition pin lies on a track of the partition's own M4 or M5 grid,
0.012 um past a multiple of the 0.048 um pitch from the partition's origin,
and every pin of the row-pointer SRAM lies on M4 in the same way. The top's
M4 and M5 tracks have the same offset and pitch from the die's origin. A
block therefore lands its pins on the top's tracks only where its corner
stands on a multiple of 0.048 um in the pin's direction, with the block's
own height or width taken into account where it is mirrored.

The corners of ``MACRO_PLACES`` had been chosen on the site and row grid
alone. The pins found on and off the top's tracks were counted from the
floorplan database, and are given in the following table.

=============================  ======  ===================  ===========  ==========
Block                          Orient  Corner (um)          Signal pins  Off track
=============================  ======  ===================  ===========  ==========
``u_tile0``                    R0      32.022, 22.14        565          M5 279, M4 286
``u_tile1``                    MX      32.022, 178.74       565          M5 279
``u_tile2``                    R180    384.102, 178.74      565          M5 279
``u_tile3``                    MY      384.102, 22.14       565          M5 279, M4 286
``u_store``                    R0      192.186, 22.14       1,681        M5 537, M4 1,144
``u_sequencer.u_table``        R0      14.202, 150.12       139          M4 139
=============================  ======  ===================  ===========  ==========

2. Fix
======

A partition's x corner must be a multiple of 0.048 um and lie on the site
grid, which starts at 1.08 um with a step of 0.054 um. Both hold at 1.296 um
past a multiple of 0.432 um. A y corner of an unmirrored block must be a
multiple of 0.048 um on the row grid, which gives the multiples of 2.16 um.
A tile mirrored top to bottom has its pins at its height less their own
offset, and 146.34 um is 0.036 um past an M4 pitch, so its corner stands
1.62 um past a multiple of 2.16 um. Each block was moved to the nearest
such corner, as given in the following table.

=============================  ======  ===================  ===================
Block                          Orient  Before (um)          After (um)
=============================  ======  ===================  ===================
``u_tile0``                    R0      32.022, 22.14        31.968, 21.60
``u_tile1``                    MX      32.022, 178.74       31.968, 178.74
``u_tile2``                    R180    384.102, 178.74      384.048, 178.74
``u_tile3``                    MY      384.102, 22.14       384.048, 21.60
``u_store``                    R0      192.186, 22.14       192.240, 21.60
``u_sequencer.u_table``        R0      14.202, 150.12       14.202, 149.04
=============================  ======  ===================  ===================

The south strip loses 0.54 um, and the channel between the tiles of a
column and the gap north of the store grow by as much. The gaps between
the partitions' columns change by 0.108 um at most. With the
new corners, no signal pin of any block is off the top's tracks. The rule
and its derivation stand beside ``MACRO_PLACES`` in
``flow/settings/wgu_top.tcl``.

The first placement on the new floorplan reached the clock tree stage and
stopped there, because the store was being placed again at the same time
and the flow had taken the store's placement view, which has no fast
corner. Runs 103 and 104 therefore read one held copy of both partitions'
final views, named by ``PARTITION_VIEW_DIR``.

3. Results
==========

Run 104 routed on the new floorplan. The detailed router found access
points on every pin and ended its first route with no violation.

::

   [INFO DRT-0195] Start 5th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

=============================  ==============  ==============
Figure                         Run 102         Run 104
=============================  ==============  ==============
Block pins without access      3,507           0
Router violations at the end   not reached     0
=============================  ==============  ==============

4. Not Checked
==============

The M6 supply pins of the partitions are not on the top's M6 tracks either
(68 shapes in a tile, 140 in the store). The power grid joins them by vias,
not by the router, so they were not moved for, and the grid and LVS checks
of sign-off judge that joint.
