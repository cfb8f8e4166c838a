.. ============================================================================
.. 148_stream_on_write.rst
.. Lane row streams taken from the row-pointer writes
.. ============================================================================

=================================================
Run 148: Lane Row Streams from the Table Writes
=================================================

A full pass must take at most 1,400 cycles whatever the distribution of
rows, also when its command comes straight after the row-pointer load. Today
the sequencer opens its prefetch stream only 12 cycles after the last table
write, so a command applied as the load ends finds the lane queues empty. The
testbench's short-row case without lead reads 1,658 cycles (run 138). This
run models a sequencer that fills the lane queues from the row-pointer writes
as they are accepted, and compares it with today's sequencer on the same
masks. The RTL is not changed.


1 Change
========

A row-pointer beat gives eight table words, written one a cycle. Each lane
keeps the position of its stream, which is the next table word that it
needs. When a write reaches a lane's position and the lane's word buffer is
empty or sends its last row in that cycle, the buffer loads the word from the
write data and sends its rows as usual, and the position moves on. An empty
word only moves the position. A word that the lane cannot take stays in the
table and is read back once no row-pointer packet is open, in the cycles
without a write. The end tokens, the cut at the row count and the credits are
those of today's stream.

At size 2 a beat gives one word to each lane, so a tile's two lanes need
eight row commands every eight cycles, which its row port just takes. At
size 1 a beat gives two words to each lane. Written back to back, the second
finds the buffer busy, so the load decoder writes the first word of every
lane and then the second. The lanes then keep up with the load using today's
single word buffer, until the queue of 64 entries fills.

A packet whose first word lies below a lane's position would rewrite rows
already sent. Its header flushes the lane queues as a table write does
today, the payload is held for the 12 cycles of the flush, and every stream
restarts at its first word. A whole table loaded again from beat 0 is then
taken from the writes as before, while the words below a later first beat
must be read back after the load.

The pass still reads nothing before the last table write (Interface
Specification, section 4.5). That write comes 16 cycles after the edge that
accepts the last beat, because the beat waits behind the previous one for
seven cycles and its eight words take eight.


2 Model
=======

The model gained ``--lead``, which models the row-pointer load and applies
the command the given number of cycles after the edge that accepts the last
beat, ``--load-order`` with the packet orders of section 5,
``--stream-on-write`` and ``--lanes-alternate`` (the size-1 write order). The
family ``short rows to slot 120`` is the testbench's short-row mask, with
every column drawn alone from all 2,048 as the testbench draws it. The
existing families draw distinct columns in order. With the default options
the model gave the same figure as before the change on 480 passes (five
prefetch and store settings, both arbiters, both sizes, two masks of every
family), and its 51 self-checks pass. Five of them are new, and each was seen
to fail on a model with one step broken (no intake, no flush, no exact flag
or no wait for the last write).

The load latencies were read from the RTL of the load decoder and the
sequencer. They are not measured, and they are given in the following table,
in cycles.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
Last beat accepted to its last table write             16
The same for a packet of one beat                      9
Header cycles without a table write, each packet       2
Last table write to first table read, today            17
Table write to first row command of its word           2
Table write to first read-back of that word            4
Payload hold behind a header that flushes the queues   12
=====================================================  ======

The walkers may pop from 7 cycles after the later of the command and the
last table write, and the end tokens may go from 8 cycles after it. By these
figures today's table opens 33 cycles after the last beat is accepted,
against the 34 cycles found between the RTL's lead and the model's in run
122.


3 Runs
======

Unless stated otherwise, every run used seed 1, 150 random masks and 20 of
every other family, at both sizes, with round robin and queues of 64
entries. FAMILIES below stands for the model's twelve families. Each run of
the full study took 40 to 63 s, three at a time.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --random-masks 150 --other-masks 20 \
       --sizes 2 1 --arbiters round-robin --row-queue-depth 64 --prefetch on \
       --families FAMILIES "short rows to slot 120" [--lead L] \
       [--stream-on-write --lanes-alternate] [--load-order ORDER]

No lead means that the command is applied at the edge that accepts the last
row-pointer beat. Without ``--lead`` the command is applied once today's
prefetch has come to rest. Every run exited with status 1, because the random masks miss 1,370
cycles at size 2 (run 123).


4 Results
=========

The largest pass of each family at size 2 is given in the following table,
in cycles, for the table loaded in one packet. A figure over its limit (1,370
for random masks, 1,400 for the others) is marked with an asterisk.

======================  ==========  ==========  ==========  ==========  ==========
Family                  Today,      Today,      Today,      On write,   On write,
                        at rest     no lead     lead 300    no lead     lead 300
