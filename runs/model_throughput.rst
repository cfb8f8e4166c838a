Model Throughput Run
====================

1 Run
-----

The cycle model in ``model/wgu_throughput.py`` simulates a pass from the
command to done. The sequencer reads the lane-major row-pointer table one word
a cycle, skips empty words, and serves in round robin the lanes that have row
credits and an empty word buffer. Each tile takes one row command a cycle. The
lane drops an empty row at its queue input, and the walker issues one column
request a cycle against its eight request credits. The store queues each
lane's requests in order, and each of the 16 banks (bank = column mod 16)
grants one head request a cycle. A lane whose head lost waits. Each lane's
stream ends with an end token, and the pass ends 19 cycles after the last
grant, plus the done path. Columns are distinct and in order within a row, as
in a mask.

The latencies were measured on the RTL in Run 121, where the model gives the
RTL's PASS_CYCLES to the cycle on 19 masks at both sizes. They are given in
the following table, in cycles.

========================================  =======
Step                                      Cycles
========================================  =======
Command applied to first table read       8
Table read to first row command           4
Row command to push into the row queue    3
Push to first possible pop                1
Pop to first request of the row           1
Walker's row credit to next row command   4
Request issue to bank request             2
Bank grant to next request                3
Last bank grant to lane end               19
Lane end to done                          3
Command applied to walkers' first pop     7
========================================  =======

A lane can read the table again from the cycle after its last row command,
so a lane takes at most one word every 8 cycles.

The run was made with the following command on one core. It took 52 s and
exited with status 1, because the round-robin arbiter misses limits.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --random-masks 150 --other-masks 20 --sizes 2 1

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
   2           random                 round-robin  150    1330  1360.2  1385  1370   FAIL
   2           random                 most-left    150    1321  1340.3  1363  1370   pass
   2           empty leading band     round-robin  20     1337  1360.2  1371  1400   pass
   2           empty leading band     most-left    20     1331  1339.5  1352  1400   pass
   2           empty middle band      round-robin  20     1341  1358.7  1381  1400   pass
   2           empty middle band      most-left    20     1332  1338.6  1352  1400   pass
   2           empty trailing band    round-robin  20     1342  1364.3  1381  1400   pass
   2           empty trailing band    most-left    20     1327  1340.1  1361  1400   pass
   2           short rows leading     round-robin  20     1531  1547.5  1568  1400   FAIL
   2           short rows leading     most-left    20     1517  1529.8  1544  1400   FAIL
   2           short rows mixed       round-robin  20     1420  1436.7  1458  1400   FAIL
   2           short rows mixed       most-left    20     1420  1446.2  1471  1400   FAIL
   2           long row               round-robin  20     1263  1281.8  1305  1400   pass
   2           long row               most-left    20     1254  1265.0  1277  1400   pass
   2           long last row          round-robin  20     1262  1283.3  1298  1400   pass
   2           long last row          most-left    20     1262  1268.3  1278  1400   pass
   2           1 short row per word   round-robin  20     1602  1621.7  1647  1400   FAIL
   2           1 short row per word   most-left    20     1596  1605.0  1616  1400   FAIL
   2           2 short rows per word  round-robin  20     1576  1589.0  1609  1400   FAIL
   2           2 short rows per word  most-left    20     1561  1573.4  1586  1400   FAIL
   2           3 short rows per word  round-robin  20     1539  1553.2  1566  1400   FAIL
   2           3 short rows per word  most-left    20     1529  1537.8  1547  1400   FAIL
   2           4 short rows per word  round-robin  20     1507  1520.5  1538  1400   FAIL
   2           4 short rows per word  most-left    20     1496  1504.7  1513  1400   FAIL
   1           random                 round-robin  150    1183  1204.3  1228  1370   pass
   1           random                 most-left    150    1179  1197.2  1217  1370   pass
   1           empty leading band     round-robin  20     1173  1181.5  1189  1400   pass
   1           empty leading band     most-left    20     1165  1170.0  1182  1400   pass
   1           empty middle band      round-robin  20     1172  1179.7  1190  1400   pass
   1           empty middle band      most-left    20     1163  1174.8  1185  1400   pass
   1           empty trailing band    round-robin  20     1175  1179.5  1187  1400   pass
   1           empty trailing band    most-left    20     1154  1170.3  1187  1400   pass
   1           short rows leading     round-robin  20     1588  1600.0  1612  1400   FAIL
   1           short rows leading     most-left    20     1588  1597.1  1609  1400   FAIL
   1           short rows mixed       round-robin  20     1425  1445.2  1461  1400   FAIL
   1           short rows mixed       most-left    20     1424  1456.5  1478  1400   FAIL
   1           long row               round-robin  20     1135  1146.0  1156  1400   pass
   1           long row               most-left    20     1132  1138.5  1147  1400   pass
   1           long last row          round-robin  20     1138  1150.5  1160  1400   pass
   1           long last row          most-left    20     1132  1140.2  1148  1400   pass
   1           1 short row per word   round-robin  20     1829  1840.2  1852  1400   FAIL
   1           1 short row per word   most-left    20     1826  1832.0  1837  1400   FAIL
   1           2 short rows per word  round-robin  20     1762  1774.4  1782  1400   FAIL
   1           2 short rows per word  most-left    20     1760  1768.0  1778  1400   FAIL
   1           3 short rows per word  round-robin  20     1697  1709.0  1724  1400   FAIL
   1           3 short rows per word  most-left    20     1693  1701.2  1711  1400   FAIL
   1           4 short rows per word  round-robin  20     1632  1642.5  1650  1400   FAIL
   1           4 short rows per word  most-left    20     1625  1636.0  1641  1400   FAIL
   ==========  =====================  ===========  =====  ====  ======  ====  =====  ======
   round-robin arbiter: FAIL

