============================================
Run 010: Clock Tree of the Placed Partitions
============================================

The clock tree stage (``flow/cts.tcl``) was run on the placed tile and store
(``build/<level>/3_place.odb``) with three threads each, SS and FF loaded
together. The SDC was read again once the tree stood, so the port budgets
count from the mean register arrival, and setup was repaired at SS and hold
at SS and FF.

1. First Attempt
================

The SRAM clock pins were taken off the clock nets before the tree and joined
straight to the register leaf whose driver lay nearest each pin. In the store
that failed. Every SRAM clock pin sits at the upper left corner of its macro,
so the eight banks of the north band have theirs at the die's north edge,
110 to 128 um from the nearest leaf. Three south banks shared one leaf, which
then drove 98.7 fF with a slew of 173 ps at its registers:

.. code-block:: text

   13   98.65  173.26   83.35  306.30 ^ clkbuf_leaf_30_clk/Y (BUFx8_ASAP7_75t_L)
               192.97   31.07  337.37 ^ load_idle$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -37.45   slack (VIOLATED)

The port register ``load_idle`` on that leaf was clocked 77 ps after the mean
and missed its output budget. Hold repair stopped at its default cap of 20%
of the cells in buffers (RSZ-0508) with the input ports still 55 ps short,
and a second setup pass could not win back the three hold buffers it had put
on the store's grant path to the SRAM address.

2. Fix
======

Each SRAM now gets a BUFx12f of its own, placed beside the leaf buffer
nearest its clock pin and fed from that leaf buffer's input, so the SRAM
sees the arrival of its registers while the leaf keeps its load. The delay
cells (``HB*_ASAP7_75t_L``), which the platform bars, are freed for hold
repair alone, and the hold buffer cap is 60%.

The results before and after the fix are given in the following table. Slack
is by the placement estimate, in ps.

==========  =========  ========  ==========  =========  =========
Level       Attempt    Cells     Setup SS    Hold SS    Hold FF
==========  =========  ========  ==========  =========  =========
wgu_store   first      51,335    -32.9       -55.5      -41.0
wgu_store   fixed      54,441    +0.1        +13.9      +2.2
wgu_tile    fixed      36,897    +1.4        +27.5      +10.0
==========  =========  ========  ==========  =========  =========

The tile's first report was overwritten by the second run. Its log kept hold
at +25.7 ps (SS) and +9.8 ps (FF). Its SRAM pins lie within 38 um of a leaf,
so the fix changed little there.

3. Left Open
============

The store took about 17,000 hold buffers, 31% of its cells, mostly on the
SRAM inputs and on the input ports. The input ports have a minimum delay of
0 ps against the mean register arrival, so every input register needs about
55 ps of padding at SS. The north banks' clock wires of over 100 um were not
yet looked at. Routing of these checkpoints is the subject of run 011.
