.. ============================================================================
.. 141_tile_signoff.rst
.. Whole sign-off of the tile with 64-row queues
.. ============================================================================

==================================================
Run 141: Whole Sign-off of the Tile, 64-Row Queues
==================================================

The tile with the row-command prefetch and its 64-row queues, in the
160.92 x 152.82 um outline, was built by the flow (run 140, the same
content as commit fe9b964 for every input of the tile) and signed off whole
with ``signoff run signoff/wgu_tile.toml -j 4 --out build/signoff-wgu_tile``,
which took 73 minutes. The verdict was SIGNOFF FAIL, 18 checks passed.

Every failed check failed only on its pending row, which said that no whole
run had been made yet: ``nothing fails under the pending row ...: remove the
row`` for gatesim, equiv, rtl, crossings, power, ir, parasitics and slack.
Every other item of those checks passed. The rows are removed.

The structure check found two unread inputs, ``test_mode`` (the clock gates
take their test enable from ``scan_en``) and ``load_addr[7]`` (a row-buffer
macro select used only at one lane per tile). Both are now allowed with
their reasons, and a later ``--only structure`` run passed (7 of 7 items). The record check is open, because no
``--record`` run has been made.

The main figures are given in the following table.

==============================  =============================================
Check                           Result
==============================  =============================================
slack                           met in func and shift at SS, TT and FF
clocks                          passed (10 of 10)
drc                             passed on 55 of 272 windows drawn by the deck
lvs                             passed (metal traced to cell pins)
gatesim                         24 items passed, random start included
equiv, rtl, crossings           passed
ir, power                       passed (SRAM power from Liberty, estimate)
mutants                         passed; survivors 4 and 9 among all mutants
size                            39,712 of 100,000 planned cells
==============================  =============================================

Not run: the ``--record`` run, and drc on the windows the deck did not draw.
