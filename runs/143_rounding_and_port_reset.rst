.. ============================================================================
.. 143_rounding_and_port_reset.rst
.. Rounding-net slack in the tile and the top's port reset
.. ============================================================================

==============================================
Run 143: Rounding Nets and the Top Port Reset
==============================================

Flat timing of the whole hierarchy (``make flat-timing``) and the kept-net
check (``scripts/check_eco_nets.py``) were run on the routed levels of
commit 387e646. Both failed.

The kept-net check found ``result_lsb`` at 66.8 ps of setup slack at SS in
lane 0 and 108.5 ps in lane 1 of every tile, against the 110 ps that the
specification keeps for the A1 rounding change. Its worst path runs from
``normalized_3[40]`` through the rounding incrementer to ``result[19]``, 17
cells and 586 ps of data path. The ECO now tightens every path through the
kept nets by 110 ps with ``set_max_delay`` for one setup repair, and frees
them again with ``unset_path_exceptions``. The repair resized cells on the
incrementer. The tile kept its worst slack and routed clean (commit
0d539d3).

Flat timing then read -6.3 ps at SS on ``drain_valid`` and ``load_ready``,
from ``u_port_reset.stage2``, which forces both low. The placer had put the
synchronizer far from the south-edge ports, and five slew buffers took 200
ps on the way. Its stages are now held beside ``load_ready`` during global
placement (``SYNC_BESIDE_PORT``, commit e79a5c1). The top's flow had read
+18.2 ps on these paths, because its port reference is the mean clock
arrival of the top's own registers, while flat timing takes the mean over
every register of the hierarchy.

The figures before and after are given in the following table, in ps at SS
unless marked.

===========================================  ===========  ============
Figure                                       Before       After
===========================================  ===========  ============
result_lsb, lane 0 / lane 1 (tile alone)     66.8/108.5   120.9/117.9
Worst kept net in the top's flat timing      66.8         117.9
Tile setup / hold at FF (flow)               +6.0/+10.9   +6.0/+10.9
Flat func setup / hold                       -6.3/+19.4   +4.4/+23.2
Flat func hold at FF                         +6.9         +10.9
Flat shift setup / shift hold at FF          +96.3/+6.9   +180.0/+10.9
Top setup / hold at FF (flow)                +18.2/+12.5  +8.2/+11.6
Top cells (flow)                             50,539       55,330
===========================================  ===========  ============

Every own check of ``make signoff`` passed on commit e79a5c1: floorplan,
spares, scan and equivalence at each level, flat timing at SS and FF in both
modes, the tile's own timing, the cell sum (317,342, 109.4% of 290,000), the
kept nets by name and slack, and the four-state reset check.

The top's routing stage added about 4,800 more cells than before, most of
them hold buffers, and the cause is not yet known. The A1 change itself was
not tried on a copy of the routed database.
