.. ============================================================================
.. integration.rst
.. Hand-off views and chip integration rules
.. ============================================================================

===========================
Sieg-WGU Integration Notes
===========================


1 Design
========

Sieg-WGU is delivered as one hard macro, ``wgu_top``, of about 533 by 338 um,
which the compute die places once per tensor tile. It contains four
instances of the tile partition (``u_tile0`` to ``u_tile3``) and one of the
store partition (``u_store``), each hardened on its own. Its function, ports
and registers are specified in the Sieg-WGU Interface Specification, and its
floorplan and budgets in the Sieg-WGU Plan.

Two steppings are delivered. A1 differs from A0 only at V1 and above, so
both share the cell layers and M1.


2 Hand-off Views
================

``make handoff`` writes the views of both steppings of every level into
``build/handoff/<stepping>/<level>/`` (``a0`` or ``a1``), from the final
routed database of each. It first brings A0 to its final views and A1 to
its patched layouts, each rebuilt only when the content of its inputs has
changed. The files of one level are given in the following table, with
LEVEL the level's name.

======================== ===================================================== =================
File                     Contents                                              Written by
======================== ===================================================== =================
``LEVEL.gds``            layout, partitions and macros merged                  KLayout
``LEVEL.lef``            abstract with pins, blockages and supply pins          router's shell
``LEVEL_ss.lib``         timing model at SS, and likewise at TT and FF          router's shell
``LEVEL.v``              gate-level Verilog with the scan chains                router's shell
``LEVEL_ss.spef``        extracted parasitics for SS, and likewise TT and FF    router's shell
``LEVEL.func.sdc``       constraints of the ``func`` mode                      router's shell
``LEVEL.shift.sdc``      constraints of the ``shift`` mode                     router's shell
``MD5SUMS``              sum of every file above                               make
======================== ===================================================== =================

A level's folder is written by ``make handoff-<stepping>-<level>``, which
ends by checking that every file is there and readable as its kind. The
corners are given in the following table. Setup is signed off at SS and
hold at SS and FF. TT serves power and the chip's own typical timing.

======= ========= ============= ===================================
Corner  Supply    Temperature   Cell libraries
======= ========= ============= ===================================
SS      0.63 V    100 C         ASAP7 SS, LVT, RVT and SLVT
TT      0.70 V    25 C          ASAP7 TT, LVT, RVT and SLVT
FF      0.77 V    0 C           ASAP7 FF, LVT, RVT and SLVT
======= ========= ============= ===================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, named once for each corner. Timing and power in
every view rest on the SRAMs' typical-only views and are estimates.

Each timing model is written in a session of its own, with the cell
libraries of one corner and, at the top, the partitions' models of the same
corner. With several corners loaded in one session, the fast model took the
slow clock-to-output delays, which would hide hold misses in the chip. The
models are written from the ``func`` constraints without the inputs'
driving cell, which would otherwise count into every arc from a port. The
partitions' models are those that the top was built and signed off with.
The constraints of each mode are written from the routed database as the
extracted clock tree resolves them, so the port budgets count from the
register that the constraints take as the tree's reference.

The pins of each partition are given in section 3, and the top's order on
the south edge in section 5. The top's ports and their registers are
specified in the Sieg-WGU Interface Specification.


3 Partition Ports
=================

Every partition has ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in[3:0]`` and ``scan_out[3:0]``. Every partition input and output is
registered inside the partition at its pin, so no combinational path crosses
a partition boundary. L is ``LANES_PER_TILE``, and a per-lane vector is
packed as ``[L-1:0][width-1:0]``.

3.1 Tile
--------

The ports of ``wgu_tile`` are listed in the following table. The lane ports
(``col_req_*`` and ``col_rsp_*``) sit on the east edge at the north end, and
every other pin on the north edge.

=================== ===== ========= ===================================================
Port                Dir   Width     Meaning
=================== ===== ========= ===================================================
``load_valid``      in    1         one 128-bit load write for this tile
``load_target``     in    2         0 column indices, 1 row operands, 2 row store
``load_lane``       in    1         local lane
``load_addr``       in    9         indices: chunk a (entries 8a to 8a+7); row operands: {buffer, slot[7:0]}; row store: {group mask[1:0], entry[4:0]} in [6:0]
``load_data``       in    128       indices: entry e at [16e+15:16e]; row operands: one row; row store: group g's four ends at [64g+63:64g]
``load_credit``     out   1         pulse for each load write retired into memory or the row store
``cfg_start``       in    1         pulse, pass begins
``cfg_row_buffer``  in    1         row buffer, static during a pass
``cfg_col_buffer``  in    1         column buffer, static during a pass
``cfg_row_limit``   in    9         slots of the pass that every lane has (N / NLANES), static during a pass
``cfg_row_extra``   in    L         lane has one slot more than ``cfg_row_limit``, static during a pass
``cfg_drain_start`` in    1         pulse, drain begins
``cfg_drain_count`` in    11        accumulators per lane to read from 0 (N at size 2, 2N at size 1)
``cfg_drain_clear`` in    1         write back +0 after each read
``cfg_clear_start`` in    1         pulse, zero every accumulator
``stat_pass_end``   out   L         pulse, lane passed its last row and retired its last write
``stat_clear_end``  out   L         pulse, lane finished a clear
``stat_overflow``   out   L         pulse per overflow
``stat_invalid``    out   L         pulse per invalid operation
``stat_inexact``    out   L         pulse per inexact result
``stat_clamp``      out   L         pulse per clamped end offset
``col_req_valid``   out   L         one column request
``col_req_addr``    out   L x 12    {buffer, column[10:0]}
``col_req_credit``  in    L         store took one request of this lane from its queue
``col_rsp_valid``   in    L         response, in request order
``col_rsp_data``    in    L x 128   the column (8 BF16)
``drain_valid``     out   L         one accumulator word
``drain_data``      out   L x 32    accumulator word
``drain_credit``    in    L         top freed a drain FIFO entry
=================== ===== ========= ===================================================

