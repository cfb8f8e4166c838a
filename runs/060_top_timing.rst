==========================================
Run 060: Top-Level Setup at Placement
==========================================

Run 039 placed the top with a worst setup slack of -58.8 ps at SS. The worst
path lay inside the sequencer, and the next ones were wires between the west
column and the east tiles. Runs 060 to 063 placed the top before and after a
set of RTL changes, and runs 064 and 065 placed the store before and after a
change to its load credit. Every port of the top and of both partitions is
unchanged, and so are the kept nets ``busy_column_load``,
``round_or_sticky`` and ``result_lsb`` and STATUS bit 5.

The partitions' placement and final views were rewritten by their own flows
while this work ran, so the top's figures moved between runs with the same
netlist. Runs 060 to 062 were therefore made in scratch folders against one
copy of the tile's and the store's placement views, with the settings of
``flow/settings/wgu_top.tcl`` apart from the view files (and, in run 062, the
pin registers of section 4). Run 063 is ``make LEVEL=wgu_top place`` as it
stands, which now enters both partitions by their final views. Runs 064 and
065 are ``make LEVEL=wgu_store place`` with the build folder moved to a
scratch folder.

1. Cause
========

The worst paths of run 039 are given in the following lines of
``3_place.txt``.

::

     slack_ps logic_ps  wire_ps  startpoint                                         endpoint
        -58.8    566.1     49.8  u_sequencer.write_data_q[15]$_DFFE_PP_/QN          u_sequencer.flag_value_q$_DFFE_PP_/D
        -28.4    460.7    159.9  u_sequencer.row_last[2]$_DFFE_PP_/QN               u_tile2/row_last
        -18.4    438.5    165.4  u_tile2/row_credit[0]                              u_sequencer.credit_q[4]$_DFF_P_/D
        -12.5    433.7    148.4  u_tile2/stat_pass_end[1]                           u_control.pass_end_q[5]$_DFF_P_/D

The first path is the nonempty-word flag computed as the row-pointer table
loads. It selected the lane's last end through an 8-to-1 multiplexer of 16
bits, compared it with the word's first entry, and then combined five terms
into the flag register. The others are wires of about 800 um from the west
column to the east tiles, with no logic but repeaters. A row command's
register stood beside the sequencer, and the tile's placement view asks
76 ps of setup at its row pins for the wire inside the tile.

With the views of this work, run 060 showed two more groups. The pass
buffers (``pass_row_buffer``, ``pass_column_buffer``) ran from the control
in the west column to the pins of all four tiles, and the configuration
registers that placement holds at the middle of the strip took their inputs
through logic in the west column. In the drain collector, the beat decision
ANDed the slot state of all eight lanes, whose registers stand under their
tiles, and sent the result back to every lane in the same cycle.

2. Changes
==========

The RTL changes are listed in the following table.

==========================  =====================================================================  ==================
File                        Change                                                                 Latency
==========================  =====================================================================  ==================
``wgu_sequencer.sv``        First entry compared with every lane's last end, lane picks a bit,     none
                            differences registered and combined into the flag write
``wgu_sequencer.sv``        Second register on the row commands to every tile                      +1 cycle per row
``wgu_sequencer.sv``        Second register on the row credits from every tile                     +1 cycle of credit
``wgu_control.sv``          Configuration outputs copied from west-column registers, with the      +1 cycle
                            pass buffers as new outputs ``cfg_row_buffer`` and ``cfg_col_buffer``
``wgu_control.sv``          Clamp pulses merged a cycle after they arrive                          +1 cycle of error
``wgu_drain_collector.sv``  Register ``all_full`` holds the AND of the lanes' full slots,          none
                            formed from each lane's next state
``wgu_store_load.sv``       Owed credits kept as one flag per slot instead of a count              none
``wgu_load_decoder.sv``     Store load credit registered where it arrives                          +1 cycle of credit
==========================  =====================================================================  ==================

The flag is still written in the cycle after the table word, so no read can
see a stale flag. The tiles see a configuration copy one cycle later, many
cycles before their first row command. Loads of row pointers wait while any pass runs in any case.
A slot of the store's load buffer stays taken while its credit is owed, so a
second completion of the slot cannot meet the first one's flag. The pass
error still sets before done, because a lane ends its pass after its last
clamp, which an assertion in the control checks. An assertion in the drain
collector checks that ``all_full`` always equals the AND of the lanes'
``slot_full``.

The spare-cell targets of the A1 sticky bit now name the registers that form
``busy_column_load`` (``head_data[4:0]``, ``head_valid``, ``head_in_pass``,
``packet_open`` and ``pass_column_buffer_q``) in ``flow/settings/wgu_top.tcl``
and in ``scripts/check_spares.py``.

