.. ============================================================================
.. 160_mutant_survivor_tests.rst
.. Partition tests for the mutant survivors of run 138
.. ============================================================================

=================================================
Run 160: Partition Tests for the Mutant Survivors
=================================================

Run 138 left survivors of the sign-off command's mutant check, and run 150
took them to the equivalence checker. Tile 9, 15 and 109, store 26 and 100,
and top 109 change the ports of the module that holds them, and tile 93 and
94 and store 93 were left undecided. Each of them was given a test here, or
the reason why none can catch it. No RTL was changed.

The command runs one bench at every level, ``tb/wgu_tb.sv`` with the top as
``dut``. The tile and the store name it in their design descriptions and
mark their own instance (``dut.u_tile0``, ``dut.u_store``), and every
mutant of a partition runs inside the top. Run 150 argued that the six with
a port effect do not reach the top's ports. The top holds column-index
loads for the whole of a pass, a command reaches a tile long after the
tile's reset has ended, and the tiles use ``col_rsp_data`` only under
``col_rsp_valid``. The other three change no partition's ports (section 3).
No test in ``tb/wgu_tb.sv`` can therefore catch any of them, and none was
added there. The six can be seen only at their partition's own pins, and
two new benches test the partitions there:
``tests/unit/wgu_tile_pins_tb.sv`` with ``wgu_tile`` as ``dut`` and
``tests/unit/wgu_store_pins_tb.sv`` with ``wgu_store``. They keep the rules
of the sign-off bench (plusargs, a watchdog, ``BENCH PASS`` as the last line,
no reach into ``dut``), so that a level's configuration can name them under
``[[extra_bench]]``. Neither configuration names them yet (section 4), so
the command does not run them.


1. Tests
========

The runs of the two benches are given in the following table.

=========================  =====================================================================  ==================
Run                        Test                                                                   Survivors
=========================  =====================================================================  ==================
index_during_pass          Lane 0 runs a pass over words 0 to 63 of its index list while the      tile 9
(tile, seed 1)             load port writes new columns into words 64 to 127 at full rate. The
                           walker's reads win the macro, so some writes wait, and at least one
                           credit must come late. A second pass over words 0 to 127 must request
                           every new column.
index_after_last           The last lane runs a list of 1,024 entries while its index memory      tile 15
(tile, seed 2)             takes back-to-back writes of the same list. Word 255 is read after
                           entry 1,015, so from entry 1,020 on every write is taken at once and
                           the credits must come exactly two cycles apart.
pass_after_reset           ``rst_n`` is asserted for 64 cycles while lane 0 takes a response in   tile 109
(tile, seed 3)             every cycle. A pass with no rows, started in the first cycle in which
                           the tile takes inputs again, must end as many cycles after its start
                           (4) as the same pass long after a reset.
reset_at_grant             For every bank, lane 0 reads word A and then word B, and ``rst_n`` is  store 26, 100
(store, seed 1)            asserted in the cycle of B's grant. ``col_rsp_data`` of lane 0 must
                           show B's data from the fifth edge of the reset to 8 cycles after it.
reset_after_read           For every bank, lane 0 reads word A, six load beats then write other   top 109
(store, seed 2)            words of the bank, and ``rst_n`` is asserted for 64 cycles with no
                           traffic. ``col_rsp_data`` of lane 0 must show A's data from the
                           fifth edge of the reset to 16 cycles after it.
=========================  =====================================================================  ==================

The store's checks hold ``col_rsp_data`` while ``col_rsp_valid`` is low, for
which the Interface Specification gives no value. An empty request queue
steers the crossbar by its input register, so the lane's address stays on
``col_req_addr`` and the port shows that bank's data register in every
cycle. The value in reset is the only sign that this register is clocked
in reset and that the macro reads only for a granted lane. The tile's
checks hold a credit's timing and a pass's latency, which that document
does not give either. Both are fixed by the RTL, and the tests measure
their reference in the same run.


2. Results
==========

