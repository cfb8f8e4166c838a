.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their cover
.. ============================================================================

========================
Sieg-WGU Design Review
========================


1 Scope
=======

Before design work, the plan was checked against the specification's
targets by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Only faults shown by a failing case were
kept. The plan and the interface specification were then fixed, and the
findings are listed in section 2.

A serious finding breaks a function or a target. A minor finding costs
margin or rests on a wrong figure. Every finding names the test or run that
covers it. Testbench runs are named as in the testbench (for example
``workload``). The status column gives the result of the covering run where it has been
made, and says "not run" where it has not. A change to the architecture gets the same
review before it is made.


2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The top routes over a partition only on M7, which runs north and
       south, so every east-west top wire uses the strip under the store.
       With all 512 load bits sent to every tile, about 660 wires met 583
       M4 and M6 tracks in a 16 um strip.
     - serious
     - Tiles take 128-bit load writes on one bus per tile column, and only
       the store takes 512 bits. The strip grows to about 22 um and carries
       about 300 wires (60% of its tracks).
     - top global route congestion map of the first floorplan
     - run 030: overflow cleared at global route, 630 nets cross the strip
   * - R2
     - A signal or spare tie routed on M1 in A0 changes M1 when the A1
       reroute moves it, which the metal-only respin forbids.
     - serious
     - Signals and spare ties route on M2 and above at every level.
     - floorplan check (no signal on M1), A1 sign-off of frozen layers
     - placed levels pass the floorplan check; routed partitions have no signal on M1 (run 012)
   * - R3
     - Rounding ties away from zero uses the guard bit alone, so round,
       sticky and the tie term have no load in A0 and are swept or left
       untimed. A spare OA21 at SS takes about 50 ps, and NOR2 with INV about
       40 ps more.
     - serious
     - Guard, round, sticky and the least significant bit are timed logic
       that also feeds the inexact flag, ``round_or_sticky`` is a kept net,
       and each reaches the rounding register with at least 110 ps of slack
       at SS after routing.
     - slack report on the rounding nets of every routed A0 tile, A1 trial
       run on a copy of the routed A0 database
     - tile routed: rounding nets at 117.9 ps or more in every lane, alone
       and in the top's flat timing (run 143); A1 trial on a copy of the
       routed tile closed at SS and FF with three spare gates a lane, 0
       router violations, no cell or M1 change, proved equal to the A1
       RTL (run 146)
   * - R4
     - Products range from about 2^-266 to 2^256, so an exact eight-term sum
       rounded once needs about 520 bits (products 2^100, -2^100 and 2^-120
       lose the last term in any narrower sum). That costs about 25,000
       cells a lane.
     - serious
     - The tree truncates each product into a window of W = 32 bits at the
       largest exponent, and the accumulator adder rounds once.
     - ``arith``, unit arithmetic bench (cancellation and terms below the
       window)
     - passed (``arith``, unit bench)
   * - R5
     - At L = 1, a slot runs to 255, but one 256x128 macro holds 128 slots
       per buffer, and drain words 4 to 7 have no source.
     - serious
     - Each tile keeps two row-operand macros at both sizes (slot bit 7
       selects one at L = 1), and a drain beat carries accumulators 2j and
       2j+1 of each lane at L = 1.
     - ``workload`` at L = 1 with a 1,024-row mask
     - passed (``make bench-size1``)
   * - R6
     - The kit's SRAM model ORs a write into the old word, so 1.0 plus 1.0
       stores +Inf, a clear leaves X, and the output is X after any cycle
       without an enable.
     - serious
     - The project models each macro itself (overwrite, read data in the
       cycle after an enabled read), and output registers capture only after
       an enabled read.
     - every testbench run on RTL and on the netlists
     - passed on RTL; netlists not yet simulated
   * - R7
     - With every lane full and rows 0 to 511 empty, a row-major table read
       at four rows a cycle leaves the lanes idle for about 130 cycles, and
       the pass takes 1,430 to 1,500 cycles.
     - serious
     - The table is stored lane-major, empty rows are recorded while it
       loads, and the sequencer serves each lane that has room and skips
       empty rows.
     - model throughput run, ``mask_shapes``
     - banded masks pass in the model; masks led by one-nonzero rows miss 1,400 (runs/model_throughput.rst)
   * - R8
     - A row-operand beat of four rows of one lane took four writes to one
       macro, so a pass's loads took at least 1,545 cycles and limited a lane
       to 0.66 nonzeros a cycle.
     - serious
     - A row-operand beat carries four consecutive rows, which belong to four
       lanes, so a pass's loads take about 1,030 cycles and hide behind the
       previous pass.
     - ``back_to_back``
     - passed (``back_to_back``)
   * - R9
     - A lane's clock gate closes at reset, so valid bits and queue pointers
       behind it keep power-up values. A stale valid bit later writes a
       random sum, and done and ``reg_irq`` are unknown.
     - serious
     - The clock-gate wrapper holds the gate open while its domain's reset
       is asserted, and the minimum reset length covers the gate latch.
     - four-state simulation from an unknown start, ``reset_clk``,
       ``reset_reg``, ``reset_both``
     - passed (``make xcheck``, ``reset_both``)
   * - R10
     - With reset applied synchronously, ``load_ready``, ``drain_valid`` and
       ``reg_ack`` stay 1 until the next edge, so the router counts a beat
       that the block drops. A write in the first ``reg_clk`` cycle after
       ``rst_n`` ends is lost or acknowledged without effect.
     - serious
     - The three outputs are forced low by their domain's reset from its
       assertion. While the ``reg_clk`` copy of ``rst_n`` is asserted,
       ``clk``-domain accesses wait and no crossing trip is launched.
     - ``reset_clk``, ``reset_reg``, ``reset_both`` (mid-transfer and first
       cycle after each reset)
     - passed (``reset_clk``, ``reset_reg``)
   * - R11
     - A row-pointer or index load with buffer 1 overwrote the single copy
       that a running pass reads, and a pass could start while a load into
       its buffer was still open or queued in the store.
     - serious
     - Row-pointer and index loads wait while a pass is active, and a buffer
       field of 1 on them is an error. A pass reads nothing until the loads
       open at its command have reached memory.
     - ``busy_buffer``
     - passed (``busy_buffer``)
   * - R12
     - A pass with no rows or only empty rows made no write, so done never
       rose and a waiting load stalled the stream. An end offset of 1,025, or
       one below its predecessor, wrapped k or never ended.
     - serious
     - Each lane's rows end with a token, and the pass ends when every lane
       has retired it. The walker clamps each end offset to the range from
       the previous end to 1,024 and sets pass_error.
     - ``mask_shapes`` (no rows, all rows empty, a lane with exactly 1,024
       nonzeros), ``errors`` (bad offsets)
     - passed (``mask_shapes``, ``errors``)
   * - R13
     - The net prepared for the A1 status bit was the whole load wait
       condition, which also rises for row-operand, index and row-pointer
       loads, and its clear term had no load in A0.
     - serious
     - The term (activation kind, header buffer equal to the active pass's
       column buffer, pass active) is its own kept net, the write data reaches
       the ``clk`` domain as a kept word, and the new flop takes an ungated
       ``clk`` leaf and the nearest top chain.
     - A1 trial run, ``busy_buffer`` on A1 with every load kind during a
       pass
     - net kept in the netlist; A1 trial not run
   * - R14
     - Done lives in the ``clk`` domain, so after a write of 1 to clear it,
       ``reg_irq`` and the next read still showed it for several ``reg_clk``
       cycles, and firmware could take a second interrupt.
     - serious
     - A ``clk``-domain write is acknowledged only after it has been applied
       and a status word sampled after it has returned to ``reg_clk``.
     - ``back_to_back`` (done cleared, STATUS read in the next access)
     - passed (``back_to_back``)
   * - R15
     - One spare cluster of one cell of each kind is about 1 um², so a
       40 um grid gave about 0.25% of a tile's cell area.
     - minor
     - Spare area is set per level (about 150, 115 and 75 um²) and the cells
       per cluster follow from it.
     - floorplan check (spare area and distance to a spare flop)
     - passed at placement (runs/050_spares.rst)
   * - R16
     - The stage budget assumed a scan flop that is not available at SS.
       SDFHx1 takes 113 ps from clock to output in RVT, 84 ps in LVT and
       67 ps in SLVT.
     - minor
     - The budget is derived for LVT flops, which leaves about 470 ps of
       logic a stage.
     - placed timing at SS of the first synthesis of each level
     - placed at SS: tile and store positive, top -58.8 ps (run 039)
   * - R17
     - The SRAM views ask 55 ps of hold at every corner, about five buffers
       an input, or about 11,000 cells in the store, which the cell budget
       left out.
     - minor
     - Hold buffers are budgeted per level, and SRAM clock pins may take a
       planned early skew.
     - placed and routed cell counts per level in the run table
     - store took 31% hold buffers after the clock tree (run 010)
   * - R18
     - An even IR split gave partitions drop they do not use. A partition fed
       from its M6 pins drops about 0.2%, while the top fed at a 50 um bump
       pitch read about 2.7%.
     - minor
     - The 3% limit is split as 2.4% for the top and 0.6% for each
       partition, with the top fed at a 40 um bump pitch.
     - sign-off static IR drop at each level
     - not run
   * - R19
     - A rule that every SRAM input comes straight from a register adds a
       cycle after the bank grant, so the column reached the operand
       register after seven cycles instead of five.
     - minor
     - The bank grant drives the SRAM address within its cycle, and no
       register may be added on the path through the store.
     - latency assertion (five cycles without contention) in ``workload``
       and ``collisions``
     - RTL assertion held in every testbench run
   * - R20
     - Packed 16-bit entries share 64-bit words without a write mask, so an
       unaligned start could not be written, and a packet with no length
       field could run past its target.
     - minor
     - Start offsets are in beats, every beat's address is checked, and
       beats past the end are dropped with load_error set.
     - ``errors``
     - passed (``errors``)


