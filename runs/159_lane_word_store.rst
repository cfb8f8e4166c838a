.. ============================================================================
.. 159_lane_word_store.rst
.. Lane word stores written in place by every load
.. ============================================================================

===========================================
Run 159: Lane Word Stores in the Tiles
===========================================

A full pass must take at most 1,400 cycles whatever the distribution of
rows, also when its command comes straight after the row-pointer load
(Interface Specification, section 8). Today's sequencer takes 1,658 cycles
in the testbench's short-row case without lead (run 155). Run 148 took the
rows from the table writes, which meets the bound only for tables loaded in
beat order, and a reload or a load out of order still took up to 1,700
cycles. This run finds what bounds the pass after a reload, and models a
change in which every lane keeps its own table words in the tile, written in
place by every load. The RTL is not changed.


1 Bound after the Load
======================

After a load, today's sequencer opens the table 17 cycles after the last
write and sends every lane its words again. The following table gives, from
the RTL of the sequencer, the tile and the walker, the rate at which row
commands can then reach one lane, in commands a cycle. A table word gives
four commands.

=================  ================================================  ==========  ==========
Stage              Limit in the RTL                                  Size 2      Size 1
=================  ================================================  ==========  ==========
Table read port    one word a cycle for all lanes (one macro,        0.5         1
                   one port)
Lane word buffer   one word a lane, 4 cycles from its grant to its   0.5         0.5
                   first command, then one command for each of its
                   four rows, empty or not, so one word in 8 cycles
Tile row port      one command a cycle for the tile's lanes          0.5         1
Walker             one row popped a cycle, and a row of one          1           1
                   nonzero takes one cycle
=================  ================================================  ==========  ==========

In ``1 short row per word`` every word of a lane is nonempty and holds one
short row, and the long row sits in the last slot. Before that row starts,
the lane must be sent all its words, 128 row commands at size 2, three
quarters of them for empty rows that the walker drops. Each of the three
stages of the top alone takes 256 cycles for that at size 2. At size 1 (64
words and 256 commands a lane) the word buffer takes 512 cycles and the
others 256. ``Short rows to slot 120`` is the same in words 0 to 30. At rest
these two families take 1,290 and 1,365 cycles at size 2, so their rows may
arrive at most 110 and 35 cycles later than at rest.

Each stage was raised in turn in the model with the table reloaded at beat 0
and no lead, with the following command and the options of the table.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --other-masks 20 --sizes 2 1 \
       --arbiters round-robin --row-queue-depth 64 --prefetch on \
       --families "1 short row per word" "short rows leading" "short rows to slot 120" \
       --lead 0 --load-order "beat 0 again" OPTIONS

The options were ``--table-reads``, ``--row-commands`` and
``--row-buffer-words`` with the values named, and ``--stream-on-write
--lanes-alternate`` for run 148's stream. Eight table reads a cycle have no
counterpart in the single-port macro and stand for a table without a read
limit. The worst pass of the 20 masks of each family is given in the
following table, in cycles.

=====================================  =======  =======  =======  =======  =======  =======
Options                                Size 2,  Size 2,  Size 2,  Size 1,  Size 1,  Size 1,
                                       1 a      short    slot     1 a      short    slot
                                       word     lead.    120      word     lead.    120
=====================================  =======  =======  =======  =======  =======  =======
none (today)                           1,625    1,554    1,700    1,622    1,410    1,428
two table reads a cycle                1,581    1,518    1,656    1,622    1,404    1,422
two row commands a tile                1,529    1,470    1,602    1,494    1,298    1,364
two words a lane buffer                1,532    1,469    1,607    1,370    1,211    1,304
all three of the above                 1,442    1,390    1,515    1,368    1,210    1,296
eight reads, two commands, four words  1,406    1,386    1,479    1,368    1,209    1,296
stream on write (run 148)              1,599    1,528    1,674    1,592    1,380    1,398
=====================================  =======  =======  =======  =======  =======  =======

