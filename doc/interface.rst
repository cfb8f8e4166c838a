.. ============================================================================
.. interface.rst
.. Ports, registers and behaviour seen at the pins
.. ============================================================================

================================
Sieg-WGU Interface Specification
================================


1 Design
========

Sieg-WGU computes sparse weight gradients for one tensor tile. For every
nonzero position (r, c) of a compressed-row mask of up to 1,024 rows by 2,048
columns, it adds the dot product of output-gradient row r and activation
column c over eight batch samples to the FP32 accumulator of that position.
Operands are BF16.

The block is built from a top level (``wgu_top``), four identical tile
partitions (``wgu_tile``) and one store partition (``wgu_store``). The sizing
parameter ``LANES_PER_TILE`` (written L below) is 2 in the product and 1 in
the reduced build that verification also runs. The block has
``NLANES = 4 * L`` lanes. Every rule in this document holds at both sizes
unless a size is named.

Row r of a mask belongs to lane ``r mod NLANES`` and takes row slot
``r / NLANES`` in that lane. The nonzeros of a lane are numbered k = 0 to
1,023 in row order. Nonzero k has its column index at entry k of the lane's
index list and its sum in accumulator k of the lane.


2 Ports and Clocks
==================

2.1 Top ports
-------------

The ports of ``wgu_top`` are listed in the following table. Every input and
output on ``clk`` or ``reg_clk`` is sampled or driven at the rising edge of
that clock.

=============== ===== ====== ========= ==========================================
Port            Dir   Width  Clock     Meaning
=============== ===== ====== ========= ==========================================
``clk``         in    1                core clock
``rst_n``       in    1      async     core reset, active low
``load_valid``  in    1      clk       load beat offered
``load_ready``  out   1      clk       load beat can be accepted
``load_data``   in    512    clk       load beat
``load_last``   in    1      clk       final beat of a packet
``drain_valid`` out   1      clk       drain beat offered
``drain_ready`` in    1      clk       drain beat can be accepted
``drain_data``  out   256    clk       eight FP32 accumulator words
``drain_last``  out   1      clk       final beat of a drain
``reg_clk``     in    1                register clock
``reg_rst_n``   in    1      async     register reset, active low
``reg_req``     in    1      reg_clk   access request
``reg_ack``     out   1      reg_clk   access acknowledge
``reg_write``   in    1      reg_clk   1 for a write, 0 for a read
``reg_addr``    in    16     reg_clk   byte address
``reg_wdata``   in    32     reg_clk   write data
``reg_rdata``   out   32     reg_clk   read data
``reg_irq``     out   1      reg_clk   interrupt, level, active high
``scan_en``     in    1      static    scan shift enable
``test_mode``   in    1      static    test mode
``scan_in``     in    24     by chain  scan chain inputs
``scan_out``    out   24     by chain  scan chain outputs
=============== ===== ====== ========= ==========================================

Scan chains 0 to 22 are clocked by ``clk`` and chain 23 by ``reg_clk``.
Chains 0 to 15 run through the tiles (tile t holds chains 4t to 4t+3), chains
16 to 19 through the store and chains 20 to 23 through the top. In the RTL,
``scan_out`` is held low because the chains are stitched in layout.

2.2 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Their periods are given in the
following table.

=========== ================ ================ ==============================
Clock       Functional mode  Scan shift mode  Domain
=========== ================ ================ ==============================
``clk``     0.714 ns         10 ns            datapath in every level
``reg_clk`` 4.0 ns           10 ns            register block in the top
=========== ================ ================ ==============================

In functional mode ``scan_en`` and ``test_mode`` must be 0. In scan shift
mode both are 1 and no path crosses between the clocks. Both clocks must run
whenever either reset is asserted, because each reset clears its registers
at clock edges and also clears the crossing logic in the other domain.
Outside reset, ``reg_clk`` may stop while no register access is open, and
``clk`` while no command runs and no load or drain beat is offered.


3 Register Port
===============

3.1 Handshake
-------------

