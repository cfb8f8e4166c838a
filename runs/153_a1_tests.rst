.. ============================================================================
.. 153_a1_tests.rst
.. Directed tests of the A1 rounding and STATUS bit 5
.. ============================================================================

==============================
Run 153: Directed Tests of A1
==============================

The top-level testbench gained directed tests of the two A1 changes, written
from the Interface Specification: the rounding of section 6.2, where A1
takes ties to even and A0 away from zero, and STATUS bit 5
(``busy_buffer_load``) of section 3.4, with a set against a clear (section
10) and the resets (section 9). The change stands as ``eco/a1_tb.patch``
against ``tb/`` of commit ``397bf9d``. ``tb/`` stays at A0, and the A1 bench
is ``tb/`` with the patch applied.

The bench's model follows the stepping. The define ``WGU_A1`` selects A1,
and the plusarg ``+stepping=A0`` or ``+stepping=A1`` overrides the define.
In A1 the model rounds ties to even and expects bit 5. In A0 it expects bit
5 to read 0 whatever is written to it. The Python model needs no change,
because it already takes the stepping.


1. Tests
========

The tests are sections of existing runs, so the bench keeps its twelve
runs. They are given in the following table.

======  ======================================================================  =============
Run     Test                                                                    Section
======  ======================================================================  =============
arith   19 rounding cases, each in every lane: ties with an even and an odd     6.1, 6.2
        last place of either sign, ties inside a sum of two and of three
        terms, a tie after cancellation, sums just above and below a tie, a
        carry into the exponent from the accumulator and from the sum alone,
        overflow to infinity by rounding of either sign, an even tie just
        below overflow, a result rounded up to the least normal, and results
        flushed to +0. An exact pass builds the accumulator from zero, and
        the case's pass follows. The drain gives the accumulator and STATUS
        the lane flags, both against the model.
errors  Bit 5 with no pass running, and during a full pass on each column       3.4, 4.5
        buffer: headers into the other column buffer and of row operands,
        row pointers and column indices leave it, an activation header into
        the pass's buffer sets it, writes of 0 to it keep it, ``reg_irq``
        stays low, a write of 1 clears it, and once set again it stays after
        the pass ends and after a header with no pass running.
errors  Pass start: a pass command against an activation packet of one          3.4, 4.5
        payload beat into its column buffer, the header one ``clk`` cycle
        later in each of 46 trials. Bit 5 after the pass must equal whether
        the payload waited for the pass, and the wait must start at one
        offset and hold from there.
errors  Resets: ``reg_rst_n`` alone during a pass, with a header inside it      9.1, 9.2
        (bit 5 and busy read in the first ``reg_clk`` cycle after it), then
        ``rst_n`` alone and both resets after bit 5 was set (STATUS 0 in the
        first ``reg_clk`` cycle after).
errors  Set against clear: a write of 1 to bit 5 and a STATUS read, each met    3.1, 3.4, 10
        by an activation header into the running pass's buffer at every
        ``clk`` offset from 6 cycles before the request to 3 after the
        acknowledge, 120 trials. The header that the read is the last to see
        was taken in the cycle of the clear and must stay set after the
        write.
======  ======================================================================  =============

Each rounding case carries both results, typed from the reference model,
and the bench checks them against its own reference in both steppings
before it runs them. Six of the cases differ between the steppings.

The apply of a STATUS write is not visible at the ports, so the set-against-
clear test finds it from a read. Reads and writes of STATUS take the same
trip through the crossing, so a read requested at the same phase as a write
samples the state of the ``clk`` edge at which the write is applied. The
sweep needs every access to meet the same ``clk`` edges. The ``errors`` run
therefore drives ``reg_clk`` at 3.978 ns, 39/7 of the ``clk`` period and
within 1% of 4 ns, so the phase between the clocks repeats every 7
``reg_clk`` cycles. The sweeps place every request a multiple of 28
``reg_clk`` cycles after the same phase, and fail if the latency from
request to acknowledge changes or the phase moves. With requests placed by
phase alone, a pass command was acknowledged after 44 to 61 ``clk`` cycles,
because an access waits for the status refresh that is on its way through
the crossing.

In the other runs, a header into the column buffer of a pass that may be
running leaves the model's bit 5 open, and the STATUS read at done takes the
bit from the unit. A pass may be running from the request of its command
until done is seen.


2. Results
==========

The bench was built with Verilator 5.046 and the options of the project's
size-1 bench target (``--binary --timing``, ``-O1``), once on the A0 RTL of
commit ``7c9740a``, which ``397bf9d`` leaves unchanged, and once with
``WGU_A1`` on the A1 RTL that
``make -f a1.mk a1-rtl`` made from ``eco/a1_rounding.patch`` and
``eco/a1_status.patch``. Every run of ``design.json`` was run from the
project's root with ``+period_ns=0.714``, one at a time on the build
machine. The results are given in the following table. The first column is
the bench of commit ``97f82f5`` on its RTL, whose runs differ from those of
``397bf9d`` only in the limit of ``mask_shapes``.