At size 2 the three stages bind together. Raising any one of them shortens
the worst pass by 44 to 98 cycles and leaves it over 1,500. With all three
raised beyond need, a lane still takes one command a cycle, and its 128
commands keep short rows to slot 120 at 1,479 cycles. The binding bound at
size 2 is therefore that every table word costs its lane four row commands,
whatever its rows, at no more than one command a cycle. At size 1 the lane's
word cycle binds. A second word buffer takes 1 short row per word from 1,622
to 1,370 cycles and two commands a cycle take it to 1,494, while a second
table read leaves it at 1,622.

A top that sent only the nonempty rows of a word would need one command for
such a word, but the table then binds. At size 2 a lane gets one word every 8
cycles, so 31 short words take at least 248 cycles after the table opens,
against the 35 to 110 cycles available. The same count holds for any
sequencer that reads the table back after beat 0 is written again, as run
148's does. That figure follows from the rates and was not run. The pass
after a reload can therefore meet 1,400 cycles only if the rows are already
in the tiles when the load ends, held so that a rewrite of any word changes
them in place, and sent to the walker without a cycle for each empty row.


2 Change
========

Each lane's row queue of 64 rows in the walker is replaced by a word store of
32 table words, each of four row ends of 11 bits (an end above 1,024 is kept
as 2,047, so its clamp is still reported). At size 2 the store holds the
lane's whole table. At size 1 it holds words 0 to 31 of the lane's 64.

The load decoder gives every tile its 128 bits of each row-pointer beat,
which are the eight entries of its lanes, over the tile's load port as a
third write class beside column indices and row operands. The tile writes
them into its stores at the beat's word, while the table macro is written
as today, one word a cycle. A word loaded again replaces the old one, so no
load order, reload or partial load flushes or restarts a stream. Each word
keeps a written flag, cleared by a ``clk`` reset, and a nonempty flag. The
nonempty flag is exact, because the store holds the words on both sides of
every write.

From the pass start, each lane's row issue reads its store and sends its next
nonempty row a cycle, in slot order, into a stage of four rows in front of
the walker. It skips empty rows and words without a cycle, clamps each end
against the row before it as the queue input does today, stops at the pass's
row count and then sends the lane's end token. The walker pops the stage as
it pops the queue today.

The pass starts reading the stores once every accepted beat has reached
them, 7 cycles after the edge that accepts the last beat. The table macro's
own writes end up to 9 cycles later. The Interface Specification, section
4.5, lets a pass read nothing until every accepted write has reached its
memory. The change takes that memory to be the stores, which are all that a
pass reads at size 2, and the section's wording would have to say so.
Section 6 gives the pass when it also waits for the table.

At size 1 the words above a store are read from the table after its last
write, one word a cycle for all lanes in turn. A word goes into the entry of
the word 32 below it once the lane's issue has passed that word, and reaches
the tile over the row port, which carries half a word a cycle. Words flagged
empty take a read cycle as well. After a ``clk`` reset the stores hold no
written word, and the table refills them over the same path when a pass
command arrives. At size 2 the table is read only for that refill.

The change touches the RTL of two levels. At the top, the load decoder sends
the row-pointer class to the tiles, and the sequencer's stream sends words
instead of rows. In the tile, the walker gets the store, the row issue and
the stage in place of the queue, and the tile's load path writes the stores.
The store partition is not changed. The change is therefore not local to
one level, and it changes the row prefetch of the Sieg-WGU Plan, section
12.1.

The stores can instead be written from the table writes, forwarded by the
sequencer over the row port half a word a cycle. The load decoder then
stays as it is, and the pass waits for the table's last write, but the last
word reaches its store 8 cycles after that write. The model runs it with
``--store-source writes``.


3 Model
=======

The model gained ``--lane-store``, ``--lane-store-words`` (default: the
whole lane) and ``--store-source`` (``beats`` or ``writes``). The load is
written out before the pass, because the stores take every write in place
and nothing in the load depends on the pass. The beat's acceptance follows
from the load figures of run 148: the first beat of a packet is written from
2 cycles after the edge that accepts it, and every later one from 9. The
latencies of the stores are given in the following table, in cycles. The
table write and table read steps are those of runs 148 and 121. The others
were set from the register stages of the load decoder's tile path, the
tile's load path, the row port and the walker, and none of them was
measured.