The register port uses the four-phase request and acknowledge handshake with
bundled data described in the thesis on an asynchronous system bus with
dual-rail encoding, section 2.2.4 (Signaling Protocol). An access takes the
following steps, each seen at a rising edge of ``reg_clk``:

1. The requester drives ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req`` in the same cycle or later. It holds
   all of them until it sees ``reg_ack`` high.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid from that
   edge and is held until the block has seen ``reg_req`` low. For a write,
   ``reg_rdata`` has no meaning.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The requester may raise ``reg_req`` for the
   next access once it has seen ``reg_ack`` low.

Only one access is ever open. A write to a ``clk``-domain register is
acknowledged only after the ``clk`` side has applied it and has sampled a
status word after it, and that word has returned to ``reg_clk``. A read or
``reg_irq`` after the acknowledge therefore shows the effect of the write.

The bounds in the following table hold outside reset. The rebuild of the
row stores after ``rst_n`` (section 9.2) counts as reset for them: a
``clk``-domain access raised before it ends is acknowledged at most 32
``reg_clk`` cycles after the rebuild ends, and so at most 300 ``clk`` cycles
plus 36 ``reg_clk`` cycles after ``rst_n`` rises. They are upper limits for
a testbench time-out, not typical values.

===================================================== ==================
Event                                                 Bound
===================================================== ==================
``reg_ack`` rises, ``reg_clk``-domain address         4 ``reg_clk`` cycles after ``reg_req`` is sampled high
``reg_ack`` rises, ``clk``-domain address             32 ``reg_clk`` cycles after ``reg_req`` is sampled high
``reg_ack`` falls                                     4 ``reg_clk`` cycles after ``reg_req`` is sampled low
``reg_irq`` rises after done is set                   32 ``reg_clk`` cycles
``reg_irq`` shows a write to IRQ_ENABLE or STATUS     first ``reg_clk`` edge after ``reg_ack`` rises
===================================================== ==================

3.2 Register map
----------------

The registers are listed in the following table. Addresses are byte
addresses, and ``reg_addr[1:0]`` is ignored. Every address from 0x0014 to
0xFFFF is unmapped. An unmapped address reads 0, ignores writes and is
acknowledged in the ``reg_clk`` domain. A write to a read-only register is
ignored and acknowledged.

========== ============= ========= ========= =====================================
Address    Name          Domain    Access    Contents
========== ============= ========= ========= =====================================
0x0000     ID            reg_clk   RO        0x5747_0000 + L (0x5747_0002 at size 2)
0x0004     IRQ_ENABLE    reg_clk   RW        bit 0 enables the done interrupt, reset 0, bits [31:1] read 0
0x0008     COMMAND       clk       WO        command (section 3.3), reads 0
0x000C     STATUS        clk       RO, W1C   status (section 3.4), reset 0
0x0010     PASS_CYCLES   clk       RO        length of the last pass (section 3.5), reset 0
========== ============= ========= ========= =====================================

3.3 COMMAND
-----------

A write to COMMAND starts a pass, a drain or a clear. Its fields are given in
the following table. Bits not listed are ignored.

========== ================== =================================================
Bits       Field              Meaning
========== ================== =================================================
[1:0]      op                 0 none (rejected), 1 pass, 2 drain, 3 clear
[4]        row buffer         pass: row-operand buffer to read
[5]        column buffer      pass: activation buffer to read
[8]        clear after read   drain: write +0 back to every accumulator read
[26:16]    count              pass: rows N (0 to 1,024); drain: beats N (1 to 1,024 at size 2, 1 to 512 at size 1); clear: ignored
========== ================== =================================================

A command is applied in the ``clk`` domain, and only one command is waiting
or running at any time. STATUS.busy rises at the edge that applies a pass,
drain or clear and falls at the edge that sets its done bit. That edge comes
only after the command has finished with every resource it uses, as given in
the following table.

========== ====================================================================
Command    Done is set when
========== ====================================================================
pass       every lane has retired its rows and its last accumulator write (section 5.3), including any wait for open loads (section 4.5)
drain      beat N-1 has been transferred and every clear-after-read write has reached the accumulators (section 7.1)
clear      all 1,024 accumulators of every lane hold +0 (section 7.2)
========== ====================================================================

