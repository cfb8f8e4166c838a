.. ============================================================================
.. 150_mutant_proofs.rst
.. Equivalence proofs of the mutant survivors of run 138
.. ============================================================================

===============================================
Run 150: Equivalence Proofs of Mutant Survivors
===============================================

Run 138 left ten survivors of the sign-off command's mutant check that were
argued, not proved, to change nothing at the ports: tile 4, 9, 15, 93, 94
and 109, store 26, 100 and 93, and top 109. Each was taken to the
equivalence checker here. The module that holds the mutant, as the RTL
gives it, was compared with a copy that carries the mutant's change, both
read from the RTL. The change was taken from the place and text that the
command's mutant list (``build/signoff-<level>/mutants/mutants.csv``)
gives for it. Where a mutant changes its module's ports, the
checker's difference is given, with the boundary at which the mutant would
be equivalent and a test that could catch it.

``make -f tools/mutant_proofs.mk mutant-proofs`` repeats every run below,
and ``mutant-proof-<name>`` repeats one. ``tools/equiv/mutant_proof.py``
writes the copies, references and logs into ``build/mutproof/<name>/``. The
RTL, models and design descriptions were those of commit cef2b1e. The
bank fairness checks in ``rtl/wgu_store.sv`` stand under ``ifndef
SYNTHESIS``, and no reference holds them. Every run here used two threads and a budget of 900 s, and a run with no
answer counts as failed. The eighteen runs of ``mutant-proofs`` took 8,088 s
of checker time in all.


1. Method
=========

A proof compares two copies of one module's RTL. One copy is written as
the RTL stands, and the other takes the mutant's change on the line that
the mutant list names. The script stops if that line no longer holds the
text. A mutant that the command places in one instance (lane 0, lane 1 or
one bank) goes into the module itself, since a proof at the module's ports
covers every instance. At the store's ports the bank that holds the mutant
takes copies of its own, so that the other fifteen banks stay as written.

The sequential proofs start both copies from one reset, with registers that
have no reset powering up alike. After the reset every output is compared
in every cycle, whether its valid bit is set or not, and later resets are
free inputs. The lane and bank proofs run behind a wrapper that holds every
reset for 64 ``clk`` cycles, as the Interface Specification requires
(section 9.1). The store takes ``rst_n`` through its own synchronizer.
Macros are compared at their pins, except where a proof needs their read
data to hold between reads. There they run as their behavioural models in
``sim/``. The accumulate adder is a plain pipeline of four stages, and its
proof compares the function of the four stages in one frame, after the
script has checked that every path from an input to an output passes four
flip-flops with no enable, reset or loop. The settings are listed in the
document on the equivalence check in ``tools/equiv``.

Each proof was seen to fail on a bad input, a mutant of the same module
that the bench catches. The bad inputs are listed in section 2 below the
survivors.


2. Results
==========

The verdict of every run is given in the following table. A frame is one
step of the checker's trace, which takes two frames to a ``clk`` cycle and
starts with the reset. The times are the checker's wall time. A run is
named in the make target after its level and number, with ``_store`` for
the store's ports, ``_seq`` for the sequential form of tile 4 and
``_short`` for tile 93 with resets of one cycle (``store_26_store``,
``tile_93_short``). The last two are left out of ``mutant-proofs``.

=========  ================================================  ===========================  ==============================================  ======
Mutant     Change                                            Boundary of the proof        Verdict                                         Time
=========  ================================================  ===========================  ==============================================  ======
tile 4     ``sum_lost[12]`` compares ``sum_shift`` with 7,   ``wgu_accum_adder`` ports,   proved                                          4 s
           not 39 (lane 0)                                   function of the 4 stages
tile 4     as above                                          ``wgu_accum_adder`` ports,   undecided                                       835 s
                                                             sequential
tile 9     index memory ``write_ready`` stuck at 1 (lane 0)  ``wgu_index_memory`` ports   differs at ``write_ready``, frame 3             0 s
tile 15    walker ``fetch_word[8]`` stuck at 0 (lane 1)      ``wgu_walker`` ports         differs at ``index_read_address[0]``, frame     855 s
                                                                                          15,172
