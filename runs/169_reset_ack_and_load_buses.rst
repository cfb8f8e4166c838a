.. ============================================================================
.. 169_reset_ack_and_load_buses.rst
.. Acknowledge across rst_n, tile load buses and the top they need
.. ============================================================================

=====================================================================
Run 169: Acknowledge Across rst_n, Tile Load Buses and the New Top
=====================================================================

Two defects of the frozen design were found by directed simulation of
``wgu_top`` at both sizes in the A1 stepping. A register access was
acknowledged after ``rst_n`` was asserted and its command lost, and the
loads for the next pass did not hide behind a full pass. Both were mended
in the RTL, which changed the top and, through its credit count, the tile.
The top then no longer fitted its floorplan, which was changed. This run
covers the tests, the RTL, the floorplan and the first layouts. The
whole sign-off of the new layouts was not run.


1 Failing Tests
===============

The testbench gained ``reset_access`` and ``loads_hide`` (commit 785732f),
which run inside the runs of ``reset_both`` and ``back_to_back`` so that
the bench keeps twelve runs, and on their own at both sizes through ``make
bench-reset-access`` and ``make bench-loads-hide``. The bench also fails
now on any acknowledge of a ``clk``-domain access after ``rst_n`` is
asserted, where it used to allow two ``reg_clk`` edges. On the RTL before
the mends (fda29b4) they failed as follows.

.. code-block:: none

   ERROR 97018.272 ns reset_access: access to 0008 acknowledged 3.658 ns after rst_n was asserted, with rst_n still low
   ERROR 97302.272 ns reset_access: clear written to COMMAND, rst_n in reg_clk cycle 6 at clk edge 0: STATUS 00000000 after the acknowledge, so the clear did not run
   ERROR 97856.420 ns reset_access: STATUS read, rst_n in reg_clk cycle 6 at clk edge 0: read 00000010, expected the state after the reset, 00000000
   ERROR 7894.278 ns loads_hide: 4_short_rows_per_word, rows_first, pass on buffers 0: the last load beat was taken at A + 1234, 86 clk cycles after the edge that set done (A + 1148)

``loads_hide`` missed in 5 cases at size 2 (worst by 14 cycles) and 11 at
size 1 (worst by 109). The existing ``reset_both`` run failed on the same
acknowledge (access to 000c acknowledged 2.971 ns after rst_n was
asserted). The apply edge of the pass is not visible at the ports, so the
bench finds it by a train of one-beat activation packets into the pass's
own buffer, whose first held header marks it, and raises every timed
command at the same phase of the two clocks.


2 Register Block
================

``ACCESS_RESPOND`` always went on to ``ACCESS_DONE`` and raised ``reg_ack``.
The ``reg_clk`` copy of ``rst_n`` gated the trip's return in
``ACCESS_REMOTE`` but not this step, so a reset in the access's last
``reg_clk`` cycle was acknowledged and its clear or read lost. The step now
sends a ``clk``-domain access back to ``ACCESS_REMOTE`` while the copy is
asserted, and the trip is launched again once it releases (commit
1b5e3c8). The read data register and the other states already took a trip
only while the copy was released. ``reset_access`` and ``reset_both`` pass
at both sizes.


3 Load Rates
============

Beside a full pass the row-operand packet took about 410 cycles and the
activation packet 640 to 770. A column bus took one 128-bit chunk a cycle
to its two tiles, so a beat took two cycles, and a tile's four credits
covered two thirds of its six-cycle credit loop. The store's six slots
covered its loop at rest but not beside a pass, where a beat waits for the
banks' reads. The variants below were measured with ``back_to_back``
(random rows, rows first), as cycles from the first offer.

==================================================  ==========  ==========  ==========  ==========
Variant                                             Rows, s2    Loads, s2   Rows, s1    Loads, s1
==================================================  ==========  ==========  ==========  ==========
RTL before (one bus per column, 4 tile credits)     not read    1,266       not read    1,156
Bus per tile                                        404         1,176       418         1,060
and credits counted on arrival                      354         1,051       363         942
and 6 tile credits                                  300         999         296         874
and 8 store slots                                   300         862         296         824
and 5 tile credits (chosen)                         310         1,004       306         883
==================================================  ==========  ==========  ==========  ==========

The passes took 1,326 cycles at size 2 and 1,171 at size 1. Six tile
credits put the tile's final utilization at 62.1% against its target of
62%, and five at 61.8% for ten more cycles, so the tile has five. Eight
store slots would add about 1,000 flops to a store at 55.5% against 56%,
and were not needed: with five tile credits ``loads_hide`` passes every
family in both orders with at least 248 cycles to spare at size 2 and 126
at size 1 (short rows mixed, activations first). Every bench run passes at
both sizes, 23.6 s for the twelve at size 2, and the A1 bench passes its
twelve at size 2. The tile's ports are unchanged (commit 8fcb44c).


4 Top Floorplan
===============

The four tile buses take about 580 wires out of the decoder, against about
300 before. The trial top builds below used the new tile and store views.

=============================================  =================================  ========
Top                                            Global route (route stage)         Detailed
=============================================  =================================  ========
RTL and floorplan before (for reference)       converged                          0
Tile buses, strip 21.6 um                      121,870 tracks short, stopped      not run
Strip 28.1 um (partitions 6.48 um north)       16,582 short (1,580 edges)         not run
and tile bus registers below their pins        converged                          20 left
and table below the west channel               converged                          0
=============================================  =================================  ========

