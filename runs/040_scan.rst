============================================
Run 040: Scan Chain Stitching and Shift Test
============================================

The placement stage now stitches the scan chains after global placement
(``flow/scan_stitch.tcl``), and ``make scan-check`` shifts patterns through
every chain of a level's stitched netlist. The placement script was being
changed for the top's congestion at the time and stopped at the partitions,
so each level was placed in ``build/scan/`` from its existing floorplan
checkpoint with the committed placement script plus the stitching step, and
once more without it for comparison. The check was then run on those
checkpoints with ``make scan-check LEVEL=<level> SCAN_SOURCE_DIR=build/scan/stitched``.

1. Chains
=========

Each partition has four chains on ``clk``. The top has three on ``clk`` and
one on ``reg_clk``, and passes chains 0 to 15 through the tiles (tile t holds
4t to 4t+3) and 16 to 19 through the store. The chains of the stitched
checkpoints are listed in the following table. Wire is the sum of the
distances between consecutive flops at stitching.

=========  =====  =======  =====  =========
Level      Chain  Clock    Flops  Wire (um)
=========  =====  =======  =====  =========
wgu_tile   0      clk      1,941      3,397
wgu_tile   1      clk      1,942      2,875
wgu_tile   2      clk      1,941      3,053
wgu_tile   3      clk      1,942      2,969
wgu_store  0      clk      1,840      3,304
wgu_store  1      clk      1,840      3,270
wgu_store  2      clk      1,840      3,695
wgu_store  3      clk      1,840      3,941
wgu_top    20     clk      2,793      4,376
wgu_top    21     clk      2,793      6,419
wgu_top    22     clk      2,793      5,574
wgu_top    23     reg_clk     92        266
=========  =====  =======  =====  =========

At the top, chain n of 0 to 15 is 1,941 flops long for even n and 1,942 for
odd n, and chains 16 to 19 are 1,840 flops long. The longest chain of the
block is 2,793 flops, so a full load takes 2,793 shift cycles (27.9 us at
100 MHz). The reset and data synchronizers (DFFASRHQN, 2 in each partition
and 14 at the top) are in no chain, and spare flops are left out by their
name prefix. Every clock
gate's SE is reached from ``scan_en``, which the stitching step checks.

In the RTL of ``wgu_top``, ``scan_in[19:0]`` are wired straight to the
partitions' ``scan_in`` pins, the partitions' ``scan_out`` pins end on an
unused net, and ``scan_out`` is tied low. Synthesis drives each of the 24
ports from a tie cell through a port buffer. The stitching step connects the
input of that buffer to the last flop of an own chain, or to the partition's
``scan_out`` pin whose ``scan_in`` comes from the same port number, and
removes the tie cell once it has no load. Each partition's ports are treated
in the same way.

2. Chain Order
==============

The first version ordered each clock's flops in serpentine bands of 12 rows
and cut the sequence into chains of equal length. In the store, the first
flop of a chain then stood far from its ``scan_in`` pin, which the functional
constraints give 194 ps:

.. code-block:: text

     slack_ps logic_ps  wire_ps  startpoint    endpoint
        -18.0    108.2     63.2  scan_in[3]    g_bank[12].u_bank.read_data[122]$_DFF_P_/SI

Each chain now takes the free flop nearest its ``scan_in`` pin as its head
and the one nearest its ``scan_out`` pin as its tail, so the port budgets
hold only short wires, and the long hop to the chain's body falls between
two flops.

The serpentine still served the top badly, because its flops lie scattered
between the partitions. Chain 22 came to 13.3 mm with 76 hops over 20 um.
One of them, about 190 um long, hung on ``u_control.pass_column_buffer``,
whose path to ``u_load_decoder`` then failed by 134 ps, against 8 ps for the
same placement script without stitching. The bodies are now ordered along a
Hilbert curve over the core. The wire of each version at stitching is given
in the following table, with hops over 20 um counted after legalization
where they were measured.

=========  ==============  ==================  ==================
Level      Serpentine      Serpentine, heads   Hilbert, heads
                           and tails           and tails
