.. ============================================================================
.. 140_queue_floorplan.rst
.. Outlines for the 64-row queues, trial flow
.. ============================================================================

===========================================
Run 140: Outlines for the 64-Row Row Queues
===========================================

The 64-row lane queues (run 122) took the tile's synthesis from 30,183 to
39,726 cells. Placed in its old outline of 150.12 x 146.34 um, the tile
reached 66.9% utilization against the 62% target, with a worst setup slack of
+16.3 ps. A first outline of 158.76 x 152.82 um routed at 62.8%, still over
the target, and the final one of 160.92 x 152.82 um routed at 61.8%. Both
sides grew by multiples of 2.16 um, so that the macro rows and the lane port
tracks keep their grid, and the lane ports moved up by the 6.48 um of height.

The store spans both tile rows, so it grew to 181.872 x 315.9 um with its
lane ports moved by the same 6.48 um, and the top to 565.704 x 348.03 um,
with every block corner moved by whole tracks. The runs were made with
``make LEVEL=<level> THREADS=4 final views`` (the top with ``THREADS=6
final``) in a scratch checkout of commit d2e4254 with the flow changes of
commits f9741d6 and a351c7b, which equal the committed files.

1. Results
==========

The figures of the flow's own reports are given in the following table, in
ps at SS and FF.

=========  ==========  ========  ===========  ==========  =========  =========  ==========
Level      Stage       Cells     Utilization  Setup SS    Hold SS    Hold FF    Violations
=========  ==========  ========  ===========  ==========  =========  =========  ==========
wgu_tile   final       49,767    61.8%        +6.0        +34.8      +10.9      0
wgu_store  final       56,589    54.7%        -15.8       +16.9      +2.0       0
wgu_top    route       49,893    84.1%        +12.9       +32.6      +10.5      50
=========  ==========  ========  ===========  ==========  =========  =========  ==========

The store's one failing endpoint is the output ``load_credit``, whose
register stands far from its pin on the south edge of the taller store and
is clocked 39 ps after the mean arrival::

     291.4  291.4   clock network delay (propagated)
    ...
                             476.6   data arrival time
                            -500.0   output external delay
                             -15.8   slack (VIOLATED)

The top's 50 violations are all M5 spacing faults at y = 174.563 um, between
net VDD and signal nets, along the north edge of tile 0. The ECO stage then
stopped on two nets touching other metal (RCX-0577), so the top has no final
database in this floorplan. Summed over the six instances, the routed levels
hold 305,550 logic cells (``scripts/check_cells.py``), 105% of 290,000.

2. Not Checked
==============

No sign-off check was run on these layouts in this run. The store's output
path and the top's spacing faults are open and listed. The top's figure is
from detailed routing, before any ECO.