===========================================================  ======
Step                                                         Cycles
===========================================================  ======
Beat accepted to its words readable in every store           7
Row-port cycles of one word, half a word a cycle             2
Table write to the first half of its word (writes source)    2
Table read to the first half of its word (size 1)            4
Last half on the row port to the word readable in the store  4
Store read to the first possible pop of its row              3
Rows in the stage                                            4
Issue past a word to its entry free at the top               4
===========================================================  ======

Without lead, a pass then pops its first row 10 cycles after the edge that
accepts the last beat, against 23 on write (run 148).

The model's 55 self-checks pass. Four of them are new, and each was seen to
fail on a copy of the model with one step broken, as given in the following
table.

=========================================  ===========================================
Check                                      Broken step
=========================================  ===========================================
Every load order gives the pass at rest    Issue not waiting for the last beat's store
plus 3 cycles, within 1,400                writes
Only nonempty rows reach the walker (one   Empty rows issued
row in slot 124 gives 1,055 cycles)
A 32-word store holds at most 32 words     Table read-back not waiting for a free entry
Table writes share the row port (20        Row port without half-word serialization
cycles over rest in order, 13 backwards)
=========================================  ===========================================

The four checks failed with the following lines, in the order of the table.

.. code-block:: none

   AssertionError: 1354 != 1357 : in order, size 2
   AssertionError: 1179 != 1055
   AssertionError: 59 != 32
   AssertionError: 1292 != 1293 : in order

Breaking the issue's wait also failed the row-port check, and issuing empty
rows also failed the load-order and store-size checks. With the default
options, the model's default study and a study on write with beat 31
reloaded (20 random masks and 5 of every other family, both sizes) printed
the same tables as before the change. Today's sequencer at rest and the
stream on write without lead, run on the masks of section 4, gave run 148's
figures to the cycle.


4 Runs
======

Unless stated otherwise, every run used seed 1, 150 random masks and 20 of
every other family, at both sizes, with round robin. FAMILIES stands for the
model's twelve families. Each run took 33 to 69 s, three at a time.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --random-masks 150 --other-masks 20 \
       --sizes 2 1 --arbiters round-robin --row-queue-depth 64 --prefetch on \
       --families FAMILIES "short rows to slot 120" --lead L --lane-store \
       [--lane-store-words 32] [--store-source writes] --load-order ORDER

The lead L was 0 or 300, and ORDER each of the six load orders of run 148
(in order, four packets, twice, beat 0 again, beat 31 again and backwards).
A lead of 0 applies the command at the edge that accepts the last
row-pointer beat. Every run exited with status 1, because the random masks
miss 1,370 cycles at size 2.


5 Results
=========

With stores written from the beats, every family gave the same worst pass in
all six load orders, at both sizes and both leads. The worst pass of each
family at size 2 is given in the following table, in cycles, next to today's
sequencer at rest and the stream on write without lead (run 148, both run
again here with the same figures). The last two columns are the table-write
source, whose figure depends only on whether the last packet had 32 beats
(in order, four packets, twice) or one. A figure over its limit (1,370 for
random masks, 1,400 for the others) is marked with an asterisk.

======================  =======  =========  =======  ========  ========  =======
Family                  Today,   On write,  Store,   Store,    Writes,   Writes,
                        at rest  no lead    no lead  lead 300  32 beats  1 beat
======================  =======  =========  =======  ========  ========  =======
random                  1,376*   1,392*     1,379*   1,376*    1,396*    1,389*
empty leading band      1,365    1,381      1,368    1,365     1,385     1,378
empty middle band       1,367    1,383      1,370    1,367     1,387     1,380
empty trailing band     1,360    1,376      1,363    1,360     1,380     1,373
short rows leading      1,375    1,389      1,364    1,361     1,381     1,374
short rows mixed        1,359    1,375      1,362    1,359     1,379     1,372
long row                1,280    1,296      1,283    1,280     1,300     1,293
long last row           1,279    1,294      1,282    1,279     1,299     1,292
1 short row per word    1,290    1,306      1,293    1,290     1,310     1,303
2 short rows per word   1,310    1,326      1,313    1,310     1,330     1,323
3 short rows per word   1,306    1,322      1,304    1,301     1,321     1,314
4 short rows per word   1,334    1,346      1,315    1,312     1,332     1,325
short rows to slot 120  1,365    1,381      1,368    1,365     1,385     1,378
======================  =======  =========  =======  ========  ========  =======

