.. ============================================================================
.. 156_closing_signoff.rst
.. Closing sign-off of A0 at every level from a clean checkout
.. ============================================================================

=============================================
Run 156: Closing Sign-off of A0, All Levels
=============================================

``make signoff THREADS=4 RECORD=1`` was run from a clean clone of commit
06ced09, with ``build/`` linked to the project's build folder. The stages
of every level are content-stamped, so the flow rebuilt nothing whose
inputs were unchanged: the tile, the store and the top kept the layouts of
runs 147, 085 and 154. The new views stamp made every level write its
timing views and merge its GDS again from its final database before its
sign-off run. Each level then had its whole ``signoff run --record``, and
the project's own checks followed. The run started at 05:04 and ended at
08:22 (3 h 18 min), on a machine that also carried local CI, a DRC run with a second
draw and the A1 work.


1. Verdicts
===========

Each level's verdict line is given below.

.. code-block:: none

   SIGNOFF OPEN wgu_tile (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wgu_store (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN wgu_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Everything open follows from one miss of the design. The sign-off bench
holds the short-rows pass commanded straight after the row-pointer load to
1,400 cycles (run 155), and the design takes 1,658. Gate-level simulation
fails the same run on both netlists, coverage and mutants need every run to
pass, and the top's levels check needs each partition's run to say PASS.
Each item stands in signoff/pending with its figure.


2. Figures
==========

The figures of the three runs are given in the following table.

============================  ============  ============  ============
Figure                        wgu_tile      wgu_store     wgu_top
============================  ============  ============  ============
Setup at SS                   +4.1 ps       +1.8 ps       +11.1 ps
Hold at FF                    +10.4 ps      +1.5 ps       +12.1 ps
Port skew of clk, worst       8.2 ps        17.7 ps       9.5 ps
Clock skew                    18.3 ps       37.3 ps       40.9 ps
Static IR drop, VDD / VSS     0.17/0.18%    0.24/0.30%    1.91/1.71%
Power                         52.0 mW       119.3 mW      359.1 mW
Die area                      24,592 um2    57,453 um2    196,882 um2
DRC windows judged            55 of 272     122 of 608    399 of 1,995
Bench pass cycles (workload)  1,353         1,353         1,353
============================  ============  ============  ============

The top's drc and LVS ran in the same run as the rest, on the GDS merged
from its final database by the views stamp.


3. Own Checks
=============

The summary of ``make signoff`` is given below.

.. code-block:: none

   wgu_tile-build               pass
   wgu_tile-signoff             FAIL
   wgu_tile-floorplan           pass
   wgu_tile-spares              pass
   wgu_tile-scan                pass
   wgu_tile-equiv               pass
   wgu_store-build              pass
   wgu_store-signoff            FAIL
   wgu_store-floorplan          pass
   wgu_store-spares             pass
   wgu_store-scan               pass
   wgu_store-equiv              pass
   wgu_top-build                pass
   wgu_top-signoff              FAIL
   wgu_top-floorplan            pass
   wgu_top-spares               pass
   wgu_top-scan                 pass
   wgu_top-equiv                pass
   flat-timing                  pass
   tile-timing                  pass
   cells                        pass
   kept-nets                    pass
   xcheck                       pass
   bench-no-lead                FAIL
   model-random                 FAIL

A signoff step passes only on SIGNOFF PASS, so the three OPEN verdicts
count as failed steps. ``bench-no-lead`` (1,658 cycles against 1,400) and
``model-random`` (1,376 against 1,370 at size 2) fail on the two listed
misses. Every other own check passed: the floorplan, spare and scan checks
and the equivalence of every level, flat timing of the whole hierarchy (func
setup +4.4 ps at SS, hold +5.6 ps at FF; shift setup +219.1 ps, hold +5.6
ps), the tile's own timing, the kept rounding nets, the four-state reset
check, and the cell sum (315,488 logic cells over the six instances, 108.8%
of 290,000, at most 319,000, SLVT 11.7%).

The flat hold at FF (+5.6 ps) is 5.3 ps less than in run 143, before the
spine. It is the one figure of the run that moved towards its limit.


4. Not Checked
==============

The drc check judged only the windows of its draw at each level (run 157
adds a second draw at the tile and the store). The A1 stepping was not part
of this run (run 158).
