.. ============================================================================
.. 147_tile_signoff.rst
.. Whole sign-off of the tile after the simulation-check change
.. ============================================================================

===================================================
Run 147: Whole Sign-off of the Tile, Commit de62a03
===================================================

Commit de62a03 changed the simulation checks of four tile RTL files (run
144), so the tile was signed off whole again with ``signoff run
signoff/wgu_tile.toml --record``, on the layout of run 145 (the netlist is
the same byte for byte), in 36 minutes.

.. code-block:: none

   SIGNOFF PASS wgu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every main figure equals that of run 145: setup +4.1 ps at SS, hold +10.4
ps at FF, IR drop 0.18%, 52.0 mW, mutants 90.0% and 85.0% of control, 0 DRC
on the 55 windows that the deck drew. The record in ``runs/signoff.csv``
did not change.