3. Results
==========

Slack is setup at SS with ideal clocks after placement repair, in ps, read
from each checkpoint with the same copy of the partitions' placement views.
An empty entry means that the group is not among the 400 worst endpoints of
``clk``, about +90 ps and above. The paths of each group are given in the
following table.

==============================  ======  ======  ======  ======
Path group                      060     061     062     063
==============================  ======  ======  ======  ======
Nonempty-word flag              -14.9           +89.2
Row commands to tiles 2 and 3   -66.0   -16.7           -44.9
Row credits from the tiles      -2.1    -38.3   +71.7   -17.5
Pass buffers to tiles 2 and 3   -61.8                   +110.2
Into configuration registers    -43.7                   +110.4
Pass end from the tiles         +29.9   +94.4   +41.3   -40.0
Drain collector                 -117.3  +3.7    +58.8   -106.6
Pass error from the clamps      -38.7           -30.8   +46.5
Worst without scan ports        -117.3  -38.3   -30.8   -106.6
Endpoints below 0               71      3       2       23
==============================  ======  ======  ======  ======

Run 060 is the RTL of run 039, run 061 the new RTL, and run 063 the new RTL
in the flow as it stands. Run 062 is the new RTL with the pin registers of
section 4, but with the clamp pulses merged ahead of one register instead of
a cycle after they arrive. The run table gives each run's level figures.
Every run has a worst slack of -187 to -315 ps at the level, from
``scan_in`` ports to the tiles' and the store's scan pins and from their scan
outputs to ``scan_out``, which the functional constraints time at 290 ps and
which the views of this work bring into the timing for the first time. Run
060 shows them at -225.6 ps as well.

Run 063 times the partitions by their final views, whose pins carry the
tiles' own clock insertion delay while the top's clock is still ideal, and
its timing-driven placement left the drain collector's AND and the pass end
wires far from their best. The same RTL gave +3.7 and +94.4 ps in run 061.
A trial before run 061, whose netlist differed only in the clamp merge, gave
-92.8 ps on the same pass end wire, so these wires move by well over 100 ps
from one placement to the next.

The store's owed count was the worst load path of run 064 (+17.7 ps after
placement, -42.0 ps at the synthesis estimate). In run 065 no path of the
load buffer is among the 20 worst, which end at +36.2 ps, and the store
placed with +15.0 ps against -13.6 ps in run 064 (the ``load_credit``
output in both).

The pass lengths of the testbench, with the testbench of the same state, are
given in the following table.

=============================================  ======  ======
Pass                                           Before  After
=============================================  ======  ======
workload, every lane full                      1360    1361
empty leading half, lanes full                 1367    1368
empty trailing band, table written backwards   1374    1375
empty middle and trailing bands                213     229
all rows empty                                 16      17
37 rows of a longer mask                       47      48
one row                                        16      17
back_to_back pass 0                            1379    1380
back_to_back, loads for the other buffer       1202    1269
back_to_back behind an open packet             1402    1404
unit testbench of the top                      147     157
=============================================  ======  ======

The two added cycles in the row credit loop cost 16 cycles on the band of
short rows, where the four credits of a lane no longer cover the loop. The
768 beats of the other buffer finish 111 cycles before the pass ends, against
177 before. The pass behind an open packet counts the packet's 62 cycles as
well and was over 1,400 before this work.

4. Proposal for Placement
=========================

The second row-command register and the first row-credit register help
only where they stand near the tiles. Run 061 left them beside the sequencer.
Run 062 added ``u_sequencer.row_*`` and ``u_sequencer.credit_in_q*`` to
``PIN_REGISTERS``, so that placement holds them below the tiles' pins like the
drain and configuration registers. The row commands, their second register and the credits then had
+71 ps or more, and only two endpoints were negative. The change is one
line of the top's placement settings and is proposed, not made.

5. Not Checked
==============

Hold, clock tree and routing were not run on these placements, and slack
rests on placement estimates with ideal clocks. Run 063 does not meet the
-36 ps of this step at the level, because of the scan ports and the final
views above, and its drain collector path was -106.6 ps. The flow's choice of
final views with ideal clocks at placement needs its own fix before the
top's placed slack can be judged. Run 062 was made before the clamp merge
took its final form, and no run combines the final RTL with the pin
registers of section 4. The store was taken only to placement, in a scratch
folder. The workload at ``LANES_PER_TILE = 1`` was not run, and lint at that
size covered only the changed files.
