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

**Status: not signed off; release 1.0 is not declared.** The design now
keeps every lane's row pointers in row stores in its tile and grants the
store's banks oldest first (Plan section 12, run 166). That closed the miss
that held every level open: a full pass commanded at the last row-pointer
beat takes 1,348 cycles (1,658 before) and one commanded straight after a
`clk` reset 1,340 (1,665), against 1,400, and the random masks of the model
stay within their limit (1,383 against 1,384 over 10,000 masks). The
sign-off command's bench, coverage and mutant checks pass at the top on the
new RTL, and the flow reaches its final stage at every level with no router
violation. The tile's whole sign-off on its new layout passed every check
but record, whose figures are still those of run 163 (setup +3.4 ps at SS,
hold +8.4 ps at FF, drc 0, LVS passed). The store and the top have not had
a whole sign-off on the new layouts, and the A1 stepping has not been
rebuilt on them,
so the sign-off figures below marked run 163 belong to the earlier design
(commit db21ae2), on which every level was SIGNOFF OPEN on the old miss
alone. Local CI (`.ci/run` with an empty HOME and a fresh build folder, on
12 cores) passed on commit 7f6e21e in 1,296 s. Figures that rest on the
typical-only SRAM views are estimates. The picture shows the routed top of
run 161, drawn by flow/picture.tcl from its
final DEF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | tile +5.0 ps, store +0.6 ps, top +10.6 ps (sign-off); whole hierarchy +7.5 ps (flat timing) | run 163 |
| Hold at SS and FF | slack >= 0 | tile +5.8 ps, store +1.3 ps, top +5.2 ps at FF (sign-off); whole hierarchy +5.9 ps at FF | run 163 |
| Port skew of `clk` at the top | 5% of the period (35.7 ps) | 8.9 / 11.5 / 13.3 ps at SS / TT / FF (35.0 / 38.0 / 40.4 before the spine) | runs 163, 144 |
| Every full pass | <= 1,400 cycles | 1,348 with the command at the last row-pointer beat, 1,340 straight after a `clk` reset without a new load, workload 1,338; size 1 workload 1,170 (1,658 and 1,665 before the row stores) | runs 166, 163 |
| Random masks, model | <= 1,384 cycles over 10,000 masks a size (1,376 over 1,000 of each family) | 1,383 and 1,193 random (`make model-random`), 1,373 and 1,192 over the families (`make model-stores`) at size 2 and 1; round-robin grants gave 1,400 | runs 164, 166 |
| Bank grant order | oldest first; from the head, at most (NLANES - 1) x 8 grants to other lanes; under 64 cycles in the store | assertions in every bench run, which fire on a fixed-priority grant; a unit check against a reference of the policy fails on round robin | run 166 |
| Mutants | 85% overall, 70% control | top: passed, with survivors 92, 98 and 105 (no catching test yet); tile and store not measured on the new RTL | run 166 |
| Coverage | 90% of lines and branches | top: passed; tile and store not measured on the new RTL | run 166 |
| SLVT share | <= 35% of cells | tile 6.8%, store 20.5%, top 25.7%; 12.1% over the six instances (flow) | run 166 |
| Utilization | 62% tiles, 56% store | tile 61.3%, store 55.5% (flow, floorplan check) | run 166 |
| Outline | tile 24,600, store 57,500, top 197,000 um2 | 24,592, 57,453, 196,882 um2 | run 163 |
| Routing layers | M6 partitions, M7 top | partitions M2 to M6, top M2 to M7, no signal on M1 | run 163 (floorplan check) |
| DRC, LVS | clean | 0 judged and LVS passed at every level (tile 55 of 272 windows, store 122 of 608, top 399 of 1,995); a second draw (seed 2) on the same layouts: tile 0 on 55 of 272, store 0 on 122 of 608, top 0 on 399 of 1,995; router 0 | run 163 |
| Static IR drop | 0.6% each partition, 2.4% top | tile 0.18%, store 0.34%, top 1.91% from its M9 pins | run 163 |
| Size | about 290,000 placed cells, 49 macros | 269,119 routed cells over the six instances (92.8%, flow), planned size corrected to about 270,000 (Plan section 9); 279,000 before the row stores | runs 166, 163 |
| Hold buffers | no bound; their cause to be found | 11,447 (4.1% of cells) after the fixes, from 47,092 (15%); scan hops between clock leaves, padding beyond the margin, unused delay cells and repair against the global routes | runs 149, 161 |
| A1 stepping | metal-only, signed off | tile and top SIGNOFF OPEN on the shared miss (25 passed each, frozen 10 of 10, drc 0, LVS passed; setup +6.1 / +10.9 ps SS, hold +5.7 / +5.3 ps FF); both proved equal to the A1 RTL; V1 shapes changed 64 / 383 and nothing below V1; flat timing +7.5 ps SS / +5.9 ps FF, rounding nets +67.2 ps SS at worst | run 163 |