Each mutant was applied to a copy of the level's RTL under
``build/mutfix2/<name>/rtl``. The change is the one that the proof script
of run 150 (``tools/equiv/mutant_proof.py``) makes for the line that the
command's mutant list names. The changed module was copied under a name of
its own and placed in the instance that the list names (lane 0, lane 1 or
one bank), so that the other instances stay as written. The copies were
built without the RTL's assertions, as the command's mutant netlist is. The
results are given in the following table.

=========  ====================================================  =================  ===============================================================  ========
Mutant     Change and instance                                   Run                First failing line on the mutant                                 RTL
=========  ====================================================  =================  ===============================================================  ========
tile 9     index memory ``write_ready`` stuck at 1, lane 0       index_during_pass  ``no index write was held back by a read of the lane``, then      pass
                                                                                    ``second pass, entry 260: column 532, expected 28f from the
                                                                                    rewritten list`` (64 of the 256 rewritten entries)
tile 15    walker ``fetch_word[8]`` stuck at 0, lane 1           index_after_last   ``index write credit 2 cycles after entry 1020 came 3 cycles     pass
                                                                                    after the one before`` (and 5 cycles after)
tile 109   ``stage_valid[6]`` of lane 0 keeps its value in       pass_after_reset   ``a pass started in the first cycle after the reset ended after  pass
           reset                                                                    9 cycles, not 4``
store 26   data gate ``force_on`` inverted, bank 10              reset_at_grant     ``bank 10, reset in the grant cycle of word B: col_rsp_data of   pass
                                                                                    lane 0 is 0139a45a... at edge 5 of the reset, expected
                                                                                    f2afb1f3...``
store 100  data gate ``force_on`` inverted, bank 3               reset_at_grant     ``bank 3, reset in the grant cycle of word B: col_rsp_data of    pass
                                                                                    lane 0 is ad2dc50f... at edge 5 of the reset, expected
                                                                                    b9ea913e...``
top 109    macro enabled in idle cycles, bank 8                  reset_after_read   ``bank 8, reset after loads: col_rsp_data of lane 0 is           pass
                                                                                    b3dffde0... at edge 5 of the reset, expected a61243f2...``
                                                                 reset_at_grant     ``bank 8, reset in the grant cycle of word B: col_rsp_data of    pass
                                                                                    lane 0 is 56a00f40... at edge 5 of the reset, expected
                                                                                    6925b9f4...``
=========  ====================================================  =================  ===============================================================  ========

Every other run of the level's bench passed on each mutant. The RTL passed
all five runs, and each run also passed with seeds 1 to 8. Every mutant
failed its run again on each of those seeds, except that top 109 passed
``reset_at_grant`` with seed 2. The runs are short (1,262 to 2,375 ``clk``
cycles, under 0.1 s each).

In ``index_during_pass`` 20 of the 31 gaps between the RTL's 32 credits
were longer than two cycles, where a write met a read. Under tile 15 the
credits came three cycles apart one cycle before and two cycles after the
lane's last request, where the RTL's last late credit came six cycles
before it. Under tile 109 the stale valid bit holds ``stat_pass_end`` off
for five cycles. The same test catches the change on any element from 1 to
10 of ``stage_valid``, with latencies of 15 down to 5 cycles, and misses
elements 11 to 13, whose bit leaves before a pass can end. With the RTL's
assertions left in, tile 109 also stops on the lane's own check
(``wgu_lane: adder output out of step with the index line``).
Top 109 is drawn at the top, whose ports cannot show it. The same change
is caught at the store, but only in a draw of the store that holds it.


3. Survivors Without a Test
===========================

Three survivors have no test, because no input sequence that the
Interface Specification allows changes the ports of their partition. The
reasons are given in the following table. They are argued, and the
equivalence checker left all three undecided (run 150).

