.. ============================================================================
.. plan.rst
.. Specification with floorplan, clocking and budgets
.. ============================================================================

=============
Sieg-WGU Plan
=============


1 Design
========

Sieg-WGU is the sparse weight-gradient unit of one tensor tile. For every
nonzero position (r, c) of a compressed-row mask of up to 1,024 by 2,048, it
adds the dot product of output-gradient row r and activation column c over
eight batch samples, BF16 into FP32, to the accumulator of that position. It
is built in ASAP7 for a 1.4 GHz core clock. What is seen at its ports and
registers is specified in the Sieg-WGU Interface Specification.

The block has three levels. The top (``wgu_top``) holds the ports, the
register block, the row-pointer table and the pass sequencer. Four identical
tile partitions (``wgu_tile``, instances ``u_tile0`` to ``u_tile3``) carry two
lanes each. A lane has a walker that streams column indices, its share of the
row-operand buffer, an eight-wide product tree and read-modify-write
accumulators. The store partition (``wgu_store``, instance ``u_store``) keeps
the activation columns in 16 double-buffered banks and grants lane requests
through a 128-bit crossbar. Colliding lanes wait.

The sizing parameter ``LANES_PER_TILE`` is 2 in the product, and 1 is the
accepted fallback. The block has ``NLANES = 4 * LANES_PER_TILE`` lanes, and
lane l is local lane ``l mod LANES_PER_TILE`` of tile ``l / LANES_PER_TILE``.
Every formula in the documents holds at both sizes, and the RTL is also
simulated at size 1.

The A0 stepping is built first. The A1 stepping takes two metal-only changes
on the routed A0 database: accumulate rounding moves from ties away from zero
to round-to-nearest-even, and STATUS bit 5 records a load into the column
buffer in use. Cell layers and M1 stay as taped out, and spare cells carry
the new logic (section 8).


2 Clocks, Modes and Stage Budget
================================

2.1 Clocks and corners
----------------------

The two clocks are asynchronous to each other and are given in the following
table. Their names are the ones used by the constraints and the sign-off
limits.

=========== ============ ============ ================================
Clock       Period       Shift mode   Drives
=========== ============ ============ ================================
``clk``     0.714 ns     10 ns        datapath in all three levels
``reg_clk`` 4.0 ns       10 ns        register block in the top
=========== ============ ============ ================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
from their own ports, ``scan_en`` and ``test_mode`` are 1, and no path
crosses between the clocks. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV. Uncertainty is 20 ps for setup and 10 ps for
hold on every clock in both modes. The port budgets are given in the
Sieg-WGU Integration Notes, section 4.

2.2 Stage budget
----------------

The logic that fits in one ``clk`` stage at SS is derived in the following
table. The flops and clock buffers are LVT. An SDFHx1 scan flop at SS takes
113 ps from clock to output in RVT, 84 ps in LVT and 67 ps in SLVT, so SLVT
flops would gain only 17 ps while counting against the 35% SLVT share. SLVT
is used only on paths that need it.

================================================ ==========
Item                                             ps
================================================ ==========
clock period                                     714
clock to output, LVT scan flop                   -84
setup                                            -23
setup uncertainty                                -20
skew                                             -20
5% OCV on data and unshared clock paths          about -100
logic and wire                                   about 470
================================================ ==========

The OCV line takes 5% of about 2 ns: a data path of about 0.55 ns and a
launch and a capture clock path of about 0.7 ns each, with no credit for the
shared part of the tree. The clock insertion delay is an estimate until the
first clock tree is built. About 470 ps is roughly 12 to 16 gate levels.

2.3 Lane pipeline
-----------------

The lane pipeline is planned as in the following table. Cycle 0 is the edge
at which a request is registered at the tile's output pin. The request and
response legs each hold one register on each side of a partition boundary,
and no register may be added on the path through the store.

======= =================================================================
Cycle   Stage
======= =================================================================
0       request register in the lane (tile output pin)
1       store input register and request queue
2       bank grant, which drives the SRAM address within the cycle
3       SRAM read, data register at the bank
4       crossbar select, store output register
5       lane operand register (tile input pin)
6-10    product tree (multiply, align, compress, carry-propagate)
11-14   accumulator adder (align, add, normalize, round) and write queue
======= =================================================================

The bank grant at cycle 2 drives the SRAM address with no register between
them, so the column arrives five cycles after the request leaves the lane,
one under the six that the specification allows. The grant logic must end
55 ps before the edge for the SRAM's address setup (estimate, typical-only
view).

The accumulator rounding decision is the tightest adder path in a tile and
is the one the A1 change touches. In A0, guard, round, sticky and the
result's least significant bit are timed logic that also feeds the inexact
flag, and the round-or-sticky term is kept as the net ``round_or_sticky``.
Each of them must reach the rounding register with at least 110 ps of slack
at SS after routing, which is the delay of two spare gates (a spare OA21 at
about 50 ps, and a NOR2 and INV at about 40 ps) and their detour.
The trial of the change on a copy of the routed tile (run 146) showed that
this slack does not bound the changed path, because the late sticky term
then drives the select and its 270 ps of decode. One OA21 a lane missed by
26.5 ps. The change closes with three spare gates a lane (a NAND2 and two
OA21) placed beside the sticky logic, with the tile's worst slack unchanged.


3 Memories
==========

All macros are the kit's ``fakeram_256x128`` (16.72 by 84 um) and
``fakeram_256x64`` (16.72 by 42 um). Both are single-port, without a write
mask, with every pin on the left edge on M4. They are instantiated only
through the wrappers ``wgu_sram_256x128`` and ``wgu_sram_256x64``. The
mapping is given in the following table, where k is the nonzero number, c
the column and slot the row slot.

