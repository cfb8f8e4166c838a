.. ============================================================================
.. 106_top_grid_halo.rst
.. Top grid cut back from partition edges
.. ============================================================================

=========================================
Run 106: Top Grid Held Off the Partitions
=========================================

In the floorplan of the wider tiles (run 140) the top's detailed routing
left 50 M5 spacing violations, all at y = 174.563 um against net VDD, and
the ECO stage stopped on two nets touching other metal (RCX-0577). Tile 0's
and tile 3's north edges now lie at 174.42 um, 0.2 um below a VDD strap of
the top's M6 grid, which repeats every 4.32 um. The top's M5 VDD straps took
a via to that strap and so ran down to 174.62 um, beside the tiles' M5 pins
on their north edges, whose escape wires end 0.057 um below the strap ends.
In the old floorplan the nearest M6 straps lay 1.44 and 1.82 um above the
edge. Moving a tile by a row does not help, since the tile's height is
1.62 um past a multiple of 4.32 um and the channel would then exceed 12 um.

The top's own M5 and M6 straps now stop the macro halo (1.08 um) short of
every partition edge (``flow/pdn.tcl``), as they already did at the SRAMs.
The partitions' own grids are not affected. The run was ``make
LEVEL=wgu_top THREADS=4 final`` in the scratch checkout of run 140 with
this change.

============================  =====================  =========
Figure                        Run 140                Run 106
============================  =====================  =========
Router violations (route)     50                     0
Router violations (final)     ECO stopped            0
Setup at SS (ps)              +12.9 (route)          +43.0
Hold at SS / FF (ps)          +32.6 / +10.5          +36.5 / +12.5
Cells (final)                 49,893 (route)         47,674
SLVT share                    14.0%                  21.0%
============================  =====================  =========

Sign-off's grid check passed on the routed top. Its IR drop run was stopped
by a time limit of 900 s before it ended, so the top's static drop with the
cut-back grid is not measured; the grid loses about one M5 strap pair on
each side of every channel. No other sign-off check was run on this layout.
The slack of the kept net ``busy_column_load`` read 107.2 ps.
