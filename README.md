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

**Status: not signed off; release 1.0 is not declared.** One `make
signoff` from a clean checkout of commit 21de9b5, with an empty build
folder, passed every one of its 38 steps in 12,492 s (run 173): every level
of both steppings reads SIGNOFF PASS in its whole run, flat timing of the
hierarchy passes (+5.3 ps setup at SS, +4.0 ps hold at FF; A1 +5.2 and
+3.6 ps), every own check passes, and signoff/pending is empty. Its
figures equal those of runs 170 to 172, which judged the same layouts
level by level. The block is not signed off: no release run was made. The RTL holds the
two mends of run 169 (a register access caught by `rst_n` is sent back for
a new trip; each tile has a load bus of its own with five credits), every
bench run passes at both sizes, and the loads behind a full pass end at
least 248 cycles before it at size 2 and 126 at size 1. The drain
collector's 258 output registers take their clock through one more buffer
than the other port registers, set in by the ECO on the routed top, since
flat timing takes the port budgets from the mean over every level's
registers (Plan section 6). Local CI (`.ci/run`, empty HOME, fresh build
folder) passed on commit a231bf3 in 1,830 s, and its tile's and store's
final databases and timing views and its top's ECO database were equal
byte for byte to those judged; later commits change only documents, run
records and the steps of `make signoff` and of the A1 RTL copy (867c9c3,
21de9b5), which no CI step runs. The top's layout was built from the files of commit 3448b74,
the tile's and the store's from those of d3e7ad8, which later commits
rebuild as they were, and the A1 top's frozen list is that of 651d393.
Every figure below names the run that made it. The picture shows the
routed top of run 172, with the four load buses climbing over the
southern tiles.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | whole sign-off runs: tile +7.0 ps, store +2.3 ps (run 170), A1 tile +6.8 ps (run 171), top +20.1 ps, A1 top +20.8 ps; whole hierarchy +5.3 ps (flat timing), A1 hierarchy +5.2 ps | runs 170, 171, 172 |
| Hold at SS and FF | slack >= 0 | whole sign-off runs: tile +5.5 ps, store +0.9 ps (run 170), A1 tile +5.5 ps (run 171), top +7.9 ps, A1 top +7.9 ps; whole hierarchy +4.0 ps at FF (flat timing), A1 hierarchy +3.6 ps | runs 170, 171, 172 |
| Port skew of `clk` | 5% of the period (35.7 ps) | tile 8.0 ps, store 14.5 ps (run 170); top 31.2 / 27.0 / 24.0 ps at SS / TT / FF, the drain collector's output registers the latest | runs 170, 172 |
| Every full pass | <= 1,400 cycles | 1,348 with the command at the last row-pointer beat, 1,340 straight after a `clk` reset without a new load, workload 1,338; size 1 workload 1,170 (1,658 and 1,665 before the row stores); the run 169 changes left `back_to_back`'s passes at 1,326 and 1,171 cycles at size 2 and 1 | runs 166, 163, 169 |
| Loads behind a full pass | 256 row-operand and 512 activation beats offered from the pass's start are all accepted before it ends | least margin 248 cycles at size 2 and 126 at size 1, every mask family, both packet orders (`loads_hide`) | run 169 |
| Register access across `rst_n` | no acknowledge after `rst_n` is asserted; the access takes effect once after the reset | `reset_access` passes at both sizes, `rst_n` in every `reg_clk` cycle of a COMMAND write, a STATUS read and a PASS_CYCLES read | run 169 |
| Random masks, model | <= 1,384 cycles over 10,000 masks a size (1,376 over 1,000 of each family) | 1,383 and 1,193 random (`make model-random`), 1,373 and 1,192 over the families (`make model-stores`) at size 2 and 1; round-robin grants gave 1,400 | runs 164, 166, 170 |
| Bank grant order | oldest first; from the head, at most (NLANES - 1) x 8 grants to other lanes; under 64 cycles in the store | assertions in every bench run, which fire on a fixed-priority grant; a unit check against a reference of the policy fails on round robin | run 166 |
| Mutants | 85% overall, 70% control | tile 93.3% / 95%, store 100% / 95% (run 170), A1 tile 86.7% / 95% (run 171), top 100% / 90%, A1 top 100% / 90% | runs 170, 171, 172 |
| Coverage | 90% of lines and branches | tile 100% / 100%, store 100% / 98.9% (run 170), A1 tile 100% / 99.6% (run 171), top 99.9% / 99.5%, A1 top 99.9% / 99.5% | runs 170, 171, 172 |
| SLVT share | <= 35% of cells | tile 7.0%, store 20.5%, top 32.7% (flow) | runs 169, 172 |
| Utilization | 62% tiles, 56% store | tile 61.8% (60.5% placed), store 55.5% (flow, floorplan check) | runs 169, 170 |
| Outline | tile 24,600, store 57,500, top 197,000 um2 | 24,592, 57,453, 196,882 um2 | runs 163, 172 |
| Routing layers | M6 partitions, M7 top | partitions M2 to M6, top M2 to M7, no signal on M1, channels at most 12 um (floorplan check) | runs 170, 172 |
| DRC, LVS | clean | 0 judged and LVS passed at every level, A0 and A1 | runs 170, 171, 172 |
| Static IR drop | 0.6% each partition, 2.4% top | tile 0.29%, store 0.27% (run 170), A1 tile 0.29% (run 171), top 2.36%, A1 top 2.36% | runs 170, 171, 172 |
| Port buffers | a buffer at each port that switches | tile and store pass (run 170); top and A1 top pass | runs 170, 172 |
| Size | about 290,000 placed cells, 49 macros | 275,939 routed cells over the six instances (tile 44,923, store 57,112, top 39,135), planned size corrected to about 270,000 (Plan section 9) | runs 170, 172 |
| Hold buffers | no bound; their cause to be found | 11,447 (4.1% of cells) after the fixes, from 47,092 (15%); scan hops between clock leaves, padding beyond the margin, unused delay cells and repair against the global routes. The top of run 172 has 16,609 buffers, against about 18,600 in run 170, 19,200 in run 169 and 13,800 on the RTL before it | runs 149, 161, 169, 170, 172 |
| A1 stepping | metal-only, signed off | A1 tile SIGNOFF PASS in its whole run (6 spares, run 171); A1 top SIGNOFF PASS in its whole run (14 spares, no cell added, removed, moved or resized, 509 V1 shapes changed); both have nothing below V1 changed and are proved equal to the A1 RTL | runs 171, 172 |

