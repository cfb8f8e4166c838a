================================================
Run 101: Scan Ports in the Top's Functional Mode
================================================

Run 063 placed the top with a worst setup slack of -314.5 ps at SS. The 16
worst endpoints were scan paths of the east tiles, timed in the functional
mode against the 290 ps budget that ``constraints/wgu_top.func.sdc`` gave
every scan port on ``clk``. The worst lines of ``3_place.txt`` were these.

::

     slack_ps logic_ps  wire_ps  startpoint              endpoint
       -314.5    399.0    149.3  scan_in[13]             u_tile3/scan_in[1]
       -313.3    404.2    155.2  scan_in[15]             u_tile3/scan_in[3]
       -164.0    290.1    158.6  u_tile3/scan_out[3]     scan_out[15]

1. Cause
========

Scan data is shifted only while ``scan_en`` is 1, and the functional mode
holds it at 0 by case analysis. At the top's own scan flops, that case
disables the scan input's setup check. The partitions are timed by their
views, whose ``scan_in`` pins keep a setup check whatever ``scan_en`` is, so
the case cannot reach them. The scan outputs are driven by the last flop of
each chain, which launches in every mode.

2. Fix
======

The functional constraints keep the port delays of the scan data, and add
two exceptions with their reasons above them. Setup is not checked from
``scan_in[*]`` or to ``scan_out[*]`` in the functional mode. Hold stays
checked there, and the shift mode times both with the tester's budget of a
fifth of the shift period.

An exception of this kind holds only if no functional path starts or ends at
these ports. The fan-out and fan-in of the ports were read from the placed
databases with every timing arc traced. The results are given in the
following table.

==========================  ===========================================  ======================================
Level (database)            Ends reached from ``scan_in``                 Starts reaching ``scan_out``
==========================  ===========================================  ======================================
wgu_top (run 063, placed)   4 SDFHx1 SI pins, 16 tile and 4 store         4 SDFHx1 clock pins, the tiles' and the
                            ``scan_in`` pins, through buffers only        store's clock pins, through buffers only
wgu_tile (final)            4 SDFHx1 SI pins, through buffers only        4 SDFHx1 clock pins, through buffers
wgu_store (final)           4 SDFHx1 SI pins, through buffers only        4 SDFHx1 clock pins, through buffers
==========================  ===========================================  ======================================

No gate other than a buffer lies on these paths at any level, so the ports
carry scan data alone. In the functional mode the scan input of every flop
is unselected, since the floorplan check holds every scan enable to the
``scan_en`` port.

3. Results
==========

``signoff run --early`` on the placed DEF of run 063 with the new constraints
passed every check that it runs, with 22 exceptions over 388 endpoints.

::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   figures: timed_endpoints=40230 exceptions=22 excepted_endpoints=388 max_delays_ns=4.714

The same placed database was not timed again after the change. Run 101
then placed the top with the new constraints and the first pin registers
of run 103, so its figures include both changes. They are given against
run 063 in the following table.

=======================================  ==========  ==========
Figure                                   Run 063     Run 101
=======================================  ==========  ==========
Worst setup at SS, level (ps)            -314.5      -38.2
Scan ports among the 20 worst ends       16          0
Worst setup at SS, without scan (ps)     -141.3      -38.2
=======================================  ==========  ==========

4. Not Checked
==============

The partitions' scan paths were traced in their final databases as they
stood at the time of this run, and must be traced again when their RTL
changes. The shift mode was read only by the early check, not timed on a
routed layout of this run.