3.2 Store
---------

The ports of ``wgu_store`` are listed in the following table. The load ports,
``clk``, ``rst_n`` and the scan ports sit on the south edge, with
``load_credit`` and ``load_idle`` beside ``clk`` at its centre. The lane ports
of tiles 0 and 1 sit on the west edge and those of tiles 2 and 3 on the east
edge, in the middle band.

=================== ===== ============== ==============================================
Port                Dir   Width          Meaning
=================== ===== ============== ==============================================
``load_valid``      in    1              one activation beat
``load_addr``       in    10             {buffer, beat[8:0]}, columns 4 x beat to 4 x beat + 3
``load_data``       in    512            column j at [128j+127:128j]
``load_credit``     out   1              pulse when all four column writes of a beat are in the banks
``load_idle``       out   1              no load write is queued
``col_req_valid``   in    NLANES         one request per lane
``col_req_addr``    in    NLANES x 12    {buffer, column[10:0]}
``col_req_credit``  out   NLANES         pulse when the lane's request leaves its queue
``col_rsp_valid``   out   NLANES         response valid
``col_rsp_data``    out   NLANES x 128   the column
=================== ===== ============== ==============================================

Credits start at their queue depths when reset ends. The values are given in
the following table.

======================================= ======= =========================
Credit                                  Value   Held by
======================================= ======= =========================
column requests                         8       lane
drain words                             8       lane
tile load writes                        5       top, per tile
store load beats                        6       top
======================================= ======= =========================

The store's pins behave as follows, as its own testbench checks them. The
top sends the store nothing until 8 cycles after its reset ends, and the
bench keeps to that rule, so an earlier transfer is not covered.

======================================= ==============================================
Pin                                     Behaviour
======================================= ==============================================
``col_req_credit``                      pulses at the request's grant, at most 2 cycles before its response and never after it
``col_rsp_data``                        not defined while ``col_rsp_valid`` is low
``load_idle``                           high in reset; low from the third edge after a beat is driven, since each pin is registered
``load_credit``                         beats that finish in one cycle share the pin, so credits still owed when ``load_idle`` rises follow one a cycle
bank grant                              as in the Sieg-WGU Interface Specification, section 10; the last winner that orders the first tie after a reset is not specified
======================================= ==============================================


4 Clocks, Resets and Port Timing
================================

``clk`` must be a 1.4 GHz clock (0.714 ns) and ``reg_clk`` a 250 MHz clock
(4.0 ns), with no phase relation between them. In scan shift mode both run
at 10 ns from their own ports. Clock jitter must fit within the 20 ps setup
and 10 ps hold uncertainty of the constraints. ``clk`` enters at the centre
of the south edge and ``reg_clk`` on the west edge.

``rst_n`` and ``reg_rst_n`` are asynchronous. They need no timing relation to
either clock, because each is synchronized inside the block. Both clocks must
run while either reset is asserted, and each reset must be held for the
minimum length given in the Interface Specification, section 9. Outside
reset, ``reg_clk`` may stop while no register access is open, and ``clk``
while no command runs and no load or drain beat is offered. ``scan_en`` and
``test_mode`` must be held at 0 in functional mode.

The budgets at the top's ports are given in the following table. They are
the delays that the chip's logic outside the block takes from the period.

=================================== =========== ============ ============
Ports                               Clock       Input delay  Output delay
=================================== =========== ============ ============
``load_*``                          clk         290 ps       290 ps
``drain_*``                         clk         290 ps       290 ps
register port signals               reg_clk     2.0 ns       2.0 ns
=================================== =========== ============ ============

Every input is timed as driven by a BUFx4_ASAP7_75t_R cell, and every output
as loaded with 5 fF.

The insertion delays of the routed clock trees, from each level's clock port
to the earliest and the latest sink, are given in the following table in
ps. The top's were read from the sessions of ``make handoff``'s per-level
targets that wrote its timing models on the layouts of run 172, the tile's
and the store's from the sessions of their flow that wrote theirs (run 169;
their layouts are unchanged since). At the top the earliest sink of
``clk`` is the store's clock pin, behind which the store's own tree
follows, and the latest is one of the drain collector's output registers,
which take their clock through one more buffer than the other port
registers (Plan, section 6). The A1 top and the A1 tile read the same
figures, but for 153.7 ps in place of 153.6 ps at the A1 tile's latest
sink at FF.

