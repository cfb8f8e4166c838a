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

**Status: not signed off; release 1.0 is not declared.** Everything open at
the three levels and in both steppings follows from one miss of the design:
a full pass commanded straight after the row-pointer load takes 1,658 cycles
against the 1,400 that every full pass must meet, and one commanded straight
after a `clk` reset on the table loaded before it takes 1,665. Because the
sign-off bench fails the first case, gate-level simulation fails it too, and
coverage and mutants cannot be measured. Three attempts have missed the
bound (runs 120 to 122, 148 and 159, the last stopped by its design review),
so the miss stands in signoff/pending with its figures. A fourth design, row
stores in the tiles rebuilt from the table after each `clk` reset and an
oldest-first bank grant, is planned, modelled and reviewed (Plan section 12,
Design Review section 6, run 164): in the model every family stays within
1,373 cycles with the command at the last beat. Its RTL is not built yet,
so the figures below are still those of the built design. The closing `make
signoff RECORD=1` of run 163 (commit db21ae2) judged the layouts of run 161,
which a build of the same commit from an empty folder reproduced byte for
byte. The tile, the store and the top are SIGNOFF OPEN on that miss with 24
checks passed each, and every own check of A0 passed except the two listed
misses (`bench-no-lead`, `model-random`). In the A1 stage of the same run,
the A1 tile and top are SIGNOFF OPEN on the same miss with 25 checks passed
each and frozen 10 of 10, both are proved equal to the A1 RTL, nothing below
V1 differs from A0, and every own A1 check passed. Local CI passed on commit
0149531 in 2,569 s. Figures that rest on the typical-only SRAM views are
estimates. The picture shows the routed top of run 161, drawn by
flow/picture.tcl from its final DEF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | tile +5.0 ps, store +0.6 ps, top +10.6 ps (sign-off); whole hierarchy +7.5 ps (flat timing) | run 163 |
| Hold at SS and FF | slack >= 0 | tile +5.8 ps, store +1.3 ps, top +5.2 ps at FF (sign-off); whole hierarchy +5.9 ps at FF | run 163 |
| Port skew of `clk` at the top | 5% of the period (35.7 ps) | 8.9 / 11.5 / 13.3 ps at SS / TT / FF (35.0 / 38.0 / 40.4 before the spine) | runs 163, 144 |
| Every full pass | <= 1,400 cycles | 1,658 with the command straight after the table load and 1,665 straight after a `clk` reset without a new load (miss; three attempts); 1,360 with 305 cycles of lead; workload 1,353 | runs 155, 159, 163 |
| Random masks, model | <= 1,384 cycles over 10,000 masks a size (1,376 over 1,000 of each family) | built design (round-robin grants, prefetch at rest): 1,400 over 10,000 at size 2, 1,198 at size 1 (miss, `make model-random`); planned row stores with oldest-first grants: 1,383 random and 1,373 families at size 2, 1,195 and 1,192 at size 1 (`make model-stores`) | runs 123, 164 |
| Bank grant fairness | each other lane granted at most once while a lane waits (round robin, built) | assertion in every bench run, fires on an unfair arbiter; the planned oldest-first grant changes the rule (Interface Specification section 10) | runs 155, 164 |
| Mutants | 85% overall, 70% control | not measured while the bench fails (before: tile 90.0%/85.0%, store 93.3%/90.0%, top 100%/95%); six survivors now fail directed tests at the partitions' pins, three stay undecided | runs 147, 085, 144, 160, 163 |
| Coverage | 90% of lines and branches | not measured while the bench fails (before: 100%) | runs 147, 085 |
| SLVT share | <= 35% of cells | tile 7.6%, store 20.4%, top 16.8%; 11.4% over the six instances | run 163 |
| Utilization | 62% tiles, 56% store | tile 60.5%, store 53.6% | run 163 (floorplan check) |
| Outline | tile 24,600, store 57,500, top 197,000 um2 | 24,592, 57,453, 196,882 um2 | run 163 |
| Routing layers | M6 partitions, M7 top | partitions M2 to M6, top M2 to M7, no signal on M1 | run 163 (floorplan check) |
| DRC, LVS | clean | 0 judged and LVS passed at every level (tile 55 of 272 windows, store 122 of 608, top 399 of 1,995); a second draw (seed 2) on the same layouts: tile 0 on 55 of 272, store 0 on 122 of 608, top 0 on 399 of 1,995; router 0 | run 163 |
| Static IR drop | 0.6% each partition, 2.4% top | tile 0.18%, store 0.34%, top 1.91% from its M9 pins | run 163 |
| Size | about 290,000 placed cells, 49 macros | 279,000 routed logic cells over the six instances (96.2%); 315,488 (108.8%) before the hold fixes | runs 163, 156 |
| Hold buffers | no bound; their cause to be found | 11,447 (4.1% of cells) after the fixes, from 47,092 (15%); scan hops between clock leaves, padding beyond the margin, unused delay cells and repair against the global routes | runs 149, 161 |
| A1 stepping | metal-only, signed off | tile and top SIGNOFF OPEN on the shared miss (25 passed each, frozen 10 of 10, drc 0, LVS passed; setup +6.1 / +10.9 ps SS, hold +5.7 / +5.3 ps FF); both proved equal to the A1 RTL; V1 shapes changed 64 / 383 and nothing below V1; flat timing +7.5 ps SS / +5.9 ps FF, rounding nets +67.2 ps SS at worst | run 163 |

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
cycles, `make bench-reset-no-reload` the same pass commanded straight after
a `clk` reset without a new load, and `make model-random` the random masks
of the built design in the cycle model against 1,384 (all three fail while
those misses stand), `make model-stores` the planned row stores and
oldest-first grants on the fixed samples of Plan section 12.7,
`make flat-timing` the timing of the whole hierarchy, `make test-checks` the
tests of the project's own checks, and `make signoff` every level's flow,
views, whole sign-off and own checks in turn (`RECORD=1` keeps the figures
in runs/signoff.csv).

