=================================================
Run 103: Top Pin Registers and the Clock Tree
=================================================

With the scan ports out of the functional setup check (run 101), the worst
setup slack of run 063 was -141.3 ps on the row commands from the
sequencer to the east tiles, and the drain collector had reached
-106.6 ps. Runs 101 to 104 placed the top with more registers held at the
partition pins, and runs 102, 103 and 104 went on to the clock tree. Every
run used the netlist of run 063. Runs 103 and 104 stand on the block corners
that run 102 set.

1. Cause
========

The row-command and row-credit registers that were added to break the
wires to the tiles stood beside the sequencer in the west column, as run
061 had shown, about 500 um from the east tiles. Run 062 had held them
below the tiles' pins in a scratch folder and gained 71 ps.

Run 103 missed by -39.1 ps on the column bus valid bits of the east tiles.
The worst lines of its ``3_place.txt`` are these.

::

     slack_ps logic_ps  wire_ps  startpoint                                    endpoint
        -39.1    330.3    180.1  u_load_decoder.tile_load_valid[2]$_DFF_P_/QN  u_tile2/load_valid
        -18.0    287.3    158.2  u_load_decoder.tile_load_valid[3]$_DFF_P_/QN  u_tile3/load_valid

Both registers had been placed at about (188, 104) um, in the channel west
of the store, while the pins they drive lie at (503, 168) and (503, 179) um.
After the clock tree the path took ten buffers and missed by -37.8 ps.

2. Fix
======

``PIN_REGISTERS`` in ``flow/settings/wgu_top.tcl`` now also holds the
sequencer's row-command and row-credit registers
(``u_sequencer.row_*``, ``u_sequencer.credit_in_q*``) and the column bus
valid bits (``u_load_decoder.tile_load_valid*``). Placement holds them in the
strip below the mean of their pins during global placement, as it does for
the drain and configuration registers. The column bus data registers stay
free, because holding them moved each bus's horizontal run into the strip
(run 037).

The top's tree drives each partition's clock pin early by the partition's
insertion delay, which the tree builder takes from the clock tree paths of
the partition's timing view. The row-pointer SRAM's clock pin is taken off
the tree and joined to the register tree beside its nearest leaf buffer
(5.7 um away in run 104). ``flow/partition_clocks.tcl`` reports, at the
clock tree and final stages, the arrival at each partition's registers
(pin arrival plus the view's insertion delay at the pin's slew) against the
mean arrival at the top's own registers.

3. Results
==========

Setup and hold at each stage are given in the following table, in ps. The
partition views are those of the final stages, except in run 101, which
took the store's placement view while the store was being placed again.

=====  ============================================  ========  =========  ========  ========
Run    Change                                        Place     Tree, SS   Hold SS   Hold FF
=====  ============================================  ========  =========  ========  ========
063    none (scan ports timed)                       -314.5    not run    not run   not run
101    row and credit registers held                 -38.2     not run    not run   not run
102    101, both final views                         +27.6     +0.2       20.2      5.6
103    102 on the new block corners                  -39.1     -37.8      18.3      1.7
104    103 and the column bus valid bits held        +45.1     +13.1      15.8      3.2
=====  ============================================  ========  =========  ========  ========

Run 101's miss (-38.2 ps) lay inside the drain collector, from the beat
counter in the west column to the ``drain_last`` register at the centre of
the strip, and did not return in the later runs.

The clock tree of run 104 is given in the following lines of its log.

::

   [WARNING CTS-0912] The tree of clk has a skew of 16.9 ps, and routing may add 34.9 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 154.4 - 510.3 ps, skew 356.0 ps, largest slew at a register 60.0 ps, wire 13658 um
   [WARNING CTS-0928] By the timer the registers of clk lie 133.5 ps apart, over all ways and edges, derates included.
   SRAM clock u_sequencer.u_table.u_macro    beside clkbuf_leaf_336_clk    5.7 um from its pin

The latency of 154.4 ps is the store's clock pin, which the tree reaches
first because the store's own tree is the deepest. The arrival at each
partition's registers against the top's is given in the following table,
from ``4_cts.levels.txt`` at SS.

==========  ========  ========  ==========  ===========  ===========
Instance    Pin (ps)  Tree      Registers   Mean offset  Late offset
==========  ========  ========  ==========  ===========  ===========
u_store     152.5     296.1     448.7       -47.5        -41.3
u_tile0     281.6     195.5     477.1       -19.1        -24.8
u_tile1     283.8     195.7     479.5       -16.6        -22.2
u_tile2     283.7     196.5     480.3       -15.9        -22.1
u_tile3     281.6     196.3     477.8       -18.3        -24.7
top                             496.1                    535.9 (latest)
==========  ========  ========  ==========  ===========  ===========

4. Not Checked
==============

The tree builder balances each partition pin against a late insertion
delay, and the store's registers arrive about 47 ps before the mean of the
top's own, the tiles' about 17 ps before. The top is timed through the
partitions' views, which carry their own insertion delay, so this offset is
in every top path across a partition boundary. Flat timing across the
levels was not run here. Runs 101 to 104 rest on the top netlist of run 063,
not on the RTL that is being changed now, and the placement of a single
run moved the worst path by up to 80 ps between runs 102 and 103.
