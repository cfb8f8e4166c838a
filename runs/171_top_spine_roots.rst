.. ============================================================================
.. 171_top_spine_roots.rst
.. The top's port spine with four roots, held port nets, the A1 carry-over
.. and the whole runs
.. ============================================================================

=====================================================================
Run 171: Four Spine Roots, Held Port Nets and the Whole Runs
=====================================================================

Run 170 left the top's whole sign-off failing on two items, both listed in
signoff/pending for the top and the A1 top: the port skew of ``clk``
(40.5, 44.5 and 47.3 ps at SS, TT and FF against 35.7 ps) and the
``reg_rst_n`` port, which met an AND2 with no buffer between. This run
found the cause of each in the routed top, changed the tree stage for
both, built the top again, carried the A1 status change onto it, and ran
the whole sign-off of the top, the A1 tile and the A1 top again. The tile
and the store are those of run 169, built from the same files.


1 Cause
=======

Port skew. The clock path of the worst port register (``u_load_decoder.head_data[30]``)
was read stage by stage with the flow's timer on the run 170 top, once
with the tree stage's placement estimate and once with the routed SPEF
(a session outside the project, late arrivals at SS):

==============================================  ============  ==========
Net                                             Estimate      Routed
==============================================  ============  ==========
tree leaf to the spine's root buffer (51 um)    5.9 ps        11.5 ps
spine level 0, BUFx16f to two buffers 105 um    24.5 ps       57.0 ps
either side, 277 um routed
spine level 1 (52 um)                           6.4 ps        15.1 ps
arrival at the register                         526.6 ps      584.4 ps
==============================================  ============  ==========

The tree's own long nets agreed with the estimate (a 296 um net over the
partitions: 30.9 against 29.3 ps). The spine's upper nets run along the
south strip, which the load and drain buses crowd: the router took its
level 0 net in short pieces on M5, M6 and M7 with many vias, 8.7 kOhm over
277 um (31 Ohm/um), against 4.3 kOhm over 296 um (15 Ohm/um) for the
tree's net. The spine's registers therefore came late by the error of its
upper levels, which the tree builder, balancing the spine's root as one
sink by the estimate, could not see.

Port buffer. ``reg_rst_n`` met only a buffer (``load_slew8777``) at
placement, so the tree stage's port loop, which puts a held buffer only at
a port that meets logic, left it as it was. A repair after that loop (the
tree or the route stage) then moved the AND2 ``_35762_`` onto the port's
own net: the routed database has both on it.


2 Changes
=========

