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

**Status: not signed off.** No level has a whole sign-off run yet. The table
below gives each target against what has been measured, with the run that
measured it. Figures come from commit `HEAD` of this file's history unless a
run names another; figures that rest on the typical-only SRAM views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | placed: tile +21.5 ps, store +24.7 ps, top +26.1 ps (ideal clocks, estimate) | placement, runs/runs.csv |
| Hold at SS and FF | slack >= 0 | after clock tree: tile +27.5/+10.0 ps, store +13.9/+2.2 ps (estimate) | runs/010_clock_tree.rst |
| Pass with every lane full, random columns | <= 1,400 cycles | 1,360 cycles (workload run); 1,182 at size 1 | testbench, `make bench-size1` |
| Random masks, model | <= 1,370 cycles | worst 1,382 with round-robin grants (miss) | runs/model_throughput.rst |
| Every full mask, model | <= 1,400 cycles | masks led by one-nonzero rows: worst 1,445 (miss) | runs/model_throughput.rst |
| SLVT share | <= 35% of cells | 8.9% tile, 14.3% store, 7.9% top (placed) | placement |
| Utilization | 62% tiles, 56% store | 58.4% tile, 53.2% store (placed) | placement |
| Top channels | <= 12 um | 12 um | floorplan check |
| Routing layers | M6 partitions, M7 top | set in the flow; not yet routed | |
| Static IR drop | 0.6% each partition, 2.4% top | not yet run | |
| Spare cells | >= 2% of area, <= 30 um to a spare flop | not yet placed | |
| Size | about 290,000 placed cells, 49 macros | about 200,000 placed before clock trees; plan corrected | doc/plan.rst section 9 |
| Sign-off | SIGNOFF PASS at every level, A0 and A1 | not run | |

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

Everything listed in signoff/pending is open. The main items are the
routing, clock trees and sign-off of every level, the A1 stepping, the top's
global-routing overflow in the south strip (runs/runs.csv), two testbench
runs that fail on faults of the top and store, and the two throughput
criteria of the model that the plan does not meet.
