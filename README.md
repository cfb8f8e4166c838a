# Sieg-WGU

Sieg-WGU is the sparse weight-gradient unit of a training accelerator. For
every nonzero position of a compressed-row mask of up to 1,024 by 2,048, it
adds the dot product of the output-gradient row and the activation column
over eight batch samples, BF16 into FP32, to that position's accumulator. It
is built in ASAP7 at 1.4 GHz in three levels: the top (`wgu_top`) with the
ports, register block, row-pointer table and sequencer, four tile partitions
(`wgu_tile`, two lanes each) and one store partition (`wgu_store`, 16
activation banks behind a 128-bit crossbar). It holds 49 SRAM macros.

![Routed top level](doc/figures/wgu_top_layout.png)

**Status: not signed off as a block.** The tile (run 147) and the store
(run 085) each have a SIGNOFF PASS from a whole sign-off run on their
current layouts. The top's first whole run (run 144) failed on the port
skew of its clock at TT and FF and on the store's run predating the last
RTL change, and passed every other check once its GDS was merged again. The table gives each
target against what has been measured, with the run that measured it.
Figures are from the runs named, on the commits those records give; figures
that rest on the typical-only SRAM views are estimates. The pictures are of
the routed top and store at commit e79a5c1 (runs 144 and 085).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | tile +4.1 ps, store +1.8 ps (sign-off); top +2.5 ps (sign-off); flat hierarchy +4.4 ps | runs 145, 085, 144, 143 |
| Hold at SS and FF | slack >= 0 | tile +10.4 ps, store +1.5 ps at FF (sign-off); top +11.5 ps at FF (sign-off); flat hierarchy +10.9 ps at FF | runs 145, 085, 144, 143 |
| Pass with every lane full, random columns | <= 1,400 cycles | 1,353 cycles (workload); 1,175 at size 1 | runs 145, 085; `make bench-size1` |
| Every full mask, command 300 cycles after the table load | <= 1,400 cycles | model worst 1,375 over every family (64-row queues); testbench 1,360 and 1,357 on the short-rows mask | runs 122, 138 |
| Full mask, command straight after the table load | <= 1,700 cycles (1,400 asked by the review) | 1,658 on the short-rows mask (`make bench-no-lead` fails at 1,400) | run 138 |
| Random masks, model | <= 1,370 cycles | worst 1,376 with round-robin grants (miss); 1,360 oldest-first and 1,179 with a two-request window in the model only | runs 122, 123 |
| Mutants | 85% overall, 70% control | tile 90.0%/85.0%, store 93.3%/90.0% (sign-off); top 30 of 30, 19 of 20 | runs 145, 085, 138 |
| Coverage | 90% of lines and branches | 100% of lines and branches | runs 145, 085 |
| SLVT share | <= 35% of cells | tile 7.1%, store 20.5%, top 19.1% | runs 145, 085, 143 |
| Utilization | 62% tiles, 56% store | tile 61.9%, store 55.7% | runs 145, 085 |
| Top channels | <= 12 um | at most 10.8 um | doc/plan.rst section 4.1 |
| Routing layers | M6 partitions, M7 top | partitions M2 to M6, top M2 to M7, no signal on M1 | run 143 (floorplan check) |
| DRC, LVS | clean | tile and store: 0 judged on the windows the deck drew, LVS passed; top: 0 judged on 399 of 1,995 windows, LVS passed to the partitions' pins (run 144, alone after the GDS was merged again); router: 0 at every level | runs 145, 085, 144 |
| Static IR drop | 0.6% each partition, 2.4% top | tile 0.18%, store 0.30%; top 1.91% from its M9 pins | runs 145, 085, 144 |
| Rounding nets for A1 | >= 110 ps at SS | 117.9 ps or more in every lane, alone and in flat timing | run 143 |
| Spare cells | >= 2% of area, <= 30 um to a spare flop | 2.5%, 2.8%, 2.7% at placement; 25 to 27 um; spare check passed on the routed levels | runs/050_spares.rst, run 143 |
| Scan | 24 chains, shift simulation | stitched, every chain flushed without error on the routed levels | runs/040_scan.rst, run 143 |
| Size | about 290,000 placed cells, 49 macros | 317,342 routed logic cells over the six instances (109%) | run 143 |
| A1 stepping | metal-only, signed off | rounding change tried on a copy of the routed tile: closes at SS and FF with three spare gates a lane, no cell or M1 change, proved equal to the A1 RTL; the status-bit change and A1 sign-off not started | run 146 |

