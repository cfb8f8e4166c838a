.. ============================================================================
.. 152_a1_status_trial.rst
.. A1 status bit tried on the routed top
.. ============================================================================

==============================================
Run 152: A1 Status Bit Trial on the Routed Top
==============================================

The A1 status bit (STATUS bit 5, ``busy_buffer_load``, Interface
Specification, section 3.4) was applied by ``flow/a1_status.tcl`` to a copy
of the top's routed database of run 144 (``6_final``, 55,330 cells and
984,522 instances with the fill). The script only reconnects spare cells:
it finds every cell and net by name pattern and connectivity, frees the
spares from their tie nets, connects them, joins the new flop to a clock
leaf and a scan chain, destroys the wires of every touched net, routes them
again by incremental global routing and detailed routing on M2 and above,
and writes the database, DEF, netlist, SPEF and the A1 scan chain
description. It was run with the top's flow environment as the Makefile
exports it, and with ``BUILD_DIR=build/a1top``,
``INPUT_DB=build/a1top_base/6_final.odb`` and
``OUTPUT_DB=build/a1top/a1_status.odb``. A run takes 32 to 55 s on 4
threads. The DEF is written after detailed routing with the A0 fill in
place, and was merged into GDS by ``flow/gds_merge.py`` with the inputs
that the Makefile gives the top (8 min 25 s).

1. Change
=========

The bit follows the A1 register rules: it is set by the load decoder's
kept term ``u_load_decoder.busy_column_load``, cleared by ``status_write``
with bit 5 of the kept write word, a set wins over a clear, and the core
reset clears it synchronously, as it clears the other W1C bits. The bit
enters the status word through the crossing flop
``u_register_crossing.return_word_q[5]``, whose A0 next state samples a
constant 0 for the status word. The register outputs are the QN nets of
the named registers. The logic is the following.

.. code-block:: none

   clear     = NOR2(status_write_n, write_word_q[5]_n)
   hold      = NOR2(bit_n, clear)                         beside the term
   next      = OA21(A1 busy_column_load, A2 hold, B reset_n)
   bit_n     = SDFHx1 QN, D = next, clk leaf, chain 21
   status    = OA21(A1 select_q[0]_n, A2 select_q[1]_n, B INV(sample_q_n))
   crossing  = AO21(A1 INV(bit_n), A2 status, B A0 next state)

``reset_n`` is the net of the core reset's buffer tree nearest to the
next-state gate (``net5427``), one inversion from the synchronizer's QN.
The select value of PASS_CYCLES is 3, so any select bit at 0 picks the
status word.

2. Cause and Fix
================

The first form stood the flop and its gates beside the status register in
the west column and carried the set term there on one buffer. It routed
clean but missed setup at SS by 173.7 ps. The term arrives 328 ps after
the decoder's clock edge, the decoder's leaves run about 100 ps behind the
west column's (537 against 430 ps at SS), and the 380 um wire loaded the
BUFx2 with 71 fF, which also broke the Liberty slew limit (471.7 ps
against 320 ps).

.. code-block:: none

   894.5 ^ _47597_/Y (AND5x1_ASAP7_75t_R)                busy_column_load
  1026.3 ^ spare_load_decoder_0_0_BUFx2/Y    71.0 fF  slew 471.7
  1290.0 ^ spare_status_0_2_OA21x2/Y
  1290.1 ^ spare_status_0_2_SDFHx1/D                      slack -173.7

The flop now stands beside the term in the south strip, on a clock leaf
there. Its complement goes west to the crossing flop, and the clear comes
east from the status register, each on a row of BUFx2 repeaters taken from
the spare clusters along the way. A repeater is the free buffer within
reach of the last cell that lies nearest to the far end. The reach was
chosen as follows, with the inverter that restores the bit beside the
crossing flop. At a reach of 120 um, that inverter at the east end of the
row cost the west row another 44 ps.

==============  ===============  ===============  =====================
Reach           Clear row, SS    West row, SS     Worst slew, SS
==============  ===============  ===============  =====================
no repeater     +53.6            +137.5           759 ps (limit 320)
120 um          +48.4            +81.3            under 320 ps
160 um          +80.6            +128.2           under 320 ps
200 um          +193.2           +165.5           245 ps
==============  ===============  ===============  =====================