Without lead, a pass takes exactly 3 cycles more than with the stores filled
long before, in every load order. With 300 cycles of lead it is the pass at
rest of today's sequencer, or shorter where today's 64-row queue runs dry
(short rows leading, 3 and 4 short rows per word). The worst full pass other
than random is 1,370 cycles (empty middle band), and short rows to slot 120
take 1,368.

The same figures at size 1 are given in the following table. The two
columns of the 32-word store give the worst over the six orders.

======================  =======  =========  =======  ========  ========  =========  =========
Family                  Today,   On write,  Store,   Store,    Writes,   32 words,  32 words,
                        at rest  no lead    no lead  lead 300  32 beats  no lead    lead 300
======================  =======  =========  =======  ========  ========  =========  =========
random                  1,191    1,207      1,194    1,191     1,211     1,194      1,191
empty leading band      1,178    1,194      1,181    1,178     1,198     1,206      1,194
empty middle band       1,184    1,200      1,187    1,184     1,204     1,187      1,184
empty trailing band     1,184    1,200      1,187    1,184     1,204     1,187      1,184
short rows leading      1,260    1,272      1,184    1,181     1,201     1,184      1,181
short rows mixed        1,183    1,199      1,186    1,183     1,203     1,186      1,183
long row                1,146    1,162      1,149    1,146     1,166     1,280      1,253
long last row           1,149    1,165      1,152    1,149     1,169     1,298      1,286
1 short row per word    1,155    1,171      1,158    1,155     1,175     1,236      1,225
2 short rows per word   1,287    1,303      1,161    1,158     1,178     1,171      1,161
3 short rows per word   1,295    1,311      1,161    1,158     1,178     1,161      1,158
4 short rows per word   1,273    1,285      1,169    1,166     1,186     1,169      1,166
short rows to slot 120  1,187    1,203      1,190    1,187     1,207     1,302      1,291
======================  =======  =========  =======  ========  ========  =========  =========

A store of the whole lane keeps every family at size 1 within 1,194 cycles.
The 32-word store reads the upper half of each lane from the table during
the pass, one word a cycle for four lanes and every word read, so the
families whose rows lie there wait for it. Its worst pass is 1,302 cycles
(short rows to slot 120), and at size 2 it is the whole lane and gives the
store's figures.


6 Load Order and Wider Samples
==============================

The worst full pass other than random is given for every load order in the
following table, in cycles, with run 148's sequencers for comparison.

=============  ======  ======  ======  ======  ======  ======  ======  ======
Order          Today,  On      Store   Writes  Today,  On      Store   32
               size 2  write,  size 2  size 2  size 1  write,  size 1  words,
                       size 2                          size 1          size 1
=============  ======  ======  ======  ======  ======  ======  ======  ======
in order       1,723   1,389   1,370   1,387   1,628   1,311   1,190   1,302
four packets   1,723   1,389   1,370   1,387   1,628   1,311   1,190   1,302
twice          1,723   1,389   1,370   1,387   1,628   1,311   1,190   1,302
beat 0 again   1,716   1,690   1,370   1,380   1,621   1,591   1,190   1,295
beat 31 again  1,716   1,700   1,370   1,380   1,621   1,423   1,190   1,295
backwards      1,716   1,690   1,370   1,380   1,621   1,591   1,190   1,295
=============  ======  ======  ======  ======  ======  ======  ======  ======

The figures of today's sequencer and on write are those of run 148, except
the two ``four packets`` entries, which run 148 gave as equal to ``in
order``. With 300 cycles of lead, the store gave 1,367 cycles at size 2 and
1,187 at size 1 in every order, and the 32-word store 1,291 at size 1.

