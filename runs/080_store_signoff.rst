========================================
Run 080: Store Timing ECO and Sign-off
========================================

The store was rebuilt on its current RTL by
``make LEVEL=wgu_store THREADS=4 final views`` and signed off once in full.
Runs 080 to 082 use the outline of 181.872 by 302.94 um. While this work ran,
the store was made 315.9 um tall to match the wider tile rows, and run 083 is
the same flow in that outline. Run 084 is a trial of a pin order in a scratch
copy and is not part of the repository.

1. Cause
========

Run 080, with the settings as they stood, ended at -2.9 ps of setup at SS
and +0.2 ps of hold at FF by the flow's own reading. The worst paths ran from
a bank write queue's read pointer to the SRAM write data, where the route
stage had left two hold buffers and a NAND2x1 driving 17 fF to the macro pin:

.. code-block:: text

   1   17.4  196.3   78.5  911.5 ^ _41967_/Y (NAND2x1_ASAP7_75t_SL)
             151.2   18.5  930.0 ^ g_bank[7].u_bank.u_sram.u_macro/wd_in[71] (fakeram_256x128)
                              -2.9   slack (VIOLATED)

The last repair of the route stage reached +0.027 ps at a setup margin of
0 ps. The detailed route of its 2,394 hold buffers then moved these paths by
3 ps.

A sign-off run of the slack check on the same layout read far more:

.. code-block:: text

   fail setup/func/SS: -0.007006 ns (at least 0), load_data[132] to beat_data[132]$_DFF_P_/D; 339 of 19660 endpoints miss

Every port budget refers to the register nearest the mean clock arrival
(``at_mean_arrival``). The route and final stages read the SDC before the
parasitics, so that register was picked on a tree without wire delay. After
extraction it sat about 7 ps from the mean at SS, and every input port read
7 ps better in the flow than at sign-off. Reading the SDC after the SPEF in
one session on the layout of run 081 gave the sign-off figures:

==================  ==================  ==================
Order in session    Setup SS (ps)       Hold FF (ps)
==================  ==================  ==================
SDC, then SPEF      0.0                 +1.1
SPEF, then SDC      -7.0                +2.8
==================  ==================  ==================

The input ports leave little between setup at SS and hold at FF, because
the minimum input delay is 0 and the clock spread between the reference
register and a port register is not shared (no reconvergence credit). After
the route stage, with its hold margin of 10 ps, the ``load_data`` ports
carried three hold buffers each and had about 25 ps of setup at SS and hold
at FF together. Setup repair leaves hold buffers as they are, so it could
not win back the 7 ps.

2. Changes
==========

The changes are listed in the following table.

===============================  ===================================================================
File                             Change
===============================  ===================================================================
``flow/settings/wgu_store.tcl``  Setup margin of the route stage 0 to 6 ps; ECO margins, delay cell
                                 and trim cells
``flow/eco.tcl``                 New stage between route and final, shared by every level
``Makefile``                     Stage ``5_eco``, which the final stage reads
``flow/spares.tcl``              Tie cell and tie net named apart (``*_tie_cell``, ``*_tie_net``)
``rtl/wgu_store.sv``             Assertions wait until ``rst_n`` has been seen low (simulation only)
``signoff/wgu_store.toml``       Power workload ``test=workload,seed=1``; ``test_mode`` allowed as
                                 an unread input
===============================  ===================================================================

The ECO stage extracts the routed database, reads the result for each
corner and only then reads the SDC, so its port budgets refer to the same
register as at sign-off. It repairs setup and hold with margins of 3 and
2 ps without moving cells. An end that hold repair leaves short gets one cell
at its register pin, the delay cell or a trim cell, whichever keeps the most
hold with setup in margin. On every path that still misses setup, each hold
buffer takes the fastest trim cell no wider than itself that keeps the end's
hold margin. A wider cell was tried first, but it moved up to 10 um among
the locked cells and lost more on its wires than it gained. Unchanged cells
are locked while the new ones are legalized, and only the nets of changed
cells are routed again. The synthesized netlist is unchanged by the
assertion edit and by the package change made in the same hour (same MD5 sum
of ``synth.v``).