A command is ignored, and sets STATUS.command_error, when any of the
following holds:

* op is 0,
* STATUS.busy is 1 (a pass, drain or clear is waiting or running),
* a pass count is above 1,024,
* a drain count is 0 or above 1,024 at size 2 (512 at size 1).

A rejected command leaves the running command and every other status bit
unchanged. It is never queued or applied later, so firmware must wait for
done before it writes the next command.

3.4 STATUS and interrupt
------------------------

STATUS holds the bits in the following table. W1C bits are cleared by writing
1 to them. Writing 0 leaves a bit unchanged. When a bit is set by an event
and cleared by a write in the same ``clk`` cycle, the set wins. Bits of lanes
at or above ``NLANES`` read 0.

========== =================== ======== ==============================================
Bits       Name                Access   Set when
========== =================== ======== ==============================================
[0]        busy                RO       a command is waiting or running (level, not sticky)
[1]        done                W1C      a pass, drain or clear has ended
[2]        load_error          W1C      a load packet broke a rule of section 4.4
[3]        pass_error          W1C      a walker clamped an end offset (section 5.2)
[4]        command_error       W1C      a command was rejected (section 3.3)
[5]        busy_buffer_load    W1C      A1 only, see below; reads 0 in A0
[7:6]      reserved            RO       reads 0
[15:8]     overflow            W1C      bit 8+i: lane i rounded a result to infinity
[23:16]    invalid             W1C      bit 16+i: lane i met a special operand
[31:24]    inexact             W1C      bit 24+i: lane i rounded a result
========== =================== ======== ==============================================

In the A1 stepping, bit 5 is set when an activation header is accepted whose
buffer field equals the column buffer of the active pass (section 4.5). Writes
to bit 5 have no effect in A0.

load_error and bit 5 are set within 3 ``clk`` cycles of the edge that accepts
the beat that causes them, command_error at the edge that rejects the
command, and the flags of a pass no later than the edge that sets its done
bit. A beat that is accepted while the beat before it still waits in the
load decoder for a tile, the store or the row-pointer table counts from the
edge at which the earlier beat moves on.

``reg_irq`` is IRQ_ENABLE bit 0 AND STATUS.done. The ``reg_clk`` domain keeps
a copy of STATUS that is refreshed continuously through the crossing, and
``reg_irq`` is driven from that copy.

3.5 PASS_CYCLES
---------------

PASS_CYCLES holds the length of the last completed pass. It counts the rising
``clk`` edges after the edge that applies the pass command, up to and
including the edge that sets done, so it includes any wait of the pass for
open loads (section 4.5). It is written when done is set. Drain and clear
commands leave it unchanged, and a read during a pass returns the previous
pass's figure.


4 Load Stream
=============

4.1 Handshake
-------------

A beat is transferred at a rising ``clk`` edge where ``load_valid`` and
``load_ready`` are both 1. The sender must not lower ``load_valid`` or change
``load_data`` and ``load_last`` before its beat is transferred. The block may
lower ``load_ready`` at any time for internal back-pressure. Section 4.5 gives
the cases where it must keep ``load_ready`` low.

A packet is a header beat followed by payload beats, and ``load_last`` marks
its final beat. A header with ``load_last`` set forms a packet with no
payload, which writes nothing.

4.2 Header
----------

The header fields are given in the following table. Bits not listed are
ignored.

========== ============== ======================================================
Bits       Field          Meaning
========== ============== ======================================================
[3:0]      kind           0 row pointers, 1 column indices, 2 row operands, 3 activations, 4 to 15 unknown
[4]        buffer         buffer to write (row operands and activations), must be 0 otherwise
[10:8]     lane           target lane (column indices only)
[25:16]    start          beat index of the first payload beat
========== ============== ======================================================

4.3 Payload
-----------

Payload beat i of a packet has beat index b = start + i. The content of beat
b is given in the following table for each kind. A 16-bit entry j sits at
bits [16j+15:16j] of the beat, and a 128-bit row or column j at bits
[128j+127:128j]. Within a row or column, sample s (BF16) sits at bits
[16s+15:16s].

