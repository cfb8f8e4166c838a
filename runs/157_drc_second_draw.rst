.. ============================================================================
.. 157_drc_second_draw.rst
.. DRC of the tile and the store on a second draw of windows
.. ============================================================================

==========================================
Run 157: DRC on a Second Draw of Windows
==========================================

The sign-off command's drc check runs the kit's deck on a draw of windows
of the die, not on the whole die. The final layouts of the tile (run 147)
and the store (run 085), which the closing run 156 judged again, were
checked once more on another draw, with ``signoff run
signoff/<level>.toml --only drc --seed 2``, each with its own output
folder. The window files of the two draws differ (window 0 of the tile, for
example, has another content).

The results are given in the following table.

=========  ============  =========================  ==========  ==========
Level      Draw          Windows judged             Violations  Time
=========  ============  =========================  ==========  ==========
wgu_tile   default       55 of 272                  0           run 156
wgu_tile   seed 2        55 of 272                  0           41 min
wgu_store  default       122 of 608                 0           run 156
wgu_store  seed 2        122 of 608                 0           113 min
=========  ============  =========================  ==========  ==========

Both runs also passed the check that the GDS holds every wire, via, pin and
cell of the database. The markers of the 11 rules that stock blocks break
too (36,865 at the tile, 101,727 at the store) are not judged, as in every
run. The store's run took long because the machine carried the closing run
and other jobs at the time.

Not run: a second draw at the top, whose drc takes about an hour alone, and
any draw that covers the whole die. Together the two draws judged at most
110 of the tile's 272 windows and 244 of the store's 608, fewer where they
overlap.
