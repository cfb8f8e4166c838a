=============================
Run 123: Random Mask Limit
=============================

With 64-row queues and the prefetch at rest, the calibrated cycle model of
Run 122 passes every full-mask family within 1,400 cycles at size 2, but its
random masks take up to 1,376 cycles against the specification's 1,370. In
this run each of those passes was split into the work of the lane that
finishes last and the cycles that lane stalled, and three changes aimed at
the largest stall were tried in the model. The RTL is not changed. The model
gained the options used here (``--breakdown``, ``--store-window``,
``--request-credits``, ``--banks``, ``--bank-map`` and the ``oldest-first``
arbiter). Their defaults leave every earlier figure as it was. The Run 122
command and the default study print the same tables as before the change, and
the model's self-checks pass.


1 Pass Breakdown
================

Done follows the last bank grant of the last lane by 22 cycles. Every lane of
a full mask holds 1,024 nonzeros and its walker issues one request a cycle.
With the prefetch at rest, the first request is ready at its bank 10 cycles
after the command (7 to the walkers' first pop, 1 to the issue and 2 to the
bank). The last lane's own work therefore bounds the pass at 10 + 1,023 + 22 =
1,055 cycles on every full mask. Every other cycle from the command to that
lane's last grant is a stall, and it is put in one of the following classes.

=======  ===================================================================
Class    Lane state in the stalled cycle
=======  ===================================================================
Lost     The head request lost its bank, and no ready request behind it was
         for an idle bank.
Blocked  The head request lost its bank while a ready request behind it was
         for a bank that granted nobody (head-of-line blocking).
Row      No request was ready, because the walker had no row two cycles
         earlier (table reads, row port and row queue).
Credit   No request was ready, because the walker had a row but no request
         credit two cycles earlier.
=======  ===================================================================

The breakdown was run with the following command on the 150 random masks of
Run 122 (seed 1, size 2, round robin). It took about 15 s.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --random-masks 150 --sizes 2 \
       --families random --arbiters round-robin --row-queue-depth 64 \
       --prefetch on --breakdown 5

It printed the following table. Masks are numbered from 0 in the order
drawn, and the last two columns give the stall cycles of all eight lanes of
the mask.

.. code-block:: none

   Mask    Pass  Lane   Bound  Lost  Blocked  Row  Credit  Lane min  Lane mean
     76    1376     0    1055    10      311    0       0       244      272.5
     15    1371     2    1055     8      308    0       0       219      271.5
    115    1371     4    1055    12      304    0       0       257      274.2
     60    1368     5    1055    11      302    0       0       253      271.4
     65    1367     0    1055    11      301    0       0       249      272.1
   mean  1347.3        1055.0   9.8    282.5  0.0     0.0     245.9      270.1

The worst pass is split into its terms in the following table, in cycles.

============================================  ======
Term                                          Cycles
============================================  ======
Command to the first bank request             10
Further grants at one a cycle                 1,023
Last grant to done                            22
Bound from the last lane's work               1,055
Bank conflicts, head-of-line blocked          311
Bank conflicts, no other request ready        10
Row-pointer table and row supply              0
Request credits                               0
Pass                                          1,376
============================================  ======

Bank arbitration makes the whole gap to the bound. The row queues never
run dry with the prefetch at rest, and eight request credits cover the
5-cycle loop from issue to returned credit. In 311 of the 321 stalled
cycles, a request behind the losing head could have used an idle bank. The
pass is also set by the unluckiest lane. In the worst mask the average lane
stalled 272.5 cycles and the last one 321, so the spread between lanes adds
about 49 cycles.

The bound does not reach the limit. It is 315 cycles below 1,370 on every
full mask, so the walker's rate is not what limits the random masks. The last
lane needs only 1,024 grants in 1,339 cycles (0.765 a cycle) to meet
1,370, and the bound would reach the limit only at a walker rate below that. The
lane rate therefore leaves room for an arbiter or queue change to meet the
limit.

Two further breakdowns give the same picture. At size 1 (``--sizes 1``,
which draws other masks than the study at both sizes) the worst pass was
1,193 cycles with 138 stall cycles, 137 of them blocked. Without the
prefetch (Run 121 settings, 4-row queues) the worst was 1,385 cycles with
12 to 17 row cycles, which include the table front end before the first row
arrives.


2 Attempts
==========

Every attempt ran the study of Run 122 with the options in the table below,
for all families at both sizes. Each run took 26 to 54 s with three runs side
by side.

.. code-block:: none

   python3 model/wgu_throughput.py --seed 1 --random-masks 150 --other-masks 20 \
       --sizes 2 1 --row-queue-depth 64 --prefetch on OPTIONS