====================  ==============  ========================  ========================
Run                   Before, cycles  A0, cycles, s             A1, cycles, s
====================  ==============  ========================  ========================
workload              7,531           7,531, 0.36               7,531, 0.63
loads_backpressure    5,066           5,066, 0.29               5,066, 0.28
back_to_back          14,455          14,455, 0.90              14,455, 1.12
busy_buffer           44,887          44,887, 2.69              44,887, 1.88
collisions            21,066          21,066, 1.14              21,066, 1.16
mask_shapes           44,349          44,349, 2.45, fail        44,349, 2.54, fail
drain_clear           12,259          12,259, 0.79              12,259, 0.74
errors                16,248          81,824, 4.98              98,917, 5.44
reset_clk             5,167           5,167, 0.25               5,167, 0.29
reset_reg             12,791          12,791, 0.50              12,791, 0.69
reset_both            26,063          26,063, 0.81              26,063, 1.06
arith                 19,206          42,198, 1.00              42,198, 1.58
All runs              229,088         317,656, 16.2             334,749, 17.4
====================  ==============  ========================  ========================

Both totals are within the 40 s that the sign-off command allows all runs
together. The bench before the patch took 11.2 s on the same machine, under
a lighter load. Both steppings fail ``mask_shapes`` in the late
short-rows case with 1,658 cycles against 1,400, the miss of run 155. The
other eleven runs pass in both. The A1 ``errors`` run printed the following
lines.

.. code-block:: none

   NOTE bit 5 follows the payload hold from a header 37 clk cycles after the pass command's request (acknowledge after 61)
   NOTE bit 5: a STATUS read sees headers up to 24 clk cycles after its request, a write of 1 keeps those from 24 (acknowledge after 50)

The payload waits, and bit 5 is set, from a header 37 cycles after the pass
command's request. The STATUS read sees headers up to offset 24 and the
write keeps headers from offset 24, so the header of that one cycle was set
in the cycle of the clear and stayed set.


3. Failed on Purpose
====================

Each stepping's bench was run on the other stepping's RTL, and an A1 RTL in
which the clear wins was run once. A run stops at 20 errors. The results are
given in the following table.

===========================  ================  ============================  ======================================================
Bench                        RTL               Runs                          First failure
===========================  ================  ============================  ======================================================
A1                           A0                arith, errors, busy_buffer    drain words of random and existing tie cases rounded
                                                                             away, for example 3f800001 for 3f800000
A0                           A1                arith, errors, busy_buffer    the same words rounded to even, and in busy_buffer
                                                                             STATUS ff000022 after done for ff000002
A1, new sections only        A0                arith, errors                 every case that differs between the steppings, in
                                                                             each lane, and every check that expects bit 5 set
A1                           A1, clear wins    errors                        the set-against-clear check alone
===========================  ================  ============================  ======================================================

On the A0 RTL with the A1 bench, the existing sections meet ties in their
random operands and stop the runs before the new sections. A scratch build
of the bench that runs only the new sections of ``arith`` and ``errors``
was therefore run as well. It is not part of the patch, and it passed both
runs with the A0 bench. With the A1 bench its failures began as follows.

.. code-block:: none

   ERROR 1401.375 ns arith: drain beat 0 word 0: lane 0 accumulator 0 is 3f800001, expected 3f800000
   ERROR 1401.375 ns arith: drain beat 0 word 4: lane 4 accumulator 0 is 4b800001, expected 4b800000
   ERROR 1401.375 ns arith: drain beat 0 word 6: lane 6 accumulator 0 is 3f7fffff, expected 3f7ffffe
   ERROR 3355.682 ns errors: activation header into column buffer 0 during its pass: STATUS ff000001 during a pass, expected bits 7:0 of 21
   ERROR 25457.450 ns errors: header 37 clk cycles after the pass command's request: payload held, bit 5 is 0
   ERROR 26499.686 ns errors: STATUS ff000001 in the first reg_clk cycle after reg_rst_n, expected bits 7:0 of 21
   ERROR 30955.046 ns errors: bit 5 is 0 after a header -6 clk cycles from a STATUS read during the pass

For the last row, ``wgu_control.sv`` of a scratch copy of the A1 RTL was
changed so that the clear wins:
``busy_load_bit <= (busy_column_load || busy_load_bit) && !clear_busy_load;``.

.. code-block:: none

   NOTE bit 5: a STATUS read sees headers up to 24 clk cycles after its request, a write of 1 keeps those from 25 (acknowledge after 50)
   ERROR 69509.822 ns errors: the header taken in the cycle of the clear (24 clk cycles after the request) was cleared: the set must win


4. Not Checked
==============

The sign-off command was not run on the patched bench, so gate-level
simulation, coverage and mutants of A1 were not measured, and the
four-state simulation was not run on it. Only the seeds of ``design.json``
and size 2 were run.

The set-against-clear test rests on reads and writes of STATUS taking the
same trip through the crossing. If a read sampled one cycle later than a
write applies, the test would pass a design in which the clear wins, and if
it sampled one cycle earlier, it would fail a correct one. The test also
needs the 39/7 clock ratio, and fails the ``errors`` run under another
``reg_clk`` period.

The edge at which a pass ends was not swept, because done reaches the ports
only through the crossing, and a payload held for a cycle or two cannot be
told from back-pressure. A header after a pass is checked only well after
done.

In the runs other than ``errors``, bit 5 of A1 is taken from the unit while
a pass may be running, so a missing set in ``busy_buffer`` or ``reset_reg``
would not fail those runs. The ``errors`` run checks the set itself.

The A1 design description that ``scripts/a1_design.py`` writes lists
``tb/`` and no define, so a sign-off run of an A1 configuration would check
the A1 RTL against the A0 model and fail, as the second row of the table in
section 3 shows. It needs the patched bench and ``WGU_A1``.
