==============================
Run 120: Row Command Prefetch
==============================

A lane that starts with many short rows waits for row commands. At size 2 the
sequencer reads one table word a cycle for eight lanes, and each tile takes
one row command a cycle for its two lanes, so a lane receives at most one row
every other cycle. The plan review gave a mask on which this alone breaks the
1,400-cycle limit: in every lane, slots 0, 4, ..., 120 hold one nonzero each,
slot 127 holds the other 993, and all other slots are empty. The fix is a
prefetch. The sequencer reads the table and sends row commands into deeper
lane queues before the pass command arrives, so the pass finds up to Q rows
per lane already queued. This run sizes Q with the cycle model.


1 Model Changes
===============

The short-row families of the following table were added. In each, every
table word of a lane except the last holds k rows of one nonzero in its first
k slots, and the lane's last slot holds the rest. Every lane holds 1,024
nonzeros and the columns are random. At size 2 the first family is exactly
the review's mask. At size 1 a lane has 64 words, so the families hold 63
words of short rows, which is harsher.

======================  ===  ====================  ====================
Family                  k    Last slot, size 2     Last slot, size 1
======================  ===  ====================  ====================
1 short row per word    1    993                   961
2 short rows per word   2    962                   898
3 short rows per word   3    931                   835
4 short rows per word   4    900                   772
======================  ===  ====================  ====================

The lane now drops an empty row at its queue input, as the walker RTL does.
An empty row therefore takes no queue entry and no walker cycle, but it still
takes a row-command cycle at its tile and its share of a table read. Before
this change the model queued it and gave it a walker cycle. The old
families' figures moved by at most a few cycles.

The prefetch is selected with ``--prefetch`` and the queue depth with
``--row-queue-depth``. The modes are given in the following table.

==============  ===========================================================
Mode            Sequencer start
==============  ===========================================================
off             one cycle after the pass command, as today
on              before the command, until every lane's credits are spent
back-to-back    when the previous pass over the same table has sent its
                streams, while that pass finishes
==============  ===========================================================

With ``on`` the command is applied once the prefetch has come to rest, or
after ``--prefetch-cycles`` cycles when that is given. With
``back-to-back`` the next command is applied in the cycle in which the
previous pass sets done, which leaves the prefetch the least time. The
walkers pop prefetched rows from 3 cycles after the command. Off is also the
case of a command written in the same cycle in which the table load ends,
because the sequencer can then start no earlier.


2 Runs
======

Every Q and mode was run with the following command, two at a time, with seed
1, 150 random masks and 20 masks of every other family. Each run took about
90 s and exited with status 1, because every one misses the random limit at
size 2 (section 3).

.. code-block:: none

   python3 model/wgu_throughput.py --sizes 2 1 --arbiters round-robin \
       --row-queue-depth Q --prefetch MODE

The short-row families were run again with 100 masks at Q of 24, 32 and 48,
with ``--other-masks 100 --prefetch on``, and at Q of 32 with
``--prefetch-cycles`` of 0 to 256.


3 Results
=========

The largest pass of every family at size 2 with prefetch on is given in the
following table, in cycles. A figure over the limit is marked with an
asterisk.

======================  =====  =====  =====  =====  =====  =====  =====  =====
Family                  Q=4    Q=8    Q=16   Q=24   Q=32   Q=48   Q=64   Limit
======================  =====  =====  =====  =====  =====  =====  =====  =====
random                  1377*  1377*  1377*  1377*  1377*  1377*  1377*  1370
empty leading band      1366   1366   1366   1366   1366   1366   1366   1400
empty middle band       1368   1368   1368   1368   1368   1368   1368   1400
empty trailing band     1361   1361   1361   1361   1361   1361   1361   1400
short rows leading      1442*  1434*  1418*  1402*  1386   1359   1362   1400
short rows mixed        1396   1369   1360   1360   1360   1360   1360   1400
long row                1281   1281   1281   1281   1281   1281   1281   1400
long last row           1280   1280   1280   1280   1280   1280   1280   1400
1 short row per word    1495*  1463*  1399   1335   1291   1291   1291   1400
2 short rows per word   1471*  1455*  1423*  1391   1359   1300   1311   1400
3 short rows per word   1430*  1420*  1398   1379   1356   1315   1302   1400
4 short rows per word   1406*  1398   1382   1366   1350   1318   1313   1400
======================  =====  =====  =====  =====  =====  =====  =====  =====

Back-to-back passes gave the same figures within 7 cycles (short rows
mixed 1,367 at Q of 16 and above), so the end of a pass leaves the next
prefetch enough time on these masks. Without prefetch the depth changes
nothing, because the queues never fill. The figures without prefetch are
given in the following table, the same at every Q from 4 to 64 except
short rows mixed (1,388 at Q of 4, 1,380 from 16).

======================  =============  ========
Family                  Size 2, off    Limit
======================  =============  ========
random                  1382           1370
short rows leading      1445           1400
1 short row per word    1518           1400
2 short rows per word   1480           1400
3 short rows per word   1437           1400
4 short rows per word   1409           1400
======================  =============  ========

The other families pass without prefetch, as before. At size 1 a lane has
its tile's row port to itself. There, the depth matters even without
prefetch, and every family passes with prefetch from Q of 8 (1 short row
per word 1,374 on, 1,406 off).