3 Findings After the Plan
=========================

The reference model and the testbench found the following faults in the
fixed plan. Each is listed with its figure and its state.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - F1
     - A full mask whose first seven eighths of rows hold one nonzero each
       needs six rows a cycle over all lanes, but the row-pointer table
       gives four (one 64-bit word a cycle). The model's pass takes 1,414
       to 1,445 cycles at size 2.
     - serious
     - None within the plan. A deeper row queue, two table reads a cycle
       and two row commands per tile a cycle together gave 1,331 to 1,359
       in the model, but the second needs a second table macro or a wider
       word, which changes the memory plan.
     - fixed by the row-command prefetch of S4 for a command applied at
       least 300 cycles after the last row-pointer write; open without
       that lead (S4)
   * - F2
     - With round-robin bank grants, 14 of 150 random full masks exceed the
       plan's 1,370 cycles in the model. With the model's latencies
       measured on the RTL (run 121) 25 of 150 exceed it, the worst by 15,
       and the last grant alone comes as late as cycle 1,363.
     - minor
     - Granting the lane with the most requests left met it (worst 1,358)
       but needs an eight-way comparison in the grant cycle, which drives
       the SRAM address. The RTL keeps round robin.
     - open; the RTL workload measures 1,353, the model 1,376 worst with
       the prefetch (run 122)
   * - F3
     - Behind a full pass, the 768 load beats into the other buffers took
       1,507 cycles, because four store load credits covered only about 0.57
       beats a cycle against a credit loop of about seven cycles.
     - serious
     - The store takes six beats in flight and each bank's write queue is
       eight deep.
     - passed (``back_to_back``, 143 to 184 cycles to spare)