- ``flow/cts.tcl`` stops the spine at ``CTS_SPINE_ROOT_LEVEL`` (2 in the
  top's settings): the spine keeps its leaves and the levels up to parts
  of a quarter of the strip, and its four roots are sinks of the tree
  builder, which reaches them over the partitions. No spine net is then
  longer than about 60 um.
- The port loop of the tree stage holds each port's own net as well as the
  buffers it inserts, so that no repair of a later stage hangs logic on a
  port's net beside the buffer that meets the port. Commit c4e927c did so
  at every level; commit 59709ba limits it to the levels whose settings
  set ``CTS_HOLD_PORT_NETS``, the top alone (section 6).

The top was built five ways in scratch checkouts of commit 26a636c with
the first change (and the second), each from synthesis, with 4 threads,
and judged at the flow's end and by ``signoff run --only
clocks,slack,electrical`` (setup at SS / hold at FF):

===  ===================================  ===========  ===================================
No.  Top settings                         Flow SS      Sign-off
===  ===================================  ===========  ===================================
1    roots at level 1 (two roots)         +3.1 ps      setup -8.6 ps; slew over at one D
                                                       pin (0.47 ns); port skew 24.1 ps
2    roots at level 2 (four roots)        +11.8 ps     +10.6 / +9.0 ps; port skew 10.7,
                                                       10.2 and 11.2 ps; electrical pass
3    roots at level 3 (eight roots)       -45.0 ps     not run
4    2, no buffer at the tiles' clock     stopped      not run
     pins and two at the store's
5    2, two buffers at the store's        -3.9 ps      not run
===  ===================================  ===========  ===================================

Build 4's route stage met timing (+0.5 ps), but its ECO left 26 router
violations and extraction refused the layout; its repeat with the ECO's
output figure at 310 ps failed the same way. Build 5's repeat with that
figure ended at -5.5 ps. Build 2 was kept: the committed files rebuilt
it byte for byte (tree, route and final databases and the final DEF). The
routed registers of each group then lie as follows (flat session of the
final netlists and SPEF, a script outside the project, late arrivals,
mean of each group):

===============  ===========  ===========  ==========
Registers        SS (ps)      FF (ps)      Count
===============  ===========  ===========  ==========
Tiles            531.2        318.9        44,648
Store            542.9        325.1        9,692
Top, ports       514.7        309.4        1,538
Top, others      513.8        308.5        5,562
===============  ===========  ===========  ==========

The port registers now lie with the top's others, and the partitions 17
to 29 ps after both at SS (10 to 17 ps at FF), since the tree came out
about 20 ps faster than in run 170 while the partitions keep their
buffers. The top's final database has 39,162 cells (41,094 in run 170),
16,636 buffers after the ECO and 33.6% SLVT cells against 35%.


3 A1 Carry-Over
===============

``make a1-current`` laid both A1 changes out again. The tile's final DEF
came out equal to the one its run 170 whole run judged, but its GDS
carries the new writing date, so the A1 tile was judged again in a whole
run of its own. The top's status change connected 14 spare cells and
routed 33 nets again, with 0 router violations and no cell changed (flow
+11.8 ps setup at SS, +10.1 ps hold at FF, as A0). The A1 top's frozen
list was brought to this layout from a VIA12 diff of the A0 and A1 DEFs
(commit d2ff476): the change's taps and 102 neighbouring nets.
``signoff run --only frozen`` first failed on one name that matched no
change (``_07007_``, whose tap uses a cut that A0 has) and passed without
it. ``make a1-masks LEVEL=wgu_top`` found every layer below V1 of the A1
GDS equal to the A0 GDS, with 614 shapes changed on V1.


4 Whole Sign-Off
================

The top, the A1 tile and the A1 top were each judged by ``signoff run
signoff/<level>.toml --record`` in a whole run of their own, one at a
time, on the layouts above; the tile and the store keep their whole runs
of run 170, whose layouts and inputs are unchanged (the runs' recorded
input digests match the files):

===========  ============  =========  ========  ==========  ============  =======
Level        Verdict       Setup, SS  Hold, FF  Mutants     Coverage      IR drop
===========  ============  =========  ========  ==========  ============  =======
wgu_tile     SIGNOFF PASS  +7.0 ps    +5.5 ps   93.3 / 95%  100 / 100%    0.29%
wgu_store    SIGNOFF PASS  +2.3 ps    +0.9 ps   100 / 95%   100 / 98.9%   0.27%
wgu_top      SIGNOFF PASS  +10.6 ps   +9.0 ps   100 / 90%   99.9 / 99.5%  2.36%
wgu_tile-a1  SIGNOFF PASS  +6.8 ps    +5.5 ps   86.7 / 95%  100 / 99.6%   0.29%
wgu_top-a1   SIGNOFF PASS  +10.3 ps   +9.0 ps   100 / 90%   99.9 / 99.5%  2.36%
===========  ============  =========  ========  ==========  ============  =======

(Mutants: overall / control; coverage: lines / branches. The tile and the
store are run 170's.) The top's run read:

.. code-block:: none

   PASS  clocks       16 of 16 items passed, 2290 s
   PASS  electrical   13 of 13 items passed, 1547 s
   PASS  slack        48 of 48 items passed, 1549 s
   PASS  ir           2 of 2 items passed, 2419 s
   PASS  drc          3 of 3 items passed, 3613 s
   SIGNOFF PASS wgu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the port skew of ``clk`` at 10.7, 10.2 and 11.2 ps at SS, TT and FF
against 35.7 ps, no port meeting logic without a buffer, 367.0 mW and
2.36% of IR drop against 2.4%. Its mutant survivors are 100 and 107, as in
run 170, and were not analysed; the A1 tile's are 4, 6, 11, 12 and 95.
The A1 tile's run read SIGNOFF PASS (29 passed), with the same figures
as in run 170. The A1 top's run read SIGNOFF PASS (30 passed), with the
frozen item passing on the list of section 3, no cell added, removed,
moved or resized, port skew at 11.2 ps at FF, 367.0 mW and the same
mutant survivors as the A0 top.


5 Own Checks
============

The project's own checks of ``make signoff`` that read the top's layout
were run step by step on these layouts (build/checks/signoff):

===========================================  =============================================
Step                                         Result
===========================================  =============================================
top floorplan, spares, scan, equiv           pass
flat timing of the hierarchy                 FAIL: setup -4.9 ps at SS, hold -5.1 ps at FF
tile flat timing at SS                       pass
cells, kept nets                             pass
A1 top equiv                                 pass
A1 top masks                                 pass (614 shapes changed on V1)
A1 flat timing                               FAIL: setup -4.7 ps at SS (hold +0.8 ps at FF)
A1 scan                                      pass
===========================================  =============================================

The steps that read only the RTL, the model or the tile and the store
(xcheck, bench-no-lead, bench-reset-no-reload, model-random,
model-stores, the tile's and the store's floorplan, spares, scan and
equivalence, the A1 tile's equivalence and masks, A1 xcheck) were not run
again: none of their inputs changed since run 170, where they passed.

Flat timing fails on port paths alone. At SS, ``drain_ready`` into the
drain collector's output registers misses setup by 4.9 ps; at FF, those
registers into ``drain_data`` miss hold by 5.1 ps. Flat timing takes the
port budgets from the mean over every level's registers, which the
partitions put 16 ps (SS) and 10 ps (FF) after the top's; sign-off takes
them from the top's registers and finds these ports met. Builds 4 and 5,
with fewer buffers in front of the partitions, were the trials to bring
that mean back, and neither closed.


6 Local CI
==========

``.ci/run`` in a fresh clone, with an empty HOME and a fresh build
folder, failed on commit d2ff476 in 1,412 s: the top's ECO stage ended at
-49.9 ps of setup. Commit c4e927c had held the ports' nets at every level,
which changed the tile's and the store's tree stage, so CI rebuilt both
partitions differently from the layouts that their whole runs signed off
(their timing views differed), and built the top against those views.
Commit 59709ba holds the ports' nets only where the settings ask, at the
top. CI then passed on 59709ba in 1,856 s, beside the A1 tile's whole
run. Its tile's and store's final databases and timing views, and its
top's synthesized netlist and tree, route and ECO databases, are equal
byte for byte to those judged above.


7 Not Run
=========

- No ``--release`` run and no ``make handoff`` on these layouts; the
  insertion-delay table of the integration notes is still that of run
  167.
- The whole runs of the tile and the store were not repeated: their
  layouts and files are those that run 170 judged.