The results are given in the following table, in cycles. The random columns
give the worst and mean pass. "Other" is the worst of the eleven other
full-mask families, whose limit is 1,400. A figure over its limit is marked
with an asterisk.

===============================================  ============  ===========  ====================  ======
Options                                          Random,       Random,      Other,                Other,
                                                 size 2        size 1       size 2                size 1
===============================================  ============  ===========  ====================  ======
``--arbiters round-robin`` (Run 122)             1,376*/1,347  1,189/1,169  1,375 short leading   1,302
``--arbiters most-left``                         1,350/1,328   1,178/1,160  1,349 empty trailing  1,289
``--arbiters oldest-first``                      1,360/1,337   1,183/1,166  1,357 empty trailing  1,291
``--arbiters round-robin --store-window 2``      1,179/1,166   1,088/1,078  1,205 4 short a word  1,229
``--arbiters round-robin --store-window 4``      1,093/1,082   1,061/1,059  1,136 4 short a word  1,218
``--arbiters round-robin --request-credits 16``  1,376*/1,347  1,189/1,169  1,375 short leading   1,302
``--arbiters round-robin --bank-map xor``        1,376*/1,346  1,193/1,170  1,377 empty leading   1,317
``--arbiters round-robin --banks 32``            1,220/1,195   1,128/1,112  1,225 4 short a word  1,262
===============================================  ============  ===========  ====================  ======

In every case the worst other family at size 1 is 3 short rows per word. No
attempt moves another family over its limit. Most-left and oldest-first were
run in one command (``--arbiters most-left oldest-first``). Its status line reports round robin
only, so it printed PASS without testing round robin.

**Arbiter.** The spread between lanes is attacked by granting the lane with
the most requests left (``most-left``) or the head that has waited longest
(``oldest-first``), in round robin among ties. Most-left brings the lanes of
a mask together (its worst mask stalled 293 to 295 cycles in every lane),
while the stall cycles of the average lane stay at 271. It meets the limit
by 20 cycles and oldest-first by 10. On 1,000 random masks of seed 2, round
robin reached 1,379, most-left 1,350 and oldest-first 1,360. Either needs an
eight-way comparison of counts or ages inside the one-cycle grant.

**Store window.** Head-of-line blocking is attacked by letting a bank grant
one of the first two or four ready requests of a lane's queue, the older one
first and one grant per lane a cycle. A window of 2 brings the worst pass to
1,179 cycles, whose last lane stalled 124 cycles (321 before). A window of 4 leaves 38
cycles over the bound. A deeper queue kept in order (16 credits) changes no
figure, because only its head can be granted. On 1,000 masks of seed 2 the
window of 2 reached 1,196. It needs a second bank request per lane at the
crossbar, a second arbitration round that depends on the first inside the
grant cycle, and a tag on each response, because responses then return out
of order.

**Bank mapping.** Folding the column's 4-bit digits by exclusive or at 16
banks moves nothing, because random columns already fall evenly on the
banks. It costs 59 cycles on a long row, whose ordered columns no longer
take the banks in turn. Thirty-two banks (column modulo 32) halve the
conflicts and give 1,220 cycles (1,220 on 1,000 masks of seed 2). They
need twice the column-bank macros of half the depth and an 8 by 32 crossbar,
against the 16 banks of the specification's macro list.


3 Result
========

The random-mask limit is set by bank conflicts behind in-order request
queues, and the last lane's own work leaves 315 cycles of margin. The
following table compares the worst random pass at size 2 before and after
each attempt, in cycles.

=========================  ======  ======  =========
Case                       Worst   Mean    To limit
=========================  ======  ======  =========
Round robin (as built)     1,376   1,347   -6
Most-left arbiter          1,350   1,328   20
Oldest-first arbiter       1,360   1,337   10
Store window of 2          1,179   1,166   191
32 banks                   1,220   1,195   150
=========================  ======  ======  =========

The store window of 2 gives the best figure for its size of change, and a
window of 4 gives 1,093. An arbiter change alone meets the limit with the
least margin.


4 Not Checked
=============

Only round robin with a window of 1 and 16 banks is calibrated against the
RTL (Run 121). The other arbiters, the store window and 32 banks use the same
latencies, and their timing and area were not estimated. The worst figures
rest on 150 masks at seed 1 and 1,000 at seed 2, with no bound on the tail.
The Blocked class counts the cycles that a reordering could have used for
that lane alone, so it is not a forecast of any change. Run 122 gives 1,191
cycles for the worst random mask at size 1, while its command gives 1,189
with the model before and after this change. The top's equivalence and
simulation checks were not run, because no RTL changed.
