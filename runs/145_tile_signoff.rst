.. ============================================================================
.. 145_tile_signoff.rst
.. Whole sign-off of the tile with the rounding-net repair
.. ============================================================================

================================================
Run 145: Whole Sign-off of the Tile, Signed Off
================================================

The tile was built by the flow at commit 0d539d3, whose ECO gives the
rounding nets their 110 ps (run 143), and signed off whole with ``signoff
run signoff/wgu_tile.toml --record`` on commit f6114f3, in 29 minutes.

.. code-block:: none

   SIGNOFF PASS wgu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The record check wrote the run's 14 main figures to ``runs/signoff.csv``.
Against run 142, the setup slack moved from 4.261 to 4.130 ps, and cell
area, power and wire length by less than 0.01%. The figures of the run are given in
the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, func SS / TT / FF        +4.1 / +65.9 / +95.7 ps
Hold, func SS / TT / FF         +33.8 / +18.6 / +10.4 ps
Setup, shift SS                 +185.5 ps
Clock skew, clock slew          18.3 ps, 37.0 ps
DRC                             0 judged on 55 of 272 windows, 35,630 markers in stock rules
LVS, equiv, rtl, gatesim        passed
IR drop                         0.18% (1.29 mV)
Power                           52.0 mW, 36.6 mW of it in the SRAMs
Placed cells                    49,767 (39,712 logic cells synthesized)
Utilization                     61.9%
Bench pass cycles               1,353
Mutants                         90.0% killed, 85.0% of control
==============================  ==========================================

Not run: drc on the 217 windows that the deck did not draw.
