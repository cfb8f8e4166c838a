========================
Run 001: First Synthesis
========================

All three levels were synthesized at full size (``LANES_PER_TILE`` = 2) with
``make synth LEVEL=<level>``, at the slow corner (SS, 0.63 V, 100 C) in LVT,
RVT and SLVT, with flops from LVT only, against the functional constraints.
The tile and the store were built as their own tops. The top was built with
``wgu_tile`` and ``wgu_store`` as black boxes from their RTL ports. The design
descriptions did not exist yet, so the RTL file lists were given on the make
command line: the partition's own files for each partition, and every file
under ``rtl/`` for the top. The RTL was still being written, so the figures
below are those of its state at this run.

1. Cell Count
=============

The synthesized cell counts are compared with the planned sizes in the
following table.

==========  =========  ===========  ============  =========  ===========
Level       Instances  Planned      Synthesized   Ratio      Registers
==========  =========  ===========  ============  =========  ===========
wgu_tile    4          50,000       32,028        0.64       8,430
wgu_store   1          35,000       30,078        0.86       7,242
wgu_top     1          25,000       25,138        1.01       8,188
all six                260,000      183,328       0.71
==========  =========  ===========  ============  =========  ===========

With the plan's 12% for repair, clock trees and spare cells and its hold
buffers at the SRAM inputs (25% in the store, 10% in a tile), the six
instances come to about 205,300 + 20,300 = 225,600 placed cells, against the
290,000 of the specification. The count is about 22% low, almost all of it in
the tile. No logic was added or cut for it. ``LANES_PER_TILE`` stays at 2,
because a count below plan needs no smaller size, and the planned sizes in
the plan are to be corrected to these figures once the RTL is complete.

2. Threshold Voltage Mix
========================

The share of SLVT cells is given in the following table. The specification
allows at most 35%.

==========  =========  ===========  ===========
Level       LVT        RVT          SLVT
==========  =========  ===========  ===========
wgu_tile    37.4%      54.1%        8.5%
wgu_store   26.9%      69.1%        4.1%
wgu_top     35.1%      62.3%        2.6%
==========  =========  ===========  ===========

Over all six instances the SLVT share is 12,780 of 183,274 standard cells
(7.0%). Macros are not counted.

3. Timing
=========

Synthesis builds against an estimate of the layout and reports the slack of
that estimate. The netlist timed with ideal clocks and wires by fan-out
alone, before any repair, gives the second figure. Hold is not timed at
synthesis. The worst paths are listed in the following table.

==========  ==========  ============  =====================================================================
Level       Estimate    Ideal clocks  Worst path (start to end)
==========  ==========  ============  =====================================================================
wgu_tile    +5 ps       -28.4 ps      ``u_product_tree.exponent[1]`` to ``u_accum_adder.accumulator_aligned_1[0]`` (estimate); ``operand_row[86]`` to ``u_product_tree.significand_1[94]`` (ideal), both in ``g_lane[1].u_lane``
wgu_store   +4 ps       -86.3 ps      ``request_address[3]`` to ``g_lane[4].u_queue.entry[6][0]`` (estimate); ``request_address[62]`` to ``g_lane[0].u_queue.entry[2][4]`` (ideal)
wgu_top     +1 ps       -31.8 ps      ``u_load_decoder.hold_lane[1]`` to ``u_load_decoder.column_data[39]`` (estimate); ``u_sequencer.round_robin[1]`` to ``u_sequencer.round_robin[2]`` (ideal)
==========  ==========  ============  =====================================================================

Every level closes by the estimate with under 6 ps to spare, so placement
will start with no margin. The store's ideal-clock miss comes from the
request queue writes, which each lane's request address reaches through a
fan-out of 32 before any buffering (``_32736_/A -> Y (INVx2_ASAP7_75t_SL)``,
slew 143 ps). The top's comes from the sequencer's round-robin pointer, with a
fan-out of 19 on its first stage.

4. Port Delays Charged with the Tree
====================================

The first tile run missed the clock by 41 ps by the estimate, on the paths
from the output pin registers to the ports:

.. code-block:: text

   Path from stat_overflow[1]$_DFF_P_/QN to stat_overflow[1]: starts at 0.000,
   arrives at 94.106, is needed at 77.054, slack -17.052

The output delay of 500 ps leaves 194 ps, but synthesis counted the port
delays from the clock source and took the estimated depth of the tree off
every output. The budgets count from the mean clock arrival at the registers,
as sign-off times them after the tree, so the synthesis script now sets a
clock latency of zero. The figures of the tile before and after are given in
the following table.

===========================  ============  ===========
Tile                         Before        After
===========================  ============  ===========
Estimate slack               -41 ps        +5 ps
Ideal-clock worst slack      -47.6 ps      -28.4 ps
Cells                        31,724        32,028
===========================  ============  ===========

The latest path by the estimate moved from the ``load_credit`` pin register
and its port to the product tree and accumulator adder of a lane.

5. Partition Port Budgets
=========================

Every partition input and output is registered at its pin, so a path between
two partitions, or between the top and a partition, holds two short legs
inside the partitions and the top's wire between them. Of the 714 ps period,
20 ps go to setup uncertainty. Each partition keeps 194 ps per leg, which
covers the clock-to-output of an LVT flop (about 88 ps with derate) and a
buffer to the pin, or a buffer from the pin and the setup time. The budgets
used at both partitions are given in the following table.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Input delay at every data port   500 ps (min 0)
Output delay at every data port  500 ps (min 0)
Partition leg, each side         714 - 20 - 500 = 194 ps
Top wire between two legs        714 - 20 - 194 - 194 = 306 ps
Top register to partition pin    500 ps
``rst_n`` bound in a partition   194 ps, pin to reset synchronizer
===============================  ==========================================

The same budgets hold in shift mode. These figures belong in the plan's
section on timing.

6. Checks
=========

The early sign-off run (``signoff run --early`` on each ``synth.v``) passed
lock, sdc, constrained and exceptions at every level, with placement not
applicable. The design descriptions were missing, so these runs used
configurations whose only change was a design description written into
``build/scratch/`` with the same file lists. At the top, the paths into and
out of the partitions were not judged, because their Liberty views do not
exist yet.

Not run: hold timing, equivalence of the netlists with the RTL, the function
checks (no design description and no bench yet) and every layout check. The
top was timed with synthesis's default guesses at the black-box pins (outputs
valid at 0.4 of the period, inputs due at 0.6), not with the partition
budgets of section 5. Synthesis warned of a read past the end of the
12-entry storage in ``wgu_fifo`` (SV-276), and of the kept wire ``round_up``
in each lane, which in A0 is the same net as ``guard`` and loses its name
(OUT-027). The kept nets ``round_or_sticky``, ``result_lsb`` and
``busy_column_load`` are present in the netlists.

Run 002 repeated all three levels on later RTL, with the top timed against
the placement views that the partitions' first layouts wrote
(``wgu_tile_ss.lib``, ``wgu_store_ss.lib``). Its figures stand in the run
table. The tile came to 30,183 cells and the store to 31,776, so the six
instances total 177,835 synthesized cells, still about a third below the plan.