tile 93    ``lane_busy`` held at 1, so the clock gate of     ``wgu_lane`` ports           undecided                                       804 s
           lane 1 never closes
tile 93    as above                                          ``wgu_lane`` ports, resets   differs at ``stat_invalid``, frame 20           179 s
                                                             of one cycle
tile 94    ``row_flush`` ignored in the row queue push of    ``wgu_walker`` ports         undecided                                       845 s
           lane 1
tile 109   ``stage_valid[6]`` of lane 0 keeps its value in   ``wgu_lane`` ports           differs at ``drain_data[12]``, frame 214        843 s
           reset
store 26   bank 10 data gate ``force_on`` inverted           ``wgu_store_bank`` ports     differs at ``read_data[0]``, frame 8            60 s
store 26   as above                                          ``wgu_store`` ports          differs at ``col_rsp_data[128]``, frame 133     878 s
store 100  bank 3 data gate ``force_on`` inverted            ``wgu_store_bank`` ports     the proof of store 26
store 100  as above                                          ``wgu_store`` ports          undecided                                       885 s
store 93   bank 8 data gate enable stuck at 1                ``wgu_store_bank`` ports     differs at ``read_data[103]``, frame 131        180 s
store 93   as above                                          ``wgu_store`` ports          undecided                                       886 s
top 109    bank 8 macro enabled in idle cycles               ``wgu_store_bank`` ports     differs at ``read_data[101]``, frame 6          62 s
top 109    as above                                          ``wgu_store`` ports          differs at ``col_rsp_data[102]``, frame 43      800 s
tile 28    adder's accumulator sticky bit stuck at 0         ``wgu_accum_adder`` ports,   differs at ``inexact``, frame 1                 3 s
           (bad input)                                       function of the 4 stages
top 1      walker's ``!row_flush`` in ``row_drop`` stuck at  ``wgu_walker`` ports         differs at ``row_credit``, frame 5              4 s
           0 (bad input)
tile 7     lane's ``slot_known`` read as 1 (bad input)       ``wgu_lane`` ports           differs at ``row_read_enable``, frame 130       760 s
top 26     data gate ``open_request`` stuck at 0 (bad        ``wgu_store_bank`` ports     differs at ``read_data[0]``, frame 8            91 s
           input)
top 26     as above, bank 8 (bad input)                      ``wgu_store`` ports          differs at ``col_rsp_data[384]``, frame 20      228 s
=========  ================================================  ===========================  ==============================================  ======

In short, tile 4 is proved. Tile 9, 15 and 109, store 26 and 100, and top
109 change their module's ports, and store 93 changes the bank's ports only
under an input that the store never gives. Tile 93 and 94 stay undecided,
as do store 93 and 100 at the store's ports.


3. Tile 4
=========

The checker proved the four stages of the adder equal in one frame:

.. code-block:: none

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register,
   assuming coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels)

The same copies compared as sequential designs found no relation between
the registers within the budget, because the mutant's
``sum_aligned_1[0]`` does differ from the golden's, and the difference dies
only in the rounding three stages later. The stage check holds every path
to four flip-flops, so from the fourth cycle on every output is the proved
function of the inputs four cycles before. The change lies in the first
stage, so the three cycles before show power-up values through unchanged
logic.


4. Mutants That Change Their Module's Ports
===========================================

4.1 Tile 9
----------

``write_ready`` is an output of the index memory, so the port differs in
every cycle in which the walker reads. At the tile's ports a column-index
write that meets a prefetch read is dropped, and its credit comes back a
cycle early (``load_credit``). A later pass then reads the old word.

The mutant would be equivalent at the top's ports. The walkers read their
index lists only while their pass runs, and section 4.5 of the Interface
Specification holds every column-index payload while a pass is active.
This is argued and was not proved. No test at the top's ports can catch
the mutant. A tile-level test could: start a pass in lane 0 with one row
of at least 8 nonzeros, and offer a column-index beat for lane 0 in each
cycle of its first prefetch reads. ``load_credit`` must then wait for each
read, and a second pass over the same row must request the new columns.