======================  ==========  ==========  ==========  ==========  ==========
random                  1,376*      1,412*      1,376*      1,392*      1,376*
empty leading band      1,365       1,396       1,365       1,381       1,365
empty middle band       1,367       1,406*      1,367       1,383       1,367
empty trailing band     1,360       1,406*      1,360       1,376       1,360
short rows leading      1,375       1,565*      1,375       1,389       1,373
short rows mixed        1,359       1,407*      1,359       1,375       1,359
long row                1,280       1,330       1,280       1,296       1,280
long last row           1,279       1,323       1,279       1,294       1,279
1 short row per word    1,290       1,641*      1,341       1,306       1,290
2 short rows per word   1,310       1,603*      1,296       1,326       1,310
3 short rows per word   1,306       1,560*      1,306       1,322       1,306
4 short rows per word   1,334       1,532*      1,334       1,346       1,330
short rows to slot 120  1,365       1,723*      1,423*      1,381       1,365
======================  ==========  ==========  ==========  ==========  ==========

The same figures at size 1 are given in the following table.

======================  ==========  ==========  ==========  ==========  ==========
Family                  Today,      Today,      Today,      On write,   On write,
                        at rest     no lead     lead 300    no lead     lead 300
======================  ==========  ==========  ==========  ==========  ==========
random                  1,191       1,225       1,191       1,207       1,191
empty leading band      1,178       1,214       1,178       1,194       1,178
empty middle band       1,184       1,225       1,184       1,200       1,184
empty trailing band     1,184       1,213       1,184       1,200       1,184
short rows leading      1,260       1,410*      1,260       1,272       1,256
short rows mixed        1,183       1,235       1,183       1,199       1,183
long row                1,146       1,185       1,146       1,162       1,146
long last row           1,149       1,186       1,149       1,165       1,149
1 short row per word    1,155       1,628*      1,328       1,171       1,155
2 short rows per word   1,287       1,563*      1,287       1,303       1,287
3 short rows per word   1,295       1,490*      1,295       1,311       1,295
4 short rows per word   1,273       1,423*      1,273       1,285       1,269
short rows to slot 120  1,187       1,438*      1,187       1,203       1,187
======================  ==========  ==========  ==========  ==========  ==========

Without lead, every full mask passes 1,400 cycles on write, at most 1,389 at
size 2 and 1,311 at size 1. Every lane takes every word that its credits
allow from the writes, so the pass is within a few cycles of the pass at rest
plus the 16 cycles of the last beat's writes. With 300 cycles of lead it is
the pass at rest or up to 4 cycles shorter. The margin without lead is
small. Over 200 masks of seed 3 of each of the empty leading and middle
bands, short rows leading and mixed, 4 short rows per word and short rows to
slot 120 at size 2, the worst pass was 1,397 cycles (empty middle band)
against 1,381 at rest, and 1,000 random masks of seed 2 reached 1,395. A
scratch copy of the model in which the walkers did not wait for the last
write gained 7 of those 16 cycles on the 200 masks (worst 1,390).

Today's sequencer fails without lead, up to 1,723 cycles on the testbench's
mask. That mask also takes 1,423 cycles with 300 cycles of lead, so the
specified lead is not enough in the model. The testbench's late case has 64
cycles from the last beat to the command's acknowledge, and its other cases
at least 300 to the request. On 20 further masks of the family, the model
gave 1,627 to 1,656 cycles at a lead of 50 and 1,357 to 1,392 at 320, against
the RTL's 1,671 and 1,658 without lead and 1,381 and 1,360 with it (runs 137
and 138).


5 Rewrites and Load Order
=========================

Loaded in four packets of eight beats in beat order (``four packets``), the
table gave the same worst pass as in one packet for every family at both
sizes, with either sequencer. Four other packet orders were run without
lead. ``twice`` loads the table in
one packet and again in a second, ``beat 0 again`` and ``beat 31 again``
follow the table with that beat alone, and ``backwards`` loads one beat a
packet from beat 31 down to 0. The worst full pass other than the random
family is given in the following table, in cycles.

=============  ==========  ==========  ==========  ==========
Order          Today,      On write,   Today,      On write,
               size 2      size 2      size 1      size 1
=============  ==========  ==========  ==========  ==========
in order       1,723       1,389       1,628       1,311
twice          1,723       1,389       1,628       1,311
beat 0 again   1,716       1,690       1,621       1,591
beat 31 again  1,716       1,700       1,621       1,423
backwards      1,716       1,690       1,621       1,591
=============  ==========  ==========  ==========  ==========

A second load of the whole table from beat 0 flushes at its header and is
followed again. A reload of words already streamed restarts every stream at
its first word, and a load from the last beat down leaves the lanes waiting
for word 0. In both cases the lanes take only word 0 from the writes and
read the others back after the load, so the pass is today's less 26 to 30
cycles of flush hold and stream start. A reload of
beat 31 flushes only when some lane has already taken word 31, which masks
with few rows a lane do. Backwards, every word is marked as not empty, which
also takes the long-row families at size 2 to 1,630 cycles on write and
1,646 today.

To find the lead that these orders need, the lead was swept on 20 masks of
every family (20 random). The worst full pass other than the random family
is given in the following table, in cycles. The beat 0 and backwards orders
gave the same figures.

==============================  ======  ======  ======  ======  ======  ======
Case                            0       200     250     300     350     400
==============================  ======  ======  ======  ======  ======  ======
Today, size 2                   1,712   1,512   1,462   1,412   1,373   1,373
Today, size 1                   1,623   1,423   1,373   1,323   1,298   1,298
On write, beat 0 again, size 2  1,679   1,479   1,429   1,379   1,373   1,373
On write, beat 0 again, size 1  1,586   1,386   1,336   1,298   1,298   1,298
==============================  ======  ======  ======  ======  ======  ======

