================================
Run 122: Row Queue Depth of 64
================================

The calibrated cycle model of Run 121 showed that row queues of 32 entries
leave four full-mask families over the specification's 1,400 cycles at size
2, even with the table loaded long before the pass command. Short rows
leading took 1,455 cycles, and 2, 3 and 4 short rows per word took 1,408 to
1,422. The fix is a deeper queue. ``ROW_QUEUE_DEPTH`` in ``wgu_pkg`` is set
from 32 to 64. The sequencer's credit counters, the walker's queue pointers,
queue count and owed-credit counter all take their widths from it through
``$clog2``, so no other RTL changes. Both levels lint clean of width
warnings with Verilator 5.046 at sizes 2 and 1.


1 Model Figures
===============

Every run used the calibrated model with seed 1, 150 random masks and 20 of
every other family, at both sizes, with round robin. Each run took about
35 s and exited with status 1, because the random family misses 1,370 cycles
at size 2 (section 3).

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --random-masks 150 --other-masks 20 \
       --sizes 2 1 --arbiters round-robin --row-queue-depth Q --prefetch MODE \
       [--prefetch-cycles P]

The worst pass over every full-mask family except the random one is given
in the following table, in cycles. With ``on`` the command is applied once
the prefetch has come to rest.

=====  =============  =============  ===========================
Depth  Size 2, on     Size 1, on     Limiting family (size 2)
=====  =============  =============  ===========================
32     1,455*         1,407*         short rows leading
48     1,411*         1,348          short rows leading
64     1,375          1,302          short rows leading
96     1,361          1,220          short rows leading
=====  =============  =============  ===========================

At a depth of 64, back-to-back passes take at most 1,367 cycles at size 2
(empty middle band) and 1,302 at size 1. Without prefetch they take up to
1,616 and 1,600 cycles.

The lead needed by the 1,400-cycle bound was found by sweeping
``--prefetch-cycles``, the cycles from the table being stable to the
command. The worst full pass at a depth of 64 is given in the following
table. One short row per word is the limiting family at every lead below
240.

=====  ======  ======  ======  ======  ======  ======  ======  ======
Size   0       128     192     200     208     224     256     320
=====  ======  ======  ======  ======  ======  ======  ======  ======
2      1,608   1,480   1,416   1,408   1,400   1,384   1,375   1,375
1      1,592   1,464   1,400   1,392   1,384   1,368   1,336   1,302
=====  ======  ======  ======  ======  ======  ======  ======  ======

The model therefore needs 208 cycles at size 2 and 192 at size 1.


2 RTL Figures
=============

The model counts the lead from the cycle in which the sequencer may first
read the table, while the specification counts it from the last row-pointer
write. To measure the lead and the pass without lead on the RTL, a scratch
testbench (not in the repository) loaded each lane's column indices, then
the row-pointer table, and wrote a pass command of 1,024 rows through the
register port at a set delay. It recorded the cycle of the last table beat
at the load port, the edge that applied the command and PASS_CYCLES. The
masks were written with ``--write-mask`` at seeds 1 to 3 for every family.
Because the register port runs on its own clock, the lead moved in steps of
about 22 cycles.

The pass of the three masks with one short row per word at size 2 is given
against the lead in the following table.

=====  ======  ======  ======  ======  ======
Seed   -4      198     220     242     310
=====  ======  ======  ======  ======  ======
1      1,609   1,407   1,385   1,363   1,297
2      1,629   1,427   1,405   1,383   n/a
3      1,616   1,414   1,392   1,370   n/a
=====  ======  ======  ======  ======  ======

The lead was swept on the families with one to four short rows per word,
the empty bands and the long rows, three masks each (two of long row). All
of them passed 1,400 cycles from a lead of 242 cycles at size 2 and 236 at
size 1, with one short row per word the last to pass. The random, short rows
leading and short rows mixed families were run only without lead. The
specification keeps its rule of 300 cycles from the last row-pointer write,
which leaves about 58 cycles of margin over these figures. A pass shortens by
one cycle for every cycle of lead, until the prefetch has come to rest.

With the command applied 4 cycles before the last table beat at size 2, and
11 cycles before it at size 1, the worst pass over the 36 masks of each size
took 1,629 cycles at size 2 and 1,625 at size 1 (one short row per word).
Empty bands took up to 1,414 cycles at size 2 without lead. The
specification bounds a full pass without the lead at 1,700 cycles.


3 Random Masks
==============

The random masks do not meet the specification's 1,370 cycles at size 2.
Their worst pass is 1,376 cycles with prefetch (mean 1,347.3), 1,376
back-to-back and 1,387 without prefetch, and the depth does not change it.
At size 1 the worst is 1,191 cycles.


4 Result
========

The depth figures before and after are compared in the following table
(size 2, worst full mask, cycles).

=================================  ==========  ==========
Figure                             Depth 32    Depth 64
=================================  ==========  ==========
Prefetch at rest                   1,455       1,375
Back-to-back                       n/a         1,367
Model lead for 1,400               n/a         208
RTL lead for 1,400 (swept masks)   n/a         242
No lead, RTL                       n/a         1,629
Tile cells after synthesis         35,266      39,726
=================================  ==========  ==========

The tile synthesis at a depth of 64 met the 714 ps clock in the synthesis
estimate by 5 ps, and the tile placed at 43,870 cells and 66.9% utilization
in the current outline, over the 62% target.

The top-level testbench was run at a depth of 64 with ``signoff run
signoff/wgu_top.toml --only lock,design,bench``. Lock and design passed, and
the bench passed 15 of 16 items with a workload figure of 1,353 cycles. It
failed ``mask_shapes`` seed 6, whose case with the table loaded just before
the command read 1,671 cycles against the 1,400 that the testbench applies
to every full pass. That case has no lead, so it falls under the bound of
1,700 cycles.


5 Not Checked
=============

The testbench's no-lead case reads 1,671 cycles, 42 more than the worst
mask of the scratch testbench, and the cause of the difference was not
found. The no-lead bound of 1,700 rests on three masks per family and on
that one case, not on a worst-case argument. The RTL lead was not swept on
the random, short rows leading and short rows mixed families.
Back-to-back passes, loads during a pass and passes of fewer than 1,024
rows were not run on the RTL. The most-left arbiter was not run. The tile
was not routed at this depth, and its placement is over the utilization
target until the floorplan is changed.