4 Second Review of the Plan
===========================

A second reading of the plan raised five cases. Each held for the plan's
text, and each is listed with the check that now shows it and its state on
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
   * - S1
     - The plan lets a pass start once no packet is open for its row and
       column buffers. An index or row-pointer packet half delivered at the
       command would then be finished after the pass, which runs on half
       the new list.
     - serious
     - A pass start also waits for every open packet on a memory the pass
       reads, and for every write accepted from it (Interface
       Specification, section 4.5). A header taken during one pass and
       still waiting at the next command now goes ahead of it.
     - already handled by the RTL; ``busy_buffer`` passes, and a seeded
       fault that skips the wait is caught
   * - S2
     - The plan does not say what a pass, drain or clear written while
       another runs does. A pass started during a stalled drain with clear
       would add into accumulators the drain has not read.
     - serious
     - Commands run one at a time. Busy covers each from its apply to its
       done, and a command written while busy is ignored and sets command
       error (section 3.3). None is queued.
     - already handled by the RTL; ``drain_clear`` and ``errors`` pass
   * - S3
     - A row-pointer packet that reloads only part of the table leaves the
       empty-row record of the word after it stale, so a row that now owns
       nonzeros can be skipped and its nonzeros computed with another row.
     - serious
     - A word's flag is exact only when the lane's preceding word was the
       last written, and every write also sets the next word's flag
       (section 4.3).
     - already handled by the RTL; ``mask_shapes`` passes, and a seeded
       fault in the next-word flag is caught
   * - S4
     - A full mask with a short row in each of the first 31 table words of
       every lane starves the lanes, because the table gives each lane one
       word every eight cycles. The RTL took 1,686 cycles against 1,400.
     - serious
     - The sequencer prefetches row commands into 64-row lane queues as soon
       as the table is written, and the pass command bounds the stream
       (section 8). The 1,400 bound holds for every full pass, also for a
       command applied straight after the last row-pointer write.
     - fixed for a command 300 cycles or more after the last row-pointer
       write (``mask_shapes``: 1,360 and 1,357, run 138; model worst over
       the full-mask families 1,375, run 122); open without that lead
       (1,658 cycles, the sign-off bench fails, run 138)
   * - S5
     - A register-domain reset during an unacknowledged write leaves
       ``reg_req`` high, and the block took it as a new access after the
       reset, so a pass command could be applied twice.
     - serious
     - A request counts only after ``reg_req`` has been sampled low since
       the reset asserted, and the requester must lower it during the reset
       (section 9.2). An unacknowledged COMMAND write may have taken
       effect, which STATUS busy or done shows.
     - fixed; ``reset_reg`` passes, and the previous block applied the
       command twice in a directed run