A pass shortens by one cycle for every cycle of lead. On write, these orders
meet 1,400 cycles from a lead of about 280 cycles on these masks. On the
masks of section 4, a lead of 300 cycles gave at most 1,390 with beat 0
reloaded or backwards, but exactly 1,400 with beat 31 reloaded (short rows
to slot 120, size 2), and a lead of 350 gave 1,373. Today's sequencer, with
the table in one packet, meets 1,400 from about 310 cycles on these masks and
about 325 on those of section 4 (1,423 at 300, 1,375 at 350).


6 Cost
======

No beat buffer is needed. The lanes load the write data into today's word
buffers, the load decoder holds the beat for its eight writes, and the write
registers of the sequencer already hold the lane, word and data, so the
intake is decided in the cycle of the macro write. The top gains about 60
flops at size 2 and 40 at size 1, given in the following table by function.
The logic adds a 64-bit write input to every word buffer and a compare of
every lane's position at each header. It was not synthesized.

==========================================  ============  ============
Item                                        Size 2        Size 1
==========================================  ============  ============
Stream position per lane                    8 x 6         4 x 7
First word of a row-pointer header, valid   6             7
Flush request and payload hold              2             2
Row-pointer packet open, to the sequencer   1             1
Total                                       57            38
==========================================  ============  ============

At size 1 the write order can be kept instead, with a second word buffer per
lane (four of 64 data bits and about 11 of control, about 300 flops). The
worst pass without lead is given in the following table for each choice, in
cycles. The first two columns leave out the random family.

====================================  ============  ============  ============
Lane buffer at size 1                 Size 2        Size 1        Size 1,
                                                                  random
====================================  ============  ============  ============
One word, a lane's words together     1,389         1,604*        1,207
One word, lanes alternate (proposed)  1,389         1,311         1,207
Two words, a lane's words together    1,383         1,203         1,207
====================================  ============  ============  ============

At size 1, two words also let a lane read back a word while it sends the
other, which helps the short-row families after the queue fills. The
``Two words`` row has two words per lane at size 2 as well.


7 Result
========

Taking the rows from the table writes meets 1,400 cycles for every full mask
in the model when the table is loaded in beat order, whenever the command
comes after the last beat. The worst pass is 1,389 cycles at size 2 and 1,311
at size 1 over the study's masks, and 1,397 over 200 masks of the tightest
families. It costs about 60 flops at the top and the size-1 write order, and
no macro. A reload of words already streamed, or a load that is not in beat
order, still needs a lead, and 300 cycles left no margin in the model (1,400
cycles with beat 31 reloaded). Today's sequencer needs 310 to 325 cycles for
the testbench's mask, more than the 300 now specified.

The following table compares the worst full pass other than random, at size
2, in cycles.

=========================================  =============  ==========
Case                                       Today          On write
=========================================  =============  ==========
Table in beat order, no lead               1,723          1,389
Table in beat order, lead 300              1,423          1,373
Lead needed for 1,400, beat order          310 to 325     0
Reload or backwards, no lead               1,716          1,700
Reload or backwards, lead 300              not run        1,400
Reload or backwards, lead 350              not run        1,373
Flops at the top                           n/a            57
=========================================  =============  ==========


8 Decision
==========

The change is not built. It would meet the bound only for tables loaded in
beat order, with 3 cycles to spare in the model, while a reload of streamed
words or a load out of beat order still takes up to 1,700 cycles without
lead, and the specification bounds every full pass at 1,400. Its size-1 write
order also changes the load decoder. The sign-off runs that follow are made
on the frozen RTL, and the pass without lead stays a listed miss of the
design (``make bench-no-lead`` and the sign-off bench, 1,658 cycles). A
sequencer that reaches 1,400 for every load order needs the rows of a word
to reach the lanes faster than the table gives them out today, which this
run did not model.


9 Not Checked
=============

The calibration of run 121 covers the pass from a command applied with the
table loaded long before. The load latencies of section 2, the intake from
the write data, the read-back after the load, the flush at a header with its
payload hold, the walkers' wait for the last write and the end tokens from 8
cycles after the pass start lie outside it. They were read from the RTL or
set for the proposed logic, which was not written, so no figure on write has
been compared with a pass of the RTL. The no-lead margin of 3 cycles over
200 masks rests on them, mostly on the 16 cycles of the last beat.

Passes of fewer than 1,024 rows (the cut at the row count), back-to-back
passes, other loads during the row-pointer load, dropped beats and a
``clk`` reset during the load were not run. Only round robin was run, and
the size-1 write order was not checked against the load decoder's timing.
The worst figures rest on samples of 20 to 200 masks a family and 1,000
random masks, with no bound on the tail, so other masks may take the 3
cycles of margin without lead.
The flop counts are estimates from the functions listed, without synthesis
or timing. The random masks miss 1,370 cycles at size 2 in every case, by
22 cycles without lead on write and by 6 at rest.
