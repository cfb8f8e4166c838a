=============================================
Run 030: Top-Level Congestion at Placement
=============================================

The top's trial global route after placement overflowed by 319 tracks, with
its tightest window at 138% of the routable capacity at (169.9, 166.4) um and
1.2% of the die above 100%. The window lies where the channel between
``u_tile0`` and ``u_tile1`` meets the vertical channel west of the store.
Runs 030 to 039 placed the top with the flow's floorplan and placement
scripts in a scratch folder, each with one change, against the partitions'
placement views. Runs 030 to 037 used the netlist that the work began with.
The load decoder and control RTL changed during the work, so runs 038 and 039
were made on the netlist synthesized from it, and run 039 is the flow's own
checkpoint from ``make LEVEL=wgu_top place``.

Capacity below is what global routing may fill after the layer reserves of
the routing settings. Overflow is the count of tracks short on gcell edges
after the router's last two-dimensional pass. The strip crossing counts the
nets with a horizontal route segment across the die's vertical centre line
inside the south strip (``3_place.strip.txt``).

1. Cause
========

The 319 tracks and the hotspot have separate causes.

The 319 tracks are one net. ``test_mode`` runs from its west port to pins on
all five partitions with no cell between, and its tree joins the west and
east tiles in a straight line across the store, 319 gcells wide, where the
top has no horizontal layer. With the partition pins of ``test_mode``
disconnected from the placed database of run 030, the same global route
ended at 1 track. In run 031 the net stayed across the store through layer
assignment, on M6 over 319 gcells without a track.

The hotspot is placed logic in the channels. The share of each top module's
cells in each area of run 030 is given in the following table.

==================  ======  ===========  =====  ===============  ===============
Module              Cells   West column  Strip  Vertical chan.   Horizontal ch.
==================  ======  ===========  =====  ===============  ===============
u_sequencer         1,835   536          162    651              486
u_control           165     59           0      31               75
u_drain_collector   3,203   0            1,792  946              465
u_load_decoder      3,107   0            3,102  5                0
==================  ======  ===========  =====  ===============  ===============

The sequencer was drawn towards the tiles' row pins, and the drain FIFOs of
lanes 2, 4, 5 and 6 sat in the channels. In the window from (150, 160) to
(192, 180) um, 1,828 nets had horizontal routes. Of these, 1,157 join
combinational cells alone, most of them the sequencer's, and most others
are sequencer and control registers, 88 bits of the west column bus and 85 drain words of tiles 0 and
1. The column bus registers of both tile columns lay under the store, from
x = 215 to 317 um, so each bus reached its tiles through the vertical channel
and then along the horizontal channel from its east end. Over the tiles, M7
carried 2.5% of its capacity.

The tiles' north-edge pins (279) are on M5 and their lane ports (286) on M4.
The store's south-edge pins (537) are on M5 and its lane ports (1,144) on
M4. A tile's load bus pins span x = 69 to 135 um in the top for both
``u_tile0`` and ``u_tile1``, and its drain pins x = 133 to 168 um.

The 598 nets across the middle of the strip in run 030 are given in the
following table.

====================================================================  =====
Nets across the strip's middle                                        Count
====================================================================  =====
Between cells of the column bus multiplexers and their buffers        300
Load beat bits from the head register to both holders and the store   191
Load beat bits to both holders only                                    35
Row-pointer words to the sequencer                                     19
Other load decoder, drain, clock and reset nets                        53
====================================================================  =====

Each tile column takes its 128-bit chunks from one 512-bit holder. Chunks 0
and 1 arrive on the west half of the south edge and chunks 2 and 3 on the
east half. The synthesized multiplexer merges chunks 1, 2 and 3 first and
chunk 0 last, so at least 256 bits of each column bus cross the middle
wherever the cells stand, 512 for both. The plan's figure of about 300
assumes that each bus takes one 128-bit half-word across.

2. Fix
======

Three changes were kept.

1. The channels get soft placement blockages. ``flow/floorplan.tcl`` cuts
   the area north and east of the strip and the west column into a grid at
   every partition edge and blocks each cell of the grid that no partition
   covers, 17 rectangles, channels to the north and east core edges
   included. Global placement keeps logic out of them, while repair buffers
   and spare cells may still be legalized there.
2. ``test_mode`` gets one buffer for each column of partition pins (tiles 0
   and 1, the store, tiles 2 and 3), inserted after global placement in the
   strip below the pins. Inserted before it, the buffers were taken out by
   the timing-driven repair of global placement.
3. Registers at partition pins are held in the strip below the mean of their
   pins during global placement and legalized afterwards. This applies to
   the drain collector, whose words then come straight down over the south
   tiles on M7, and to the control's configuration registers, which all
   four tiles share and which then stand at the middle of the strip instead
   of 500 um from the east tiles' pins. Registers behind at most two
   buffers or inverters count as at the pin.

