================================
Run 121: Cycle Model Calibration
================================

The cycle model in ``model/wgu_throughput.py`` took its latencies from the
plan's pipeline stages, and its pass lengths had never been compared with the
RTL. In this run the latencies were measured on the RTL of commit 21e77d9 and
put into the model, and the model was then run on the exact masks of the RTL
runs. With the measured latencies and four structural corrections, the model
gives the RTL's PASS_CYCLES to the cycle on all 19 masks that were run.


1 Measurement
=============

The top was simulated in Verilator 5.046 at both sizes, with a scratch
testbench that loads a mask through the load port, writes a pass command of
1,024 rows and reads PASS_CYCLES after done. Probes on the sequencer, the
walkers, the store, the lanes and the control logic record the cycle of every
event for which the model has a latency. Cycles are counted from the edge at
which the command is applied, so that done falls on the cycle that
PASS_CYCLES gives. Each pipeline interval below took one value over all of
its events (8,192 requests and grants, 1,032 row commands at size 2), and the
intervals that include a wait are given at their smallest. The table read to
the first row command of its word took 5 cycles when the other lane of the
tile held the row port.

The following lines of the event log of the random mask of seed 1 (size 2)
show lane 0 from the command to done. The columns are the cycle, the event,
the lane and a value.

.. code-block:: none

   2829 command_write 0 0
   2830 pass_state 0 1
   2838 table_read 0 0
   2842 send 0 0
   2845 row_at_tile 0 0
   2846 walker_pop 0 0
   4177 bank_grant 0 6
   4195 accumulator_write 0 1
   4196 lane_end 0 0
   4199 done_bit 0 1369

The measured latencies are compared with the model's earlier ones in the
following table, in cycles.

========================================  =======  ========
Step                                      Before   Measured
========================================  =======  ========
Command applied to first table read       1        8
Table read to first row command           2        4
Row command to push into the row queue    3        3
Push to first possible pop                0        1
Pop to first request of the row           0        1
Walker's row credit to next row command   3        4
Request issue to bank request             2        2
Bank grant to next request                3        3
Last bank grant to lane end               25       19
Lane end to done                          3        3
Command applied to walkers' first pop     3        7
========================================  =======  ========

The front end is the largest change. The command passes the load decoder's
interlock (2 cycles), the control logic (2 more) and the sequencer's start
(4 more) before the first table read, so the first grant comes 19 cycles after
the command instead of 8. The tail is 6 cycles shorter than assumed. From the
last grant, the response reaches the tile after 4 cycles, the adder output
after 13 more, the accumulator write after 1 and the lane end after 1.


2 Model Changes
===============

The latencies were set to the measured values, and four rules of the RTL
were added to the model, because latencies alone left it 12 cycles short on
the first mask.

* A lane's word buffer empties at the edge after its last row command, so
  the lane can read the table again only in the following cycle. A lane
  therefore takes a word every 8 cycles at best, which is 0.5 rows a cycle.
* The walker issues the first request of a row in the cycle after its pop,
  and pops the next row in the cycle of the current row's last request, so
  rows follow without a gap once the queue holds them.
* A dropped empty row returns its credit from the push at the tile, a cycle
  before a popped row would, and the walker sends one credit a cycle.
* The end token is modelled. It takes a row command and a credit, and a lane
  ends no earlier than a cycle after the token's pop. An empty pass of
  1,024 rows takes 17 cycles.

The model also writes and reads masks as a testbench loads them
(``--write-mask`` and ``--mask``, one hex value a line), so that a model run
and an RTL run can use the same mask. The following commands give the first
mask of the table and its model figure.

.. code-block:: none

   python3 model/wgu_throughput.py --write-mask MASK --families random --sizes 2 --seed 1
   python3 model/wgu_throughput.py --mask MASK --sizes 2 --arbiters round-robin


3 Model against RTL
===================

Each mask was made with ``--write-mask`` at the seed given, run on the RTL and
run in the model before and after the change. The pass lengths are given in
the following table, in cycles.

==================  ====  ====  ========  ============  ===========
Family              Size  Seed  RTL       Model before  Model after
==================  ====  ====  ========  ============  ===========
random              2     1     1369      1357          1369
random              2     2     1366      1345          1366
random              2     3     1353      1348          1353
random              2     4     1353      1364          1353
random              2     5     1354      1357          1354
empty leading band  2     6     1351      1346          1351
short rows leading  2     7     1564      1436          1564
1 short row a word  2     8     1639      1510          1639
long last row       2     9     1287      1282          1287
short rows mixed    2     10    1433      1363          1433
random              1     2     1217      1178          1217
random              1     3     1201      1183          1201
random              1     4     1185      1172          1185
random              1     5     1204      1170          1204
empty leading band  1     6     1189      1175          1189
short rows leading  1     7     1605      1376          1605
1 short row a word  1     8     1834      1577          1834
long last row       1     9     1147      1142          1147
short rows mixed    1     10    1451      1280          1451
==================  ====  ====  ========  ============  ===========

Five further masks (an empty pass, one lane with 1,024 nonzeros in one row,
single requests alone and colliding at one bank) also agree exactly (17, 1,064,
41, 42 and 43 cycles). The earlier model was up to 39 cycles off on random
masks and up to 257 on short rows, because it fed the lanes rows faster than
the sequencer does.


4 Study with Measured Latencies
===============================

The study of the Model Throughput Run was repeated with the following command
(seed 1, 150 random masks, 20 of every other family). It took 52 s and exited
with status 1.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --random-masks 150 --other-masks 20 --sizes 2 1