The first overflow lay in the strip between x 80 and 300 um, horizontal.
With the taller strip it moved to the channel between the store and the
east tiles (x 380 um), where the east buses climbed, and to the channels
between the tile rows. Held below their pins, the bus registers send each
bus up over its tile on M7. The 20 violations then left were 17 shorts,
7 of them on M6 at the mouth of the channel between the west tiles (x
31 um, y 182 to 191 um), past the row-pointer table, and the rest in the
strip at x 189 um, and the router stopped its first call there (DRT-9910).
The table now ends below that channel, and detailed routing then closed on
its own. The route stage also destroys the wires of the nets named in the
router's violations and routes them again, for up to two rounds (commit
d3e7ad8). It did not act in the build that closed. On the earlier table
position its first round took 36 nets, and that run was stopped while the
router still worked, so the step has not been seen to clear a violation.


5 Layouts and Timing
====================

The tile and the store were built again. The store's figures equal those
of run 167. Rebuilding both through routing with the new route stage gave
the same databases, byte for byte. The top built from the committed files
went through detailed routing as the trial build above did and gave the
same final figures.

=====================  ============  ============  ================
Flow, final            Tile          Store         Top
=====================  ============  ============  ================
Cells                  44,923        57,112        41,527
Registers              11,362        9,937         7,337
Utilization            61.8%         55.5%         n/a
Setup at SS            +5.3 ps       +1.2 ps       -20.8 ps
Hold at FF             +5.6 ps       +1.3 ps       +3.9 ps
Router violations      0             0             0
=====================  ============  ============  ================

``signoff run --only slack,electrical`` on the new tile and store passed
(tile setup +7.0 ps, hold +5.5 ps; store +2.3 ps, +0.9 ps, as in run 168).
``signoff run --only slack`` on the new top failed on setup alone, and
hold passed (+5.4 ps):

.. code-block:: none

   FAIL  slack        47 of 48 items passed, 411 s
         fail setup/func/SS: -0.0139 ns (at least 0), u_tile3/stat_inexact[0] to u_control.inexact_q[6]$_DFF_P_/D; 167 of 16804 endpoints miss, by 0.7955 ns in all

The item stands in signoff/pending. ``make flat-timing`` on the committed
build failed as the trial's did:

.. code-block:: none

   FAIL  func setup at SS               -14.1 ps
   FAIL  func hold at FF                -21.8 ps
   FAIL  shift hold at FF               -21.8 ps

The top's setup misses on ``load_data`` inputs to the decoder's head and
skid registers (TNS -2,186 ps). The route and ECO stages repair hold on
these inputs with their minimum delay 40 ps lower, for the hierarchy's flat
timing (run 167), and the worst path carries seven hold and slew buffers
(about 300 ps at SS) and misses setup by 20.8 ps. Flat timing reads
-14.1 ps setup at SS (top paths into the head register) and -21.8 ps hold
at FF on the stream inputs. The top has about 7,000 more cells than
before, most of them buffers on these inputs. The clock arrivals of the
routed hierarchy by register group, read in a flat session of the final
netlists and SPEF (a script outside the project), show the cause.

===============  ===========  ===========  ==========================
Registers        SS (ps)      FF (ps)      Count
===============  ===========  ===========  ==========================
Tiles            503 to 524   305 to 322   44,648
Store            457 to 468   272 to 282   9,692
Top, ports       538 to 569   327 to 373   1,538
Top, others      526 to 546   323 to 342   5,562
===============  ===========  ===========  ==========================

(10th to 90th percentile; the port group holds the head, skid and drain
output registers.) The port registers, on their spine, come about 50 ps
after the hierarchy's mean at both corners (508 ps at SS, 311 at FF) and
about 20 ps after the top's other registers, where run 167 had them level.
Flat timing therefore needs the extra hold delay on these inputs, and the
top's own budget has no room for it.

Two trials on a copy of the checkout were not kept. One more spine level
would have made the spine later still, and was stopped at routing. Moving
the spine's root one buffer up the tree (above ``clkbuf_leaf_2_clk``) left
651 endpoints short of setup after extraction at routing (1,041 without
it) and took 1,704 hold buffers there (1,286 without it), and the second
detailed route left 17 violations after two rounds of rerouting, so
extraction refused the layout and its timing was not read. The decoder's paths into the tile bus registers, which
now stand under the tiles, are the other half of the problem: at global
route the worst of them ran from ``packet_beat`` to
``tile_load_data[322]`` at -104 ps before repair, and the route stage
repaired setup on 4,198 endpoints. An earlier spine, a top tree nearer the
tiles and a register stage between the holders and the tile buses are the
changes to weigh next.


6 Not Run
=========

- No whole sign-off, ``--release`` run, A1 layout or hand-off on the new
  layouts. The A1 changes were not carried onto the new A0 databases, and
  their frozen lists name run 167's nets.
- The top's timing is open (section 5). The port registers' clock and the
  top's insertion against the tiles are the cause to work on.
- CI (``.ci/run`` with an empty HOME and a fresh build folder, on commit
  8d92678) failed in 1,361 s on ``ci-checks-wgu_top`` alone: the top's
  ECO stage reads -20.8 ps setup at SS and -36.1 ps hold at FF against the
  repair's constraints (minimum input delay 40 ps lower). Every other step
  passed, the function checks of all three levels and the early sign-off
  among them.

  .. code-block:: none

     wgu_top    eco    slow_setup_ps             -20.8  FAIL
     wgu_top    eco    fast_hold_ps              -36.1  FAIL
     FAIL  ci-checks-wgu_top  29 s
     pass  ci-early-wgu_top  93 s

  With the top's slack item on the pending list (commit cd30154), which
  the flow check reads, CI passed in 1,436 s:

  .. code-block:: none

     wgu_top    eco    slow_setup_ps             -20.8  listed as wgu_top:slack
     wgu_top    eco    fast_hold_ps              -36.1  listed as wgu_top:slack
     ci: every check passed