No partition pin was changed, and no partition was placed again.

3. Results
==========

Each run against the one before is given in the following table. Slack is
setup at SS with ideal clocks after placement repair, in ps.

=====  ========  ===========================================  ========  =====  =====  ===  ===  ===  =====  ======  =======
Run    Netlist   Change                                       Overflow  Worst  >100%  M2   M4   M6   Nets   WNS     TNS
=====  ========  ===========================================  ========  =====  =====  ===  ===  ===  =====  ======  =======
030    start     none                                         319       138%   1.2%   190  279  160  598    +26.1   0
031    start     channel blockages                            319       117%   0.3%   198  287  166  608    -34.2   -90
032    start     031 and the west column fenced               62,891    2866%  5.2%   229  334  207  721    -527.9  -39,641
033    start     drain input registers held, no blockages     1,914     163%   1.6%   180  279  164  586    -139.9  -1,338
034    start     031, all pin registers, test_mode buffers    1         119%   2.0%   268  334  199  758    -54.1   -322
035    start     031 and test_mode buffers                    1         112%   0.4%   217  313  182  656    +9.3    0
036    start     035 and drain registers held                 2         113%   0.3%   197  294  174  619    +14.0   0
037    start     035 and load decoder pin registers held      12        121%   1.8%   261  337  199  739    -99.7   -204
038    current   none                                         1         145%   1.5%   198  280  169  603    -35.5   -51
039    current   036 and configuration registers held         4         116%   0.5%   196  296  180  630    -58.8   -164
=====  ========  ===========================================  ========  =====  =====  ===  ===  ===  =====  ======  =======

The final scripts on the starting netlist gave 1 track, 114%, 0.3% above
100%, 194, 305 and 180 nets on M2, M4 and M6 (634 in all), and +9.6 ps with
no negative slack. After layer assignment, runs 030, 035 to 039 and the
final scripts on the starting netlist left at most one gcell edge over its
tracks (one net stepping over the store's east edge in the last). Run 031
left ``test_mode`` across the store on M6.

Three further trials were worse than the run they extended. The store's
load registers held below its pins (on 036) gave 116%, 0.5% and -14.7 ps.
The sequencer's row registers held below the tiles' pins as well (on 039)
gave 120%, 1.3% and -65.4 ps. The row-pointer macro moved to the foot of the
west column (on 036, current netlist) gave 116%, 0.7% and -99.9 ps. The fence of run 032 left
the west column to the sequencer, control and register block, and pushed the
drain collector into the gap along the east core edge.

Holding the load decoder's registers below their pins (run 037) puts the
column bus registers below the south tiles, which moves each bus's
horizontal run from the channel into the strip, which was
already the fuller of the two, and lengthens the multiplexer path.

The worst paths of run 039 are given in the following lines of
``3_place.txt``.

::

     slack_ps logic_ps  wire_ps  startpoint                                 endpoint
        -58.8    566.1     49.8  u_sequencer.write_data_q[15]$_DFFE_PP_/QN  u_sequencer.flag_value_q$_DFFE_PP_/D
        -28.4    460.7    159.9  u_sequencer.row_last[2]$_DFFE_PP_/QN       u_tile2/row_last
        -21.1    436.9    168.4  u_sequencer.row_end[32]$_DFFE_PP_/QN       u_tile2/row_end[0]

The first path lies inside the sequencer in the west column, with 566 ps of
logic, and reads -35.5 to -65.4 ps in every run on the current netlist,
including run 038 without any of these changes. The row commands to the east
tiles take about 800 um of route from the west column.

4. Proposal for the Load Decoder
================================

The strip crossing cannot reach the plan's figure while the column bus
multiplexer merges chunks 1 to 3 before chunk 0. If each column's holder
first picked within chunks 0 and 1 and within chunks 2 and 3, next to their
pins, and only the picked half-word crossed, each bus would take 128 wires
across the middle. With about 100 nets of rows, configuration, status and
credits of the east tiles and some 20 of the store's load beat, the strip
would carry about 380 nets across its middle, about 40% of the roughly 1,000
tracks that M2, M4 and M6 leave after their reserves. This is an RTL change
and was not made.

5. Not Checked
==============

Hold, clock tree, detailed routing and the routed congestion were not run on
these placements. Slack rests on placement estimates with ideal clocks. The
partitions entered by their placement views, so the east tiles' row and
configuration paths must be timed again with the final views and the top's
clock tree. The internal sequencer path of section 3 misses the -36 ps
allowed at placement in run 039 and needs work in its RTL or synthesis. The
floorplan check fails on run 039 at the scan enable, which does not reach
the 159 spare flops that the spare-cell step places.