**RTL freeze** is declared at commit f9741d6. Its logic last changed in
df68f5f. After it, f9741d6, de62a03 and 06ced09 changed only simulation
checks (the store's and the tile's wait for their reset to be seen low, and
the store's bank fairness assertion of run 155), and the synthesized
netlists stayed the same byte for byte. After the freeze an RTL change
needs a reason from a report, a review or a failing test, recorded in
runs/. Run 166 changed the tile, the store and the top for the row stores
and the oldest-first grant, on the failing `make bench-no-lead`, `make
bench-reset-no-reload` and `make model-random` and the reviewed plan of run
164. Run 169 changed the register block, the load decoder and the tile's
credit count, on the failing `reset_access` and `loads_hide` cases of the
block's bench.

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
`make bench-loads-hide` and `make bench-reset-access` the loads behind a
full pass and the register accesses across `rst_n` at both sizes, `make
flat-timing` the timing of the whole hierarchy, `make picture
LEVEL=<level>` the layout picture from the final DEF, `make test-checks` the
tests of the project's own checks, and `make signoff` every level's flow,
views, whole sign-off and own checks as one graph of steps: the whole runs
take turns (tile, store, top, A1 tile, A1 top, `SIGNOFF_CORES` cores each,
10 unless set) while builds and own checks go on beside them
(`SIGNOFF_JOBS` steps at a time, 4 unless set); `RECORD=1` keeps the
figures in runs/signoff.csv.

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
directed tests at the tile's and the store's own pins and the store's
bank-grant bench.

## Documents

- doc/interface.rst: ports, registers, packets, arithmetic, resets and conflicts
- doc/plan.rst: the specification with floorplan, clocking, sizes and margins
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: notes for chip integration
- runs/: the run table and the records of runs that decided something
- signoff/pending: every sign-off item that is not met yet, with its figure

## Open

signoff/pending is empty: no sign-off item of any level is open. These
points are open or were not run.

- No `--release` run was made, and `make handoff` was not run on the
  layouts of run 173.
- `make handoff` itself was not run on the run 172 layouts, because its
  first step lays both A1 changes out again, which writes the A1 tile's
  GDS anew and would take it from under its whole run of run 171. Its
  per-level targets (`make handoff-a0-wgu_top` and the five others) built
  all six folders, and each check passed (run 172).
- The port skew of `clk` at the top is 31.2 ps at SS against 35.7 ps, set
  by the drain collector's output registers, which the flat timing of the
  hierarchy needs later than the other port registers (run 172).
- The A1 bench's `errors` run fails at size 1 on its own timing assumption
  (a pass on one bank ended within 4,435 cycles); it is run at size 2 only.
- The 64-cycle bounds of the Interface Specification, section 9.1, come
  from the queue depths ahead of a beat, not from a simulation.
- Each tile now has a load bus of its own, where the original plan had one
  bus for each tile column, shared by its two tiles; Plan section 4.2 gives
  the change.
- Clock trunks to the partitions failed sign-off hold at FF by 5.2 ps on
  store-to-tile column responses (run 165) and were not kept.
- Mutant survivors of the run 170, 171 and 172 whole runs without a catching test
  in their level's own bench: tile 6 (proved equivalent), 12 and 95, A1 tile
  4, 6, 11, 12 and 95 (4 and 11 are caught by the tile's pins bench), each
  of 12 and 95 argued in run 167 to change no port; store 93 (a bank's data
  register clock gate held open, which reloads the word that the macro
  holds), whose proof at the store's ports ended undecided after 814 s in
  run 168; top 100 (tile 3's reset synchronizer held released in the tile
  load's `start_waiting`) and 107 (a store bank's `read_valid` held in its
  SRAM enable), which runs 170 to 172 did not analyse. The empty-rows case
  of the block's bench uses its own 4-cycle allowance. Several proofs of
  earlier survivors (tile 15, 93, 94 and 109) quote RTL lines that the row
  stores changed and no longer run.
- The store's own bench keeps its own rule where the documents give none
  (the integration notes, section 3.2, now state them), and it does not
  cover a transfer within 8 cycles of the store's reset. Its workload gives
  the store 143.7 mW against 122.3 mW from the block's workload. The top
  counts the store's own figure: the A0 top reads 367.2 mW and 2.36% of
  IR drop against its limit of 2.4% (run 172).
- The A1 top's equivalence proof depends on the spare flop of the change
  being named after its register in the checker's copy of the netlist.
- The random masks pass their fixed sample with 1 cycle to spare (1,383
  against 1,384); another draw of 10,000 masks gave 1,372 (run 164).
- The A1 testbench patch carries one reset 0.95 `clk` periods over the
  minimum, the drain case of `reset_clk` holds its second reset 85 to 89
  periods, and the scan shift simulation holds both resets 4 cycles at
  100 MHz against the 640 ns minimum; none of them is a minimum-length
  test, and none was changed.
- The drc check judged the windows that its draws picked, not the whole die.
