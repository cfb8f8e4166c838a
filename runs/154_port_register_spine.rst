.. ============================================================================
.. 154_port_register_spine.rst
.. Clock spine for the top's stream port registers
.. ============================================================================

==============================================
Run 154: Clock Spine for the Port Registers
==============================================

The top's whole sign-off of run 144 failed the port skew of ``clk`` at TT
(38.0 ps) and FF (40.4 ps) against the bound of 35.7 ps (5% of the period
around the mean arrival of the 1,291 registers on the stream ports).


1. Cause
========

The stream port registers (load decoder head registers, drain collector
output registers and their handshakes) stand in the south strip, but the
tree builder hung them from two branches of the root that part at the
strip's centre. The west branch ran up the channel between tile 0 and the
store to a branch point at y = 135 um and back down to the strip, so its
last levels drove 115 um wires. The east branch stayed in the strip. The
tree builder balanced both at SS with its own wire estimate (``set_wire_rc
-clock -layer M5``), and at that stage the port registers were within 7 ps
at SS and 25 ps at FF. After routing, the west branch's long wires were
35 ps slower than estimated and the east branch's 25 ps faster, so the
drain collector's output registers west of the store arrived 60 ps after
those east of it at FF. The bound of 25 ps on the tree does not see this,
because it holds only for the builder's estimate.

The arrival of the same two registers, in ps, is given in the following
table (late arrival with derates, flow timer).

===============================  ===========  ===========  ===========  ===========
Register                         CTS, SS      CTS, FF      Routed, SS   Routed, FF
===============================  ===========  ===========  ===========  ===========
``out_data[5]`` (x = 56 um)      506.1        308.3        529.8        334.3
``out_data[205]`` (x = 477 um)   504.0        286.7        479.6        274.9
===============================  ===========  ===========  ===========  ===========


2. Change
=========

``flow/cts.tcl`` now builds a spine of its own for the registers that the
stream ports reach through logic (``CTS_SPINE_PORTS`` in the top's
settings), before the tree builder runs. The registers are taken in the
order of their place along the strip, 32 to a leaf buffer (BUFx8) at their
centre. The strip's span is halved four times into 16 parts, and every
part and every half at every level gets a BUFx12f at its middle, on the
strip's middle row, so that each leaf has the same five cells and the same
wire above it. The spine's buffers are held (``dont_touch``), and the tree
builder then sees the spine's root as one sink with the spine's insertion
delay. The search found the same 1,291 registers that sign-off counts, in
41 leaves.

The ECO on the routed top now aims at 25 ps of setup margin instead of 15
(``ECO_SETUP_MARGIN``), because the first routed layout with the spine read
-0.3 ps at SS in sign-off on the column bus from the load decoder to tile 3,
where the flow read +12.0 ps.


3. Result
=========

The layout with the spine was judged with ``signoff run
signoff/wgu_top.toml --only clocks,slack``. The spread of the port
registers' arrivals (late, flow timer) and sign-off's port skew are given in
the following table, before (run 144 layout) and after.

=====================================  ===============  ===============
Figure                                 Run 144          Run 154
=====================================  ===============  ===============
Port skew, sign-off, SS / TT / FF      35.0/38.0/40.4   7.8/8.2/9.4
Port registers over the bound, TT/FF   64/112 of 1,291  0/0 of 1,291
Spread, flow timer, SS                 76.1 ps          15.6 ps
Spread, flow timer, FF                 76.7 ps          9.4 ps
Sign-off clock skew, all registers     73.1 ps          40.1 ps
Top cells (flow, final)                55,330           53,476
=====================================  ===============  ===============

With the higher ECO margin (3,231 cells changed, 5,950 nets rerouted, 0
router violations), ``--only slack`` on the final layout passed 48 of 48
items: setup +11.1 ps at SS and hold +12.1 ps at FF, against -0.3 ps and
+9.9 ps before the margin was raised. The flow's own figures were +13.6 ps
and +12.3 ps. The clock tree below the ECO is the same, and the spread of
the port registers was measured again on the final layout with the flow's
timer (15.5 ps at SS, 9.4 ps at FF).

Not checked here: the other groups of the sign-off, which the whole run
judges, and the shift mode's port skew beyond its 0.5 ns bound (15.8 ps).