The tightest families were run again on more masks, without lead, with the
following commands. F stands for a family list of the table below.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 3 --other-masks 200 --sizes 2 \
       --arbiters round-robin --row-queue-depth 64 --prefetch on --families F \
       --lead 0 --lane-store [--store-source writes] [--load-order backwards]
   python3 model/wgu_throughput.py --seed 3 --other-masks 200 --sizes 1 \
       --arbiters round-robin --row-queue-depth 64 --prefetch on --families F \
       --lead 0 --lane-store --lane-store-words 32
   python3 model/wgu_throughput.py --seed 2 --random-masks 1000 --sizes 2 1 \
       --arbiters round-robin --row-queue-depth 64 --prefetch on --families random \
       --lead 0 --lane-store

The table-write run on random masks added ``--store-source writes`` and was
made at size 2 only. The family lists are the following.

=====  ======================================================================
List   Families
=====  ======================================================================
S6     empty leading and middle bands, short rows leading and mixed, 4 short
       rows per word, short rows to slot 120 (the list of run 148)
S7     S6 and the empty trailing band
S1     long row, long last row, 1 short row per word, short rows to slot 120
=====  ======================================================================

The worst pass of each run is given in the following table, in cycles,
with the stream on write of run 148 on the same masks.

===============================================  ========  ========  ========
Samples                                          On write  Store     Writes
===============================================  ========  ========  ========
200 masks of S6, size 2, in order                1,397     1,384     not run
200 masks of S7, size 2, in order                not run   1,385     1,402*
200 masks of S7, size 2, backwards               not run   1,385     not run
200 masks of S1, size 1, 32-word store           not run   1,305     not run
1,000 random masks, size 2                       1,395*    1,382*    1,399*
1,000 random masks, size 1                       not run   1,199     not run
===============================================  ========  ========  ========

The on-write figures of S6 were run again here with the same result, and the
one of the random masks is run 148's. The store gave the same figures in
order and backwards, the worst of them short rows to slot 120 at size 2. The
table-write source missed 1,400 on these masks, with short rows to slot 120
at 1,402 cycles and the empty middle band at 1,401. The random masks miss
1,370 at size 2, by 12 cycles with the store.

A scratch copy of the model in which the store's row issue also waited for
the table's last write, so that the walkers pop 7 cycles after it as on
write, gave 1,383 cycles at size 2 in order and 1,376 backwards on the masks
of section 5 (1,203 and 1,196 at size 1), and 1,398 over the 200 masks of S7
in order.


7 Cost
======

The store takes the place of the row queue in every lane. Its flops are
given in the following table by function, for one lane with a 32-word
store.

======================================================  ==========
Item                                                    Flops
======================================================  ==========
Word store, 32 words of four 11-bit ends                1,408
Written and nonempty flags, one each a word             64
Row issue (word, row, previous end, token, window)      20
Store read and row registers                            65
Stage of four 21-bit rows, with its pointers            91
Row queue of 64 rows, pointers, count, last end and     -1,381
owed credits (removed)
Net                                                     267
======================================================  ==========

At size 2 that is about 530 flops a tile and 2,140 for the block. At size 1
it is 267 a tile, and a store of the whole lane would add 1,472 a tile more.
The top gains about 56 flops, because the row port's command and pin
registers carry two 11-bit ends and a half select instead of one 16-bit end,
and the load decoder's tile class takes its unused fourth value for row
pointers. The sequencer's stream is kept for the refill and the upper half
at size 1. The row port grows by about 4 pins a tile and the load port by 1.

The store's read multiplexer (32 to 1 of 44 bits) is of the size of the
queue's that it replaces (64 to 1 of 21 bits). The flags add a read of the
neighbouring words' ends and two 11-bit compares on every write, and the
issue a find-first over 32 flags. The load decoder adds a fixed permutation
of the beat on its chunk path. None of this was synthesized.


8 Result
========

In the model, lane word stores kept every full mask that was run within
1,400 cycles, in all six load orders, with or without lead. Without lead the
worst full pass is 1,370 cycles at size 2 and 1,302 at size 1 with the
32-word store on the study's masks, and 1,385 over 200 masks of the tightest
families. The pass no longer depends on the load order, because every order
leaves the stores complete 7 cycles after the last beat. The following table
compares the worst full pass other than random, at size 2, in cycles.