The empty bands and long rows pass with both arbiters, so the lane-major
table and the skipping of empty words hold the pass within its limit there.
Round robin remains the chosen arbiter. At size 2 it fails the random limit,
and at both sizes it fails every family that starts its lanes with short rows
and short rows mixed. The most-left arbiter fails the same short-row families.

3 Random Masks with Round Robin
-------------------------------

With round robin, 25 of the 150 random masks at size 2 exceed 1,370 cycles,
and the worst takes 1,385. The last grant of a pass comes 22 cycles before
done (19 to the lane end and 3 to done), so the request phase (command to
last grant) runs from 1,308 to 1,363 cycles. Of that, 19 cycles pass from the
command to the first grant. The worst mask would need its last grant by cycle
1,348, so a shorter tail alone cannot meet the limit. A pass whose rows are
prefetched before the command starts sooner (Run 121), but still reaches
1,376 cycles.

Granting the lane with the most requests left passes (at most 1,363 cycles).
However, it needs an 8-way comparison of 11-bit counts in the grant cycle,
which also drives the bank address.

4 Short Leading Rows at Size 2
------------------------------

A lane of length-1 rows takes one nonzero per row command. At size 2, one
table word a cycle for eight lanes and one row command a cycle for the two
lanes of a tile each give a lane at most 0.5 rows a cycle. A lane's own word
cycle (4 cycles from the table read to the first row command, 4 commands,
and the next read a cycle after the last) and its credit loop (4 credits
over 8 cycles from row command to returned credit) allow 0.5 as well. The 896
leading rows of length 1 therefore take well over 224 cycles for 112
nonzeros per lane, and the pass misses 1,400 cycles with either arbiter and
at both sizes.

Each of these limits was raised in turn on the same 20 masks, with the
following command and the options in the table (round robin, size 2).

.. code-block:: none

   python3 model/wgu_throughput.py --sizes 2 --families "short rows leading" OPTIONS

========================================================  ====  ======  ====
Options                                                   Min   Mean    Max
========================================================  ====  ======  ====
none (as built)                                           1528  1546.0  1576
``--row-queue-depth 8``                                   1502  1521.3  1548
``--table-reads 2 --row-commands 2``                      1526  1545.3  1563
``--table-reads 2 --row-commands 2 --row-queue-depth 8``  1364  1376.6  1392
========================================================  ====  ======  ====

Only the three changes together meet the limit. They need a second table read
port or a split table, a wider row-command port and eight row-queue entries
per lane. The change taken instead is a prefetch of row commands into deeper
lane queues before the pass command. Run 120 sized it at 32 entries. With the
measured latencies, Run 121 finds that every full mask passes at size 2 only
from 64 entries, and only when the table is stable at least 256 cycles
before the command.

5 Not Modelled
--------------

Load writes during the pass (lane reads have priority over them), the
walker's index prefetch and the accumulator write stall are not modelled.
Neither stall was seen in the RTL runs of Run 121. The empty-word flags are
exact in the model, whereas the sequencer sets a flag whenever it cannot
tell, for example after a reset or loads out of order. The option
``--keep-empty-rows`` gives the earlier treatment of empty rows, which queued
them and gave each a walker cycle.
