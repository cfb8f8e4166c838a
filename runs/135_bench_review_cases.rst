==================================================
Run 135: Bench Cases from the Second Plan Review
==================================================

The second review of the plan gave five cases that the top-level testbench
did not cover: a pass command against a half-delivered table or index
packet, commands written while another command is busy, partial and
out-of-order row-pointer loads, a mask with short rows ahead of one long row,
and a register reset inside a COMMAND access. Each case was added as a
directed check inside an existing run of ``tb/wgu_tb.sv``, so the bench keeps
its twelve runs. Expected values come from the bench's own model
(``tb/wgu_tb_model_pkg.sv``) and the rules of the Interface Specification,
sections 3.3, 4.5, 5.1 and 9.2.

The bench was run with ``signoff run signoff/wgu_top.toml --only
lock,design,bench`` on the RTL of the working tree. The verdict was SIGNOFF
FAIL, with one expected failure in ``mask_shapes``.


1. Cases
========

The checks and the runs that hold them are given in the following table.

===  ==============  ===========================================================  ==============
No.  Run             Check                                                        Result
===  ==============  ===========================================================  ==============
1    busy_buffer     Pass written after 16 of 32 beats of a lane 3 index packet.  pass
                     The packet stops for 1,600 cycles, and STATUS must show the
                     pass busy and not done before and after. Again with beats
                     0 and 1 sent last, 16, 20 and 22 cycles after the command's
                     request, and with a row-pointer packet stopped after 16
                     beats. The drain after each pass must match the model,
                     which holds the complete new list.
2    drain_clear     Drain of every beat with clear after read, stalled at beat   pass
                     100. A pass, a clear and a drain written during the stall
                     must each read back busy and command_error. Done must
                     follow the last beat, and a second drain must read zeros.
2    errors          Drain, clear and pass written during a full pass must leave  pass
                     busy set with command_error, and the pass result unchanged.
3    mask_shapes     Lane 0 ends of 10, 10 and 12 in the slots around the first   pass
                     row of pointer beat 1, then beat 0 alone reloaded with 8.
                     Again with beat 1 loaded before beat 0, and with a whole
                     table word loaded empty before the reload gives it two
                     entries. Every pass matches the model with no pass_error.
4    mask_shapes     Every lane full, one nonzero in slots 0, 4, ..., 120, the    fail
                     other 993 in slot 127. PASS_CYCLES at most 1,400, with the
                     table loaded just before the command and long before it.
5    reset_reg       Pass command cut by reg_rst_n once the pass has begun, with  pass
                     reg_req dropped during the reset and with reg_req held for
                     40 reg_clk cycles after it. No reg_ack may rise while
                     reg_req stays high, and the pass must run exactly once.
===  ==============  ===========================================================  ==============

The start of the pass in case 5 is seen at the load port. Activation beat 0
of buffer 0 is sent over and over as one-beat packets, and a payload beat
held for 6 cycles shows that the pass on buffer 0 has been applied. The reset
is asserted in that cycle, about 5 cycles after the apply and well before
reg_ack. Row-pointer beats could not serve, because each takes several table
writes and stalls the port for that long without any pass.


2. Result
=========

Every run passed except ``mask_shapes``, which failed on the short-row
check alone:

.. code-block:: text

   NOTE short_rows_pass_cycles 1671
   ERROR 19662.225 ns mask_shapes: short rows first, table loaded just before the command: PASS_CYCLES 1671 is over the specification's 1400 for a full pass
   NOTE short_rows_pass_cycles 1337
   FAIL  bench        15 of 16 items passed, 373 s
   figures: bench_pass_cycles=1353

The workload's ``FIGURE pass_cycles`` line is unchanged in form. The
sign-off bench check before and after the change is compared in the
following table. The earlier run used the committed bench on the RTL of that
time, so the workload figure moved with the RTL.

===================================  ===========  ===========
Item                                 Before       After
===================================  ===========  ===========
Runs                                 12           12
Runs passing                         12           11
Wall time of all runs (s)            5.3          12.5
Workload PASS_CYCLES                 1,360        1,353
Short rows, table loaded last        not run      1,671
Short rows, table loaded earlier     not run      1,337
===================================  ===========  ===========

The five runs that hold the new checks were also built at size 1 with the
debug options of the build folder. All five passed, and the short-row mask
took 1,389 cycles with the table loaded last and 1,185 with it loaded
earlier.


3. Diagnosis
============

The short-row mask misses only when the command follows the table load at
once. With the table loaded long before, the same mask takes 1,337 cycles.
Run 120 traces this mask to the rate of row commands at the start of a pass
and sizes a row-command prefetch as the fix. The bench does not show where
the cycles go. The check stays in the bench and fails until the RTL meets
the limit with the table loaded just before the command.


4. Probes
=========

Each new check was tried against a copy of the RTL with one line changed,
built in the build folder and run with the debug build of the bench. The
results are given in the following table.

===========================================================  ===========  =====================================================
Change in the copy                                           Run          Result
===========================================================  ===========  =====================================================
A table write no longer sets the next word's flag            mask_shapes  caught by the reload into an empty word (lane 0, k = 8, 9)
Open row-pointer and index packets no longer hold the pass   busy_buffer  caught by STATUS ``ff000002`` after 1,600 cycles
Queued tile load writes no longer hold the pass              busy_buffer  not caught
reg_req counted after reg_rst_n without being seen low       reset_reg    caught, reg_ack 12 cycles after the reset, pass twice
===========================================================  ===========  =====================================================

The first change is not caught by the two cases with ends 10, 10 and 12,
because row 40 keeps the word after the reload nonempty in any case. The
stopped index packet first resumed after 40 cycles and then missed the
second change, because the walker had not yet reached entry 512, so the stop
was lengthened to 1,600 cycles. The late beats arrive 1 to 8 cycles before
the apply (the acknowledge follows the apply by 19 to 20 cycles in this
RTL), but a pass that ignores queued tile writes still reads the new
entries, so the bench cannot show that window.


5. Not Run
==========

The size 1 runs used a debug build and not the sign-off command. The apply
of a command is not visible at the ports, so case 1 with late beats cannot
show that the writes were still queued when the pass was applied. In the
four-state simulator the new checks passed in ``busy_buffer``,
``drain_clear`` and ``reset_reg``, and ``mask_shapes`` failed on the
short-row check alone. Six other runs failed there on the RTL of the working
tree, with the lane assertion at ``wgu_lane.sv`` line 447 or a pass that
never set done, before any new check. ``arith`` and ``collisions`` failed
the same way with the previous bench.