=========  ==============  ==================  ==================
wgu_tile   14.2 mm         15.0 mm             12.3 mm, 26 hops
wgu_store  15.9 mm         17.3 mm             14.2 mm, 42 hops
wgu_top    21.5 mm         23.8 mm, 86 hops    16.6 mm, 42 hops
=========  ==============  ==================  ==================

3. Placement Timing
===================

The functional slack of the placed levels at SS, estimated from placement,
is compared in the following table. Both runs of a level start from the same
floorplan checkpoint and run the same script, except for the stitching step.

=========  =============  =============  ===========  ===========
Level      WNS without    WNS stitched   Cells        Cells
                                         without      stitched
=========  =============  =============  ===========  ===========
wgu_tile   +21.5 ps       +36.5 ps       32,013       31,914
wgu_store  +24.7 ps       +16.5 ps       40,312       39,972
wgu_top    +26.1 ps       +7.9 ps        31,151       31,339
=========  =============  =============  ===========  ===========

No level has negative slack, and no scan path is among the worst twenty at
any level. The changes follow from a different netlist going through repair
and are of the size seen between unrelated placements of the top. The
placement stage took 28, 44 and 77 s with the stitching step, against 26, 43
and 78 s without it, for the tile, the store and the top.

In shift mode at the same estimate, setup holds with over 9.3 ns to spare.
Hold fails by up to 9.3 ps at every level, at paths from input ports with no
minimum input delay to their port registers (``load_data_q[11]/D`` in the
tile, ``scan_in[1]`` to the head flop ``beat_data[6]/SI`` in the store and
``u_register_block.index_q[7]/D`` at the top). At the top, the worst ``clk``
path in shift was a flop-to-flop hop that met hold by 0.05 ps with ideal
clocks (``u_sequencer.buffer_data[452]/SI``).

4. Shift Test
=============

The testbench holds ``scan_en`` and ``test_mode`` high, runs both clocks at
10 ns, and shifts three segments into every chain, each longer than the longest
chain at the level by the number of chains plus 16 cycles: a walking one, a
walking zero and random bits. The walking bit enters chain c in cycle c. Each bit at ``scan_out`` is
compared with the bit applied a chain length earlier, inverted where the
length is odd, since every SDFH gives QN. An unknown bit counts as an error.
The cell models are generated from the slow Liberty functions, and the clock
gate and SRAMs use the project's own models. The results are given in the
following table.

=========  ========  =========  ==============  ======  ========  ===========
Level      Chains    Longest    Bits checked    Errors  Runtime   Peak memory
=========  ========  =========  ==============  ======  ========  ===========
wgu_tile   4         1,942      15,778          0       8.9 s     0.17 GB
wgu_store  4         1,840      14,960          0       5.2 s     0.18 GB
wgu_top    24        2,793      157,081         0       28.2 s    0.90 GB
=========  ========  =========  ==============  ======  ========  ===========

The top runs with the stitched netlists of both partitions, so its chains 0
to 19 also test the wiring from the top's ports to the partition pins. The
runtimes include writing the netlists.

The check was shown to fail on three broken copies of a netlist, run with the
same simulator command. With the scan inputs of flops 100 and 500 of tile chain 1
exchanged, chain 1 gave 613 errors, the first in cycle 1,943 where the
walking one was due. With one scan input left open, in a tile netlist of the
first chain order, chain 1 read X from cycle 1,942 on (3,944 errors). With the drivers of the top's ``scan_out[0]``
and ``scan_out[1]`` exchanged, both chains gave 6,085 errors. Every run
ended with SCAN FAIL and exit status 1.

The placement script as it stood at the end of this run, which adds spare
cells after the stitching step, was run at the tile as well, with
``PARTITION_MASTERS`` set empty to pass the point where it stopped. It gave
the same chain description, and the shift test passed with the 149 spare
flops of that netlist outside the chains.

5. Not Checked
==============

The flow's own ``make place`` was not run with the stitching step at any
level, since the placement script failed at the partitions before global
placement while it was being edited. The checkpoints in ``build/<level>/``
are therefore still unstitched, and so are the clock tree and routing runs
made from them. The shift test ran on placed netlists only, without delays.
Hold in shift mode is not repaired by the clock tree and routing stages,
which repair the functional mode alone, so the shift paths' hold after the
clock tree is unchecked. The chains were not run through sign-off.