The largest pass of each family with round robin and today's queues (4
entries, no prefetch) is given in the following table, in cycles. A figure
over the limit is marked with an asterisk.

=====================  ==========  ==========  ==========  ==========  =====
Family                 Size 2      Size 2      Size 1      Size 1      Limit
                       before      after       before      after
=====================  ==========  ==========  ==========  ==========  =====
random                 1382*       1385*       1194        1228        1370
empty leading band     1372        1371        1191        1189        1400
empty middle band      1376        1381        1185        1190        1400
empty trailing band    1376        1381        1195        1187        1400
short rows leading     1445*       1568*       1383        1612*       1400
short rows mixed       1388        1458*       1288        1461*       1400
long row               1300        1305        1151        1156        1400
long last row          1293        1298        1155        1160        1400
1 short row per word   1518*       1647*       1595*       1852*       1400
2 short rows per word  1480*       1609*       1525*       1782*       1400
3 short rows per word  1437*       1566*       1467*       1724*       1400
4 short rows per word  1409*       1538*       1393        1650*       1400
=====================  ==========  ==========  ==========  ==========  =====

Random masks at size 2 do not meet 1,370 cycles with round robin. Of the 150
masks, 25 take longer, and the worst takes 1,385 cycles (mean 1,360.2). The
most-left arbiter stays within the limit (at most 1,363). Every short-row
family now fails at both sizes, and short rows mixed joins them.


5 Prefetch Sizing
=================

The prefetch study of Run 120 was repeated at size 2 with the measured
latencies (seed 1, 150 random masks, 20 of every other family, round robin).
The modelled prefetch keeps the RTL's latencies of today's sequencer and
lets the walkers pop 7 cycles after the command, as the command reaches the
lanes today. The command is applied once the prefetch has come to rest. The largest pass with prefetch on is given in the following
table, in cycles.

=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Family                 Q=4    Q=8    Q=16   Q=24   Q=32   Q=48   Q=64   Q=96   Limit
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====
random                 1376*  1376*  1376*  1376*  1376*  1376*  1376*  1376*  1370
empty leading band     1365   1365   1365   1365   1365   1365   1365   1365   1400
empty middle band      1367   1367   1367   1367   1367   1367   1367   1367   1400
empty trailing band    1360   1360   1360   1360   1360   1360   1360   1360   1400
short rows leading     1559*  1521*  1499*  1477*  1455*  1411*  1375   1361   1400
short rows mixed       1443*  1393   1357   1359   1359   1359   1359   1359   1400
long row               1280   1280   1280   1280   1280   1280   1280   1280   1400
long last row          1279   1279   1279   1279   1279   1279   1279   1279   1400
1 short row per word   1607*  1536*  1448*  1360   1290   1290   1290   1290   1400
2 short rows per word  1591*  1540*  1496*  1452*  1408*  1320   1310   1310   1400
3 short rows per word  1550*  1508*  1477*  1451*  1420*  1363   1306   1301   1400
4 short rows per word  1529*  1488*  1466*  1444*  1422*  1378   1334   1312   1400
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====

At the chosen depth of 32, four families now fail: short rows leading
(1,455), and 2, 3 and 4 short rows per word (1,408 to 1,422). The smallest
swept depth at which every full mask passes is 64, where short rows leading
takes 1,375 cycles. Every full mask also passed back-to-back at a depth of
64 (at most 1,367). At size 1 every family passes from a depth of 48 (at most
1,348), and a depth of 32 fails 2 short rows per word by 7 cycles. At a depth
of 32, 3 of the 150 random masks exceed 1,370, and the worst (1,376) is the
same at every depth.

The prefetch also needs more time now. The largest pass at a depth of 64
against the cycles from table stable to command is given in the following
table (size 2, 20 masks of each short-row family, which are other masks than
above because no random masks were drawn first).

=====================  ====  ====  ====  ====  ====  ====
Family                 0     64    128   192   256   320
=====================  ====  ====  ====  ====  ====  ====
short rows leading     1540  1476  1412  1372  1372  1372
short rows mixed       1375  1363  1363  1363  1363  1363
1 short row per word   1593  1529  1465  1401  1337  1290
2 short rows per word  1576  1512  1448  1384  1320  1290
3 short rows per word  1536  1472  1408  1344  1310  1310
4 short rows per word  1501  1437  1373  1336  1336  1336
=====================  ====  ====  ====  ====  ====  ====

Every family passes from 256 cycles on, against 128 in Run 120.


6 Result
========

With the RTL's own latencies, random masks miss the specification's 1,370
cycles with round robin, by up to 15 cycles without prefetch and 6 with it.
The row queue depth of 32 chosen in Run 120 is not enough. A depth of 64
passes every full mask at size 2, provided the table is stable at least 256
cycles before the pass command. By the queue area of Run 120 that is about
1,360 um² a tile instead of about 690. The slow row supply follows from the
sequencer's word cycle of 8 cycles and the credit loop of 8 cycles for 4
credits, and shortening either would help the short-row families more than
depth does.


7 Not Checked
=============

The testbench used for the measurements is a scratch bench and is not part of
the repository. It ran one pass after reset at each size, so the arbiter
pointers started from reset, and it loaded no row operands or activations.
Back-to-back passes, loads during a pass and passes of fewer than 1,024 rows
were not measured. The prefetch RTL now in progress was not simulated, so its
start latencies and the 7-cycle walker start in the prefetch figures are
assumptions. The top-level testbench's workload figure (1,361 cycles) was not
rerun, and its mask was not fed into the model, because the testbench makes
its masks with its own generator. The walker's index prefetch and the
accumulator write stall are not modelled. Neither stalled a request in these
runs.
