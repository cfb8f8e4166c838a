.. ============================================================================
.. 173_clean_signoff.rst
.. One make signoff from a clean checkout
.. ============================================================================

=====================================================================
Run 173: One make signoff from a Clean Checkout
=====================================================================

``make signoff RECORD=1`` ran once in a fresh clone of commit 21de9b5 with
an empty build folder, on this machine (15 cores), with the defaults
``THREADS=4``, ``SIGNOFF_CORES=10`` and ``SIGNOFF_JOBS=4``. It started at
10:43 and ended after 12,492 s (3 h 28 min), and every one of its 38 steps
passed. Nothing else heavy ran beside it.


1 What Was Mended Before It
===========================

A ``make signoff`` of commit 4dee3da from a clean checkout had exited with
2. Two faults were found here and mended:

- The A1 equivalence steps of the tile and the top and the A1 X check
  start side by side, and each made the A1 RTL copy in one staging folder,
  emptying it under the others (``a1-rtl: Error 1``). The copy now takes
  turns through a lock (commit 867c9c3).
- Each whole run was judged by matching the sign-off command's last line
  against ``SIGNOFF PASS`` in full, but that line goes on with the design's
  name and counts, so every whole run read FAIL, passed or not. The step
  now compares the first two words (commit 21de9b5). A first clean run of
  commit 867c9c3 showed it: the tile's run ended ``SIGNOFF PASS wgu_tile:
  27 passed; ...`` and its step read FAIL. That run was stopped.


2 Summary
=========

.. code-block:: none

   wgu_tile-build  wgu_tile-signoff  wgu_tile-floorplan  wgu_tile-spares
   wgu_tile-scan  wgu_tile-equiv                                    pass
   wgu_store-build ... wgu_store-equiv (the same six)               pass
   wgu_top-build ... wgu_top-equiv (the same six)                   pass
   flat-timing  tile-timing  cells  kept-nets  xcheck  bench-no-lead
   bench-reset-no-reload  model-random  model-stores  a1-layout
   a1-synth                                                         pass
   wgu_tile-a1-signoff  wgu_tile-a1-equiv  wgu_tile-a1-masks
   wgu_top-a1-signoff  wgu_top-a1-equiv  wgu_top-a1-masks
   a1-flat-timing  a1-scan  a1-xcheck                               pass

The whole runs' last lines:

.. code-block:: none

   SIGNOFF PASS wgu_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wgu_store: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wgu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS wgu_tile-a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wgu_top-a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Whole runs started at 10:53 (tile), 11:35 (store), 12:03 (top), 12:50
(A1 tile) and 13:25 (A1 top).


3 Figures
=========

The figures that ``--record`` wrote into the clone's runs/signoff.csv are
equal, line for line, to those of runs 170 to 172 in runs/signoff.csv, so
the file is unchanged. From the whole runs: setup at SS tile +7.0 ps, store
+2.3 ps, top +20.1 ps, A1 tile +6.8 ps, A1 top +20.8 ps; hold tile +5.5 ps,
store +0.9 ps, top and A1 top +7.9 ps; top 367.2 mW. Flat timing of the
hierarchy: setup +5.3 ps at SS and hold +4.0 ps at FF; A1 +5.2 and +3.6 ps.


4 Not Run
=========

``make handoff`` and ``signoff run --release`` were not run in this
clone. The layouts' GDS and databases stay in the clone's build folder and
are not committed.
