Model Throughput Run
====================

1 Run
-----

The cycle model in ``model/wgu_throughput.py`` simulates a pass from the
command to done. The sequencer reads the lane-major row-pointer table one word
a cycle, skips empty words, and serves in round robin the lanes that have row
credits and an empty word buffer. Each tile takes one row command a cycle. The
lane drops an empty row at its queue input, and the
walker issues one column request a cycle against its eight request credits,
the store queues each lane's requests in order, and each of the 16 banks
(bank = column mod 16) grants one head request a cycle. A lane whose head
lost waits. The pass ends 25 cycles after a lane's last grant, plus the done
path. Columns are distinct and in order within a row, as in a mask.

The run was made with the following command on one core. It took 46 s and
exited with status 1, because the round-robin arbiter misses limits.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --random-masks 150 --other-masks 20 --sizes 2 1

The latencies of the model are given in the following table, in cycles.

======================================  =======
Step                                    Cycles
======================================  =======
Command to first table read             1
Table read to word buffer               2
Row command to the walker's queue       3
Row queue pop to the top's row credit   3
Request issue to head of store queue    2
Bank grant to the walker's credit       3
Last grant to last accumulator write    25
Lane end to done                        3
======================================  =======

The mask families are the following. Every lane holds 1,024 nonzeros in all
of them. The short-row families (k of 1 to 4) are described in Run 120.

=====================  ========================================================
Family                 Rows of each lane
=====================  ========================================================
random                 lengths from 127 uniform cut points of 0 to 1,024
empty leading band     rows 0 to 511 empty, the rest random
empty middle band      rows 256 to 767 empty, the rest random
empty trailing band    rows 512 to 1,023 empty, the rest random
short rows leading     the first seven eighths of the slots of length 1, the rest random
short rows mixed       as above, with the slots shuffled
long row               one random slot holding all 1,024 nonzeros
long last row          the last slot holding all 1,024 nonzeros
k short rows per word  every word but the last with k rows of length 1, the last slot the rest
=====================  ========================================================

2 Results
---------

The pass lengths in cycles are given in the following table, as printed by the
run. The limits are those of the Interface Specification, section 8.

.. code-block:: none

   ==========  =====================  ===========  =====  ====  ======  ====  =====  ======
   Lanes/tile  Mask family            Arbiter      Masks  Min   Mean    Max   Limit  Result
   ==========  =====================  ===========  =====  ====  ======  ====  =====  ======
   2           random                 round-robin  150    1335  1355.6  1382  1370   FAIL
   2           random                 most-left    150    1316  1335.1  1358  1370   pass
   2           empty leading band     round-robin  20     1332  1356.1  1372  1400   pass
   2           empty leading band     most-left    20     1326  1334.5  1347  1400   pass
   2           empty middle band      round-robin  20     1336  1353.6  1376  1400   pass
   2           empty middle band      most-left    20     1327  1333.5  1347  1400   pass
   2           empty trailing band    round-robin  20     1337  1359.3  1376  1400   pass
   2           empty trailing band    most-left    20     1322  1335.1  1356  1400   pass
   2           short rows leading     round-robin  20     1414  1430.5  1445  1400   FAIL
   2           short rows leading     most-left    20     1401  1413.0  1427  1400   FAIL
   2           short rows mixed       round-robin  20     1360  1374.3  1388  1400   pass
   2           short rows mixed       most-left    20     1347  1361.3  1380  1400   pass
   2           long row               round-robin  20     1258  1276.8  1300  1400   pass
   2           long row               most-left    20     1249  1260.0  1272  1400   pass
   2           long last row          round-robin  20     1257  1278.3  1293  1400   pass
   2           long last row          most-left    20     1257  1263.3  1273  1400   pass
   2           1 short row per word   round-robin  20     1473  1492.7  1518  1400   FAIL
   2           1 short row per word   most-left    20     1467  1476.0  1487  1400   FAIL
   2           2 short rows per word  round-robin  20     1447  1460.0  1480  1400   FAIL
   2           2 short rows per word  most-left    20     1432  1444.4  1457  1400   FAIL
   2           3 short rows per word  round-robin  20     1410  1424.2  1437  1400   FAIL
   2           3 short rows per word  most-left    20     1400  1408.8  1418  1400   FAIL
   2           4 short rows per word  round-robin  20     1378  1391.5  1409  1400   FAIL
   2           4 short rows per word  most-left    20     1367  1375.7  1384  1400   pass
   1           random                 round-robin  150    1160  1176.1  1194  1370   pass
   1           random                 most-left    150    1152  1166.9  1182  1370   pass
   1           empty leading band     round-robin  20     1161  1177.5  1191  1400   pass
   1           empty leading band     most-left    20     1159  1164.7  1175  1400   pass
   1           empty middle band      round-robin  20     1167  1174.0  1185  1400   pass
   1           empty middle band      most-left    20     1158  1169.2  1179  1400   pass
   1           empty trailing band    round-robin  20     1169  1176.0  1195  1400   pass
   1           empty trailing band    most-left    20     1147  1164.8  1181  1400   pass
   1           short rows leading     round-robin  20     1359  1371.0  1383  1400   pass
   1           short rows leading     most-left    20     1359  1368.1  1380  1400   pass
   1           short rows mixed       round-robin  20     1255  1272.3  1288  1400   pass
   1           short rows mixed       most-left    20     1258  1277.2  1290  1400   pass
   1           long row               round-robin  20     1130  1141.0  1151  1400   pass
   1           long row               most-left    20     1127  1133.5  1142  1400   pass
   1           long last row          round-robin  20     1133  1145.5  1155  1400   pass
   1           long last row          most-left    20     1127  1135.2  1143  1400   pass
   1           1 short row per word   round-robin  20     1572  1583.2  1595  1400   FAIL
   1           1 short row per word   most-left    20     1569  1575.0  1580  1400   FAIL
   1           2 short rows per word  round-robin  20     1505  1517.4  1525  1400   FAIL
   1           2 short rows per word  most-left    20     1503  1511.0  1521  1400   FAIL
   1           3 short rows per word  round-robin  20     1440  1452.0  1467  1400   FAIL
   1           3 short rows per word  most-left    20     1436  1444.2  1454  1400   FAIL
   1           4 short rows per word  round-robin  20     1375  1385.5  1393  1400   pass
   1           4 short rows per word  most-left    20     1368  1379.0  1384  1400   pass
   ==========  =====================  ===========  =====  ====  ======  ====  =====  ======
   round-robin arbiter: FAIL

