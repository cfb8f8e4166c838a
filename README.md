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

**Status: not signed off.** No level has a SIGNOFF PASS. The tile's whole
sign-off on its current layout (run 141) passed every real item and failed
only on pending rows that it showed to be stale, now removed; its record run
has not been made. The table gives each
target against what has been measured, with the run that measured it.
Figures are from the runs named, on the commits those records give; figures
that rest on the typical-only SRAM views are estimates. The layout picture
is of run 105, in the floorplan before the wider tiles; the store's picture
(doc/figures/wgu_store_layout.png) is of run 083.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | tile met by sign-off (run 141); store -15.8 ps on one output (flow, run 083); top +43.0 ps (flow, run 106), +15.7 ps by sign-off in the old floorplan (run 105) | runs 141, 083, 106, 105 |
| Hold at SS and FF | slack >= 0 | tile met by sign-off (run 141); store +16.9/+2.0 ps, top +36.5/+12.5 ps (flow) | runs 141, 140, 106 |
| Pass with every lane full, random columns | <= 1,400 cycles | 1,353 cycles (workload); 1,175 at size 1 | testbench, `make bench-size1` |
| Every full mask, command 300 cycles after the table load | <= 1,400 cycles | model worst 1,375 over every family (64-row queues); testbench 1,381 and 1,346 on the short-rows mask | runs 122, 137 |
| Full mask, command straight after the table load | <= 1,700 cycles (1,400 asked by the review) | 1,671 on the short-rows mask (`make bench-no-lead` fails at 1,400) | run 137 |
| Random masks, model | <= 1,370 cycles | worst 1,376 with round-robin grants (miss) | run 122 |
| Mutants | 85% overall, 70% control | 30 of 30, 18 of 20 (survivors 104 and 109) | CI function run |
| Coverage | 90% of lines and branches | 100% of 1,514 lines and 629 branches | CI function run |
| SLVT share | <= 35% of cells | tile 7.1%, store 18.5%, top 14.0% | run 140 |
| Utilization | 62% tiles, 56% store | tile 61.8%, store 54.7% | run 140 |
| Top channels | <= 12 um | at most 10.8 um | doc/plan.rst section 4.1 |
| Routing layers | M6 partitions, M7 top | partitions M2 to M6, top M2 to M7, no signal on M1 | runs 140, 105 |
| DRC, LVS | clean | tile clean (run 141, drc on the windows the deck drew); store clean on its previous outline (run 082); router: 0 at every level (runs 140, 106) | runs 141, 082, 106 |
| Static IR drop | 0.6% each partition, 2.4% top | tile passed (run 141); store 0.25% on its previous outline (run 082); top not read | runs 141, 082 |
| Spare cells | >= 2% of area, <= 30 um to a spare flop | 2.5%, 2.8%, 2.7% at placement; 25 to 27 um | runs/050_spares.rst |
| Scan | 24 chains, shift simulation | stitched, every chain flushed without error | runs/040_scan.rst |
| Size | about 290,000 placed cells, 49 macros | 305,550 routed logic cells over the six instances | run 140 |
| A1 stepping | metal-only, signed off | not started | |

**RTL freeze** is declared at commit f9741d6. Its logic last changed in
df68f5f; f9741d6 changed only simulation assertions of the store. Coverage
was 100% of lines and branches on d476287, whose logic equals the freeze's,
and CI runs the coverage check. The whole block
holds 305,550 routed logic cells (run 140). After the freeze an RTL change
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

- The store and the top have no whole sign-off on their current layouts.
  The store's last (run 082) was on its previous outline, and the top's (run
  104) on older RTL and floorplan, stopped in drc. The tile's record run has
  not been made.
- The store misses setup by 15.8 ps at SS on its output `load_credit` in the
  taller outline (run 083). A pin order that closed it in a trial (run 084)
  and a further ECO step have not landed.
- The top's static IR drop with its grid held off the partitions (run 106)
  is not measured.
- The specification's 1,370 cycles on random masks in the model (1,376),
  and 1,400 for a pass commanded straight after the row-pointer load (1,671,
  `make bench-no-lead`), are not met.
- Mutant survivors 104 (the walker's busy term for owed credits) and 109 (a
  bank's SRAM enabled on every cycle) have no test that catches them. The
  second changes only power at the ports. The first may only delay credits,
  and no test shows that either.
- Flat timing of the hierarchy ran only on the placed top (func setup
  -38.2 ps, hold -9.1 ps at SS, estimate); IR drop, shift-mode hold repair
  and the A1 stepping have not been run on the current layouts.
