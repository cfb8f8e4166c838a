# Sieg-WGU

Sieg-WGU is the sparse weight-gradient unit of a training accelerator. For
every nonzero position of a compressed-row mask of up to 1,024 by 2,048, it
adds the dot product of the output-gradient row and the activation column
over eight batch samples, BF16 into FP32, to that position's accumulator. It
is built in ASAP7 at 1.4 GHz in three levels: the top (`wgu_top`) with the
ports, register block, row-pointer table and sequencer, four tile partitions
(`wgu_tile`, two lanes each) and one store partition (`wgu_store`, 16
activation banks behind a 128-bit crossbar). It holds 49 SRAM macros.

![Placed top level](doc/figures/wgu_top_placed.png)

**Status: not signed off.** The tile has had one whole sign-off run (SIGNOFF
FAIL, runs/070_tile_signoff.rst); the store and the top have not. The table
gives each target against what has been measured, with the run that measured
it. Figures are from commit a1db5d1 or the run named; figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | tile routed -3.0 ps (sign-off), store routed -2.9 ps (flow), top placed -314.5 ps (scan-port paths) | runs 070, 060 |
| Hold at SS and FF | slack >= 0 | tile +11.8 ps (sign-off); store +19.1/+0.2 ps (flow) | runs 070, runs.csv |
| Pass with every lane full, random columns | <= 1,400 cycles | 1,361 cycles (workload); 1,182 at size 1 | testbench, `make bench-size1` |
| Random masks, model | <= 1,370 cycles | worst 1,382 with round-robin grants (miss) | runs/model_throughput.rst |
| Every full mask, model | <= 1,400 cycles | masks led by one-nonzero rows: worst 1,445 (miss) | runs/model_throughput.rst |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | function run with mutants |
| SLVT share | <= 35% of cells | tile 10.5%, store 15.8% (routed) | runs.csv |
| Utilization | 62% tiles, 56% store | tile 61.3%, store 53.2% | runs.csv |
| Top channels | <= 12 um | 12 um; global route without overflow | runs/030_top_congestion.rst |
| Routing layers | M6 partitions, M7 top | partitions routed M2 to M6, no signal on M1; top not routed | runs 070, 012 |
| DRC, LVS | clean | tile clean | run 070 |
| Static IR drop | 0.6% each partition, 2.4% top | not run (power workload misnamed) | run 070 |
| Spare cells | >= 2% of area, <= 30 um to a spare flop | 2.5%, 2.8%, 2.7% at placement; 25 to 27 um | runs/050_spares.rst |
| Scan | 24 chains, shift simulation | stitched, every chain flushed without error | runs/040_scan.rst |
| Size | about 290,000 placed cells, 49 macros | about 200,000 at placement; plan corrected | doc/plan.rst section 9 |
| A1 stepping | metal-only, signed off | not started | |

## Use

The flow needs the installed `signoff` command, which is the project's
sign-off and the only judge of it, and the tools listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a scratch
folder. The test command, which CI runs, is:

    make ci

Other targets: `make synth|floorplan|place|cts|route|final LEVEL=<level>`
builds a level stage by stage (`wgu_tile`, `wgu_store`, `wgu_top`), `make
xcheck` runs the four-state reset check, `make bench-size1` the workload at
`LANES_PER_TILE` = 1, and `make signoff-level LEVEL=<level>` the whole
sign-off of a level.

## Documents

- doc/interface.rst: ports, registers, packets, arithmetic, resets and conflicts
- doc/plan.rst: the specification with floorplan, clocking, sizes and margins
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: notes for chip integration
- runs/: the run table and the records of runs that decided something
- signoff/pending: every sign-off item that is not met yet, with its figure

## Open

Everything listed in signoff/pending is open. The main items are the top's
placed timing (scan-port paths timed in the functional mode), its clock tree
and routing, a whole sign-off of the store and the top, the four open items
of the tile's sign-off (run 070), the A1 stepping, and the two throughput
criteria of the model that the plan does not meet (doc/design_review.rst,
section 3). CI (`.ci/run`, `make ci`) has not yet been run end to end.