Without repeaters the script stops on its limits check. Each further
BUFx2 stage costs 70 to 100 ps at SS, so the script takes 200 um.

3. Spare Cells
==============

Thirteen spare cells were connected. Each is listed in the following table
with the point that it was chosen by: the term's driver, the status
registers' centre, the crossing flop, or the cell before it in its row.

=================================  =========  ==============  ========  =====================
Spare cell                         Kind       Place (um)      Distance  Use
=================================  =========  ==============  ========  =====================
spare_load_decoder_0_0_SDFHx1      SDFHx1     196.0, 12.0     4.0       status bit
spare_load_decoder_0_1_NOR2xp33    NOR2xp33   195.0, 11.5     1.5       hold
spare_load_decoder_0_2_OA21x2      OA21x2     195.6, 11.5     0.9       next state
spare_load_decoder_0_2_BUFx2       BUFx2      194.6, 12.0     1.4       west row driver
spare_grid_4_4_0_BUFx2             BUFx2      167.8, 176.2    191.1     west row
spare_status_0_0_BUFx2             BUFx2      24.5, 226.4     193.5     west row
spare_grid_0_6_2_INVx1             INVx1      19.1, 251.5     7.5       bit at the crossing
spare_status_0_2_NOR2xp33          NOR2xp33   25.8, 225.9     1.3       clear
spare_status_0_1_BUFx2             BUFx2      25.1, 226.7     1.5       east row driver
spare_grid_4_4_1_BUFx2             BUFx2      168.3, 176.7    193.2     east row
spare_grid_0_6_1_INVx1             INVx1      19.0, 252.0     8.2       sample
spare_grid_0_6_2_OA21x2            OA21x2     19.5, 251.2     6.9       status selected
spare_grid_0_6_1_AO21x1            AO21x1     19.2, 251.2     7.2       crossing next state
=================================  =========  ==============  ========  =====================

The repeaters stand in the channel between ``u_tile0`` and ``u_tile1`` and
in the status cluster. The west row holds 421 um of wire and the east row
390 um. The flop takes its clock from
``clknet_leaf_84_clk``, the ungated ``clk`` leaf with the nearest register
clock pin, which the script traces to the ``clk`` port through buffers
alone. It joins chain 21 between ``u_load_decoder.chunk_local[3]`` and
``u_load_decoder.packet_drop``, the link that it lengthens least, and takes
the scan enable of the flop after it. The chain order was traced from the
database's SI and QN connections and matched the description beside the
input database in all four own chains. The A1 description
(``build/a1top/scan_chains.txt``) differs from it in chain 21 alone: 2,976
flops for 2,975, and 6,444 um for 6,443.

4. Results
==========

Thirty-four nets were routed again: the 13 new nets, the 10 tie nets of
the spare sets that gave cells, and 11 existing nets that gained a pin (the
term, the five register QN nets, the crossing flop's A0 next state, the
reset net, the clock leaf, the scan link and the scan enable). The router
left no violation and no open net, and the limits report (slew,
capacitance, fanout, scan enable free) is empty. The script's report reads
as follows.

.. code-block:: none

   spare_cells                          13
   rerouted_nets                        34
   changed_cells                        0
   router_violations                    0
   open_nets                            0
   scan_chain                           21 u_load_decoder.chunk_local\[3\]$_DFFE_PP_
   clock_leaf                           clknet_leaf_84_clk
   reset_net                            net5427

Timing was read in a fresh session for each database and mode with the
flow's extraction of each database, read for each corner, and the SDC read
after it. The figures are given in the following table, in ps.

==========================================  ================  ================
Figure                                      A0                A1
==========================================  ================  ================
Func setup / hold, SS                       +8.2 / +34.4      +8.1 / +34.4
Func setup / hold, FF                       +147.5 / +11.6    +147.5 / +11.6
Shift setup / hold, SS                      +180.0 / +34.4    +180.0 / +34.4
Shift setup / hold, FF                      +383.0 / +11.6    +383.0 / +11.6
TNS, every mode and corner                  0.0               0.0
Router violations                           0                 0
==========================================  ================  ================

