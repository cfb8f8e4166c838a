===================================
Run 070: First Whole Tile Sign-off
===================================

The tile was rebuilt from synthesis to its final database, GDS and three
timing views by ``make LEVEL=wgu_tile final views`` with scan stitching,
spare cells and the macro rows on the M4 track grid, and the whole sign-off
was run once on it (``signoff run signoff/wgu_tile.toml``, 12.6 minutes).
The verdict was SIGNOFF FAIL.

1 Result
========

The flow's own final report read 0.0 ps of setup slack at SS, +37.1 ps of
hold at SS and +10.8 ps at FF, 38,752 cells and no router violation.
Sign-off passed lock, design, bench, coverage, mutants, size, sdc,
constrained and exceptions outright. Placement, macros, grid, routing,
antenna, DRC, LVS, corners, clocks and electrical passed every item of
their own but failed on pending rows that no longer had anything under
them:

.. code-block:: text

   fail pending/*: nothing fails under the pending row wgu_*:placement: remove the row
   fail pending/*: nothing fails under the pending row wgu_*:lvs: remove the row

The items that are still open are the following:

.. code-block:: text

   fail setup/func/SS: -0.002988 ns (at least 0), col_rsp_data[111] to col_rsp_data_q[111]$_DFF_P_/D; 6 of 16252 endpoints miss
   fail SS: 149 of 40054 loaded nets have no or partial parasitics (unrouted or open?): spare_grid_0_0_0_tie, ...
   error run: yosys exited with 1: .../final.v:181789: ERROR: Cannot add cell `\spare_grid_0_0_0_tie' because a signal with the same name was already created
   fail synth/test=workload,seed=1: fails from seed3: %Error: wgu_store.sv:238: Assertion failed in wgu_tb.dut.u_store
   error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

2 Diagnosis
===========

The spare-cell script gives each tie cell and its output net the same name,
which the sign-off netlist reader refuses, so equiv, rtl, structure and
crossings could not run and the tie nets show no parasitics. The store's
assertion fires in the top's bench on the synthesized netlist from a random
start state, before the store's reset synchronizer has released, so the
assertion needs the store's reset in its disable condition. The power
workload must name the run with its seed. Setup misses by 3 ps on six
column response inputs, where the flow's own extraction read 0.0 ps.

3 Not Run
=========

The store and the top had no whole sign-off run. Their rows in
signoff/pending say why.
