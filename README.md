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

**Status: not signed off.** The closing `make signoff RECORD=1` of run 156
(commit 06ced09) judged every level on its current layout. The tile, the
store and the top are SIGNOFF OPEN, and every own check of `make signoff`
passed except the two that measure listed misses. Everything open at the
three levels follows from one miss of the design, a full pass commanded
straight after the row-pointer load (1,658 cycles against the 1,400 that
every full pass must meet). Because the sign-off bench fails that case,
gate-level simulation fails it too, and coverage and mutants cannot be
measured. Each of these items stands in signoff/pending with its figure.
The top's port skew, its failure in run 144, is mended by a clock spine for
the stream port registers (run 154). The table gives each target against
what has been measured, with the run that measured it. Figures that rest on
the typical-only SRAM views are estimates. The picture shows the routed top
of run 154.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | tile +4.1 ps, store +1.8 ps, top +11.1 ps (sign-off); flat hierarchy +4.4 ps | run 156 |
| Hold at SS and FF | slack >= 0 | tile +10.4 ps, store +1.5 ps, top +12.1 ps at FF (sign-off); flat hierarchy +5.6 ps at FF | run 156 |
| Port skew of `clk` at the top | 5% of the period (35.7 ps) | 7.6 / 8.4 / 9.5 ps at SS / TT / FF (35.0 / 38.0 / 40.4 before the spine) | runs 156, 144 |
| Every full pass | <= 1,400 cycles | 1,658 with the command straight after the table load (miss); 1,360 with 305 cycles of lead; workload 1,353 | runs 155, 156 |
| Random masks, model | <= 1,370 cycles | worst 1,376 with round-robin grants (miss, `make model-random`) | runs 122, 123 |
| Bank grant fairness | each other lane granted at most once while a lane waits | assertion in every bench run, fires on an unfair arbiter | run 155 |
| Mutants | 85% overall, 70% control | not measured while the bench fails (before: tile 90.0%/85.0%, store 93.3%/90.0%, top 100%/95%) | runs 147, 085, 144 |
| Coverage | 90% of lines and branches | not measured while the bench fails (before: 100%) | runs 147, 085 |
| SLVT share | <= 35% of cells | tile 7.1%, store 20.5%, top 18.3%; 11.7% over the six instances | run 156 |
| Utilization | 62% tiles, 56% store | tile 61.9%, store 55.7% | run 156 |
| Outline | tile 24,600, store 57,500, top 197,000 um2 | 24,592, 57,453, 196,882 um2 | run 156 |
| Routing layers | M6 partitions, M7 top | partitions M2 to M6, top M2 to M7, no signal on M1 | run 156 (floorplan check) |
| DRC, LVS | clean | 0 judged and LVS passed at every level in run 156 (tile 55 of 272 windows, store 122 of 608, top 399 of 1,995); a second draw (seed 2) also 0 at the tile and the store; router 0 | runs 156, 157 |
| Static IR drop | 0.6% each partition, 2.4% top | tile 0.18%, store 0.30%, top 1.91% from its M9 pins | run 156 |
| Size | about 290,000 placed cells, 49 macros | 315,488 routed logic cells over the six instances (108.8%, cell limit 319,000) | run 156 |
| Hold buffers | no bound; their cause to be found | 48,710 (15% of the block), 18,412 of them on scan hops between clock nets; fixes tried, not applied | run 149 |
| A1 stepping | metal-only, signed off | both changes built on the current A0 layouts, proved equal to the A1 RTL, every layer below V1 unchanged, flat timing passes (rounding paths +16.1 ps or more at SS); A1 sign-off not run | runs 151 to 153, 158 |

**RTL freeze** is declared at commit f9741d6. Its logic last changed in
df68f5f. After it, f9741d6, de62a03 and 06ced09 changed only simulation
checks (the store's and the tile's wait for their reset to be seen low, and
the store's bank fairness assertion of run 155), and the synthesized
netlists stayed the same byte for byte. After the freeze an RTL change
needs a reason from a report, a review or a failing test, recorded in
runs/.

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
short-rows pass commanded straight after the table load against 1,400
cycles, and `make model-random` the random masks in the cycle model against
1,370 (both fail while those misses stand), `make flat-timing` the timing
of the whole hierarchy, `make test-checks` the tests of the project's own
checks, and `make signoff` every level's flow, views, whole sign-off and own
checks in turn (`RECORD=1` keeps the figures in runs/signoff.csv).

The A1 stepping is built from the A0 databases by the targets of `a1.mk`:
`make a1-rtl` (the patches of eco/ on a copy of the RTL and testbench),
`a1-layout-all` (the metal-only changes on copies of the routed tile and
top), `a1-equiv LEVEL=<level>`, `a1-masks LEVEL=<level>`, `a1-flat-timing`
and `a1-scan-check LEVEL=wgu_top`. The A1 sign-off configurations are
signoff/wgu_tile-a1.toml and signoff/wgu_top-a1.toml; the store has no A1
change, and the top's A1 run reads the store's A0 run.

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

- A full pass commanded straight after the row-pointer load takes 1,658
  cycles against 1,400. It fails the sign-off bench at every level, and with
  it gate-level simulation, while coverage and mutants cannot be measured.
  Two attempts are recorded: the row prefetch (runs 120 to 122, which meets
  the bound with about 300 cycles of lead) and rows taken from the table
  writes (run 148, in the model only, which meets it for tables loaded in
  beat order but not for reloads, and is not built).
- Random masks take up to 1,376 cycles in the model against 1,370 (runs
  122, 123). An oldest-first grant or a request window meets it in the
  model; neither is built.
- Hold buffers are 15% of the block (run 149). Regrouping the scan chains
  by clock net, repairing only ends under the margin and freeing the RVT
  delay cells saved 3,855 cells a tile and 12,775 in the store in trials;
  they change every layout and are not applied.
- Store mutant 29 now meets a fairness assertion (run 155). Of the other
  survivors of run 138, tile 4 is proved equivalent at its module's ports;
  tile 9, 15 and 109, store 26, 100 and 93 and top 109 change their
  module's ports and have no catching test yet; tile 93 and 94 are
  undecided (run 150). The mutant check itself cannot run while the bench
  fails.
- A1: the sign-off runs of the A1 tile and top, its gate-level simulation,
  coverage and mutants, and the hand-off target are not run or not built.
- The drc check judged the windows that its draws picked (two draws at the
  tile and the store, one at the top), not the whole die.
- Local CI (`.ci/run` with an empty HOME and a fresh build folder) passed
  on commit 397bf9d in 75 min 38 s, on a machine that carried the closing
  run. Later commits change documents, run records, the A1 testbench patch
  and the mutant proof targets, which `make ci` does not run.