================ ========= ============================================ ===================================
Kind             Limit     Beat b holds                                 Target
================ ========= ============================================ ===================================
row pointers     b < 32    end offsets of rows 32b to 32b+31            row-pointer table and row stores
column indices   b < 32    entries 32b to 32b+31 of the lane's list     index list of the header's lane (one copy)
row operands     b < 256   rows 4b to 4b+3                              row buffer named by the header
activations      b < 512   columns 4b to 4b+3                           column buffer named by the header
================ ========= ============================================ ===================================

A row-pointer entry is the end offset of its row's nonzeros in its lane's
index list. The valid range is 0 to 1,024, and section 5.2 gives the outcome
of other values. Each beat is written into the row-pointer table and into
the row stores, the copy of the table that the tiles keep for their lanes.
Passes read only the row stores. The table can be loaded in parts and in
any beat order, and a pass uses the table as it stands after the last beat
written, whatever the order. A column-index entry gives the
column in bits [10:0], and bits [15:11] are ignored. A row-operand row is
delivered to the lane and slot of its row number (section 1). Writes to one
memory word take effect in stream order, so the last packet written wins.

Every memory keeps its contents through both resets. Memory contents after
power-up are undefined, so every memory that a pass reads must be loaded
before the pass.

4.4 Errors
----------

Each of the following sets STATUS.load_error. The beats named are dropped,
which means that they are accepted and written nowhere:

* an unknown kind drops the whole packet,
* a lane at or above ``NLANES`` on a column-index packet drops the whole
  packet,
* a buffer field of 1 on a row-pointer or column-index packet drops the
  whole packet,
* a beat index at or above the kind's limit drops that beat and the rest of
  the packet, and the beats before it are written.

The first three checks apply to a header with ``load_last`` set as well. A
header-only packet has no beat index, so its start is never an error. A
dropped beat never waits for a pass.

4.5 Waits and interlocks
------------------------

A pass is active from the ``clk`` cycle its command is applied until the
cycle its done bit is set. For a header accepted at the edge that sets done,
or accepted earlier and still waiting in the load decoder behind an earlier
beat at that edge, STATUS bit 5 is free and its payload is not held. A held
payload is accepted after that edge. The pass reads the row stores, every lane's index list, its
row buffer and its column buffer. These rules keep every pass on a
consistent set of inputs:

* A header is never held by the interlock.
* A packet whose header is accepted while a pass is active, and which
  targets a memory that the pass reads, holds its payload with
  ``load_ready`` low until the pass ends. Row-pointer and column-index
  packets therefore always wait, and row-operand or activation packets wait
  only when their buffer is the one the pass reads.
* Packets into the other buffer proceed during a pass and take only memory
  cycles that the pass does not use.
* A packet that was already open when a pass command is applied goes ahead
  of the pass. A packet is open from the edge that accepts its header to the
  edge that accepts its beat with ``load_last``, and a header accepted at the
  edge that applies the command counts as accepted before it. A header
  accepted after the ``reg_clk`` edge that samples ``reg_req`` of a COMMAND
  write and before its acknowledge may fall on either side of the command.
* A pass, once applied, reads nothing while any row-pointer or column-index
  packet is open, any row-operand packet into its row buffer is open, or
  any activation packet into its column buffer is open. It also waits until
  every write accepted from such packets has reached the row stores, index
  lists and buffers, including beats that are still on their way to a tile
  or the store. It does not wait for the table's own writes. The open
  packets go on while the pass waits, and STATUS.busy is 1 and PASS_CYCLES
  counts during the wait.

As a result, every memory that a pass reads holds exactly the loads whose
headers were accepted before the pass command was applied. This holds for a
header accepted during an earlier pass as well, which goes ahead of the next
pass even if its payload was held by the earlier one.


5 Pass
======

5.1 Row order
-------------