=============== ========= ============ ======================================================
Use             Macro     Count        Mapping
=============== ========= ============ ======================================================
row operands    256x128   2 per tile   size 2: one per lane, word {buffer, slot[6:0]}; size 1: macro slot[7], word {buffer, slot[6:0]}
column banks    256x128   16           bank c[3:0], word {buffer, c[10:4]}
column indices  256x64    1 per lane   word k[9:2], field k[1:0]
accumulators    256x64    2 per lane   macro k[0], word k[8:1], half k[9]
row pointers    256x64    1            size 2: word {lane, slot[6:2]}; size 1: word {lane[1:0], slot[7:2]}; field slot[1:0]
=============== ========= ============ ======================================================

That makes 49 macros: 8 row-operand macros, 16 banks, 8 index memories, 16
accumulator macros and the row-pointer table. Accumulators k and k+512 share
a word, and within a pass they are never in flight together, so the
read-modify-write loop needs no forwarding. Reads and writes to one macro
are scheduled by a small write queue, and lane reads go ahead of load writes.

The kit's behavioural model ORs each write into the old word and gives an
unknown output after a cycle without an enable. The project therefore
simulates its own model of each macro (plain overwrite, read data in the
cycle after an enabled read), and sign-off names it in the macro entries.
Every SRAM output is registered next to its macro before any logic.

SRAM timing rests on the single typical-only Liberty view with a 10% derate:
218 ps from clock to output read as 240 ps, and 55 ps of setup and of hold.
Every timing and power figure that depends on these views is an estimate.


4 Floorplan
===========

4.1 Outline and partitions
--------------------------

The outline is 565.704 by 348.03 um (1.63 to 1). The partitions are placed as
in the following sketch, north up.

::

    +----+---------+---+-----------+---+---------+
    |    | u_tile1 |   |           |   | u_tile2 |
    | W  |  (MX)   |   |  u_store  |   |  (R180) |
    | e  +---------+ c |           | c +---------+
    | s  | channel | h |  banks N  | h | channel |
    | t  +---------+ a |  and S,   | a +---------+
    |    | u_tile0 | n |  crossbar | n | u_tile3 |
    |    |  (R0)   |   |  between  |   |  (MY)   |
    +----+---------+---+-----------+---+---------+
    |            south strip (port registers)    |
    +--------------------------------------------+

The partition sizes follow from their macro area, their estimated cell area
and the utilization targets, which count macro area. The derivation is given
in the following table. Cell areas are estimates from the planned cell
counts of section 9, at about 0.13 to 0.15 um² a cell.

=========== ================ ============= =========== ============ ==================
Partition   Macro area       Cell area     Target      Area needed  Outline
=========== ================ ============= =========== ============ ==================
tile        7,020 um²        7,650 um²     62%         23,700 um²   160.92 x 152.82 um
store       22,470 um²       7,980 um²     56%         54,400 um²   181.872 x 315.9 um
=========== ================ ============= =========== ============ ==================

The cell areas are those of the routed partitions in the trial flow of the
64-row queues (section 12.10), and the outlines are rounded up to multiples
of 2.16 um, so that macro rows and lane port tracks keep their grid. The
tile routed at 61.8% and the store at 54.7%. The first plan gave the tile
156 x 150 um and the store 161 x 312 um, from cell areas of 7,500 and
5,750 um².