With 100 masks, short rows leading reached 1,412 cycles at Q of 24, 1,396 at
32 and 1,368 at 48. The other short-row families stayed at 1,397 or less
from Q of 24.

The random family misses 1,370 at every Q, by 7 cycles with prefetch and
12 without, and the queue depth does not change it. The miss rests on the
25 cycles that the model allows from the last grant to the last accumulator
write. With 13, the figure of the planned pipeline stages, the random masks
took at most 1,370 cycles without prefetch and 1,365 with it at Q of 32.

The review's mask is compared before and after in the following table (size
2, round robin, the same 20 masks in both runs).

================================  ====  ======  ====
Configuration                     Min   Mean    Max
================================  ====  ======  ====
Q of 4, no prefetch (today)       1473  1492.7  1518
Q of 32, prefetch on              1258  1271.9  1291
================================  ====  ======  ====


4 Prefetch Time
===============

The prefetch needs time to fill the queues. At Q of 32 a full prefetch of
the review's mask sends 128 row commands per lane, which takes about 256
cycles at size 2, because the empty rows are sent and dropped too. The
largest pass against the time from table stable to command is given in the
following table (Q of 32, size 2, 20 masks).

======================  ====  ====  ====  ====  ====  ====  ====  ====
Family                  0     32    64    96    128   160   192   256
======================  ====  ====  ====  ====  ====  ====  ====  ====
short rows leading      1454  1422  1396  1396  1396  1396  1396  1396
short rows mixed        1374  1364  1364  1364  1364  1364  1364  1364
1 short row per word    1502  1470  1438  1406  1374  1342  1310  1291
2 short rows per word   1485  1453  1421  1389  1365  1365  1365  1365
3 short rows per word   1445  1413  1381  1365  1365  1365  1365  1365
4 short rows per word   1410  1378  1352  1352  1352  1352  1352  1352
======================  ====  ====  ====  ====  ====  ====  ====  ====

Every family
passes from 128 cycles on, and the review's mask still gains down to 1,291
cycles at 256. The 1,400-cycle limit therefore holds for these masks only
when the table is stable at least 128 cycles before the pass command.


5 Queue Area
============

Each queue entry holds the last flag, the 8-bit slot and the end offset. With
the end clamped to 11 bits an entry is 20 bits, or 25 with the raw 16-bit end.
Every further bit adds about 5% to the 20-bit figures. The queue alone was
synthesized at several depths (``wgu_fifo`` with WIDTH and DEPTH set, SS
libraries, 714 ps clock, ports unconstrained, no scan). The figures per tile
in the following table add the scan flop's extra 0.073 um² (0.365 against
0.292 um²) to every flop and count two lanes.

====  ==========  ==============  ============  ===============  ===========
Q     Entry bits  Cells per lane  Flops         um² per lane     um² per tile
====  ==========  ==============  ============  ===============  ===========
4     20          285             87            40.5             94
16    20          990             333           151.7            352
24    20          1475            495           225.8            524
32    20          1943            656           297.8            691
32    25          2366            816           368.5            856
48    20          2855            978           443.7            1030
64    20          3732            1299          586.8            1363
====  ==========  ==============  ============  ===============  ===========

At Q of 32 and 20 bits, 1,280 of the 1,312 flops per tile are storage, which
gives 467 um² of scan flops. The rest is the hold multiplexer of every flop
and the 32-to-1 read multiplexer. Against today's four entries, a tile gains
about 600 um² and 3,300 cells, about 10% of the routed tile's cell area
(5,736 um² in run 012).


6 Result
========

The queue depth is set to 32 entries per lane with prefetch. This is the
smallest swept depth at which every full mask passes 1,400 cycles at size 2.
The margin is small: short rows leading reached 1,386 cycles over 20 masks
and 1,396 over 100. A depth of 48 gives about 27 cycles more for another
340 um² per tile.

The prefetch as modelled follows these rules:

* The sequencer starts reading the next pass's table when no row-pointer
  packet is open, every accepted row-pointer write is in the table, and the
  previous pass has sent its streams.
* It prefetches every lane's rows up to row 1,023 while the lane has credits.
  At the pass command the lane drops queued rows at or beyond the row count.
* The walker pops a prefetched row only after the pass command.

The prefetch also needs the following of the RTL, which the model does not
cover. Prefetched rows are clamped when they enter the queue, so the
walker's clamp reference must restart with each new stream rather than at
the pass start. A row-pointer write after a prefetch makes the queued rows
stale, so the queues and the sequencer's word buffers must be emptied and
the prefetch started again. In back-to-back passes the previous pass's rows
and end token stand ahead of the next pass's rows in the same queue.


7 Not Checked
=============

The random-mask limit is missed at every depth under the 25-cycle pipeline
figure (section 3). The most-left arbiter was not run with prefetch. The end
token, the walker's index prefetch at pass start, load writes during the pass
and the drop of rows beyond the row count are not modelled, and masks were
generated with the full row count of 1,024. The 3-cycle start of the walkers
after the command and the zero-cycle gap between done and the next command
are assumptions, not measured RTL figures. The area comes from the queue
synthesized alone, without placement, clock gating or the tile's
constraints. None of these figures has been compared with the RTL's
PASS_CYCLES.