3. Results
==========

Slack is given in ps. Flow figures are those of the stage report, and the ECO
column reads the port budgets as sign-off does. The figures of each run are
given in the following table.

=====  =========  ===============  ===============  ===============  =======  ======
Run    Outline    Route (flow)     ECO              Sign-off         Cells    Util.
=====  =========  ===============  ===============  ===============  =======  ======
080    302.94     -2.9 / +0.2      none             -7.0 / +3.3      58,264   57.3%
081    302.94     0.0 / +1.2       0.0 / +1.1       not run          57,940   57.2%
082    302.94     0.0 / +1.2       +2.5 / +2.8      +1.9 / +2.1      57,978   57.2%
083    315.9      -12.9 / +2.2     -15.8 / +2.0     not run          56,589   54.7%
084    315.9      0.0 / -1.2       +2.9 / +2.0      not run          62,944   55.7%
=====  =========  ===============  ===============  ===============  =======  ======

Each pair is setup at SS and hold at FF. The sign-off figure of run 080 comes
from its slack check alone. Run 081 used a first version of the ECO, which
read the SDC before the parasitics; read as sign-off does, its layout stood
at -6.9 / +2.8. In run 082 the ECO trimmed 385 hold buffers and
rerouted 894 nets with no router violation.

Run 083 misses on one path, from the ``load_credit`` register to its port. The
register stands at (101.4, 156.3) um beside its fan-in, while its pin lies
near the east end of the south edge, at x = 176.3 um. The wire and its five
repeaters take 107 ps of the 194 ps budget, and the register's own input has
only 36 ps of setup slack, so it cannot move far towards the pin. Setup repair
with cell moves allowed left the path at -15.8 ps. Run 084 placed
``load_credit`` and ``load_idle`` beside ``clk`` and ``rst_n`` at the centre
of the south edge in a scratch copy of ``flow/pins.tcl`` and closed after the
ECO. It also took 6,300 more cells than run 083, mostly hold buffers of the
route stage, which is not yet understood.

4. Sign-off of Run 082
======================

The whole sign-off ran with ``signoff run signoff/wgu_store.toml`` in
1 h 42 min. Its verdict was SIGNOFF FAIL, but every check failed only on
rows of ``signoff/pending`` that had nothing left under them, except
structure and record. The figures of the run are given in the following
table.

=========================  ====================================
Figure                     Value
=========================  ====================================
Setup, func SS / TT / FF   +1.9 / +57.9 / +87.3 ps
Hold, func SS / TT / FF    +16.7 / +9.0 / +2.1 ps
Setup, shift SS            +188.3 ps
Hold, shift FF             +2.1 ps
Clock skew, clock slew     27.1 ps, 41.3 ps
Router violations          0
DRC                        0 judged (97,339 markers in stock rules)
LVS                        pass (metal traced to cell pins)
IR drop                    0.25% (1.74 mV)
Power                      119.2 mW, 104.3 mW of it in the SRAMs
Placed cells               57,978 (34,552 synthesized)
Utilization                57.2%
Bench pass cycles          1,353
Mutants                    86.7% killed, 6 survivors
=========================  ====================================

The structure check failed on the unread ``test_mode`` input, which the
store's clock gates do not use. It is now allowed with its reason and passed
alone (``--only structure``). The record check needs a row in
``runs/signoff.csv`` from a run with ``--record``.

5. Not Checked
==============

The taller outline has had no sign-off run. Routed utilization in run 082
was 57.2%, above the store's target of 56%, which the floorplan check reads
at placement (55.2%). DRC ran on 118 of the die's 589 windows. The SRAM
timing and power rest on a typical-only view and are estimates. The ECO
stage was run on the store only, not on the tile or the top.