The widths add up as follows: a west column of 32 um, a tile of 160.9 um, a
channel of 10.2 um, the store of 181.9 um, a channel of 9.9 um, a tile of
160.9 um and 9.9 um to the east edge, which gives 565.7 um. The heights add
up as a south strip of 28.1 um, two tiles of 152.8 um with a 10.8 um channel
between them (the store's 315.9 um) and 3.5 um to the north edge, which gives
348.0 um. Every corner lies on the top's routing tracks. Every gap between
partitions, and between a partition and the north or east edge, is at most
12 um.

4.2 Top regions
---------------

The top's own logic sits in two regions. The west column, about 32 um wide,
holds the register block, the clock-domain crossings, the sequencer, the
row-pointer macro and the reset synchronizers. The south strip, about 28 um
tall, holds the load and drain port registers, the load decoder and the drain
collector.

The strip carries every top signal between the two tile columns, because
the top has only M7 over a partition and M7 runs north and south. Each tile
has a 128-bit load bus of its own, so that a row-operand beat reaches its
tiles in one cycle at size 1 and in two at size 2. About 580 wires then
leave the decoder for the tiles, against about 300 with one bus per tile
column. A strip of 16 um, with all 512 load bits sent to every tile, needed
about 660 wires against 583 tracks.

4.3 Orientation and pins
------------------------

A tile has its lane ports on its east edge at the north end, and its load,
row, drain, configuration, status, clock and scan pins on its north edge.
The tiles are placed as follows: ``u_tile0`` R0 in the south-west,
``u_tile1`` MX in the north-west, ``u_tile2`` R180 in the north-east and
``u_tile3`` MY in the south-east. Every tile's lane ports then face the
store near the die's horizontal centre line, and both tiles of a column face
the channel between them. The top brings both load buses of a column and
the row commands to that channel on M7 over the southern tile and takes
drain words back the same way.

The store takes load beats on its south edge from the strip, and its lane
ports sit on its west and east edges in the middle band. Its banks lie along
its north and south edges (eight each, 134 um of its 161 um width), and the
crossbar fills the band of about 144 um between them. Every macro's pin edge
faces a logic region that holds its input and output registers and room for
hold buffers. No macro is rotated.

The top's pins follow the data flow. The load and drain streams and ``clk``
take the south edge, in the order given in the Integration Notes, section 5.
The register port, ``reg_clk``, both resets and the test ports take the west
edge.

4.4 Routing layers
------------------

Signals route on M2 to M6 in the partitions and on M2 to M7 at the top.
Clock nets route from M4 up. M1 carries only cell pins and rails, and no
signal or spare tie is routed on it, so that the A1 changes leave the cell
layers and M1 as taped out.


5 Power Grid and IR Drop
========================

The partition grids end in M6 straps, which are their supply pins. The top's
grid adds M7, M8 and M9, and its M7 straps connect to the partitions' M6
pins. Static drop at the top is judged from feed points on the M9 straps at
a 40 um bump pitch, never from whole straps.

The specification allows 3% of static drop on each rail. Because a cell in a
partition sees the top's drop at the partition pins plus its own, the drops
add, and the limit is shared as in the following table.

=========== ============ =====================================================
Level       Share        Reason
=========== ============ =====================================================
top         2.4%         fed from bumps through thin M9 (about 2.7% at a 50 um bump pitch, so the pitch is 40 um)
partition   0.6%         fed from its own M6 pins (about 0.2% expected)
=========== ============ =====================================================

The macro power that the analysis uses is given in the following table, with
every macro taken as active.

=========== ====================== =========== =========== ==============
Level       Macros                 mW each     Count       Macro mW
=========== ====================== =========== =========== ==============
tile        256x128                2.6         2           5.2
tile        256x64                 1.5         6           9.0
store       256x128                2.6         16          41.6
top         256x64                 1.5         1           1.5
=========== ====================== =========== =========== ==============

The four tiles, the store and the top together draw about 100 mW in their
macros. The 2.7% and 0.2% figures above are estimates.


6 Clocking
==========

``clk`` enters at the centre of the south edge. The port registers of the
south strip hang from a spine of their own, with equal cells and wire above
every leaf, whose four roots are sinks of the top's tree; the tree reaches
them over the partitions, since long nets along the crowded strip route
slower than the tree builder's estimate (run 171). The tree drives each
partition's clock pin early by that partition's own insertion delay, so that
registers in every level see one arrival, and each partition's clock pin
takes a short chain of buffers of its own after the tree is built (one BUFx4
for a tile, three for the store; run 170). SRAM clock pins may take a
planned early skew to reduce hold buffers (section 7). Flat timing across
the hierarchy checks the balance: the partitions' registers come 17 to 29 ps
after the top's at SS (run 171). The drain collector's 258 output registers,
whose paths to ``drain_ready`` and ``drain_data`` have the least room, take
their clock through one more buffer (a BUFx12f below each of their spine
leaves), set in by the ECO on the routed top, which puts them later,
toward the mean over every level's registers. The latest of them lies
31.2 ps after the mean over the top's port registers at SS, within the
35.7 ps that sign-off allows (run 172).

``reg_clk`` enters on the west edge and serves only the west column.

Each partition re-synchronizes its ``rst_n`` input with its own reset
synchronizer, and the top synchronizes each reset in both domains. The
minimum reset lengths that follow are given in the Interface Specification,
section 9.


7 Hold Buffers
==============

The SRAM views ask 55 ps of hold at every corner, which costs about five
buffers on every SRAM input at FF (estimate). A 256x128 macro has 138 inputs
and a 256x64 has 74, so hold repair adds about 11,000 cells in the store and
about 3,600 in a tile. These are budgeted as about 25% of the store's cells
and 10% of a tile's, which also covers short paths elsewhere at FF. The store
budget assumes that the banks take part of the planned early skew of
section 6.

The routed layouts came to more than the budget, because hold repair also
padded scan hops between two leaves of the clock tree and ends that already
met the margin (run 149), and the store and the top repaired hold against
the global routes, which read their clocks 30 and 55 ps late at FF (run
161). The flow now regroups each scan chain by clock leaf after the tree is
built, repairs only ends that miss the margin, frees the RVT delay cells for
hold repair, and repairs the store's and the top's hold only on extracted
wires. The hold cells of the routed layouts before and after these changes
are given in the following table.

=========== ================ ================ ================
Level       Before           After (run 161)  Share after
=========== ================ ================ ================
wgu_tile    5,295            1,449            3.1%
wgu_store   15,407           1,980            4.0%
wgu_top     10,505           3,671            8.0%
block       47,092           11,447           4.1%
=========== ================ ================ ================

The figures before are those of the layouts signed off in run 156 (runs
147, 085 and 154), counted by name as in run 149. The block counts four
tiles.


8 Spare Cells and ECO Readiness
===============================

Spare cells take at least 2% of the cell area at every level. They are
placed after detailed placement in clusters on a grid of about 40 um, one in
every grid square that has rows. The farthest point from a grid node is 20 um
times the square root of 2, about 28 um, so further clusters go wherever rows
lie beyond 27 um of a cluster, which leaves 3 um for legalization under the
specification's 30 um. Extra clusters sit beside each lane's rounding logic,
the load decoder's busy column load term and the status register. A set holds
one SDFHx1, NAND2, NOR2, INV, AO21, OA21, XOR2 and BUF cell (LVT) and one
TIELO cell that drives all its inputs, wired on M2 and above. Spare flops join
no clock tree and no scan chain in A0.

The placed share is set above 2% to allow for the cell area that the clock
tree and hold repair add later. The figures of the first placement with
spares (runs/050_spares.rst) are given in the following table.

=========== ========= ============= =========== ======== ===============
Level       Clusters  Sets each     Spare area  Share    Worst distance
=========== ========= ============= =========== ======== ===============
wgu_tile    21        7 to 8        137 um²     2.5%     25.2 um
wgu_store   53        3 to 4        171 um²     2.8%     27.0 um
wgu_top     76        2 to 3        153 um²     2.7%     26.5 um
=========== ========= ============= =========== ======== ===============

The two A1 changes are prepared in A0 as follows:

1. Rounding to nearest even increments on guard AND (least significant bit
   OR round OR sticky). The change adds that term from the lane's spare
   cluster at the rounding increment, using the timed nets of section 2.3.
2. The A1 status bit is driven from the term (activation kind, header
   buffer equal to the active pass's column buffer, pass active), which A0
   keeps as its own named net apart from the wider wait condition. STATUS
   lives in the ``clk`` domain and crosses to ``reg_clk`` as a whole 32-bit
   word. Bit 5 is reserved and reads 0 in A0 with its crossing flop kept,
   and the write data reaches the ``clk`` domain as a kept 32-bit word. The
   change drives bit 5 from a spare flop, which takes its clock from an
   ungated ``clk`` leaf nearby and joins the nearest top chain.

During closure, the A1 script is applied to a copy of the routed A0 database
and must close at SS and FF.


9 Size
======

The planned cell counts were first set from the architecture and then
corrected to the first synthesis of the complete RTL at ``LANES_PER_TILE`` =
2 (runs 001 and 002 in runs/runs.csv). Both are given in the following table.
Timing repair, clock trees and spare cells add about 12% to the synthesized
cells, and the hold repair of section 7 comes on top. The cell limit is the
specification's largest synthesized count for one level.

=========== =========== ============ ================ ================ ===========
Level       Instances   First plan   Synthesized      Placed, each     Cell limit
                        each         each (run 002)   (run 002 base)
=========== =========== ============ ================ ================ ===========
wgu_tile    4           50,000       30,183           32,013           100,000
wgu_store   1           35,000       31,776           40,312           70,000
wgu_top     1           25,000       25,327           31,151           50,000
total       6           260,000      177,835          199,515
=========== =========== ============ ================ ================ ===========

The placed figures are those of the first placement, before the clock tree
and hold repair. The six instances come to about 200,000 placed cells, not
the 290,000 of the first estimate. The whole difference lies in the tile,
whose two lanes need about 15,000 cells each (the product tree and the
accumulator adder take about 8,000 of them) instead of the 25,000 planned.
The sizing parameter is already at the top of its range, and no logic is
added to reach the first estimate, so the planned size of the block is
corrected to about 200,000 placed cells before clock trees and hold repair.
The store's placed count includes about 8,500 cells of repair on the SRAM
inputs and on the grant-to-address paths.

The row-command prefetch of section 12.10 then gave every lane a queue of 64
rows, which took the tile's synthesis to 39,726 cells. The routed layouts
of run 161, with the hold repair of section 7, hold the logic cells (fill,
taps and decap excluded) of the following table, beside those of the
layouts signed off in run 156.

=========== =========== ============ ============ ============ ============
Level       Instances   Run 156,     Run 156,     Run 161,     Run 161,
                        each         all          each         all
=========== =========== ============ ============ ============ ============
wgu_tile    4           49,767       199,068      46,057       184,228
wgu_store   1           62,944       62,944       48,971       48,971
wgu_top     1           53,476       53,476       45,801       45,801
total       6                        315,488                   279,000
=========== =========== ============ ============ ============ ============

The block therefore came to about 279,000 routed cells, 4% under the first
estimate of 290,000, and the earlier correction to 200,000 no longer
applies. Hold cells are 4.1% of them (section 7), against 15% before.

The row stores of section 12 replaced the lanes' 64-row queues and the
top's row streams. The layouts of run 166 hold 44,318 cells in each tile,
57,112 in the store and 34,735 in the top, about 269,000 in all, 7% under
the first estimate. The sizing parameter is already at the top of its
range and no logic is added to reach the estimate, so the planned size of
the block is corrected to about 270,000 routed cells.


10 Arithmetic Window
====================

The product tree aligns the eight exact BF16 products to the largest product
exponent in a window of W = 32 bits and truncates the bits below it. The
accumulator adder rounds the sum into the accumulator once. The exact rules
are given in the Interface Specification, section 6.

An exact eight-term sum would need about 520 bits, because products range
from about 2^-266 to 2^256, and would cost about 25,000 cells a lane. With
W = 32, the largest product keeps its 16 significant bits and 16 bits below
them. Each truncated term loses less than one unit of the window's lowest
bit, so the sum of eight terms is off by less than 2^-27 of the largest
product. Without cancellation that is less than a sixteenth of a unit in the
last place of the FP32 result. Under cancellation (for example products 2^100, -2^100 and
2^-120), the small term is lost, which the specification accepts. The signed
sum needs W + 4 = 36 bits.


11 Scan
=======

Every flop except a synchronizer stage is a scan flop. Each partition has
four chains and the top has four, which gives 24 chains. Chains 0 to 15 are
the tiles' (tile t holds chains 4t to 4t+3), 16 to 19 the store's and 20 to
23 the top's. Chains 20 to 22 are on ``clk`` and chain 23 on ``reg_clk``, so
that no chain mixes clocks. No chain ends on a synchronizer's first stage.

Clock gates are the kit's ICG behind the wrapper ``wgu_clock_gate``. The
test enable is driven by ``scan_en``, and the enable is forced on while the
domain's reset is asserted so that synchronous reset reaches every register.
The gates switch off the lane pipelines while a lane is idle, the store's
bank data registers, the load write buffers and the register block.


12 Throughput
=============

A lane holds 1,024 nonzeros and must sustain 0.75 per cycle on random
columns, so a pass with every lane full takes about 1,365 cycles of
requests. The pipeline adds about 25 cycles, and the row supply and the
grant policy must keep the rest within the margin. The measured criteria
are those of the Interface Specification, section 8.

The reference model simulates the row supply, the walkers and the store's
arbitration cycle by cycle. It was calibrated against the RTL's pass lengths
(run 121), and its latencies are set from the register stages of the RTL.
Every full mask must pass within 1,400 cycles, whatever its rows, its load
order and the time of its command. The results are recorded in runs/.

Sections 12.2 to 12.6 give the row supply and the bank grant of the RTL
from run 166 on. Section 12.10 records the row prefetch that they replaced.

12.1 Row supply
---------------

The row-pointer table holds 256 words of four 16-bit row ends, one word a
cycle through a single port. A lane starts a row only once it has the row's
end, so a lane whose first 31 words each hold one short row and whose last
word holds a long row waits for all 248 short words of the eight lanes
before its long row starts. Fed from the table after the pass command, that
mask takes about 1,600 cycles at size 2. The first three designs of the
row supply missed the bound for this reason:

* a row prefetch from the table into 64-row lane queues, which needs about
  300 cycles between the table load and the command (runs 120 to 122, 1,658
  cycles in the sign-off bench without that lead, run 138),
* lane row streams taken from the table writes, which miss after a reload
  or a load out of beat order (run 148, up to 1,700 cycles),
* lane word stores refilled from the table after a ``clk`` reset (run 159),
  whose design review found about 1,600 cycles for a pass after a reset and
  no area left in the tile (Sieg-WGU Design Review, section 5).

Each lane therefore keeps its whole share of the table in its tile, written
from the load beats, and a pass reads only the tiles' row stores. The table
stays the row pointers' memory, which keeps its contents through any reset,
and the top rebuilds the row stores from it after each ``clk`` reset.

12.2 Row stores
---------------

Each tile holds a row store of 32 entries. An entry holds two groups of
four 11-bit row ends, so a tile keeps 2,816 bits and the block 11,264. At
size 2, group g of entry b is word b of the tile's lane g (slots 4b to
4b+3). At size 1, group g of entry b is word 2b+g of the tile's only lane
(slots 8b+4g to 8b+4g+3). The store therefore holds every row end of its
lanes at both sizes, and no word is read from the table during a pass.

Row-pointer beat b carries entry b of every tile. The load decoder gathers
each tile's 128 bits of the beat (rows 32b+i for every i whose lane lies in
the tile) and sends them over the tile's load bus as a row-store write,
tiles 0 and 2 in one cycle and tiles 1 and 3 in the next. The tile's load
queue and credits carry these writes as they carry index and row-operand
writes. The decoder writes the beat into the table as well, one word a
cycle as before, so a row-pointer beat still takes eight cycles of the load
stream. The tile converts each 16-bit end on its way into the store: 0 to
1,024 are kept, and every value above 1,024 is stored as 2,047, which the
walker clamps as it clamps every end above 1,024 (Interface Specification,
section 5.2). This is the only conversion of row ends in the block.

