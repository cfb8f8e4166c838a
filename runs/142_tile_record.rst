.. ============================================================================
.. 142_tile_record.rst
.. Whole sign-off of the tile with recorded figures
.. ============================================================================

===============================================
Run 142: Whole Sign-off of the Tile, Recorded
===============================================

The tile was built again by the flow at commit 387e646. Only the ECO script
had changed since run 141, in a step that the tile does not use, and every
stage after it wrote the same database, so the layout is that of run 141.
The whole sign-off ran with ``signoff run signoff/wgu_tile.toml --record``
in 37 minutes.

The verdict was SIGNOFF FAIL with 27 checks passed. The only failure was the
record check, which wrote the run's 14 main figures to ``runs/signoff.csv``
for the first time and found its own pending row stale: ``nothing fails
under the pending row wgu_tile:record: remove the row``. The row is removed.
A record check compares the figures of a whole run, so the tile needs one
more whole run for a verdict with the record in place.

The figures of the run are given in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup, func SS / TT / FF        +4.3 / +65.9 / +95.7 ps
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
Mutants                         86.7% killed, 85.0% of control
==============================  ==========================================

Not run: drc on the 217 windows that the deck did not draw, and the second
whole run with the record in place.
