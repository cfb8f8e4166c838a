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

**Status: not signed off; release 1.0 is not declared.** Run 169 changed
the RTL after the freeze for two defects found by directed simulation: a
register access was acknowledged after `rst_n` was asserted and its command
lost, and the loads for the next pass did not hide behind a full pass. The
register block now sends such an access back for a new trip, each tile has
a load bus of its own with five credits, and the top counts returned
credits in the cycle they arrive. Every bench run passes at both sizes,
and the loads behind a full pass end at least 248 cycles before it at size
2 and 126 at size 1. The top's floorplan changed for the four buses (a
28.1 um strip, the row-pointer table lower), and the route stage routes
the router's leftover nets again. The tile and the store are built to their
final stage on the new RTL. The top routes with no violation, but its
timing is open: sign-off's slack check misses setup at SS by 13.9 ps (167
endpoints, listed in signoff/pending), the flow's final stage reads -20.8 ps on the
load ports, and flat timing of the hierarchy misses by 14.1 ps setup at SS
and 21.8 ps hold at FF. Local CI (`.ci/run`, empty HOME, fresh build
folder) passed on commit cd30154 in 1,436 s, with the top's flow figures
(-20.8 ps setup, -36.1 ps hold against the repair's constraints) taken as
listed by that pending row; on 8d92678, before the row, it failed on them
alone. No whole sign-off, A1 layout or hand-off was made on
these commits, so every sign-off figure in the table below
that names run 167 or 168 belongs to the earlier layouts (commit eab61a2)
and is given only for comparison. The picture shows the routed top of run
169, with the four load buses climbing over the southern tiles.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.714 ns, slack >= 0 | run 169 (`signoff --only slack`): tile +7.0 ps, store +2.3 ps, top -13.9 ps (open, 167 endpoints); whole hierarchy -14.1 ps (flat timing). Earlier layouts: tile +2.6 ps, store +2.3 ps, top +8.1 ps (sign-off), hierarchy +5.8 ps | runs 169, 167, 168 |
| Hold at SS and FF | slack >= 0 | run 169 (`signoff --only slack`): tile +5.5 ps, store +0.9 ps, top +5.4 ps; whole hierarchy -21.8 ps at FF (open). Earlier layouts: tile +8.5 ps, store +0.9 ps, top +2.7 ps (sign-off), hierarchy +7.1 ps | runs 169, 167, 168 |
| Port skew of `clk` at the top | 5% of the period (35.7 ps) | not measured on the new top; 10.4 / 9.3 / 10.0 ps at SS / TT / FF on the earlier one | run 167 |
| Every full pass | <= 1,400 cycles | 1,348 with the command at the last row-pointer beat, 1,340 straight after a `clk` reset without a new load, workload 1,338; size 1 workload 1,170 (1,658 and 1,665 before the row stores); the run 169 changes left `back_to_back`'s passes at 1,326 and 1,171 cycles at size 2 and 1 | runs 166, 163, 169 |
| Loads behind a full pass | 256 row-operand and 512 activation beats offered from the pass's start are all accepted before it ends | least margin 248 cycles at size 2 and 126 at size 1, every mask family, both packet orders (`loads_hide`) | run 169 |
| Register access across `rst_n` | no acknowledge after `rst_n` is asserted; the access takes effect once after the reset | `reset_access` passes at both sizes, `rst_n` in every `reg_clk` cycle of a COMMAND write, a STATUS read and a PASS_CYCLES read | run 169 |
| Random masks, model | <= 1,384 cycles over 10,000 masks a size (1,376 over 1,000 of each family) | 1,383 and 1,193 random (`make model-random`), 1,373 and 1,192 over the families (`make model-stores`) at size 2 and 1; round-robin grants gave 1,400 | runs 164, 166 |
| Bank grant order | oldest first; from the head, at most (NLANES - 1) x 8 grants to other lanes; under 64 cycles in the store | assertions in every bench run, which fire on a fixed-priority grant; a unit check against a reference of the policy fails on round robin | run 166 |
| Mutants | 85% overall, 70% control | tile 93.3% / 95%, store 100% / 95%, top 100% / 90%; by each level's own bench alone (binding at a release) tile 86.7%, store 100%, top 100% (RTL before run 169; not run on the new RTL) | runs 167, 168 |
| Coverage | 90% of lines and branches | tile 100% / 100%, store 100% / 98.9%, top 99.9% / 99.5% (RTL before run 169; not run on the new RTL) | runs 167, 168 |
| SLVT share | <= 35% of cells | tile 7.0%, store 20.5%, top 26.0% (flow) | run 169 |
| Utilization | 62% tiles, 56% store | tile 61.8% (60.5% placed), store 55.5% (flow, floorplan check) | run 169 |
| Outline | tile 24,600, store 57,500, top 197,000 um2 | 24,592, 57,453, 196,882 um2 | run 163 |
| Routing layers | M6 partitions, M7 top | partitions M2 to M6, top M2 to M7, no signal on M1, channels at most 12 um | run 169 (floorplan check) |
| DRC, LVS | clean | router 0 at every level (flow); drc and LVS not run on the new layouts. Earlier layouts: 0 judged and LVS passed at every level | runs 169, 167 |
| Static IR drop | 0.6% each partition, 2.4% top | not run on the new layouts. Earlier layouts: tile 0.21%, store 0.27%, top 1.96% (2.30% in the A1 top's run) | runs 167, 168 |
| Size | about 290,000 placed cells, 49 macros | 278,331 routed cells over the six instances (flow: tile 44,923, store 57,112, top 41,527), planned size corrected to about 270,000 (Plan section 9) | run 169 |
| Hold buffers | no bound; their cause to be found | 11,447 (4.1% of cells) after the fixes, from 47,092 (15%); scan hops between clock leaves, padding beyond the margin, unused delay cells and repair against the global routes. The new top has about 19,200 buffers against 13,800 on the earlier RTL, most of them hold buffers on the load ports | runs 149, 161, 169 |
| A1 stepping | metal-only, signed off | not carried onto the new A0 layouts. On the earlier ones: SIGNOFF PASS at the tile and the top in whole runs, tile 6 and top 14 spares, nothing below V1 changed, both proved equal to the A1 RTL | runs 167, 168 |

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

Everything listed in signoff/pending is open, with its figure. The main
items are these.

- The top's timing on the run 169 RTL and floorplan: setup -20.8 ps at SS
  on `load_data` inputs to the decoder's head and skid registers, whose
  clock arrives about 48 ps before the mean that the port budgets refer
  to, while the hold repair for flat timing puts about 180 ps of buffers
  on them. Flat timing reads -14.1 ps setup and -21.8 ps hold.
- No whole sign-off, `--release` run, drc, LVS, IR drop, mutant or coverage
  run, A1 layout or hand-off on the run 169 RTL and layouts. The
  A1 changes are not yet carried onto the new A0 databases, and the A1
  frozen lists name run 167's nets.
- Found by reading the RTL and not simulated: an activation header that is
  accepted during a pass but still waits behind a stalled beat when the
  pass ends never sets STATUS bit 5 in A1, while the Interface
  Specification, section 3.4, says it is set. The A1 bench's `errors` run
  fails at size 1 on its own timing assumption (a pass on one bank ended
  within 4,435 cycles); it is run at size 2 only.
- The 64-cycle bounds of the Interface Specification, section 9.1, come
  from the queue depths ahead of a beat, not from a simulation.
- Each tile now has a load bus of its own, where the original plan had one
  bus for each tile column, shared by its two tiles; Plan section 4.2 gives
  the change.
- The top's own registers reach their clock about 40 ps after the tiles'
  once routed (run 167). The route and ECO stages repair the stream and
  scan ports with 40 to 50 ps of extra margin so that flat timing passes,
  but the cause, the top's clock insertion (run 165), stays open. Clock
  trunks to the partitions failed sign-off hold at FF by 5.2 ps on
  store-to-tile column responses (run 165), and the top's sign-off hold at
  FF is +2.7 ps on the same responses.
- Mutant survivors without a catching test in their level's own bench:
  tile 4 and 11 (caught by the tile's pins bench), 6 (proved equivalent),
  12, 95, top 98 and 105, each argued in run 167 to change no port, and
  store 93 (a bank's data register clock gate held open, which reloads the
  word that the macro holds), whose proof at the store's ports ended
  undecided after 814 s in run 168. Tile 4 was proved again (3 s). The empty-rows case of the block's bench uses
  its own 4-cycle allowance. Several proofs of earlier survivors (tile 15,
  93, 94 and 109) quote RTL lines that the row stores changed and no longer
  run.
- The store's own bench keeps its own rule where the documents give none
  (the integration notes, section 3.2, now state them), and it does not
  cover a transfer within 8 cycles of the store's reset. Its workload gives
  the store 143.7 mW against 122.3 mW from the block's workload. The top
  counts the store's own figure: the A1 top, judged after the change, reads
  362.0 mW and 2.30% of IR drop against 2.4%, and the A0 top's run of run
  168 still took the earlier figure (340.6 mW, 1.96%).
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