The changed paths are given in the following table as the worst setup at
SS and hold at FF in the functional mode. The shift mode gives the same
hold figures, and setup above 9.3 ns.

==========================================  ================  ================
Path                                        A0                A1
==========================================  ================  ================
Set term to the decoder's own registers     +188.7 / +101.7   +174.9 / +106.9
Set term to the new flop                                      +254.7 / +66.6
New flop's D, worst by the clear row                          +193.2 / +44.1
Crossing flop's D, worst by the west row    +328.4 / +36.5    +165.5 / +41.9
Status select to the crossing flop                            +481.5 / +41.9
Scan link into the new flop (SI)                              +546.3 / +24.9
Scan link out of the new flop (SI after)    +547.4 / +25.2    +592.7 / +17.5
Reset net                                   +271.9 / +130.4   +267.6 / +127.9
==========================================  ================  ================

The A0 column of a path gives the worst path through the same net or
endpoint before the change. The term's extra load and wire cost its A0
paths 13.8 ps (worst end ``u_load_decoder.ready_q``). The limiting path of
the new flop starts at ``u_register_crossing.status_write``, whose QN net
kept +282.1 ps in A0. The worst slew on the rows is 245 ps at SS.

5. Unchanged Layers
===================

The script compares the master, place, orientation and placement status of
every instance before and after the change and stops on any difference, and
it stops if the pins of a net change outside its plan. A comparison of the
two DEFs found the header, components (984,522), pins, blockages and
special nets identical, no M1 wire or patch in the signal routing, and 71
VIA12 gone and 84 come, each with its M1 enclosure inside the M1 of the pin
that it lands on. The detailed router also changed the wiring of 22 nets
outside the plan, on M2 to M7 and in the VIA12 that they land on, none of
them a clock net. Their paths are inside the figures above.

``scripts/compare_masks.py`` compares two GDS files layer by layer with a
tiled XOR. It names each layer from the platform's KLayout layer
properties and orders them by the technology LEF, and it fails when any
layer below V1 differs. Its results are given in the following table.

=====================================  =====================================================  ======
Pair                                   Differences (XOR shapes)                               Result
=====================================  =====================================================  ======
Top, A0 (run 144) against A1           none below V1, V1 131, M2 to M7 and their vias 37-383  pass
Top, A0 against A0 merged again here   none                                                   pass
Tile, A0 against A1 (run 146)          none below V1, V1 78, M2 to M6 and their vias 2-163    pass
Tile, A0 against itself                none                                                   pass
Tile, A0 against a bad copy            M1 2, 0.0006 um²                                       fail
=====================================  =====================================================  ======

The bad copy is the tile's A0 GDS with one M1 shape of its top cell (a
rail) moved by 36 nm, written in the trial's build folder. The check
exits with 1 on it and with 0 on the others.

The top pair takes 13 to 15 min on 4 threads (2.5 GB), and a tile pair
about 2 min. On the top, the XOR areas above V1 are 1.4 um² on M2, 4.5 on
M4, 7.4 on M6 and 14.8 on M7, and M8, M9 and their vias match. The two
top GDS files of A0 are the one beside the input database and one merged
here from its DEF with the partitions' present layouts.

6. Function
===========

A scratch script evaluated the written netlist from the registers' QN
nets, the term and the reset net to the new flop's D and the crossing
flop's D over all 32 input values each, against the change's equations
(section 1). Both matched, and the reset net was traced to the core reset
with the polarity of ``reset_n``. As a control, the same check on a copy
with the next-state OA21 swapped for an AO21 found 8 mismatches.

7. Not Checked
==============

The patched top was not signed off, and no equivalence check against the
A1 RTL, gate-level simulation, scan shift simulation, DRC, LVS or IR drop
was run on it. The truth-table check of section 6 covers the new cells
alone. The scan check did not read the A1 chain description. Timing comes
from the flow's extraction, not sign-off's, and the tile's A1 layout was
not part of the top's views. The script ran on the database of run 144
alone, and a later A0 top with a different clock tree can move the new
paths' slack and the repeaters that the script picks. The plan gives the
status term no slack budget. The change takes 13 spare cells, six of them
from grid clusters outside the two clusters that the plan placed for it.