The A1 stepping is built from the A0 databases by the targets of `a1.mk`:
`make a1-rtl` (the patches of eco/ on a copy of the RTL and testbench),
`a1-layout-all` (the metal-only changes on copies of the routed tile and
top; `a1-current` reruns them only when their A0 inputs changed),
`a1-equiv LEVEL=<level>`, `a1-masks LEVEL=<level>`, `a1-flat-timing`,
`a1-scan-check LEVEL=wgu_top` and `a1-xcheck`. The A1 sign-off
configurations are signoff/wgu_tile-a1.toml and signoff/wgu_top-a1.toml;
the store has no A1 change, and the top's A1 run reads the store's A0 run.
`make signoff` runs the A1 stage after A0 and fails where any A1 step
fails. `make handoff` writes the GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC of each mode for both steppings and every level into
build/handoff/ (doc/integration.rst, section 2). `make pins-bench` runs the
directed tests at the tile's and the store's own pins.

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
  cycles against 1,400. It fails the sign-off bench at every level and in
  both steppings, and with it gate-level simulation, while coverage and
  mutants cannot be measured. Three attempts missed it: the row prefetch
  (runs 120 to 122, which needs about 300 cycles of lead), rows taken from
  the table writes (run 148, model, misses after a reload) and lane word
  stores in the tiles (run 159, model meets it for every load order, but
  its design review found a pass after a `clk` reset at about 1,600 cycles
  and the tile over its utilization target, so it was not built). The
  fourth design (Plan section 12, run 164) answers those findings and its
  own review's; a trial of the tile placed at 59.9% utilization. Its RTL,
  the store's grant and the re-closure of every level are the next work.
- A pass commanded straight after a `clk` reset, on the table loaded before
  it, takes 1,665 cycles (`make bench-reset-no-reload`, run 163), since the
  reset marks every row group not empty and the row stream has no lead. The
  sign-off bench does not run this case, because its twelve runs are the
  most that the sign-off command takes. The closing run of run 163 predates
  the target, which `make signoff` runs from commit b8880a4 on.
- Random masks of the built design take up to 1,400 cycles over the
  10,000 masks of `make model-random` at size 2 against 1,384, and with
  round-robin grants 2 of 100,000 masks exceed 1,400 (run 164). The planned oldest-first grant meets the limits in the model; it is
  not built, and its area and grant timing in the store are not tried.
- The top's `clk` reaches its sinks later on the layouts of run 161 than
  on those of run 156 (173.7 to 563.9 ps at SS, against 88.7 to 486.0),
  because the tree builder hung the west tiles' clock pins a level deeper
  (run 165). Clock trunks to the partitions brought it to 113.9 to 463.0 ps
  but failed sign-off hold at FF by 5.2 ps on store-to-tile column
  responses, so they were taken out again until that is closed.
- The A1 testbench patch carries one reset 0.95 `clk` periods over the
  minimum, the drain case of `reset_clk` holds its second reset 85 to 89
  periods, and the scan shift simulation holds both resets 4 cycles at
  100 MHz against the 640 ns minimum; none of them is a minimum-length
  test, and none was changed.
- Tile mutants 93 and 94 and store mutant 93 are argued equal at their
  partitions' ports and have neither a catching test nor a proof. Their
  proofs were undecided at 900 s (run 150) and again with a budget of
  7,200 s, ending after 2,686 to 4,953 s without a relation between the
  registers. For tile 94 the checker left the row queue's stored words
  open, and no hint naming a register was accepted (run 163). The proof
  target's checker was seen to use more cores than its thread setting. The new directed tests count in the command's
  coverage and mutant checks but not at a release.
- A1 gate-level simulation, coverage and mutants share the miss above.
  Release 1.0 is not declared, and `signoff run --release` was not run,
  because no level is free of open items.
- The drc check judged the windows that its draws picked (two draws at
  every level), not the whole die.
- Local CI (`.ci/run` with an empty HOME and a fresh build folder) passed
  on commit 0149531 in 2,569 s. Later commits change documents and run
  records.