The empty bands and long rows pass with both arbiters, so the lane-major
table and the skipping of empty words hold the pass within its limit there.
Round robin remains the chosen arbiter. At size 2 it fails the random limit
and every family that starts its lanes with short rows, except 4 short rows
per word, which misses by 9 cycles. Dropping empty rows at the lane changed
the earlier figures of the other families by at most a cycle in the mean.

3 Random Masks with Round Robin
-------------------------------

With round robin, 13 of the 150 random masks at size 2 exceed 1,370 cycles,
and the worst takes 1,382. The request phase itself (command to last grant)
runs from 1,307 to 1,354 cycles. The miss therefore depends on the 25 cycles
allowed from the last grant to the last accumulator write. The pipeline stages
of the plan (grant in cycle 2, adder and write queue in cycles 11 to 14) give
about 13. With that figure, round robin meets the limit with no margin.

.. code-block:: none

   python3 model/wgu_throughput.py --sizes 2 --families random --pipeline-latency 13
   2           random       round-robin  150    1323  1343.6  1370  1370   pass
   2           random       most-left    150    1304  1323.1  1346  1370   pass

Granting the lane with the most requests left passes with the 25-cycle figure.
However, it needs an 8-way comparison of 11-bit counts in the grant cycle,
which also drives the bank address. The lane's measured latency from grant to
accumulator write decides between the two arbiters.

4 Short Leading Rows at Size 2
------------------------------

A lane of length-1 rows takes one nonzero per row command. At size 2, one
table word a cycle for eight lanes and one row command a cycle for the two
lanes of a tile each give a lane at most 0.5 rows a cycle. The four row
credits, over a credit loop of about six cycles, allow 0.67. The 896 leading
rows of length 1 therefore take about 224 cycles for 112 nonzeros per lane,
and the pass misses 1,400 cycles with either arbiter. At size 1 the same family passes
(at most 1,383 cycles).

Each of these limits was raised in turn on the same 20 masks, with the
following command and the options in the table (round robin, size 2).

.. code-block:: none

   python3 model/wgu_throughput.py --sizes 2 --families "short rows leading" OPTIONS

========================================================  ====  ======  ====
Options                                                   Min   Mean    Max
========================================================  ====  ======  ====
none (as planned)                                         1411  1433.5  1455
``--row-queue-depth 8``                                   1411  1433.5  1455
``--table-reads 2 --row-commands 2``                      1409  1427.8  1446
``--table-reads 2 --row-commands 2 --row-queue-depth 8``  1331  1344.8  1359
========================================================  ====  ======  ====

Only the three changes together meet the limit. They need a second table read
port or a split table, a wider row-command port and eight row-queue entries
per lane. The change taken instead is a prefetch of row commands into
32-entry lane queues before the pass command, which Run 120 sizes. With it,
every full mask passes at size 2 when the table is stable at least 128
cycles before the command.

5 Not Modelled
--------------

The end token, load writes during the pass (lane reads have priority over
them), and the index prefetch at pass start are not modelled. The empty-word
flags are exact in the model, whereas the sequencer sets a flag whenever it
cannot tell, for example after a reset or loads out of order. These figures
come from the model alone and have not been compared with the RTL's
PASS_CYCLES. The option ``--keep-empty-rows`` gives the earlier treatment of
empty rows, which queued them and gave each a walker cycle.