===========================================  ==========  ==========  ==========
Case                                         Today       On write    Store
===========================================  ==========  ==========  ==========
Table in beat order, no lead                 1,723       1,389       1,370
Reload or backwards, no lead                 1,716       1,700       1,370
Table in beat order, lead 300                1,423       1,373       1,367
Reload or backwards, lead 300                not run     1,400       1,367
200 masks of S6, no lead                     not run     1,397       1,384
Flops added                                  n/a         57 (top)    about 2,140
                                                                     (tiles) and
                                                                     56 (top)
===========================================  ==========  ==========  ==========


9 Decision
==========

In the model, the lane word store meets the 1,400-cycle bound on every full
mask that was run and in every load order, with a margin of 30 cycles at
size 2 over the study's masks, 15 cycles over 200 masks of the tightest
families, and 95 cycles at size 1 with the 32-word store (1,305 over 200
masks). That margin holds only with the stores written from the accepted
beats and the pass starting before the table's own last write, which the
wording of the Interface Specification, section 4.5, would have to allow. A
pass that also waits for the table left 2 cycles over the 200 masks, and
stores written from the table writes over the row port missed the bound by 2
cycles (1,402). The random masks miss 1,370 cycles at size 2 by 9 to 12
cycles, as today's sequencer at rest does by 6 (run 123).

The change touches the RTL of the top and the tile, replaces the plan's row
prefetch, and needs the design review before any RTL is written. The RTL is
not changed in this run, so the pass without lead stays a listed miss of the
design (``make bench-no-lead`` and the sign-off bench, 1,658 cycles).

The change was then written into the plan's section 12 and the Interface
Specification, and reviewed by a reviewer who read only the requirements
and the changed documents (Sieg-WGU Design Review, section 5). The review
found two blocking cases. A pass commanded after a ``clk`` reset without a
new load must refill the stores from the single-port table, about 248
reads, and takes about 1,600 cycles on the tightest family, against the
1,400 that the specification holds it to. On the plan's own estimates the
tile's utilization comes to 62.0% to 63.4% against its 62% target in the
frozen outline. It also found that the one-cycle issue does not fit the
1.4 GHz cycle as planned, and that five rules must be stated before RTL.
The change was therefore not adopted, and the review is kept in the Sieg-WGU
Design Review, section 5.

This is the third attempt at the bound, after the row prefetch (runs 120
to 122, which needs about 300 cycles of lead) and the stream from the table
writes (run 148, which misses after a reload). None meets 1,400 cycles for
every full pass as specified, so the miss stands in signoff/pending with
its best figure. The review names the fixes that a fourth attempt would
need: a specification rule that the row pointers are loaded again after
``rst_n``, or stores that keep their words through the reset, a synthesis
trial of the tile with every item counted, and a two-stage issue.

The same reasoning applies to today's sequencer. After a ``clk`` reset its
record of empty rows reads "not empty" until the table is loaded again
(Interface Specification, section 9.1), and its prefetch reads the table
again from the pass command, so a pass commanded soon after the reset
without a new load is the case without lead. No bench run covers it, and
it was not run here.


10 Not Checked
==============

The latencies of section 3 were set from the register stages of RTL that
was not written, and none was measured. The margin without lead moves one
cycle with every cycle of the beat-to-store latency. The calibration of run
121 covers the walkers, the store partition and the done path behind the
stage, not the lane stores or the row issue. The issue skips empty words by
a find-first over 32 flags in one cycle, which was not timed.

The model reads the final table contents, so a reload writes the same words
again. A reload with new contents replaces the words in the stores in the
same way, and its pass is the pass of the new table, but it was not run.
Load orders other than the six were not run. In the model a pass depends on
the load only through the edge that accepts its last beat.

A pass after a ``clk`` reset without a new load refills the stores from the
table and was not modelled. Passes of fewer than 1,024 rows, back-to-back
passes, loads of other kinds during the row-pointer load, dropped beats and
a ``clk`` reset during the load were not run. Only round robin was run.

The flop counts are estimates from the functions listed, without synthesis,
timing or placement. The tile's utilization, its frozen outline and its pin
plan were not checked against the change. The worst figures rest on samples
of 20 to 200 masks a family and 1,000 random masks. Between 20 and 200 masks
the size-2 margin fell from 30 to 15 cycles, so other masks may take more of
it.
