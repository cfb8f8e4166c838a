=======================================================
Run 011: Routing of the Placed Partitions Stops at Pins
=======================================================

The routing stage (``flow/route.tcl``) was run on the clock tree databases of
run 010. Global routing completed at both levels, and detailed routing stopped
before its first iteration because the router found no access point on the
SRAM pins of some macros.

1. Global Route
===============

Neither level overflowed the real tracks. The figures against the capacity
left after the layer adjustments are given in the following table.

==========  ==================  ============================  ===================
Level       Over adjusted cap   Tightest place (um)           Die above 100%
==========  ==================  ============================  ===================
wgu_tile    3 tracks            (71.8, 61.6), 106%            0.0%
wgu_store   3,967 tracks        (77.5, 108.3), 114%           4.4%
==========  ==================  ============================  ===================

The store's crowding sits in the crossbar band between the bank rows, where
the 16 banks meet the eight lane ports.

2. Failure
==========

.. code-block:: text

   [ERROR DRT-0073] No access point for g_lane\[0\].u_lane.u_accumulators.g_macro\[1\].u_sram.u_macro/rd_out[0]
   (fakeram_256x64). 397 pins have none (fakeram_256x64/addr_in[0] N: 3, ...). 397 pins of blocks lie on
   no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The store stopped the same way with 2,136 pins on eight ``fakeram_256x128``.
The failing macros are exactly those whose lower edge is not on a multiple of
0.048 um: the three upper macros of the tile's stacks at y = 46.44 um and the
eight north banks of the store at y = 216.54 um. Every SRAM pin is on M4,
whose tracks run at a pitch of 0.048 um from an offset of 0.012 um, and each
pin's centre lies 0.012 um above a multiple of 0.048 um from the macro's
origin. A macro at 46.44 um (967.5 pitches) therefore has every pin halfway
between two tracks. The macros at y = 2.16 um (45 pitches) routed their pins.

3. Fix
======

The macro rows must stand on a multiple of 2.16 um, the least common multiple
of the row height (0.27 um) and the M4 pitch. The change belongs to the
floorplan's macro placement, and run 012 shows it on a copy of that script.
No DEF, GDS or timing view was written from these databases.
