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
     - Tiles take 128-bit load writes, each on a bus of its own, and only
       the store takes 512 bits. The strip grows to about 28 um, and the
       tile bus registers stand below their tiles' pins, so that the buses
       climb over the tiles on M7.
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
       lanes. Each tile has its own 128-bit load bus and five credits, and
       the top counts a returned credit in the cycle it arrives, so a beat
       reaches its tiles in one cycle at size 1 and two at size 2 while the
       two holders alternate. The row-operand packet takes about 300 cycles
       beside a pass, against about 410 with one bus per tile column.
     - ``loads_hide`` (in the run of ``back_to_back``, and ``make
       bench-loads-hide`` at both sizes)
     - passed: every full-pass family, both packet orders, least margin 248
       cycles at size 2 and 126 at size 1 (run 169)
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
       eight deep. The top counts the store's credit in the cycle it
       arrives, which shortens the loop to five cycles, so the activation
       packet takes about 580 cycles beside a pass at size 1 and 700 at size
       2, against 516 at rest.
     - passed in ``loads_hide`` and ``back_to_back``: loads end 288 cycles
       before the pass at size 1 and 322 at size 2 in ``back_to_back``;
       ``loads_hide`` as in R8 (run 169)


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


5 Review of the Lane Word Stores
================================

This review covers the lane word stores as run 159 proposed them, in a
changed section 12 of the Sieg-WGU Plan and changed sections 4.3, 4.5, 8,
9.1, 10 and 11 of the Sieg-WGU Interface Specification. It read the
customer's requirements, the proposed plan and specification text and its
differences against the documents of that time. It read nothing else (no
RTL, reference model or run record), so every figure below is either the
proposal's own or derived here from its rates, and no finding has been run.
The proposal was not adopted. Its design is described in the record of run
159, and the section numbers 12.3 to 12.6 below are those of the proposed
text, which covered the refill, the pass start, the cost and the model
results. Section 6 reviews the design that replaced it.