A pass command gives the row count N, the row buffer and the column buffer.
Rows 0 to N-1 are processed, and row-pointer entries of rows N and above are
ignored. Each lane receives its rows in slot order. Rows that the row-pointer
table shows to be empty are skipped, which changes only the pass length.
After each lane's last row the lane receives an end token.

5.2 Walker
----------

Each lane keeps a previous end offset p, which is 0 at the start of every
pass. For each of its rows, with table entry e, the walker:

1. clamps e to the range from p to 1,024, and sets STATUS.pass_error if the
   clamped value differs from e,
2. for every k from p to the clamped end minus 1, reads column index c from
   entry k of its index list and adds the dot product of the row's operand
   (row buffer of the pass) and column c (column buffer of the pass) to
   accumulator k of the lane, using the arithmetic of section 6,
3. sets p to the clamped end.

Each accumulator k of a lane is updated at most once in a pass. Accumulators
at or above a lane's final p keep their values.

5.3 End of pass
---------------

The pass ends, and sets STATUS.done and clears STATUS.busy, when every lane
has retired its end token and its last accumulator write. A pass with N = 0,
or with no nonzero in rows 0 to N-1, ends without any accumulator access and
within the 1,400-cycle bound of section 8.


6 Arithmetic
============

6.1 Formats
-----------

Operands are BF16 (sign bit 15, exponent bits [14:7], fraction bits [6:0]).
Accumulators are FP32. An operand or accumulator with an exponent field of 0
counts as zero, whatever its fraction, so subnormals are flushed. An exponent
field of 255 marks a special value (infinity or NaN).

6.2 Update
----------

One update takes accumulator A, row samples a0 to a7 and column samples b0 to
b7, and gives the new accumulator value and the flags in the following order.

1. If any of the 16 samples is special, the result is 0x7FC0_0000 and the
   invalid flag is set. A is ignored.
2. Otherwise, if A has an exponent field of 255, the result is A and no flag
   is set.
3. Otherwise, for each s where both samples are nonzero, the product has sign
   sa XOR sb, exponent sum e_s = ea + eb (biased fields) and significand
   m_s = (128 + fa)(128 + fb), a 16-bit integer from 2^14 to 2^16 - 1. Its
   value is m_s * 2^(e_s - 268). A sample pair with a zero operand gives a
   zero product.
4. E is the largest e_s over the nonzero products. Each nonzero product is
   truncated into a window of W = 32 bits whose lowest bit weighs
   2^(E - 284). The term magnitude is floor(m_s * 2^(16 - (E - e_s))), and is
   0 once E - e_s reaches 32. The sign is applied after truncation. S is the
   exact sum of the eight signed terms times 2^(E - 284). S is 0 when every
   product is zero.
5. The exact value X = A + S is rounded once to FP32 as follows.

The rounding of X is given in the following table. Rounding is to 24
significant bits with an unbounded exponent, ties away from zero in the A0
stepping and ties to even in the A1 stepping.

=================================== ======================= =====================
Case                                Result                  Flags
=================================== ======================= =====================
X = 0                               +0 (0x0000_0000)        none
rounded magnitude at least 2^128    infinity, sign of X     overflow, inexact
rounded magnitude below 2^-126      +0                      inexact
otherwise                           rounded value           inexact if rounded value differs from X
=================================== ======================= =====================

Bits lost to the window truncation of step 4 never set inexact. Flags go to
the lane's STATUS bits. The A0 and A1 steppings differ only in the tie
case.


7 Drain and Clear
=================

7.1 Drain
---------

A drain command with count N sends N beats on the drain stream. Beat j
(0 to N-1) holds the words given in the following table, with word w at
bits [32w+31:32w] of ``drain_data``.

========= ======================================================================
Size      Beat j
========= ======================================================================
L = 2     word i holds accumulator j of lane i (i = 0 to 7)
L = 1     words 2i and 2i+1 hold accumulators 2j and 2j+1 of lane i (i = 0 to 3)
========= ======================================================================