=========== ========= ============= ============= =============
Level       Clock     SS            TT            FF
=========== ========= ============= ============= =============
wgu_top     clk       173.7-518.7   131.3-394.0   106.6-325.7
wgu_top     reg_clk   119.4-145.8   89.9-110.1    73.3-90.0
wgu_tile    clk       200.7-254.1   150.4-188.2   121.3-153.6
wgu_store   clk       256.0-356.6   192.4-273.5   155.8-226.8
=========== ========= ============= ============= =============


5 South-Edge Pin Order
======================

Both wide buses take the south edge, interleaved by 32-bit word in the
router's port order. Word w of a bus is bits [32w+31:32w]. From west to east,
group k (k = 0 to 7) holds the words in the following table.

======= ==================================================
Group   Pins, west to east
======= ==================================================
k       ``load_data`` word 2k, ``load_data`` word 2k+1, ``drain_data`` word k
======= ==================================================

The stream control pins and ``clk`` sit at the centre of the edge, between
groups 3 and 4, in the order ``load_valid``, ``load_ready``, ``load_last``,
``clk``, ``drain_valid``, ``drain_ready``, ``drain_last`` from west to east.
The register port, ``reg_clk``, both resets, ``scan_en``, ``test_mode`` and
the scan ports sit on the west edge.


6 Supply
========

The block has one supply, VDD and VSS. The top's grid runs on M7, M8 and M9,
and the chip connects to the M9 straps through bumps at a 40 um pitch. The
static drop allowed in the block (3% per rail, of which 2.4% at the top and
0.6% in each partition) assumes feed points at that pitch. The macros draw
2.6 mW per 256x128 and 1.5 mW per 256x64 with every macro active, about
100 mW in all (estimate).


7 Delivery Status
=================

The block is delivered as not signed off, in both steppings. From run 166
the RTL keeps the row pointers in row stores in the tiles, which changes
the tile's ports (section 3.1) and the reset behaviour (Interface
Specification, section 9.2): ``load_ready`` and ``clk``-domain register
accesses wait up to 300 ``clk`` cycles after ``rst_n`` for the stores'
rebuild. On the layouts of run 172, whose tile and store are those of
run 169, every level of both steppings gave SIGNOFF PASS in a whole
sign-off run of its own (the top and the A1 top in run 172, the A1 tile in
run 171, the tile and the store in run 170), flat timing of the hierarchy
passes at A0 and A1, and signoff/pending is empty. One ``make signoff``
from a clean checkout with an empty build folder (run 173) rebuilt every
level and passed all its steps with the same figures. No release run was
made, so the block is not signed off. The views of
this delivery are those that the per-level targets of ``make handoff``
(``handoff-a0-wgu_tile`` to ``handoff-a1-wgu_top``) built on the layouts
of run 172; ``make handoff`` itself was not run, because its first step
lays the A1 changes out again. The floorplan check holds the routed top's
pins to the sides and the south-edge order of section 5.


8 A1 Stepping
=============

The A1 stepping is the A0 layout with two metal-only changes, built from
the routed A0 databases by ``make a1-layout-all``. Cells, their places and
every layer up to M1 are those of A0. Only V1 and above differ. The changes
are given in the following table, with the spare cells that each uses.

=========== ================================================ ============= ==============
Level       Change                                           Spares used   Spares left
=========== ================================================ ============= ==============
wgu_tile    accumulate rounding to nearest even, every lane  6             1,594
wgu_top     sticky STATUS bit 5, set by an activation        14            1,082
            header for the column buffer of a running pass
wgu_store   none                                             0             1,960
=========== ================================================ ============= ==============

The A1 tile keeps the A0 tile's LEF abstract, pins and clock pin, and its
timing views are written again from the patched layout, one corner to a
session. The top's A1 layout reads the partitions' A0 abstracts, and its GDS
takes the A1 tile's layout and the A0 store's. The new status flop takes its
clock from a leaf of the top's tree in the south strip and joins scan chain
21, which grows by one flop (run 172). The STATUS word's bit 5 crosses to
``reg_clk`` with the rest of the word.

The hand-off files of A1 are those of section 2, written by the A1 targets
of ``make handoff`` into ``build/handoff/a1/`` from the patched databases
(``a1_rounding`` at the tile, ``a1_status`` at the top). The A1 store is
the A0 store, and its files are the same byte for byte. At the tile and
the top, the LEF abstract and the constraints of each mode equal A0's, and
the netlist, SPEF and GDS differ. The tile's timing models differ at every
corner. The A1 top's timing models are written with the A1
tile's models and differ at every corner. The clock insertion delays of
section 4 hold for A1 too, but for one figure of the A1 tile that section 4
gives. The comparison of A0 and A1 GDS found no difference below V1 at the
tile and the top, with 74 and 509 shapes changed on V1 (``make a1-masks``,
runs 170 and 172). These comparisons of the hand-off files were made on
those of run 172.