=========  ===================================================  ==================================================================
Mutant     Change                                               Reason
=========  ===================================================  ==================================================================
tile 93    lane 1 clock gate never closes                       A reset lasts at least 64 cycles (section 9.1) with the gate
                                                                forced open, which clears the unreset valid bits of the product
                                                                tree and the adder. The gate closes only once every valid bit is
                                                                clear. Every register behind it then either holds its value with
                                                                no lane event, or is data that is read only under a valid bit,
                                                                which is 0. The new tile runs passed on it.
tile 94    ``row_flush`` ignored in the row queue push of       The flush resets the queue's pointers, count, end offset and owed
           lane 1                                               credits with priority, so the only change is a write into the
                                                                slot under the old write pointer. Every slot is written again
                                                                before it is read. This holds at every level.
store 93   bank 8 data gate enable stuck at 1                   The register then also loads in cycles with no read. It differs
                                                                from the RTL only after a read granted in the last cycle of a
                                                                reset, and the store's input registers, request queues and
                                                                arbiters clear at the first edge of its two-edge reset. The new
                                                                store runs passed on it.
=========  ===================================================  ==================================================================


4. Bench Runs and Configuration
===============================

The top's bench of ``design.json`` was built on the unchanged RTL and run
with its twelve plusargs and ``+period_ns=0.714``, as the command runs it.
Eleven runs passed, with ``FIGURE pass_cycles 1353``. The late short-rows
case of ``mask_shapes`` (seed 6) failed as it stands in ``signoff/pending``:

.. code-block:: none

   ERROR 23822.225 ns mask_shapes: short rows first, table loaded just before the command (lead 63 cycles): PASS_CYCLES 1658 is over the limit of 1400

``tb/wgu_tb.sv`` was not changed, so this run shows the state that the new
benches stand beside. For the command to run the new benches, the tile's
and the store's configurations need the following entries. Copies of
``signoff/wgu_tile.toml`` and ``signoff/wgu_store.toml`` with them passed
``signoff validate``, and both configurations now hold them. With them in
place, ``signoff run --only bench`` of the tile and of the store gave 14 of
15 items each, the miss being the late short-rows case above. The bench
check ran the twelve runs of the level's bench and not the new benches,
which the command counts only in its coverage and mutant checks.

.. code-block:: toml

   [[extra_bench]]
   top      = "wgu_tile_pins_tb"
   files    = ["tests/unit/wgu_tile_pins_tb.sv"]
   plusargs = ["+test=index_during_pass +seed=1", "+test=index_after_last +seed=2", "+test=pass_after_reset +seed=3"]

   [[extra_bench]]
   top      = "wgu_store_pins_tb"
   files    = ["tests/unit/wgu_store_pins_tb.sv"]
   plusargs = ["+test=reset_at_grant +seed=1", "+test=reset_after_read +seed=2"]

The command's description counts an extra bench in its coverage and
mutant checks, but not at a release. Until the late short-rows case passes, ``signoff/pending`` lists
the mutant check as not measured at every level, because the check needs
every run to pass with no mutant on.


5. Not Checked
==============

``make pins-bench`` builds both benches and repeats the five runs that the
configurations give them (59 s). On the unchanged RTL all five passed. On
the copy with tile mutant 109 and the RTL's assertions, it failed at
``pass_after_reset`` on the lane's assertion (``adder output out of step
with the index line``), and the target exited with status 1. CI runs it
with the model checks.

The command's mutant check was not run, with or without the new benches,
because it needs every run to pass with no mutant on,
so whether it catches these mutants through them rests on the copies
above. The copies were written by a script outside the project, and no make
target repeats them. The new benches were run in Verilator on RTL only,
not on netlists, not in the four-state simulator and not at size 1. The
mutant copies follow the reading of each list line that run 150 made, for
example element 6 for tile 109. The equivalence of tile 93, tile 94 and
store 93 at their partitions' ports, and that of the other survivors at the
top's ports, is argued and not proved. The RTL's assertions are not part of
the command's mutant netlist, so the bank fairness assertion of run 155 can
catch store 29 only in the bench check, not in the mutant check. This was
read from the command's description and not run.
