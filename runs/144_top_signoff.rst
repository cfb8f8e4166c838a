.. ============================================================================
.. 144_top_signoff.rst
.. Whole sign-off of the top on its current floorplan
.. ============================================================================

==================================================
Run 144: Whole Sign-off of the Top, First Verdict
==================================================

The top was built by the flow at commit e79a5c1 with the partitions' views
of runs 145 and 085, and signed off whole with ``signoff run
signoff/wgu_top.toml --record`` on commit de62a03, in 1 h 1 min. It is the
first whole run of the top that reached a verdict.

A first attempt on the same layout, before commit de62a03, was stopped after
about 15 minutes, when the
gate-level simulation from a random start state had failed 12 of its 24
runs on a tile's ``access during a clear`` check. The tiles run as RTL in
the top's simulation, and their synchronized reset can read 1 before
``rst_n`` is applied. Commit de62a03 makes the tile's checks wait for the
reset to be seen low (simulation only; both netlists stayed the same byte
for byte), and ``--only gatesim`` then passed 24 of 24.

.. code-block:: none

   SIGNOFF FAIL wgu_top (not signed off): 25 passed; failed: drc, lvs, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The four failures have these causes.

- drc and lvs read a GDS of an earlier layout (17:47 build), because the top
  was rebuilt with ``make final``, which leaves the GDS merge to ``make
  views``. Three million shapes and 1.5 million cells then differed from
  the database. The GDS was merged again and the two checks were run again
  alone (section 2).
- clocks: the port registers' clock arrivals spread by 73 ps. At TT and FF
  the earliest (``u_drain_collector.out_data[210]``, 38.0 and 40.4 ps before
  the mean) exceed the 35.7 ps bound, with 64 and 112 of 1,291 port registers
  over it.
  At SS the latest (``u_load_decoder.head_data[310]``) is 35.0 ps after the
  mean and passes. The drain collector's data registers alone spread by 67
  ps at FF along the south strip, although the tree was built with a skew
  bound of 25 ps.
- levels: the partitions' whole runs (145 and 085) predate commit de62a03,
  which changed four tile RTL files.

The figures of the run are given in the following table.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
Setup, func SS / TT / FF   +2.5 / +94.5 / +136.1 ps
Hold, func SS / TT / FF    +34.8 / +20.8 / +11.5 ps
Setup, shift SS            +187.8 ps
Clock skew, clock slew     73.1 ps, 45.4 ps
Port skew, clk, SS/TT/FF   35.0 / 38.0 / 40.4 ps (bound 35.7)
IR drop                    1.91% VDD, 1.71% VSS (bound 2.4%), from M9 pins
Power                      359.1 mW, 332.9 mW of it in the SRAMs
Placed cells               55,330 (28,659 logic cells synthesized)
Gatesim, bench, mutants    24/24, 16/16, 100% (95% of control)
Router violations          0
=========================  ==========================================

2. Drc and LVS Again
====================

The top's GDS was merged again from the final DEF of this layout with
``make views LEVEL=wgu_top`` (6 minutes), and the two checks were run alone
with ``signoff run signoff/wgu_top.toml --only drc,lvs``, which took 67
minutes.

.. code-block:: none

   PASS  lvs          7 of 7 items passed, 2391 s
   PASS  drc          3 of 3 items passed, 3986 s
           note: the deck ran on 399 of the die's 1995 windows; --seed draws others
           note: 335498 markers lie in 16 rules that stock blocks break too, and are not judged

LVS traced the partitions to their pins and did not check inside them. So
every check of the top but clocks and levels has now passed on this layout,
though not in one whole run. Not run: drc on the 1,596 windows that the
deck did not draw, and a whole run after the port skew is mended and the
store is signed off again.