**RTL freeze** is declared at commit f9741d6. Its logic last changed in
df68f5f. After it, f9741d6, de62a03 and 06ced09 changed only simulation
checks (the store's and the tile's wait for their reset to be seen low, and
the store's bank fairness assertion of run 155), and the synthesized
netlists stayed the same byte for byte. After the freeze an RTL change
needs a reason from a report, a review or a failing test, recorded in
runs/. Run 166 changed the tile, the store and the top for the row stores
and the oldest-first grant, on the failing `make bench-no-lead`, `make
bench-reset-no-reload` and `make model-random` and the reviewed plan of run
164.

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
short-rows pass commanded at the last row-pointer beat against 1,400
cycles, `make bench-reset-no-reload` the same pass commanded straight after
a `clk` reset without a new load, `make model-random` the random masks in
the cycle model against 1,384, `make model-stores` every mask family and
the random masks on the fixed samples of Plan section 12.7,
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

- The store and the top have had no whole sign-off on the layouts of run
  166, and the scan shift simulation was not run on them. The tile's whole
  run (without `--record`) passed every check but record. The store's
  pending rows of coverage, mutants and gate-level simulation, and the
  top's, must be judged again by a whole run.
- The tile's mutant score by its own bench alone, which binds at a release,
  is 73.3% overall (90.0% of control) against 85%; survivors include 6, 12,
  19, 28, 95 and 108. With the other benches the check passes.
- The A1 stepping was not rebuilt on the new A0: its layouts, sign-off and
  pending rows are those of run 163. The A1 status patch was realigned to
  the new top files and applies.
- Mutant survivors 92 (a row-store flag write), 98 (a reset term of the
  tile's start wait) and 105 (a bank's read enable) have no catching test.
  The proofs of the earlier survivors (tile 93 and 94, store 93) quote RTL
  lines that the change removed and no longer run.
- The top's `clk` reaches its sinks later on the layouts of run 161 than
  on those of run 156 (173.7 to 563.9 ps at SS, against 88.7 to 486.0),
  because the tree builder hung the west tiles' clock pins a level deeper
  (run 165). Clock trunks to the partitions brought it to 113.9 to 463.0 ps
  but failed sign-off hold at FF by 5.2 ps on store-to-tile column
  responses, so they were taken out again until that is closed.
- The block's routed cells came down with the row stores (see Plan section
  9); the sizing parameter is at the top of its range.
- The random masks pass their fixed sample with 1 cycle to spare (1,383
  against 1,384); another draw of 10,000 masks gave 1,372 (run 164).
- The A1 testbench patch carries one reset 0.95 `clk` periods over the
  minimum, the drain case of `reset_clk` holds its second reset 85 to 89
  periods, and the scan shift simulation holds both resets 4 cycles at
  100 MHz against the 640 ns minimum; none of them is a minimum-length
  test, and none was changed.
- The drc check judged the windows that its draws picked, not the whole die.
- Release 1.0 is not declared, and `signoff run --release` was not run.