``drain_last`` is 1 on beat N-1 and 0 on every other beat. Words carry the
accumulator bit patterns unchanged, including infinities and NaNs. A beat is
transferred at a rising ``clk`` edge where ``drain_valid`` and
``drain_ready`` are both 1. Once ``drain_valid`` is 1, it stays 1 and
``drain_data`` and ``drain_last`` stay unchanged until the beat is
transferred, except that a ``clk`` reset lowers ``drain_valid`` at once.
``drain_ready`` may change at any time.

With clear after read set, every accumulator that the drain reads is set to
+0 after it is read, and the beat carries the value before the clear. Other
accumulators keep their values. The drain ends, and sets done, when beat N-1
has been transferred and every clear write has reached memory.

7.2 Clear
---------

A clear command sets all 1,024 accumulators of every lane to +0. It ends, and
sets done, when every lane has finished.


8 Throughput
============

A full pass has 1,024 nonzeros in every lane. Its rows may be distributed in
any way, and its columns are drawn independently and uniformly from the
2,048 (the column draw). When no load holds it back, PASS_CYCLES of every
full pass must be at most 1,400, whatever the distribution of rows, the order
in which the row-pointer table was loaded and the time of the command. This
includes masks with empty leading, middle or trailing bands of rows, masks
with very short and very long rows, a command applied at the edge that
accepts the last row-pointer beat, and a command applied in the first cycle
allowed after a ``clk`` reset, on the table loaded before the reset.

Because the columns are random, the bound is checked in the reference model
on fixed samples, with the command applied at the edge that accepts the
last row-pointer beat. At each size, the worst pass over 1,000 masks of each
full-mask family that the Sieg-WGU Plan, section 12.7, defines must be at
most 1,376 cycles, and the worst pass over 10,000 masks with random rows at
most 1,384 cycles. Both keep room for the tail beyond the sample, so that
fewer than one full pass in a million is expected over 1,400 cycles (Plan,
section 12.8).

Rows never wait for the row-pointer table during a pass. Each tile keeps the
row ends of its lanes in its row store, written from every row-pointer beat,
and a lane passes its rows to its walker from there at one row a cycle,
skipping runs of empty rows without a cycle.

Loads for the next pass hide behind a full pass. When the 256 row-operand
beats and 512 activation beats for the other buffers are offered without
gaps from the start of a full pass, every one of them is accepted before that
pass ends.


9 Resets
========

9.1 Assertion and release
-------------------------

``rst_n`` resets the ``clk`` domain of all three levels and ``reg_rst_n`` the
``reg_clk`` domain. Both are active low, are asserted asynchronously and are
released through a synchronizer in their own domain. Each reset is also
synchronized into the other domain, where it clears that side of the
crossing. ``load_ready``, ``drain_valid`` and ``reg_ack`` are forced to 0 by
their own domain's reset from the moment it is asserted, so no port completes
a transfer while the logic behind it is in reset.

Each reset must be held for at least 64 ``clk`` cycles and at least 8
``reg_clk`` cycles, whichever is longer in time (45.7 ns in functional mode,
640 ns in scan shift mode). This covers the synchronizers in both domains,
the second synchronizer at each partition pin, the clock-gate latches, which
are held open during reset, and the crossing handshakes.

The effect of each reset is given in the following table.

=============================== =================================================================
Reset                           Effect
=============================== =================================================================
``rst_n`` alone                 Every ``clk``-domain register is reset: STATUS and PASS_CYCLES read 0, a waiting or running pass, drain or clear is abandoned, an open load packet is abandoned and queued load writes are discarded. The ``reg_clk`` copy of STATUS is cleared, so ``reg_irq`` is 0 from the second ``reg_clk`` edge after assertion. Accesses to ID, IRQ_ENABLE and unmapped addresses are served as usual. Accesses to ``clk``-domain registers wait with ``reg_ack`` low (section 9.2).
``reg_rst_n`` alone             The register block is reset: IRQ_ENABLE is 0, ``reg_irq`` is 0 from the first ``reg_clk`` edge after assertion and an open access is abandoned. The ``clk`` side of the crossing is cleared. Every other ``clk``-domain state, including STATUS, a running command and the load and drain streams, is kept.
both                            Both effects apply, in any order and overlap.
=============================== =================================================================