The store's data flops have no reset. Each group of an entry has its own
clock gate, enabled only by a write to that group, so the 64 gates of a tile
replace the hold multiplexers of 2,816 flops. These gates are not held open
during reset, because they clock no reset flop.

Two bits are kept with each word. I(w) is set when the word's four ends are
equal, and is written with the word. F(w) is set when every end of word w
equals the last end of word w-1 of the same lane, where word -1 ends at 0.
A word with F set holds only rows that end where the row before them ended.
F is recomputed in the cycle after every write, for each written word and
for the word after it by word number (at size 2 the same group of the next
entry, at size 1 word w+1, which may lie in the same entry). The lane's last
word has no successor. The recomputation reads the store after the write,
so writes in any order and in consecutive cycles leave every F equal to its
definition: each F is computed again whenever word w or word w-1 changes.
A ``clk`` reset sets every F, so that the store reads as empty until it is
rebuilt (section 12.3). The tile reports its store as quiet when no write
is queued for it or in either write stage.

12.3 Rebuild after a ``clk`` reset
----------------------------------

``rst_n`` resets every ``clk``-domain register, and the row stores'
F flags with them, while the table keeps its contents. The sequencer starts
the rebuild 8 cycles after the top's own reset is released, by which time
every partition's reset synchronizer has released too (two stages behind
the same port). It reads the 256 table words one a cycle, word w of every
lane before word w+1, and sends each to its tile as a row-store write of one
group. A tile thus receives two writes in eight cycles at size 2 and one in
four at size 1, which its five load credits cover for any credit loop of up
to 10 cycles (5 cycles here: decoder tile register, tile input register,
queue register, store write and the credit's pin register). The rebuild ends
when the last write has returned its credit, about 261 cycles after it
starts and 272 after ``rst_n`` rises.

Until the rebuild ends, ``load_ready`` stays low and the ``clk`` side of
the register crossing takes no access, so an access to a ``clk``-domain
register waits with ``reg_ack`` low as it waits during ``rst_n``. A pass
command written in the first cycle allowed after the reset is therefore
applied on complete stores, and its pass meets the bound of a pass at rest.
It computes on the row pointers loaded before the reset, as a pass on any
other memory does. A ``clk`` reset during the rebuild starts it again.
After power-up the table, and so every rebuilt store word, is undefined
until the row pointers are loaded, as for every memory.

12.4 Row issue
--------------

Each lane has a row issue in place of its row queue. On ``cfg_start`` it
waits until its tile's store is quiet and then walks the lane's words from
word 0 in slot order, skipping words with F set, and passes the walker one
row a cycle through a stage of four rows. It keeps p, the clamped end of the
last row passed on (0 at the start), and clamps each end as the walker did:
an end above 1,024 is clamped to 1,024 and an end below p to p, and either
case is a clamp. A row whose clamped end equals p and which is not clamped
is empty and is dropped without a walker cycle. After the lane's last slot
below its slot limit (``cfg_row_limit`` plus ``cfg_row_extra``) the issue
passes an end marker, which ends the lane's pass as the end token did.

Skipping a word with F set changes no result. Its rows all end at the last
end read before it. If that end was not clamped, they are empty. If it was
clamped, every such row is clamped to the same p, and the clamp was already
reported by the row that ended there, which lies below the slot limit
whenever they do.

The issue is split into three stages, so that no stage holds more than one
wide function:

====== ======================================================================
Stage  Function
====== ======================================================================
1      find-first over the lane's F flags from the word after the one being
       read, bounded by the slot limit, registered a cycle ahead
2      store read (32 to 1 of 44 bits at size 2, entry and group at size 1)
       into a word register, with the compares of consecutive ends of the
       word
3      row pick over the four rows, clamp, and push into the stage
====== ======================================================================

A word's rows leave at one a cycle while the next word is found and read,
so consecutive words follow without a gap. The slot limit is stable from 3
cycles before ``cfg_start`` (Interface Specification, section 11), so the
issue turns it into a word mask before the start, and the find-first of
stage 1 reads the flags through that mask without a compare. Stage 1 makes
its first choice in the cycle after the issue sees the store quiet, and the
first row is in the stage three cycles later.

12.5 Pass start and latency
---------------------------

A pass reads the row stores, the index lists, its row buffer and its column
buffer. As today, the top applies ``cfg_start`` once no packet that
Interface Specification, section 4.5, lists is open and the writes of those
packets are on their way: the load decoder counts outstanding store writes
for each column buffer and waits only for those of the pass's buffer, and
it waits for no tile load credit. It sends ``cfg_start`` no earlier than the
cycle after the last tile write of such a packet has left its column
register. Writes into the other buffers go on during the pass.

A write reaches the tile's input register one register after the
decoder's column register, and ``cfg_start`` one register after its own
register, so a write for the pass always reaches the tile before
``cfg_start`` does. The rule that must hold is that the write path has no
more registers than ``cfg_start``'s path up to the tile's input register.
The tile counts the writes that it holds when ``cfg_start`` arrives (input
register, load queue and write register) and starts its lanes once they
are written, and the issue then waits until the store is quiet. Writes that
arrive later belong to the other buffers and do not delay the start.

The following table counts both latencies from the edge that accepts the
last row-pointer beat (edge 0), with the command applied at the same edge.
The model's figures are those of section 12.7.

================================================  ===========  ===========
Step                                              RTL (edge)   Model (edge)
================================================  ===========  ===========
beat in the decoder's column register, second     2
tile of a column
tile input register                               3
load queue register                               4
store write                                       5
F recomputation, store quiet                      6            7
``cfg_start`` at the lanes                        6            not modelled
issue stage 1, first choice                       7            7
first row in the stage                            10           11
================================================  ===========  ===========

The model is therefore one cycle pessimistic on this path. The command
reaches ``cfg_start``'s register five cycles after it is applied, and the
lanes start one cycle later, which the RTL of run 166 showed at both sizes.

12.6 Bank grant
---------------

Each bank grants one lane a cycle. With round-robin grants, random columns
hold a pass at size 2 about 1,350 cycles on average, and the worst of 1,000
masks of a family reaches 1,399 cycles. Nearly all of the stall is
head-of-line blocking at the banks (run 123): a lane whose head request
lost waits although its later requests are for idle banks. Round robin
treats a lane that has waited long like one that has just arrived, so the
lane that ends last is often one that lost several times in a row.

The bank therefore grants the oldest request, by the cycle in which it
entered the store partition, and requests that entered in the same cycle in
round-robin order. Each lane's requests enter in its own order and keep it.
Once a request is its lane's head, its bank grants another lane only a
request that entered before it or in the same cycle. A lane has at most 8
requests in the store, so the bank grants other lanes at most
(NLANES - 1) x 8 times before it. From its entry, a request may also wait
behind its own lane's earlier requests, while younger requests of other
lanes pass it at its bank, and that whole wait is bounded by the 63
requests that can be in the store before it.

Each lane offers one head request, so the age order is one order among the
lanes, shared by the 16 banks. A request's stamp is the value of a 7-bit
cycle counter at its entry. For every pair of lanes and each choice of
their head or the entry behind it, registers hold which of the two is older
and whether both entered in the same cycle, compared from the stamps a
cycle ahead. In the grant cycle, each lane's grant of the previous cycle, a
register, selects between its head and the entry behind it, and a request
that entered in this cycle is younger than every other. Each bit of a
bank's priority matrix thus comes from registers through a 4-to-1
multiplexer and an AO21 with the bank's round-robin bit, in parallel with
the decode of the requests' banks, and the grant stays one AND-OR of the
requests with that matrix. The matrix is two to three gate levels deeper
than today's and fans out to the 16 banks along the north and south edges,
so each bank row gets its own copy of the pair registers, and the
grant-to-address paths, which must end 55 ps before the edge, are judged
in a timing trial of the store before the grant's RTL is frozen. This is
the oldest-first policy of the cycle model exactly.

In every cycle one of the oldest requests in the store is granted, because
the oldest request of a lane is its head and no request at its bank is
older. A request therefore waits for at most the 63 requests that can be in
the store before it, so no request stays 64 cycles and the compare of two
stamps modulo 128 is exact.

12.7 Cycle model
----------------

The model's lane stores take the latencies of section 12.5 with a cycle to
spare: a store readable 7 cycles after the beat that fills it, and a row in
the stage 4 cycles after the issue's first choice, with four rows in the
issue's stages and its stage together. Every lane of a full mask holds
1,024 nonzeros in its S slots (128 at size 2, 256 at size 1). The families
are defined in the following table. Within a row the columns are drawn
without repetition, uniformly from the 2,048, except in short rows to slot
120, whose columns are drawn one by one from all 2,048, as the testbench
draws them.

=======================  ====================================================
Family                   Rows of each lane
=======================  ====================================================
random                   lengths from a uniform random composition of 1,024
                         into S parts
empty leading band       rows 0 to 511 of the mask empty, the rest a random
                         composition
empty middle band        rows 256 to 767 empty, the rest a random composition
empty trailing band      rows 512 to 1,023 empty, the rest a random
                         composition
short rows leading       the first 7S/8 slots one nonzero each, the last S/8
                         a random composition of the rest
short rows mixed         the same lengths in random order
long row                 all 1,024 nonzeros in one random slot
long last row            all 1,024 in the last slot
n short rows per word    rows 0 to n-1 of every word but the last one
(n = 1 to 4)             nonzero each, the rest in the last slot
short rows to slot 120   one nonzero in each of slots 0, 4, ..., 120, the
                         rest in the last slot
=======================  ====================================================

The samples are fixed: the masks are those that the model draws from seed
164, 1,000 of each family and 10,000 random ones at each size, so that every
run of the check gives the same figures (``make model-stores``). Each
family was run with the command applied at the edge that accepts the last
row-pointer beat and the oldest-first grant. The worst pass of each
family is given in the following table, in cycles, with the round-robin
grant for comparison at size 2.

=======================  ===========  ============  ============
Family                   Size 2,      Size 2,       Size 1,
                         round robin  oldest first  oldest first
=======================  ===========  ============  ============
empty leading band       1,384        1,367         1,191
empty middle band        1,381        1,369         1,187
empty trailing band      1,399        1,362         1,192
short rows leading       1,383        1,361         1,191
short rows mixed         1,393        1,362         1,191
long row                 not run      1,290         1,161
long last row            not run      1,283         1,160
1 short row per word     not run      1,289         1,162
2 short rows per word    not run      1,295         1,168
3 short rows per word    not run      1,299         1,173
4 short rows per word    1,336        1,312         1,171
short rows to slot 120   1,387        1,373         1,188
=======================  ===========  ============  ============

Every full mask that was run passes within 1,373 cycles at size 2 and 1,192
at size 1, within the 1,376 cycles that section 12.8 sets for these
samples. The load order does not matter,
because every order leaves the stores complete 7 cycles after its last
beat: 200 masks of each tight family loaded beat by beat from beat 31 down
gave at most 1,365 cycles. A pass after a ``clk`` reset starts on complete
stores and is the pass at rest, which the model gives 4 cycles shorter than
the same pass without lead on every mask tried. A stage of six rows gave the same figures as four.

12.8 Random masks
-----------------

The customer asks for 0.75 nonzeros per lane and cycle on random columns,
and therefore for every full pass within 1,400 cycles. With random columns
the pass length is itself random, so the bound can only be checked on
samples, and the worst pass of a sample lies below the worst pass that the
block will meet. The specification once held the model's random masks to
1,370 cycles, 30 cycles under the bound, while the model was not yet
compared with the RTL. Run 121 made the model cycle-exact against the RTL,
and the margin is now set by the tail of the distribution alone.

100,000 random full masks at size 2 with the row stores and the
oldest-first grant give the following distribution (run 164).

================================  ==========  ===========
Figure                            Oldest      Round robin
                                  first
================================  ==========  ===========
Mean                              1,341.1     1,351.5
Standard deviation                7.7         10.0
Mean worst of 1,000 masks         1,367.3     1,389.1
Mean worst of 10,000 masks        1,374.3     1,396.5
Worst of 100,000 masks            1,378       1,402
Passes over 1,400                 0           2
================================  ==========  ===========

Above its 99th percentile the distribution falls off exponentially, with a
mean excess of 3.4 cycles for the oldest-first grant (5.1 for round robin).
Each tenfold rarer pass is therefore about 3.4 x ln 10 = 7.8 cycles longer.
The bound is taken to hold when fewer than one full pass in a million is
estimated over 1,400 cycles. The worst of 10,000 masks stands at about one
in ten thousand, so it must leave 2 x 7.8 = 15.6 cycles, and the worst of
1,000 masks of a family 3 x 7.8 = 23.4 cycles. The specification therefore
holds the model to 1,384 cycles over 10,000 random masks and to 1,376 over
1,000 masks of each family, at each size. Because a sample's worst pass is
itself random (a new sample of 10,000 exceeds 1,384 about one time in 30),
the check runs on the fixed samples of section 12.7. The fit puts the one-in-a-million
pass of the oldest-first grant at 1,390 cycles and of round robin at 1,423.

With round robin, two of the 100,000 passes took more than 1,400 cycles, so
the bound cannot be met by any row supply without a change of grant. The
oldest-first grant meets both limits on the fixed samples at both sizes:
1,373 cycles over the families and 1,383 over the 10,000 random masks at
size 2, 1,192 and 1,195 at size 1. The random sample at size 2 is 1 cycle
inside its limit, although its draw is an unlucky one: another 10,000 masks
(seed 14) gave 1,372, and the mean worst of 10,000 is 1,374. If the RTL's
latencies come out longer than the model's, the criterion should move from
the sample's worst pass to the fitted estimate of the one-in-a-million
pass, which uses the whole tail rather than one mask.

12.9 Area
---------

The row stores take the place of the two 64-row queues of each tile, so the
tile gains 2,816 store flops and 128 flag flops and loses 2,688 queue flops
and their pointers and credits. The stores' 64 word clock gates replace the
queues' hold multiplexers, and the tile's row port of 28 pins goes, while
the load port's target gains a bit. The issue's find-first, store read and
flag recomputation are about the size of the queue's read multiplexer that
they replace.

A trial of the tile with the row stores, the issue and the walker without
its queue (run 164) gave the following figures at placement, against the
tile of run 161 through the same flow.

=========================  ============  ============
Figure, after placement    Run 161       Row stores
=========================  ============  ============
Cells                      43,761        41,500
Utilization                59.6%         59.9%
SLVT                       4.1%          3.9%
Worst slack, SS            see run 161   -20.6 ps
=========================  ============  ============

The routed tile of run 161 came to 60.5%, so the change is expected to
route at about 61% against the 62% target in the frozen outline. The worst
path after placement runs from the lane's slot limit register into the
issue's look-ahead word, which the word mask of section 12.4 takes out of
stage 1. The tile must also be tried at size 1, whose stage 1 searches 64
flags.

The oldest-first grant adds to the store about 680 flops (a 7-bit stamp on
each of the 64 requests that can be queued, 224 pair bits and the
counter), 112 seven-bit age compares, and a multiplexer and AO21 for each
of the 56 ordered lane pairs in each of the 16 banks, about 4,600 cells or
600 to 690 um². The routed store of run 161 used 53.6% of its 57,453 um²
against its 56% target, which leaves about 1,380 um², so the store is
expected at about 54.8%.

The layouts of run 166 give the following figures from the flow (sign-off
has not judged them yet).

=========================  ============  ============  ============
Figure, routed             Tile          Store         Top
=========================  ============  ============  ============
Utilization (target)       61.3% (62%)   55.5% (56%)   n/a
Cells                      44,318        57,112        34,735
Setup at SS (flow)         +0.1 ps       +1.2 ps       +19.2 ps
Hold at FF (flow)          +9.6 ps       +1.3 ps       +10.1 ps
=========================  ============  ============  ============

The grant took 1,073 um² of the store, more than estimated, because each
lane's queue holds 9 requests (the head and 8 behind it) rather than 8 and
the pair registers are kept once for each bank row. Its grant-to-address
paths keep 12.6 ps at SS against 5.8 ps before, because the matrix bits are
ready before the requests' bank decode. The tile keeps 0.7 points of its
target, and its clock tree grew by about 100 um² for the store's 66 clock
gates.

12.10 Row prefetch of the built RTL
-----------------------------------

The row-pointer table gives out one word a cycle for all lanes, and each tile
takes one row command a cycle. A mask with a short row in every table word
therefore starves the lanes at the start of a pass. With every lane full, one
nonzero in each of slots 0, 4, ..., 120 and the other 993 in slot 127, all
31 short words of every lane are read and sent before a long row starts, and
run 121 measured 1,639 cycles on the RTL at size 2 with queues of 4 entries.

The sequencer therefore sends rows before the pass command. Once the table
has been written, it opens a stream that serves every lane's nonempty words
in the usual way, as far as the lane's row credits allow, and holds back the
end tokens. The pass command bounds the open stream. Pending words at or
beyond the row count are removed, and each lane's end token follows its last
row below the count. Rows already sent beyond the count are dropped by the
walker, which compares the slot of each row it takes from the queue with the
lane's slot limit (``cfg_row_limit`` plus ``cfg_row_extra``). End offsets are
clamped as rows enter the queue, against the previous row of the same
stream, and a clamp is reported only when the walker uses the row. After the
last lane's end token the next stream opens behind it, so that rows for the
next pass queue while the current pass runs.

A row-pointer write ends the stream and sends ``row_flush`` to every tile,
which empties the lane queues. The flush passes through the same two
registers as the row commands and is ordered behind every row sent before
the write. The top then holds its credits at the queue depth for 12 cycles,
which covers the three cycles of the flush to the lanes and the three cycles
of the last credit back, with room for one more register on each leg.
Row-pointer loads wait for every pass, so a flush never meets a running
walker. After a ``clk`` reset no stream opens until the table is written
again, so that an unwritten table is never read ahead.

The queue depth was set with the cycle model after it had been calibrated to
the RTL's pass lengths (runs 121 and 122). Each depth was run on 20 masks of
every full-mask family and 150 random masks at both sizes, with round-robin
arbitration and the command applied once the prefetch had come to rest. The
worst full pass over all families except the random one is given in the
following table for each depth, in cycles.

=========== ============ ============
Depth       Size 2       Size 1
=========== ============ ============
32          1,455        1,407
48          1,411        1,348
64          1,375        1,302
96          1,361        1,220
=========== ============ ============

The depth is set to 64, the smallest swept depth that keeps every full mask
within 1,400 cycles at size 2. A depth of 48 would suffice at size 1. The
worst mask at size 2 has short leading rows, and at size 1 three short rows
in every table word. Back-to-back passes over the same table take at most
1,367 cycles at size 2 and 1,302 at size 1. An entry holds 21 bits (end
token, clamp, slot and clamped end). In the synthesis of the tile, the two
queues of 64 entries bring the tile to 39,726 cells, against 35,266 with 32
entries and 30,183 with 4, and the synthesis estimate meets the 714 ps clock
with 5 ps to spare.

The prefetch needs time before the pass command. In the model, every full
mask at size 2 stays within 1,400 cycles when the table is stable 208 cycles
before the command (192 at size 1), and one short row in every table word is
the limiting mask. On the RTL, counted from the last row-pointer beat to the
edge that applies the command, the same mask needed up to 242 cycles at
size 2 and 236 at size 1. A command applied as the table load ends gets
no prefetch, and the worst such pass took up to 1,629 cycles at size 2 and
1,625 at size 1 on the RTL, over three masks of every family. The
specification bounds every full pass at 1,400 cycles, so this case is an
open miss of the design (1,658 cycles in the sign-off bench, run 138).
Random masks
are not helped by the depth. Their worst pass at size 2 was 1,376 cycles
over 150 masks with prefetch and 1,387 without, and 1,400 over the 10,000
masks of ``make model-random`` with prefetch (run 164), against the 1,384
that the specification now sets for that sample (section 12.8).
