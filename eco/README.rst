.. ============================================================================
.. README.rst
.. RTL patches of the A1 stepping
.. ============================================================================

==============
A1 RTL Patches
==============

The A1 stepping is the routed A0 design with two metal-only changes, as the
plan describes in section 8. Their RTL stands in this folder as unified
patches against ``rtl/``, which stays at A0 so that make rebuilds the A0
databases unchanged. The A1 RTL is ``rtl/`` with these patches applied and
nothing else.

1. Patches
==========

Each patch and what it changes are given in the following table.

=======================  ==========  ===============================================================
Patch                    Level       Change
=======================  ==========  ===============================================================
``a1_rounding.patch``    wgu_tile    ``wgu_accum_adder.sv``: the rounding select becomes
                                     ``round_up_3 & (round_or_sticky | result_lsb)``, so a tie
                                     rounds to the even result in every lane
``a1_status.patch``      wgu_top     ``wgu_load_decoder.sv``: the kept term ``busy_column_load``
                                     becomes an output. ``wgu_control.sv``: the term sets
                                     ``busy_load_bit``, a STATUS write with bit 5 set clears it,
                                     a set in the cycle of the clear wins, and the ``clk`` reset
                                     clears it. The bit drives STATUS bit 5, which crosses to
                                     ``reg_clk`` with the rest of the word. ``wgu_top.sv``: the
                                     term is wired from the decoder to the control.
``a1_tb.patch``          all         ``wgu_tb.sv`` and ``wgu_tb_model_pkg.sv``: directed checks of
                                     round to nearest even in every lane and of STATUS bit 5, and
                                     the reference model's rounding by stepping
=======================  ==========  ===============================================================

The store has no A1 change.

2. Build
========

``a1.mk`` applies the patches and builds the A1 netlists in ``build/a1``,
which is laid out as the checkout. Its targets are given in the following
table.

===========================================  ===================================================
Target                                       Result
===========================================  ===================================================
``a1-rtl``                                   ``build/a1/rtl`` (a fresh copy of ``rtl/`` with the
                                             patches applied) and the A1 descriptions
                                             ``build/a1/design.json`` and
                                             ``build/a1/designs/<level>.json``
``a1-synth``                                 ``build/a1/<level>/synth.v`` of the tile and the top,
                                             by the A0 synthesis target (``a1-synth-<level>``
                                             for one level)
``a1-equiv-synth LEVEL=<level>``             the A1 synthesis of the level proved equal to the
                                             A1 RTL
``a1-equiv-layout LEVEL=<level>``            the patched layout proved equal to the A1 RTL
``a1-equiv LEVEL=<level>``                   both proofs
===========================================  ===================================================

The copy is patched in ``build/a1/staging`` with ``patch -p1 --fuzz=0``. A
hunk that fails, or that applies only at an offset or with fuzz, stops
``a1-rtl``, because it means that ``rtl/`` has moved from the A0 that the
patch was written against. Only files whose content changed then replace
those in ``build/a1``, so a run that reads the A1 RTL meanwhile never finds
it missing. The A1 descriptions are the A0 ones with every ``rtl/`` path
moved to ``build/a1/rtl`` (``scripts/a1_design.py``), including the RTL that
the partitions' testbench runs around them. The testbench is patched in the
same way (``a1_tb.patch``, into ``build/a1/tb``) and built with the define
``WGU_A1``, under which its reference model rounds ties to even and expects
STATUS bit 5. The plusarg ``+stepping=A0`` or ``+stepping=A1`` overrides the
define.

The top is synthesized with the partitions' A0 timing views, as in A0.
Both proofs take their hints from the A1 synthesis. ``A1_LAYOUT`` names the
patched layout of the proof, as a database or as a netlist, and defaults to
``build/a1/wgu_tile/a1_rounding.odb`` and ``build/a1/wgu_top/a1_status.odb``.

3. Layout and Sign-off
======================

The patched layouts are made by ``flow/a1_rounding.tcl`` and
``flow/a1_status.tcl`` on copies of the routed A0 databases. The A1 sign-off
configurations read the files in the following table.

======================  ============================================  ==============================
Configuration           Layout                                        Netlist of synthesis
======================  ============================================  ==============================
``wgu_tile-a1.toml``    ``build/a1/wgu_tile/a1_rounding.{def,gds}``   ``build/a1/wgu_tile/synth.v``
``wgu_top-a1.toml``     ``build/a1/wgu_top/a1_status.{def,gds}``      ``build/a1/wgu_top/synth.v``
======================  ============================================  ==============================

Each configuration compares its layout with the routed A0 DEF of its level
in a ``[frozen]`` table. It keeps cell layers, M1, the ports, the pins, the
outline and the clock tree, and must add, remove, move and resize no cell.
The nets whose VIA12 cuts the change moves are listed as exceptions,
because a VIA12 has an M1 enclosure. At the top, the spare flop is also an
exception as the one new sink of its clock leaf.

The top's A1 run takes the tile's patched GDS and timing views from
``build/a1/wgu_tile``, with the tile's A0 abstract, which the top's layout
was made with. The store has no A1 change and no A1 configuration, because
its A1 layout, netlist and RTL are those of A0. The top's A1 run therefore
reads the store's A0 views and its A0 run. It finds the partitions' whole
runs in ``build/signoff-full-wgu_tile-a1`` and
``build/signoff-full-wgu_store``, so the tile's A1 run comes first.