Memories keep their contents through any reset. A memory word that an
abandoned load, pass, drain with clear after read, or clear would have
written is undefined, so the testbench must load or clear it again before
checking it. The row stores are ``clk``-domain registers: ``rst_n`` clears
them, and the top then rebuilds them from the row-pointer table (section
9.2). The table takes a row-pointer beat's eight words one a cycle after the
tiles have taken the beat, so the row pointers of a beat accepted less than
12 ``clk`` cycles before ``rst_n`` is asserted are undefined after the reset,
as if their packet had been abandoned, and must be loaded again. A beat of
any other kind that was accepted at least 64 ``clk`` cycles before ``rst_n``
is asserted is written, and a write that waits beside a pass is written
within 64 cycles after the pass ends. Other words that a reset meets in a
queue are undefined. The row pointers therefore keep their contents through
any reset, as every memory does, and a pass after a ``clk`` reset uses the
table loaded before it.

9.2 Accesses and transfers around a reset
-----------------------------------------

After ``rst_n`` rises, the top rebuilds the row stores from the row-pointer
table, one table word a cycle. ``load_ready`` stays low until the rebuild
ends and rises within 300 ``clk`` cycles of ``rst_n`` rising. The first beat
accepted after a ``clk`` reset is always taken as a header. ``drain_valid``
stays 0 until a drain command. A ``clk`` reset during the rebuild starts it
again.

An access to a ``clk``-domain register that meets ``rst_n`` waits with
``reg_ack`` low until the ``reg_clk`` copy of ``rst_n`` is released and the
rebuild has ended, at most 300 ``clk`` cycles plus 4 ``reg_clk`` cycles
after ``rst_n`` rises. If its crossing trip was in
flight when ``rst_n`` was asserted, the trip is launched again. Either way
the access takes effect once, after the reset, on the reset state. A read
returns the state after the reset, and a COMMAND write starts its command
after the reset.

The requester must lower ``reg_req`` while ``reg_rst_n`` is asserted. The
register block takes no access until it has sampled ``reg_req`` low at a
``reg_clk`` edge since ``reg_rst_n`` was asserted. Edges while ``reg_rst_n``
is asserted count, so an access raised in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is served within the bounds of section 3.1 once the
block has left reset, which takes at most 4 ``reg_clk`` cycles after
``reg_rst_n`` rises. A ``reg_req`` that is held high through the reset is
never served, and ``reg_ack`` stays 0 until ``reg_req`` has been low, so an
abandoned access is never taken a second time.

An access that ``reg_rst_n`` abandoned has these outcomes:

* if ``reg_ack`` had already risen, the access is complete,
* a write to a ``clk``-domain register that was not acknowledged may or may
  not have taken effect (the order is free). For COMMAND, STATUS.busy or
  STATUS.done shows whether the command was applied, provided that done was
  cleared before the write. The write is never applied twice.

An access in the first ``reg_clk`` cycle after a reset ends sees the
following. After ``reg_rst_n`` alone, ID and IRQ_ENABLE read their reset
values and ``clk``-domain registers read their kept state. After ``rst_n``
alone, ID and IRQ_ENABLE are served at once, and ``clk``-domain registers
wait for the rebuild and then read their reset values. A COMMAND write in
that cycle is applied when the rebuild ends, so its pass reads complete row
stores.


10 Ordering and Conflicts
=========================