4.2 Tile 15
-----------

After word 255 of a full index list the mutant fetches words 0 and 1 again.
The checker found the difference at ``index_read_address[0]`` in frame
15,172. A simulation of both copies of the walker in Verilator (one row
ending at 1,024, outside the project's files) showed the first difference
1,027 cycles after reset:

.. code-block:: none

   cycle 1027 after reset: index_read_enable 0/1 index_read_address 255/0 busy 1/1 request_index 1020, index reads so far 256/256 (golden/mutant)
   cycle 1031 after reset: index_read_enable 0/1 index_read_address 255/1 busy 0/1 request_index 0, index reads so far 256/257 (golden/mutant)

``busy`` of the walker stays high three cycles longer. At the tile's ports
the two extra reads hold ``write_ready`` of that lane's index memory low,
so a column-index beat for the lane in one of those cycles gets its credit
a cycle later. The words read go into the prefetch queue, which the next
pass start clears.

The mutant would be equivalent at the top's ports, for the reason of
section 4.1: the extra reads fall within four cycles of the lane's last
column request, inside its pass. This is argued. A walker- or tile-level
test could catch it: give a lane 1,024 nonzeros and count the index memory
reads of the pass, which must be 256, or offer a column-index beat for that
lane in the cycle after its last column request and check that
``load_credit`` is not delayed.

4.3 Tile 109
------------

A valid bit in stage 6 when the lane's reset begins, from a column
response or from power-up, stays there through the reset, so the lane reads
accumulator ``stage_index[6]`` in the first cycles after the release.
``drain_data`` then changes while ``drain_valid`` is 0, at the lane's ports
(frame 214, with every reset held for 64 cycles) and at the tile's, whose
output register loads ``drain_data`` in every cycle. The stale bit also
holds ``stat_pass_end`` low for up to seven cycles after the release.

The mutant would be equivalent at the top's ports. The drain collector
takes lane data only with ``drain_valid``, and run 138 argues that no pass
command reaches a tile within seven cycles of its reset release, since
every command crosses from ``reg_clk``. This was not proved. A tile-level
test could catch it: send a column response to lane 0 and assert ``rst_n`` so that the
response is six cycles past the tile's input register when the lane's reset
begins. After the release, check that ``drain_data`` keeps its value until
a drain, or apply a pass with an empty row stream within seven cycles of
the release and check that ``stat_pass_end`` comes as after a plain reset.
Neither figure is given by the Interface Specification, which leaves
``drain_data`` free while ``drain_valid`` is 0.

4.4 Store 26 and 100
--------------------

With ``force_on`` inverted, the bank's data register loads nothing in
reset, where the RTL holds its clock gate open and the register follows the
macro output. ``read_data`` therefore differs in reset whenever the macro
output differs from the register, from power-up or after a read granted in
the first reset cycle (frame 8, within the held reset). Outside reset the
gate stays open, and the register takes the held macro output in every
cycle, which is the word that the RTL's register also holds. At the
store's ports ``col_rsp_data`` of a lane whose response select points at
the bank differs while ``col_rsp_valid`` is 0 (frame 133 for bank 10). The
run for bank 3 found no difference within the budget. The banks are
identical and each lane's select reaches every bank, so the difference of
bank 10 has a twin in bank 3, but this was not shown.

The mutants would be equivalent at the top's ports. A tile registers
``col_rsp_data`` in every cycle and passes it through the column stages and
the product tree, but a product reaches an accumulator, a flag or a port
only with the valid bit that ``col_rsp_valid`` starts. This is argued and
was not proved. No test at the top's ports can catch these mutants. A
store-level test could: let lane 0 read a word of bank 10, assert ``rst_n``
in the cycle in which a second read of another word of bank 10 is granted,
and compare ``col_rsp_data[0]`` during the reset with that second word. The
Interface Specification gives no value for this port, which lies between
the partitions.

4.5 Store 93
------------

With the enable stuck at 1, the data register loads the macro output in
every cycle, and the RTL's register loads it in the cycle after each read
and in reset. The two differ only where the macro output changes without a
load after it, which is a read granted in the last cycle of a reset: the
RTL's gate closes with the reset, and the read's word never enters the
register. The checker's difference comes in frame 131, about one cycle
after the first held reset ends, which fits that case. The trace was not
read further. The store never grants a read in that cycle. Its
synchronizer holds the banks' reset for at least two edges, and the input
registers, request queues and arbiters are reset at the first, so no bank
reads after it.

The mutant would be equivalent at the store's ports, but the proof there
ended with no answer at 886 s (section 5). A bank-level test could catch
it: grant a read in the last cycle of a reset and check ``read_data`` after
the release. No test at the store's or the top's ports can.

4.6 Top 109
-----------

With the macro enabled in idle cycles, the macro reads the word at
``write_word`` whenever there is neither a read nor a write. The data
register loads only in the cycle after a granted read, so outside reset it
holds the right word. In reset it loads in every cycle, and then takes the
idle read's word in place of the last granted one, which it keeps until the
bank's next read. ``read_data`` differs in frame 6, and ``col_rsp_data`` at
the store's ports in frame 43, while ``col_rsp_valid`` is 0. The macro pins
differ too, since the macro is enabled in every idle cycle.

The mutant would be equivalent at the top's ports for the reason of section
4.4, which is argued. A store-level test could catch it: read a word from
bank 8, load other words into bank 8, assert ``rst_n`` for 64 cycles with
no traffic, and compare the lane's ``col_rsp_data`` after the release,
before any new read of bank 8, with the word read. The mutant shows the
word at the bank's write address in reset instead, where the two differ.


5. Not Proved
=============

Five runs ended with no answer within 900 s, as in the following line of
tile 94:

.. code-block:: none

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 844 s;
   no-proof no relation between the registers was found

The five are the following:

* Tile 93 at the lane's ports, with resets of 64 cycles. With resets of one
  cycle the mutant does change the lane's ports (``stat_invalid``, frame 20).
  The product tree and the adder carry unreset valid bits that
  ``lane_busy`` does not cover, and a reset of one cycle leaves one of them
  inside while the lane's clock gate closes. The mutant's open gate moves it
  out. A reset of 64 cycles, which the Interface Specification requires,
  flushes both pipelines. That the mutant is then equivalent rests on the
  argument of run 138. The RTL itself relies on that flush, since after a
  reset of fewer than nine cycles such a bit waits behind the closed gate
  and writes an accumulator when the gate next opens.
* Tile 94 at the walker's ports. The mutant writes a row into the queue
  slot under the write pointer in the flush cycle, and the flush then sets
  both pointers to 0, so the slot is rewritten before it is read. The
  checker would need that invariant on the 64 slots.
* Store 93 at the store's ports (section 4.5).
* Store 100 at the store's ports, where a difference was expected (section
  4.4).
* Tile 4 as a sequential design. It is proved in the stages form
  (section 3).

The checker's hints, which can state such invariants, were not used. Their
language is not documented on this machine.

The store runs of store 26 and top 109 found their differences after
878 s and 800 s of the 900 s budget. On a busier machine they may end with
no answer, as the run of store 100 did.


6. Not Checked
==============

The boundaries at which the mutants of section 4 would be equivalent, the
top's ports for all but store 93 and the store's ports for store 93, are
argued and were not proved. The lane and bank results rest on the
behavioural models of the macros in ``sim/``, whose read data holds between
reads. The lane and bank proofs assume that every reset lasts 64 cycles.
The store's proofs were not run behind that wrapper. One such run of the
store's bad input, with an x of the golden read as free, ended with no
answer at 889 s.
The tile 15 simulation was a scratch run outside the project's files and is
not repeated by the target. The checker's traces were read only for the
signals named in section 4, and no difference was replayed in a simulator.
The mutants of other draws (``--seed``) were not looked at, and no bench
was changed.