**RTL freeze** is declared at commit f9741d6. Its logic last changed in
df68f5f. After it, f9741d6 and de62a03 changed only simulation checks (the
store's and then the tile's wait for their reset to be seen low), for
failing gate-level simulations from a random start state; the synthesized
netlists stayed the same byte for byte. Coverage is 100% of lines and
branches (runs 145 and 085), and CI runs the coverage check. The whole block
holds 317,342 routed logic cells (run 143). After the freeze an RTL change
needs a reason from a report, a review or a failing test, recorded in runs/.

## Use

The flow needs the installed `signoff` command, which is the project's
sign-off and the only judge of it, and the tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a scratch
folder. The test command, which CI runs, is:

    make ci

Other targets: `make synth|floorplan|place|cts|route|eco|final|views
LEVEL=<level>` builds a level stage by stage (`wgu_tile`, `wgu_store`,
`wgu_top`). `make xcheck` runs the four-state reset check, `make
bench-size1` the workload at `LANES_PER_TILE` = 1, `make bench-no-lead` the
short-rows pass without prefetch lead held to 1,400 cycles (a listed miss,
which fails), `make flat-timing` the timing of the whole hierarchy, `make
test-checks` the tests of the project's own checks, and `make signoff` every
level's flow, whole sign-off and own checks in turn.

## Documents

- doc/interface.rst: ports, registers, packets, arithmetic, resets and conflicts
- doc/plan.rst: the specification with floorplan, clocking, sizes and margins
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: notes for chip integration
- runs/: the run table and the records of runs that decided something
- signoff/pending: every sign-off item that is not met yet, with its figure

## Open

Everything listed in signoff/pending is open, with its figure. The main
items are these.

- The top's port registers miss the port-skew bound of its clock at TT
  (38.0 ps) and FF (40.4 ps) against 35.7 ps, from a 67 ps spread of the
  drain collector's data registers along the south strip (run 144).
- The store's whole sign-off (run 085) predates commit de62a03, which
  changed only simulation checks of the tile, so the top's levels check
  fails on it until it is run again.
- The specification's 1,370 cycles on random masks are not met in the model
  (1,376 with round-robin grants, run 123). The limit is head-of-line
  blocking at the banks, not the lane rate. An oldest-first grant (1,360) or
  a two-request window (1,179) meets it in the model; neither is built.
- A pass commanded straight after the row-pointer load takes up to 1,658
  cycles (`make bench-no-lead` fails at 1,400); the specification bounds it
  at 1,700 and keeps 1,400 for a command 300 cycles after the load.
- Mutant store 29 (grant order on one bank) survives: the specification
  leaves the order free. Nine other survivors are argued, not proved, to
  change nothing at the ports (run 138).
- The drc check judged only the windows the deck drew at each level (55 of
  272 at the tile, 122 of 608 at the store, 399 of 1,995 at the top), and
  the top's drc and LVS passed in a run of their own, not in its whole
  run, whose GDS was stale.
- The routing stage adds many hold buffers (about 15,500 cells at the top,
  6,300 more at the store than in its earlier outline); the cause is not
  understood.
- A1: the rounding trial ran on a copy of the tile only (run 146); the top
  was not timed with it, and the patched tile was not signed off. The
  sticky status bit, the A1 RTL, A1 sign-off and the equivalence of a
  whole A1 level are not started. The kept-net check holds an A0 rule and
  would fail an A1 tile.
