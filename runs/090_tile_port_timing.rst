======================================
Run 090: Tile Port Timing at Sign-off
======================================

In run 070 the flow's final report read 0.0 ps of setup slack at SS on the
tile. On the same layout, sign-off read -3.0 ps on six input port paths.
Run 090 traced the difference on that layout, changed the tile's settings and
constraints, and rebuilt the tile with ``make LEVEL=wgu_tile THREADS=4 final
views`` (4.8 minutes). Sign-off's slack, electrical and clocks checks were
then run on the new layout (13 minutes). Electrical and clocks passed, and
slack stayed open. The RTL in the working tree was being changed at
the time, so the rebuild was given the committed tile RTL through
``RTL_FILES``. Its netlist came out the same size as run 070's.

1 Cause
=======

The worst path of run 070 is given in the following lines of sign-off's
setup report at SS.

::

     0.2293 ^ g_lane[0].u_lane.operand_row[115]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.7293 v input external delay
     0.7730 v port_buf3287/Y (BUFx4_ASAP7_75t_L)
     0.8294 v hold5961/Y (BUFx4_ASAP7_75t_R)
     0.8702 v hold8207/Y (BUFx4_ASAP7_75t_R)
     0.9042 ^ col_rsp_data_q[111]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0030   slack (VIOLATED)

The other failing paths ran from ``row_lane``, ``row_end[8]``,
``col_rsp_data[7]`` and ``scan_in[0]`` and ``scan_in[1]`` (to scan inputs),
each from a pin through its port buffer and two or three hold buffers to the
port register. The flow timed the same path as follows.

=========================================  =========  ========
Part of the path (ps)                      Flow       Sign-off
=========================================  =========  ========
Reference register, late clock arrival     229.6      229.3
Pin to register                            138.6      140.9
Capture clock, early arrival               191.2      190.2
Library setup time                         16.8       17.0
Slack                                      +0.2       -3.0
=========================================  =========  ========

Both read the same port budget of 500 ps from the register nearest the mean
clock arrival, with the same derates, uncertainty and driving cell. The flow's
timer was therefore run on the run 070 database with sign-off's own SPEF, and
then with the constraints read again after that SPEF. The differences to
sign-off over the 449 input port endpoints within 25 ps of failing are given
in the following table (flow slack minus sign-off slack).

=================================================  ==========  =========  =========
Flow session                                       Mean (ps)   Max (ps)   Worst end
=================================================  ==========  =========  =========
Flow SPEF, constraints read before parasitics      +1.2        +4.9       +0.0
Flow SPEF, constraints read after it               +0.4        +4.1       -0.8
Sign-off SPEF, constraints read before it          +1.6        +1.7       -1.3
Sign-off SPEF, constraints read after it           +0.2        +0.3       -2.8
=================================================  ==========  =========  =========

Two causes add up:

1. Every stage reads the constraints right after the database, before any
   parasitics exist. The register that ``at_mean_arrival`` picks as the
   reference is the one nearest the mean with wires left out, and it is kept
   after the wires are estimated or extracted. Sign-off picks it from the
   extracted clock arrivals at SS. On this layout the flow's register arrives
   1.6 ps earlier than sign-off's, which moves every input budget by the same
   amount.
2. The flow's extraction differs from sign-off's by a few ps on single paths,
   up to 4.1 ps in the flow's favour and 9 ps against it. Port paths near the
   limit had larger wire loads at sign-off (9.86 fF against 9.29 fF behind
   ``port_buf3287``).

The flow ended the repair of every input port path at its margin of 0 ps. No
endpoint inside the tile was within 33 ps of failing at sign-off, so only the
port paths showed the difference. Each is held on one side by hold at FF
(input delay 0 from the reference's early arrival) and on the other by setup
at SS (500 ps from its late arrival).

2 Changes
=========

The changes are listed in the following table.

==============================  ========================================================
File                            Change
==============================  ========================================================
``flow/settings/wgu_tile.tcl``  Setup margin of the repairs raised from 0 to 6 ps, which
                                covers the 4.9 ps seen
``constraints/wgu_tile.*.sdc``  Input budgets set on every input but ``clk``, ``rst_n``,
                                ``scan_en`` and ``test_mode`` in place of a list of names,
                                so ports added to the tile get the budget (450 ports, as
                                before)
==============================  ========================================================

No budget or limit was changed. The constraints should be read again once
parasitics are in place (after the estimate in the clock tree stage, and after
each extraction in the routing and final stages), which removes the first
cause. That is a change to the stage scripts and was not made here.

3 Result
========

The figures before and after are given in the following table.

==================================  ====================  ====================
Figure                              Run 070               Run 090
==================================  ====================  ====================
Flow setup at SS (ps)               0.0                   +0.3
Flow hold at SS / FF (ps)           37.1 / 10.8           34.7 / 10.7
Sign-off setup at SS (ps)           -3.0 (6 endpoints)    -1.2 (2 endpoints)
Sign-off setup at TT / FF (ps)      +61.6 / +94.3         +63.3 / +95.6
Sign-off hold at SS / TT / FF (ps)  36.6 / 20.7 / 11.8    33.6 / 18.9 / 10.3
Sign-off electrical                 pass                  pass
Sign-off clock pin slew at TT (ps)  36.9                  37.0
Sign-off port register skew (ps)    8.7                   8.6
Cells                               38,752                38,848
Cell area (um²)                     5,956.0               5,961.4
SLVT share (%)                      10.5                  8.9
==================================  ====================  ====================

The repair did not reach the new margin. After extraction it stopped at
+0.3 ps and reported that further steps gained less than they cost in area.
The two remaining misses at sign-off run from ``scan_in[2]`` and
``scan_in[0]`` to the scan inputs of ``cfg_drain_count_q[7]`` (-1.2 ps) and
``cfg_drain_count_q[1]`` (-0.4 ps). Every column response path now passes at
sign-off. The next worst, ``row_end[9]``, has +3.3 ps. On the new layout, the
constraints read after the flow's own SPEF give -1.3 ps, close to sign-off's
-1.2 ps, and the reference register again moves every input budget by 1.7 ps.

The largest clock pin slew on the new layout, from the flow's extraction, is
50.8 ps at SS and 34.7 ps at FF (the limit of 60 ps is judged at TT).

4 Not Checked
=============

The rebuild used the committed tile RTL, not the RTL being changed in the
working tree. The new ports in that RTL (``row_flush``, ``cfg_row_limit``,
``cfg_row_extra``) are covered by the constraints but have no place in the
tile's pin script yet. No other sign-off check was run on the new layout.