A blocking finding breaks a requirement or a bound of the specification in
a case that the plan itself describes, and the plan must resolve it before
the RTL of the change is written. A finding marked "must fix before RTL" is
a rule, a figure or a budget that the plan or the interface specification
must state before the RTL is written. A note is kept for the checks that
follow the layout.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - A pass is commanded after a ``clk`` reset without a new row-pointer
       load, at size 2, on the plan's tightest family (a short row in each
       of the first 31 words of every lane and the other nonzeros in slot
       127). The stores are empty, and the refill reads the single-port
       table one word a cycle in lane round robin, so the last lane's word
       31 leaves the table about 248 cycles after the command. Its long
       row then needs about 993 / 0.75 = 1,324 cycles and the pipeline
       about 25, which gives about 1,600 cycles. The plan's "about 1,500"
       is low, because 220 cycles on top of its own 1,370 to 1,385 at rest
       give 1,590 to 1,605. The Interface Specification promises 1,400 for
       this pass in section 8 (its command comes after the last
       row-pointer beat) and says in section 9.1 that only the length
       changes. No refill from the table can meet the bound, because a
       COMMAND write held through the reset is applied a few tens of
       cycles after ``rst_n`` rises (section 9.2), against at least 248
       table reads.
     - blocking
     - The plan must remove the refill from the pass. Either the stores
       keep their words and flags through a ``clk`` reset as the macros
       keep theirs, with their word clock gates exempt from the open gate
       during reset (W9), another way of keeping power-up unknowns from the
       walker, and a row-pointer load before the first pass after power-up
       as for every memory. Or the specification makes the row pointers
       undefined after ``rst_n`` until they are loaded again, so that the
       bound holds from that load. Sections 8 and 9.1 of the Interface
       Specification must then agree. A bound that holds only after a lead
       from the reset would relax the target.
     - ``reset_clk`` with this mask, the pass commanded in the first cycle
       allowed after ``rst_n`` rises, both sizes, PASS_CYCLES against
       1,400. Not run.
   * - W2
     - The tile's frozen outline (160.92 by 152.82 um) routed at 61.9%
       against the 62% target (run 145), which leaves about 25 um². By the
       plan's own estimate (section 12.5) the stores add about 380 um² with
       enables (63.4%) and about 30 um² with word clock gates in the best
       case (62.0%). Not counted are the clock tree of the 64 new gates a
       tile, hold repair on the new store inputs, spare cells for the new
       area, the half marks at size 1 and any register that the issue's
       stage split adds (W5). The saving of the word gates assumes one
       ``AO22x1`` removed per store flop, which no synthesis has shown.
       Only word clock gates with trial F (run 149), which is not applied,
       can stay under 62%.
     - blocking
     - The plan must show the tile within 62% with every item counted,
       from a synthesis trial of the store, flags and issue, and decide on
       trial F with its reason or take the area elsewhere in the tile. The
       frozen outlines leave no room to grow the tile.
     - synthesis trial of the lane with the stores, then the routed
       tile's utilization in the floorplan check. Not run.
   * - W3
     - Random full masks miss the specification's 1,370 in the model with
       the stores, at 1,379 over 150 masks and 1,382 over 1,000 masks at
       size 2 (plan section 12.6), against 1,376 with the prefetch at rest.
       The change does not cause the miss (F2), but it adds up to 6 cycles
       and the plan gives no fix. Size 1 over 1,000 random masks was not
       run.
     - blocking
     - The miss lies in the store's grant, not in row supply. The plan
       must close it there (the grant to the lane with most requests left
       gave 1,358 in F2 and needs a timing derivation of its eight-way
       comparison in the grant cycle) or keep it listed as an open miss
       with its figure.
     - model throughput run over 1,000 random masks at both sizes. Not
       run.
   * - W4
     - The full-mask margin at size 2 is 15 cycles (1,385 over 200 masks
       of the tightest families), and it fell from 30 cycles between 20
       and 200 masks, so a larger sample can reach 1,400. The margin moves
       one cycle with every cycle from the last beat to the first row, and
       the 7 cycles to the stores and 3 to the first pop were set from
       logic that was not written. The pass start waits for the tile load
       credits through ``pass_quiet`` (section 12.4), so the credit's trip
       back to the top and ``cfg_start``'s trip to the tile, each through
       two pin registers, follow the store write, and the plan does not
       show that they are inside those 10 cycles. Back-to-back passes,
       passes of fewer rows, reloads with new contents and the size-1
       write-back wait were not run. The specification does not name the
       column draw under which every full pass stays within 1,400, so the
       tail of that bound cannot be verified as written.
     - must fix before RTL
     - Derive the latency from the last accepted beat to the first popped
       row register by register, credit round trip included, and measure
       the same path on the existing column-index load, which uses the
       same tile queue and credits. Rerun the tightest families with at
       least 1,000 masks each at both sizes, with back-to-back passes, N
       below 1,024 and reloads of new contents, and state the margin left.
       Interface Specification section 8 must name the column draw for the
       1,400 bound.
     - model throughput run, ``mask_shapes`` and ``back_to_back`` on the
       RTL with PASS_CYCLES checked. Not run.
   * - W5
     - The issue finds the next nonempty word, reads it through a 32-to-1
       multiplexer of 44 bits, picks the next row whose end differs from
       the one before it, clamps it and registers it, all in one cycle.
       That is a find-first over 32 flags (about 6 levels), the
       multiplexer with its select buffered to 44 bits (about 6), three
       11-bit compares and a four-way pick (about 6) and an 11-bit clamp
       with its select (about 6), about 24 levels against the 12 to 16
       that fit in about 470 ps (section 2.2). A word's flag on the write
       path needs each of its four ends compared with the end before it,
       not the two compares that the plan counts, unless a bit per row is
       stored. The enables of the 64
       word clock gates carry the write decode and the drop decision of a
       row word and lose the gate-to-leaf insertion delay. None of these
       paths was timed.
     - must fix before RTL
     - The plan must give the issue's stage split at one row a cycle, for
       example a look-ahead find-first registered a cycle early and
       cancelled when a row word arrives, a nonempty bit per row formed on
       the write path (96 more flops a lane than the cost table) and the
       clamp in the stage after the read. Every added cycle before the
       first row comes off W4's margin and every added flop off W2's area.
       The write compares and the gate enables are budgeted the same way.
     - synthesis of the lane with the stores, slack of the issue, write
       and gate-enable paths at SS. Not run.
   * - W6
     - "Each write recomputes the nonempty flag of the word after it" does
       not say that the neighbour is found by word number. If word 31's
       successor is taken as entry (31 + 1) mod 32, a table loaded in order
       fails at size 2. A lane whose 1,024 nonzeros all lie in slot 0 has
       word 0 = (1,024, 1,024, 1,024, 1,024) and word 31 ending at 1,024,
       so the write of beat 31 clears word 0's flag, the issue skips word
       0 and the lane computes nothing. At size 1 beat 15 does the same,
       and the write of upper word 32 + i into entry i recomputes entry
       i + 1, which holds word i + 1.
     - must fix before RTL
     - Define the neighbours by word number in the plan and in Interface
       Specification section 11. Word 0 compares with offset 0, the lane's
       last word has no successor, and at size 1 an entry's flag is
       recomputed only when the entry holds the successor word by its half
       mark, with word 32 compared with word 31.
     - ``mask_shapes`` with all nonzeros in slot 0 under in-order,
       backward and partial loads, and an assertion that every flag equals
       its definition whenever the issue reads it. Not run.
   * - W7
     - The issue skips "by a find-first over the 32 nonempty flags" and
       separately waits at a word that its entry does not hold. Taken as
       written, the search steps over an entry that holds another word. At
       size 1, pass P1 with W = 64 ends while the write-back of word 5 is
       still owed, so entry 5 holds word 37 with its own flag. A
       row-pointer packet then rewrites beats 16 to 31, which reach only
       the table, and P2 is commanded. With entry 5's flag clear, the issue
       skips word 5, whose rows may hold nonzeros, and credits entry 5. The
       new word 37 is then dropped because entry 5 holds a word of the same
       half, and P2 reads the old word 37, a stale row pointer. After a
       reset at size 2 the same search steps over unwritten words.
     - must fix before RTL
     - State the search vector as "nonempty, or not holding the expected
       word" (written flag and, at size 1, half mark), bounded by the slot
       limit, in the plan and in Interface Specification section 11. At
       size 1 the plan's own alternative, a 64-word store with the same
       2,816 bits a tile as size 2 (1,194 cycles on every family and 1,199
       on 1,000 random masks, section 12.6), removes the half marks, row
       credits, upper-word reads and write-back, and with them this case,
       the size-1 part of W6 and the back-to-back wait. The plan should
       take it or give its reason.
     - ``back_to_back`` at size 1 with W = 64, beats 16 to 31 reloaded
       between the passes and the second command applied as early as
       allowed. Not run.
   * - W8
     - Meetings at the row port lack a stated outcome or have a wrong
       one. Interface Specification section 10 says the lane stores cannot
       meet a read and a write, but refill words at size 2 and upper words
       and write-backs at size 1 are written while the issue reads.
       Section 11 says that a load write to the same lane waits one cycle
       without saying whether row-operand and index writes wait too, which
       decides whether loads still hide behind a pass at size 1. Section
       3.3 does not say whether done waits for the refill and write-back,
       and the plan does not say that the refill runs to its end apart
       from the pass. If it stopped at done, a first pass after a reset
       with N = 8 followed by a full pass would wait forever at an
       unwritten word. W is not stated to be latched per pass in the top
       and the tile. The conversion of ends above 1,024 to 2,047 is made in
       the top for row words and in the tile for beats. At size 1,
       sections 4.3 and 4.5 claim that every row-pointer beat reaches the
       lane stores and that every flag is exact once the lane is loaded,
       which beats 16 to 31 contradict.
     - must fix before RTL
     - Give each outcome once in sections 10 and 11. The issue takes a
       word only from the edge after its write, the row word is written
       first and only a row-pointer write waits, done does not wait for the
       refill or write-back, the refill runs until every word is written,
       W is latched at ``cfg_start``, and one conversion rule serves both
       paths. Correct sections 4.3 and 4.5 for size 1.
     - ``reset_clk`` with a short pass and then a full pass,
       ``back_to_back`` at size 1 with loads into the other buffers. Not
       run.
   * - W9
     - Plan section 11 holds every clock gate open while its domain's
       reset is asserted. The word clock gates replace the store flops'
       hold multiplexers, so during a ``clk`` reset every store word takes
       the write data bus in each cycle. That agrees with "a ``clk`` reset
       empties the lane stores", but the plan does not say it, and it rules
       out the first fix of W1.
     - note
     - State which gates are held open during reset. The word gates hold
       no reset flop and need not be. Their test enable stays on
       ``scan_en``.
     - four-state simulation from an unknown start and the scan shift
       simulation. Not run.
   * - W10
     - At size 2 the row-pointer table is read only for the refill after
       a ``clk`` reset (plan section 12.3), and either fix of W1 removes
       even that read. The customer's memory list names the macro, and
       every cell must serve the function.
     - note
     - The plan must say what the table serves after the change before
       its read path is designed.
     - none beyond the plan.
   * - W11
     - The change reopens the signed-off tile and top (run 156) and the A1
       scripts. The rounding slack of R3 (110 ps after routing), the A1
       trial on a copy of the routed tile (run 146), the spare-cell
       distances, the scan chains and the top's south strip at about 60%
       of its tracks were all set on the old layouts. The beat's
       permutation adds a 512-bit multiplexer on each column holder's
       input whose area and timing are not derived.
     - note
     - List these checks as work to redo on the new layouts, and derive
       the load decoder's added path.
     - R3's slack report, the A1 trial, the floorplan check and the top's
       congestion map. Not run.