Wherever two requests can meet on one address or resource, the outcome is
given in the following table. Where the order is free, the result never
depends on it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - Row-pointer load against a pass
     - The payload waits for the pass to end (section 4.5).
   * - Column-index load against a pass
     - The payload waits for the pass to end, for every lane including lanes
       without rows.
   * - Row-operand load against a pass, same buffer
     - The payload waits for the pass to end.
   * - Row-operand load against a pass, other buffer
     - The load proceeds. In each row-operand macro the lane's read goes
       first and the load write waits in a write queue. The pass results
       are unchanged.
   * - Activation load against a pass, same buffer
     - The payload waits for the pass to end.
   * - Activation load against a pass, other buffer
     - The load proceeds. In each bank the lane's read goes first and the
       load write waits in a write queue. The pass results are unchanged.
   * - Pass command against an open or queued load into its memories
     - The pass reads nothing until the load is written (section 4.5).
   * - Two loads to one memory word
     - The later one in the stream wins.
   * - Index lists and row stores, read against write
     - Cannot meet, because loads into them wait for every pass.
   * - Row-pointer table, rebuild read against load write
     - Cannot meet, because no beat is accepted until the rebuild ends.
   * - Accumulator macros, read against write
     - Cannot meet outside the lane's own schedule. Accumulators k and k+512
       share a word and are never in flight together, and passes, drains and
       clears never overlap.
   * - Two lanes on one bank
     - The bank grants one request a cycle and the other lanes wait. It
       grants the request that entered the store partition first, and
       requests that entered in the same cycle in round-robin order from
       the lane after the bank's last winner. Each lane's requests are
       served in its own order. From the cycle in which a request is its
       lane's head, its bank grants other lanes at most (NLANES - 1) x 8
       times before it, because each lane has at most 8 requests in the
       store. A request leaves the store less than 64 cycles after it
       entered.
   * - Drain or clear against a load
     - Independent. Loads never touch accumulators, and neither waits for
       the other.
   * - Pass, drain or clear command while a command is waiting or running
     - The new command is rejected with command_error (section 3.3).
   * - Status bit set and cleared in the same ``clk`` cycle
     - The set wins.
   * - Register access against ``rst_n``
     - ``clk``-domain accesses wait and then take effect after the reset
       (section 9.2). ``reg_clk``-domain accesses are served as usual.
   * - Register access against ``reg_rst_n``
     - The access is abandoned. A ``clk``-domain write that was not
       acknowledged may or may not be applied, and is never applied twice
       (section 9.2).
   * - Load or drain transfer against ``rst_n``
     - No beat is transferred at any ``clk`` edge after the assertion.


11 Partition Boundaries
=======================

The partition ports are listed in the Integration Notes, section 3. The
rules in the following table hold at those ports. Every partition input and
output is registered inside the partition at its pin.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Rule
     - Value
   * - Column request to operand register
     - A request registered at the tile's output pin register at edge t is
       captured in the tile's operand register at edge t+5 when its bank is
       free (store input register, grant and SRAM address, SRAM read and
       bank register, crossbar and store output register, tile input
       register).
   * - Bank grant
     - Exactly one cycle. A lane whose head request lost waits.
   * - Responses
     - In request order per lane.
   * - Credits at reset
     - Each lane starts with 8 column-request credits and 8 drain credits.
       The top starts with 5 load credits per tile and 6 load credits for
       the store.
   * - Row-store writes
     - A tile takes its share of each row-pointer beat as one write on its
       load port (target 2, entry in ``load_addr[4:0]``, group mask in
       ``load_addr[6:5]``, group g's four 16-bit ends in
       ``load_data[64g+63:64g]``), and the rebuild sends one group a write.
       Writes take load credits as every tile load write does.
   * - Pass start
     - A tile's lanes start at ``cfg_start`` once every write that reached
       the tile before it has been written, including the row stores' flag
       update. The top sends ``cfg_start`` no earlier than the cycle after its
       last write to a tile for the pass leaves the load decoder. A load
       write and ``cfg_start`` each take one register from their sending
       register to the tile's input register, so no write for the pass
       arrives after ``cfg_start``. Writes that arrive later are for other
       buffers and do not delay the lanes.
   * - Rebuild after reset
     - The top sends its first rebuild write 8 ``clk`` cycles after its own
       reset is released, when every partition's reset synchronizer has
       released too, so no write reaches a tile in reset.
   * - Slot limit
     - Lane l of the tile takes ``cfg_row_limit`` + ``cfg_row_extra[l]``
       slots. Both are stable from 3 cycles before ``cfg_start`` until the
       pass ends. No row at or above the lane's limit is passed to the
       walker, and its clamp does not set STATUS.pass_error.
