.. ============================================================================
.. 172_drain_register_clock.rst
.. The drain collector's output registers a buffer later, set in by the ECO
.. on the routed top
.. ============================================================================

=====================================================================
Run 172: The Drain Port Registers a Clock Buffer Later
=====================================================================

Run 171 left the own check of flat timing failing on the run 171 layouts,
and signoff/pending listed it from commit 90cfce7. This run found a mend in
the top's ECO stage, built the top again with it from the files, and judged
it. The tile and the store are those of run 169, unchanged.


1 Failing Check
===============

``make flat-timing`` on the run 171 layouts:

.. code-block:: none

   fail  func setup at SS   -4.9 ps  drain_ready -> u_drain_collector.out_data[7]
   fail  func hold at FF    -5.1 ps  u_drain_collector.out_data[176] -> drain_data[176]

and ``make a1-flat-timing``: setup -4.7 ps at SS on the same input. The
flat check takes the port budgets from the mean clock arrival over every
level's registers, which the partitions' registers (17 to 29 ps after the
top's at SS, 10 to 17 ps at FF) put 16 ps (SS) and 10 ps (FF) after the
top's port registers. The top's own sign-off takes them from the top's
registers and read these ports at +10.6 ps (setup) and above +9 ps (hold).
Both failing paths end or start at the drain collector's 258 output
registers (``out_data``, ``out_valid``, ``out_last``), whose other paths
had room at both corners in the flow's session of the routed top: into
them from the drain collector's own registers 13 to 18 ps of hold at FF,
out of them to the ports 93 ps or more of setup at SS. Moving these
registers' clock later by about the offset brings them to the mean that
the flat check uses.


2 Trials
========

Two builds of run 171 had tried the partition side (fewer buffers in
front of the partitions' clock pins) and missed. The trials here move the
drain port registers' clock instead. All start from the files of commit
90cfce7 and use 4 threads.

At the tree stage. The spine gave the registers of the drain ports leaves
of their own, each behind one more buffer. With a BUFx12f the tree builder
built a different tree, and the route stage read -98.9 ps of setup at SS
(a tile's drain bus into the drain collector) and the ECO's route ended
with shorts that extraction refused; with a BUFx4 the tree came out 40 ps
earlier at the top's registers than in run 171, and the final stage read
-45.4 ps (the sequencer into the load decoder's tile buses).

In the ECO on the routed top. The routed database of run 171 (the route
stage's database, which the files rebuild byte for byte) was given one
buffer below each spine leaf that clocks the 258 registers (19 leaves),
its leaves' nets routed again (clean), and then the ECO's repairs:

=========  ==============  ==========================================  =============================================
Buffer     Hold at FF      ECO route                                   Result
           before repair
=========  ==============  ==========================================  =============================================
BUFx8      -9.4 ps         30 shorts at the mouth of the channel       extraction refused the layout; every net
                           between tile 0 and the store; routing the   routed again: clean, setup -46.2 ps (a load
                           named nets again: 79                        bus net to tile 1 took a long way)
BUFx4      -16.3 ps        28 shorts; every net routed again: clean    flow +14.3 / +3.6 ps; flat +5.8 / +1.5 ps;
                                                                       sign-off port skew of clk 46.8 ps (SS) and
                                                                       37.7 ps (TT) against 35.7 ps
BUFx16f    -4.1 ps         22 shorts; every net routed again: clean;   setup -27.8 ps (the same load bus net)
                           nets near the shorts routed again: 54       after every net was routed again
BUFx12f    -2.3 ps         24 shorts; nets near them routed again      flow +21.8 / +10.0 ps (kept)
                           (1,005 nets): clean
=========  ==============  ==========================================  =============================================

(Hold at FF: the flow's worst after the buffers, before the ECO's repair,
against +10.1 ps in run 171.) Routing every signal net again from the
global routes ends clean but gives some long nets to the tiles 30 to
50 ps more delay; routing again only the nets of the cells within 3 um of
each violation keeps the rest as they were.


3 Changes
=========

- ``flow/eco.tcl``: the registers that ``ECO_LATE_CLOCK_REGISTERS`` names
  get their clock through one buffer (``ECO_LATE_CLOCK_BUF``) below their
  leaf, placed at the middle of their registers, before the ECO's
  extraction and repairs. Where the ECO's detailed route leaves
  violations, the nets of the cells within ``ECO_ROUTE_WINDOW`` (3 um) of
  each violation lose their wires and are routed again, up to twice. The
  tile's and the store's ECO routes end clean at the first route, so their
  layouts are as before.
- ``flow/settings/wgu_top.tcl``: ``u_drain_collector.out_*`` behind a
  BUFx12f.


4 Result
========

The top built from the files (``make final views``) has the ECO
database, DEF and final database equal byte for byte to the kept trial.
The flow's final stage: 39,135 cells, 16,609 buffers, 32.7% SLVT, setup
+21.8 ps at SS, hold +10.0 ps at FF, 0 router violations.

Flat timing of the hierarchy (``make flat-timing`` on these layouts):

.. code-block:: none

   pass  func setup at SS   +5.3 ps  drain_ready -> u_drain_collector.out_data[7]
   pass  func hold at FF    +4.0 ps  u_drain_collector.out_data[182] -> drain_data[182]

``signoff run signoff/wgu_top.toml --only clocks,slack,electrical`` on the
kept trial: setup +20.1 ps at SS (``drain_ready``), hold +7.9 ps at FF (the
drain collector's skid into its output registers), port skew of ``clk``
31.2, 27.0 and 24.0 ps at SS, TT and FF against 35.7 ps (the output
registers the latest), clock pin slew 51.7 ps at TT, electrical pass.


5 A1 Carry-Over
===============

``make a1-layout LEVEL=wgu_top`` carried the status change onto the new
top: 14 spare cells connected, 33 nets routed again, 0 router violations,
no cell changed, flow +21.8 ps setup at SS and +10.0 ps hold at FF as at
A0. The A1 tile was not laid out again: its inputs are unchanged, and a
new layout would write its GDS anew under its run 171 whole run. The A1
top's frozen list was brought to this layout from a VIA12 comparison of
the A0 and A1 DEFs (commit 651d393): the change's taps and 56
neighbouring nets. ``signoff run --only frozen`` first failed on two names
that matched no change (``net257`` and ``_07007_``, whose taps use cuts
that A0 has) and passed without them. ``make a1-masks LEVEL=wgu_top``
found every layer below V1 of the A1 GDS equal to the A0 GDS, with 509
shapes changed on V1.


6 Whole Sign-Off
================

The top and the A1 top were each judged by ``signoff run
signoff/<level>.toml --record -j 10`` in a whole run of their own, one at
a time. The tile and the store keep their whole runs of run 170 and the
A1 tile its run of run 171: their layouts and GDS are those that those
runs judged.

The top's run (47 minutes) read:

.. code-block:: none

   PASS  slack        48 of 48 items passed, 1324 s
   PASS  clocks       16 of 16 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 2486 s
   SIGNOFF PASS wgu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +20.1 ps at SS and hold +7.9 ps at FF, port skew of ``clk``
31.2, 27.0 and 24.0 ps at SS, TT and FF against 35.7 ps, clock pin slew
51.7 ps at TT against 60 ps, a buffer at every port, 367.2 mW, 2.36% of
IR drop against 2.4%, mutants 100% / 90% (overall / control), coverage
99.9% / 99.5% (lines / branches) and 0 drc violations in the drawn
windows.

Its mutant survivors are 100 and 107, as in runs 170 and 171, and were not
analysed.


7 Own Checks
============

The project's own checks of ``make signoff`` that read the top's layout
were run step by step on these layouts (build/checks/signoff):

===========================================  ==============================================
Step                                         Result
===========================================  ==============================================
top floorplan, spares, scan, equiv           pass (scan: 23 chains, 0 errors; equiv exit 0)
flat timing of the hierarchy                 pass: setup +5.3 ps at SS, hold +4.0 ps at FF
tile flat timing at SS                       pass
cells                                        pass: 275,939 cells, 95.2% of 290,000; SLVT
                                             13.4% of the six instances
kept nets                                    pass (rounding slack at least 116.7 ps)
A1 top equiv                                 pass (synthesized and routed netlists)
A1 top masks                                 pass (509 shapes changed on V1)
A1 flat timing                               pass: setup +5.2 ps at SS, hold +3.6 ps at FF
A1 scan                                      pass
===========================================  ==============================================

The steps that read only the RTL, the model or the tile and the store
(xcheck, bench-no-lead, bench-reset-no-reload, model-random,
model-stores, the tile's and the store's floorplan, spares, scan and
equivalence, the A1 tile's equivalence and masks, A1 xcheck) were not run
again: none of their inputs changed since run 170, where they passed.


8 Hand-Off
==========

``make handoff`` lays both A1 changes out again as its first step
(``a1-current``), which would write the A1 tile's GDS anew under its
whole run of run 171. Its six per-level targets (``make
handoff-a0-wgu_tile`` to ``handoff-a1-wgu_top``) were run instead, on the
layouts judged above, and each folder's check passed (11 files each). The
clock insertion delays of the integration notes, section 4, were read
from their sessions and from the partitions' own view sessions.

The A1 top's run (47 minutes) read SIGNOFF PASS (30 passed), with setup
+20.8 ps at SS, hold +7.9 ps at FF, port skew of ``clk`` 31.2, 27.0 and
24.0 ps, the frozen check passing on the list of section 5, no cell added,
removed, moved or resized, 367.2 mW, 2.36% of IR drop and the same mutant
survivors as the A0 top.

===========  ============  =========  ========  ==========  ============  =======
Level        Verdict       Setup, SS  Hold, FF  Mutants     Coverage      IR drop
===========  ============  =========  ========  ==========  ============  =======
wgu_tile     SIGNOFF PASS  +7.0 ps    +5.5 ps   93.3 / 95%  100 / 100%    0.29%
wgu_store    SIGNOFF PASS  +2.3 ps    +0.9 ps   100 / 95%   100 / 98.9%   0.27%
wgu_top      SIGNOFF PASS  +20.1 ps   +7.9 ps   100 / 90%   99.9 / 99.5%  2.36%
wgu_tile-a1  SIGNOFF PASS  +6.8 ps    +5.5 ps   86.7 / 95%  100 / 99.6%   0.29%
wgu_top-a1   SIGNOFF PASS  +20.8 ps   +7.9 ps   100 / 90%   99.9 / 99.5%  2.36%
===========  ============  =========  ========  ==========  ============  =======

(Mutants: overall / control; coverage: lines / branches. The tile and the
store are run 170's, the A1 tile run 171's.)


9 Local CI
==========

``.ci/run`` in a fresh clone of commit a231bf3, with an empty HOME and a
fresh build folder, passed in 1,830 s, beside the A1 top's whole run. Its
tile's and store's final databases and timing views, and its top's ECO
database and DEF (the stage at which CI stops the top), are equal byte for
byte to those judged above.


10 Not Run
==========

- No single ``make signoff`` run: the whole runs above were made one level
  at a time. ``make signoff`` now runs its steps as a graph (commit
  a231bf3). It was tried on the builds (which found every level current)
  and five own checks (cells, the top's floorplan, xcheck, A1 xcheck,
  model-random), three at a time: each passed, and the summary and exit
  status were as expected. No whole run went through it.
- No ``--release`` run.
- ``make handoff`` itself (section 8).