The RTL of the change should not be written until the plan resolves W1
and W2 and states W4 to W8. W3 lies in the store's grant and holds the
random-mask bound open as before, whatever the row supply.


The design of Plan section 12 answers these findings as follows. W1: the
stores are rebuilt from the table in about 272 cycles after ``rst_n``, and
no command is applied before the rebuild ends, so no pass waits for the
table (Plan 12.3). W2: the tile trial came to 59.9% at placement against
59.6% for the built tile (Plan 12.9). W3: the oldest-first grant closes the
random masks in the model (Plan 12.6 and 12.8). W4: the latencies are
counted register by register and the families run on 1,000 masks each at
both sizes (Plan 12.5 and 12.7). W5: the issue has three stages (Plan
12.4). W6: F is defined by word number within the lane (Plan 12.2). W7 and
the size-1 parts of W6 and W8: the store holds the whole lane at both
sizes, so there are no half marks, upper-word reads or write-backs. W8: the
stores are written only by loads, which wait for every pass, and by the
rebuild, which ends before a command is applied. W9: the word gates are not
held open during reset. W10: the table keeps the row pointers through any
reset and is the rebuild's source. W11: the layouts, the A1 scripts and the
checks named there are redone when the change is built.

6 Review of the Row Stores and Oldest-First Grant
==================================================

