.. ============================================================================
.. 085_store_signoff.rst
.. Whole sign-off of the store in its taller outline
.. ============================================================================

==================================================
Run 085: Whole Sign-off of the Store, 315.9 um
==================================================

The store in its 181.872 x 315.9 um outline was built by the flow at commit
387e646, with ``load_credit`` and ``load_idle`` beside ``clk`` at the
centre of the south edge (the order of the trial in run 084) and the ECO's
new hold step for short ends. The ECO found 4 ends short of its hold margin
and gave each a cell, trimmed 62 hold buffers on late paths and routed 353
nets again with no router violation. The flow read setup +2.8 ps at SS and
hold +2.1 ps at FF.

The whole sign-off ran with ``signoff run signoff/wgu_store.toml --record``
in 1 h 30 min. Its verdict was the first pass of any level:

.. code-block:: none

   SIGNOFF PASS wgu_store: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check wrote the run's 14 main figures to ``runs/signoff.csv``
and had nothing to compare yet. The figures of the run are given in the
following table.

=========================  ====================================
Figure                     Value
=========================  ====================================
Setup, func SS / TT / FF   +1.8 / +56.3 / +84.4 ps
Hold, func SS / TT / FF    +21.8 / +11.9 / +1.5 ps
Setup, shift SS            +188.7 ps
Hold, shift FF             +1.5 ps
Clock skew, clock slew     37.3 ps, 46.7 ps
Router violations          0
DRC                        0 judged on 122 of 608 windows (98,802 markers in stock rules)
LVS                        pass
IR drop                    0.30% (2.09 mV)
Power                      119.3 mW, 104.4 mW of it in the SRAMs
Placed cells               62,944 (34,552 logic cells synthesized)
Utilization                55.7%
Bench pass cycles          1,353
Mutants                    93.3% killed, 90.0% of control
=========================  ====================================

The testbench was being extended with the checks of run 138 while this run
went on. The bench check ran at 10 minutes, before the last edit to
``tb/wgu_tb.sv``, and the mutants check at 46 minutes, after it. The final
testbench (commit f6114f3) passed ``--only bench`` and ``--only mutants`` at
the store in run 138, on the same layout.

The route stage leaves about 6,300 more cells than run 083, mostly hold
buffers, and this is still not understood. Not run: drc on the 486 windows
that the deck did not draw, and a whole run on commit f6114f3.