This review covers section 12 of the Sieg-WGU Plan, in which row stores in
the tiles replace the row prefetch and an oldest-first grant replaces the
banks' round robin, with the changed sections 4.3, 4.5, 8, 9, 10 and 11 of
the Sieg-WGU Interface Specification (run 164). The reviewer had no part in
the change and read only the customer's requirements, the two changed
documents and their differences against the previous version. Two checks
were run for it: a cycle count of the rebuild's credit loop (R1) and a
parse of both documents (R12). Nothing else was simulated or synthesized.
The findings are given in the following table, blocking ones first, with
what was changed in the documents for each. None of the covering tests has
run yet, because the RTL of the change is not written.

.. list-table::
   :header-rows: 1
   :widths: 5 42 9 28 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A ``clk`` reset alone, at either size. The rebuild reads the table in
       order (Plan, section 12.3), and section 3 of the Plan places word
       {lane, slot[6:2]} at size 2 and {lane[1:0], slot[7:2]} at size 1, so
       every tile receives 64 writes from consecutive reads, not one write
       every fourth cycle. A tile has 4 load credits. A credit comes back no
       sooner than 5 cycles after it is spent (column register, tile input
       register, queue register, store write, then the credit's pin
       register), and section 12.10 counts three cycles for the credit's
       way back, which makes about 6. Counted cycle by cycle, the last
       credit returns 320 cycles after the first read with a 5-cycle loop
       and 381 with a 6-cycle loop. ``load_ready`` and a waiting
       ``clk``-domain access therefore exceed the 300 cycles of Interface
       Specification, section 9.2, and the Plan's 270.
     - blocking
     - Read the table with the lane as the low bits of the read counter
       (word w of every lane before word w+1). A tile then takes 2 writes
       in 8 cycles at size 2 and 1 in 4 at size 1, and the same count gives
       the last credit back about 261 cycles after the first read for loops
       of 5 to 8 cycles. State the credit loop in cycles.
       Done: Plan 12.3 reads word w of every lane before word w+1 and states
       the 5-cycle credit loop; the rebuild ends about 272 cycles after
       ``rst_n`` rises.
     - Testbench case of ``rst_n`` alone at minimum length at both sizes,
       timing ``load_ready`` and the first STATUS acknowledge against the
       bound, with the order of rebuild writes checked at the tile pins.
   * - R2
     - A pass applied while loads for the other buffers stream, which
       Interface Specification, sections 4.5 and 8, allow. At size 2 the
       512 activation beats for column buffer 1 are offered without gaps,
       and a pass on column buffer 0 is applied at the edge that accepts
       beat 10. Plan section 12.5 sends ``cfg_start`` only once the store
       has returned every load credit and the load decoder holds no write
       for a tile. At one beat a cycle some of the store's 6 credits are
       out in every cycle until the packet ends, so ``cfg_start`` waits
       about 500 cycles and PASS_CYCLES comes to about 1,840 against 1,400,
       although no load that section 4.5 lists holds the pass. A
       row-operand packet into the other row buffer holds the pass through
       the decoder condition in the same way.
     - blocking
     - Wait only for writes from the packets that section 4.5 lists. Count
       outstanding store writes per column buffer and wait for the pass's
       buffer alone, and wait only for tile writes into the pass's memories
       to leave the decoder, as Interface Specification, section 11,
       already says. Holding other-buffer writes in the top until
       ``cfg_start`` leaves would also do, at a cost of a few cycles of
       load stream.
       Done: Plan 12.5 waits only for the packets of Interface Specification
       4.5, with store writes counted per column buffer and no wait for
       tile load credits.
     - Testbench case with the other buffers' row-operand and activation
       packets offered without gaps and the pass command applied at several
       points inside them, at both sizes. PASS_CYCLES is checked against
       1,400, and every beat must be accepted before the pass ends.
   * - R3
     - The pass-start rule of Interface Specification, section 11, and Plan
       section 12.5 requires the load path to a tile to have at least as
       many registers as the path of ``cfg_start``. The ordering needs the
       opposite. In section 12.5 the last row-store write leaves the column
       register 2 cycles after the beat and is queued at 4, and
       ``cfg_start`` reaches the lanes at 6. A load path with three more
       registers still meets the stated rule, but then the write of a
       reloaded beat 31 reaches the queue at 7, after the issue has found
       the store quiet, and the pass reads the old word 31.
     - must fix before RTL
     - State that the path from the decoder's column register to the
       tile's load queue has no more registers than the path of
       ``cfg_start`` from its sending register to the lanes, and give both
       counts (2 and 3 in section 12.5).
       Done: Interface Specification 11 and Plan 12.5 state the rule as no more
       registers on the write path (2) than on ``cfg_start``'s path (3).
     - Assertion at the tile pins that no write for the pass arrives after
       ``cfg_start``, run with the command at the edge that accepts the
       last row-pointer beat, for each load order, at both sizes.
   * - R4
     - ``rst_n`` asserted just after the last row-pointer beat. The table
       takes a beat's eight words one a cycle after the beat is accepted,
       while the tiles hold the beat about 5 cycles after it. ``rst_n``
       asserted 4 cycles after the edge that accepts beat 31 discards the
       table writes not yet made, and the rebuild then gives those lanes'
       slots 124 to 127 their previous ends. Interface Specification,
       section 9.1, makes only an abandoned load's words undefined, and
       this packet had closed, while section 8 promises a pass after the
       reset on the table loaded before it. The outcome is not given.
     - must fix before RTL
     - State in section 9.1 that the table words of a row-pointer beat
       accepted within the stated number of cycles (about 10) before
       ``rst_n`` is asserted are undefined after the reset, and that the
       testbench reloads them.
       Done: Interface Specification 9.1 makes the row pointers of a beat
       accepted less than 12 cycles before ``rst_n`` undefined after the
       reset.
     - Testbench case with ``rst_n`` asserted in each of the 12 cycles after
       the last row-pointer beat, followed by a pass in the first allowed
       cycle, checked against the stated outcome.
   * - R5
     - A STATUS read raised in the first ``reg_clk`` cycle after ``rst_n``
       rises is outside reset, so Interface Specification, section 3.1,
       bounds its acknowledge at 32 ``reg_clk`` cycles. It waits for the
       rebuild, which section 9.2 allows up to 300 ``clk`` cycles (214 ns,
       about 54 ``reg_clk`` cycles), and then for its own crossing. A
       testbench time-out taken from section 3.1 fails.
     - must fix before RTL
     - Give the bound for accesses during the rebuild (300 ``clk`` cycles
       after ``rst_n`` rises plus the bound of section 3.1), and say in
       section 3.1 that the rebuild counts as reset for its bounds.
       Done: Interface Specification 3.1 counts the rebuild as reset and bounds
       such an access at 300 ``clk`` plus 36 ``reg_clk`` cycles after
       ``rst_n`` rises.
     - Testbench case with a STATUS read and a COMMAND write raised in the
       first ``reg_clk`` cycle after ``rst_n`` rises, timed against the
       stated bound.
   * - R6
     - The rebuild starts when ``rst_n`` has been released in the top (Plan,
       section 12.3), while each partition releases its own reset later
       through its own synchronizer (Plan, section 6, and Interface
       Specification, section 9.1). No document orders the two. A first
       rebuild write that reaches a tile still in reset is lost. Its credit
       never returns, the rebuild, which ends on its last credit, never
       ends, and ``load_ready`` stays low. If the credit is restored by the
       reset instead, word 0 of lane 0 keeps F set and its rows are
       skipped in every later pass until a reload.
     - must fix before RTL
     - Start the rebuild a stated number of cycles after the top's release
       that covers every partition's synchronizer and pin registers, or
       when every tile reports its reset released, and count that time in
       the 300-cycle bound.
       Done: Plan 12.3 and Interface Specification 11 start the rebuild 8
       cycles after the top's own release.
     - Testbench case of ``rst_n`` alone at minimum length from a random
       start state, with an assertion that no load write reaches a tile
       pin while that tile is in reset, and a check of every store word
       after the rebuild.
   * - R7
     - Interface Specification, section 10, bounds a waiting request at
       (NLANES - 1) x 8 grants to other lanes without naming the bank or
       the start of the count. Over all banks the bound fails at once,
       because 15 banks can grant other lanes in every cycle. At its own
       bank from its entry, younger requests also pass it while it waits
       behind its lane's head. At size 2, with lanes 1 to 6 holding 8
       requests each for bank 5 and lane 0 holding 7 for bank 5 ahead of a
       request for bank 3, bank 3 grants about 40 younger requests of
       lane 7 before that request reaches its lane's head. The Plan's
       argument in section 12.6 counts only older requests, at most 8 per
       lane.
     - must fix before RTL
     - State the bound at the request's bank, counted from the cycle in
       which it becomes its lane's head (at most 8 grants per other lane),
       and state the whole wait from entry as under 64 cycles at size 2 and
       32 at size 1, which section 12.6 shows.
       Done: Interface Specification 10 and Plan 12.6 state the bound at the
       request's bank from the cycle it is its lane's head, and the
       whole wait as under 64 cycles.
     - Testbench assertion on the store's grants in every pass at both
       sizes, with the same check in the cycle model.
   * - R8
     - The oldest-first grant adds to the store about 680 flops (7-bit
       stamps on 64 queued requests, 224 pair bits and the counter), 112
       seven-bit age compares and an age-or-tie gate for each of 56 lane
       pairs in each of 16 banks. That is about 4,600 cells, or 600 to
       690 um² at the Plan's 0.13 to 0.15 um² a cell. Plan section 12.9
       counts only the tile. The store routed at 54.7% against its 56%
       target (section 4.1), which leaves about 750 um² of its 57,453 um²
       outline, so the grant takes most of the store's margin without a
       budget.
     - must fix before RTL
     - Give the grant's cells and the store's expected utilization in
       section 12.9 from a trial of the store, as was done for the tile.
       Done: Plan 12.9 budgets the grant at about 600 to 690 um² (store about
       54.8% against 56%) and asks for a store trial before the grant's
       RTL is frozen.
     - Trial synthesis and placement of the store with the oldest-first
       grant, utilization against 56%.
   * - R9
     - Interface Specification, section 8, holds the model to 1,377 cycles
       over 1,000 masks of each full-mask family of Plan section 12.7, but
       section 12.7 gives only the families' names (for example short rows
       to slot 120, or 3 short rows per word). Neither document says how a
       family's rows are drawn, so the criterion cannot be reproduced from
       the specification.
     - must fix before RTL
     - Define each family's rows (lengths, band positions and widths, and
       where the remaining nonzeros go) at both sizes in the Interface
       Specification.
       Done: Plan 12.7 defines every family, and Interface Specification 8
       refers to that definition.
     - Model run of the defined families at both sizes.
   * - R10
     - The limits of Interface Specification, section 8, are checked on
       sample maxima, which are themselves random. With the tail of Plan
       section 12.8 (mean excess 3.4 cycles, mean worst of 10,000 masks
       1,374.3), a new sample of 10,000 random masks exceeds 1,384 about 3%
       of the time. The family short rows to slot 120 reached 1,373 over
       1,000 masks, so another seed exceeds 1,377 about one time in five if
       its tail is the same, although the design meets the one-in-a-million
       aim. The family limit is also half a cycle loose, because
       1,400 - 3 x 3.4 x ln 10 = 1,376.5.
     - must fix before RTL
     - Check the limits on fixed mask sets whose seeds are kept with the
       test cases, or state the criterion as the fitted estimate of the
       one-in-a-million pass. Set the family limit to 1,376.
       Done: The family limit is 1,376, and the check runs on fixed samples
       (seed 164, ``make model-stores``), Plan 12.7 and 12.8.
     - Model runs on the fixed sets at both sizes, repeated with the same
       result.
   * - R11
     - Plan section 12.5 gives the model 7 cycles from the beat to a
       readable store and 3 from the issue's first choice to the row in the
       stage, "11 in all" and 2 cycles pessimistic against the RTL's 9. The
       parts add to 10. Section 12.4 counts 3 cycles from the issue's start
       to the first row, and the table of section 12.5 counts stage 1 and
       then 2. The model's margin on this path is 1 or 2 cycles depending
       on the reading, and the comparison of model and RTL needs the exact
       offset.
     - must fix before RTL
     - Give the RTL's and the model's latencies once, from the same edge,
       in one table.
       Done: Plan 12.5 gives the RTL's and the model's latencies in one table
       from the edge of the last beat (first row at edge 10 and 11).
     - Model against RTL with the command at the edge that accepts the last
       row-pointer beat, first row in the stage at the stated edge.
   * - R12
     - Plan sections 4.1 and 9 cite section 12.1 for the 64-row queues,
       which are now in section 12.10. Section 12.10 compares random masks
       with "the specification's 1,370", which the specification no longer
       holds. The title of section 12.10 is underlined one character short,
       and docutils 0.19 reports "Title underline too short" for it.
     - must fix before RTL
     - Point the citations to section 12.10, give the current limits, and
       lengthen the underline.
       Done: Citations point to section 12.10, which gives the current limits,
       and its underline is fixed.
     - Documentation build with warnings treated as errors.
   * - R13
     - Plan section 12.6 says the grant is formed as today, one AND-OR with
       a matrix that comes from registers through one multiplexer. The tie
       is broken by each bank's own round robin, so each matrix bit is a
       4-to-1 multiplexer and an AO21 with the bank's round-robin bit
       before the AND-OR. That is two to three gate levels more than round
       robin, on the grant-to-address path that must end 55 ps before the
       edge and already carries repair cells (section 9). The 56 pair bits
       also fan out to 16 banks on the north and south edges, about 150 um
       from the middle of the store.
     - note
     - Place a copy of the pair registers beside each bank row, and report
       the grant-to-address slack before the grant's RTL is frozen.
       Done: Plan 12.6 states the 4-to-1 multiplexer and AO21 in the matrix
       path, a copy of the pair registers at each bank row, and the
       store timing trial.
     - Store timing at SS after routing, grant-to-address paths with the
       SRAM's 55 ps setup.
   * - R14
     - The tile trial of run 164 has -20.6 ps at placement from the slot
       limit register into the issue's look-ahead word (Plan, section
       12.9). Stage 1 is a one-cycle loop (word index, start mask,
       find-first over 32 F flags bounded by the limit, encode) of about 12
       gate levels at size 2, and one to two more over 64 flags at size 1,
       which was not tried. The routed tile is expected at about 61%
       against 62%, which leaves about 250 um² for repair.
     - note
     - Register a word-limit mask when the slot limit is loaded, since it is
       stable from 3 cycles before ``cfg_start``, so that the limit compare
       leaves the loop. Run the tile trial at size 1 as well.
       Done: Plan 12.4 registers a word mask from the slot limit before
       ``cfg_start``, and Plan 12.9 asks for the tile trial at size 1.
     - Tile timing at SS after routing at both sizes, with routed
       utilization at most 62%.

The review worked the following cases through without a fault. Every load
order of the table leaves each F flag equal to its definition, because each write
recomputes the flags of the written word and of the next word from the
store after the write, at both sizes. This covers one packet of 32 beats,
four packets of 8, the table loaded twice, beat 0 or beat 31 loaded again,
and single-beat packets from beat 31 down, including writes in consecutive
cycles. A reload between passes, a row-pointer header accepted during a
pass, back-to-back passes, and passes of 8 and 1,023 rows before a full pass
behave as specified. The skip rule agrees with the clamp rule and
STATUS.pass_error for ends above 1,024, falling ends, all nonzeros in slot
0 and all rows empty. The 7-bit stamp is exact, because no request waits 64
cycles. A reset in mid-pass, a reset during the rebuild, ``reg_rst_n`` alone
and both resets need no change beyond R1, R5 and R6. The earlier pass after
a ``clk`` reset now starts on complete stores, subject to R1 and R5, and the
tile's area holds at placement, subject to R14. The earlier rules W4 to
W11 of section 5 were not checked, because their text was not among the
review's inputs.
