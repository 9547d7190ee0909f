Mutant runs of the testbench
============================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the testbench must catch 26 and 14 of them. Each mutant sits in
one instance, for example one bank of one slice, so a test that exercises a
feature in only one slice or bank leaves most of them alive.

==========================  ===========  ==========  ==========================
Run                         Main draw    Control     Testbench
==========================  ===========  ==========  ==========================
core, RTL b476ab4           17 of 30     16 of 20    first version
core, after sharpening      25 of 30     17 of 20    every slice and bank
CI check on 9a14f51         24 of 30     17 of 20    same, RTL changed
core, bench of 13914dc      28 of 30     17 of 20    lone queues, paired loops
==========================  ===========  ==========  ==========================

The first run's survivors sat in one slice or bank each: an enqueue starvation
count, a grant buffer's free-entry choice, an offer collector writer, a
request pending bit, one queue of a local arbiter, one check-bit column of the
encoder and decoder, one spine station bit. The testbench now floods every
bank in turn and drains each queue exactly, refills each slice's grant
buffers to an exact drop count, sweeps all 2,048 queues on each path and
checks the round-robin order, injects a single-bit error in every bank with
exact counts, and compares every slice's status exactly at the end. That
caught eight more.

The RTL change of commit 9a14f51 (bank and row by bit fields, and wait counts
held through row holds) moved the draw. Six of the main draw survive:

.. code-block:: text

    survivor 6:  voq_dequeue_select.sv:70  s0_dequeue stuck at 0 in 'busy[i] & s0_dequeue[BANK]'
    survivor 7:  voq_first_set.sv:35       'lower_any | upper_any' stuck at 0, slice 3 local arbiter
    survivor 9:  voq_merge_fifo.sv:72      write_valid[3] stuck at 1, slice 0 fabric offers
    survivor 14: voq_shaper.sv:92          bucket bit stuck at 0 in the previous-pick compare
    survivor 19: voq_clock_gate.sv:10      enable stuck at 1, slice 2 offer collector entry 6
    survivor 26: voq_bank_controller.sv:202 'table_wait == WAIT_FULL' inverted, slice 0 bank 2

Survivor 6 meets an entry that is already debited and would end without a
command, as the specification requires of any selection. Survivors 9 and 19
need two or more offers of one path stored in a collector at once, which no
run has produced yet. Survivor 14 delays a shaped port's pick by a cycle,
which the interface leaves free. Survivor 26 only shortens a table access's
wait. Survivor 7 is new.

The bench of commit 13914dc catches four of these. Survivor 6 touches one
queue's in-flight bit, and two queues looped side by side in one bank now
show a command 2 cycles after the last. Survivor 7 leaves queues of one
arbiter group unreachable, and single queues made eligible alone in each
slice now expect exactly one command. Survivor 14 holds a shaped port one
cycle too long, and the shaping run now expects picks on consecutive edges
while the bucket, less the charge in flight, is exactly zero. Survivor 19
zeroes a collector entry, and bursts of reports that make two offers of one
path finish together now reach it. The core's mutant run on that bench
caught 28 of 30 (93%) and 17 of 20 in control (85%).

Survivors 9 and 26 remain. Survivor 9 overwrites a collector slot that is
always free when its writer is idle, so no output changes. Survivor 26 lets
a table access take its slot from its first cycle of waiting, an order the
interface leaves free.

Slice draw
----------

The slice's own draw, run on the slice's configuration with the bench of
commit 3e1722e and again with that of commit 13914dc, caught 22 of 30 both
times, because each of its survivors sat in slice 0 (``u_slice_sw``), where
the slice's bench places the mutant, on a row, bank or bit that no run
reached:

.. code-block:: text

    survivor 0:  voq_bank_controller.sv:537  s0_row[6] inverted in 's0_row == s2_row', bank 2
    survivor 4:  voq_dequeue_select.sv:70    in_flight_set[277] stuck at 0
    survivor 5:  voq_secded_decode.sv:24     syndrome[1] stuck at 0, bank 3
    survivor 16: voq_bank_controller.sv:537  's0_kind == KIND_DEQUEUE' constant inverted, bank 0
    survivor 19: voq_request_gen.sv:44       loaded[1] inverted in pending_clear
    survivor 22: voq_event_buffer.sv:63      block test stuck at 1, local grants
    survivor 23: voq_bank_controller.sv:576  s3_table_write stuck at 1, bank 0
    survivor 27: voq_request_gen.sv:43       'pending_row[BANK] == ROW' inverted

The bench of commit ff6a14d adds a directed case for each. Small grants 7
edges apart against a looping queue in every bank of slice 0 show commands
2 cycles apart under survivors 0 and 16, and the slice-0 paired loop on
index 277 does so under survivor 4. An injection on bit 22, whose check
column includes syndrome bit 1, counts one correction too few under
survivor 5, and a table read while an injection is armed clears the arm
under survivor 23. Held requests on bank 1 row 80, and one row a bank
reported alone after the release, send no request under survivors 19 and
27. The grant-buffer capacity check with local grants two banks ahead leaves
a queue eligible under survivor 22.

That last failure showed that the end-of-run check for eligible queues had
never fired: in Verilator 5.046 a count kept in a loop inside a class
method is lost when a later method call follows it in the same loop, and
the failure goes with it. Each count now has a loop of its own.

==========================  ===========  ==========  ==========================
Run                         Main draw    Control     Testbench
==========================  ===========  ==========  ==========================
slice, bench of 13914dc     22 of 30     15 of 20    as for the core
slice, bench of ff6a14d     30 of 30     15 of 20    slice-0 directed cases
core, bench of ff6a14d      28 of 30     17 of 20    run by hand, every mutant
==========================  ===========  ==========  ==========================

The core's row was run mutant by mutant outside the sign-off command, each
until a run failed; its survivors are 9 and 26, as above, and 101, 104 and
108 in control. The slice's control survivors (90, 93, 95, 107 and 110) were
not examined.

Reset distribution, ring confirm and shaping hold
-------------------------------------------------

The RTL of commit 16aa9da, with a reset register per unit at both levels, a
third ring-side confirm cycle and the shaping hold in the top, was run through
the mutant checks of both levels with the bench of that commit
(``signoff run ... --only mutants -j 4``). The core caught 28 of 30 and 17 of
20 (896 s), and its survivors are the five of the last core run, so the
change did not move its draw. The slice caught 28 of 30 and 16 of 20 (428 s),
with six new survivors. The slice's check replaces the ``voq_slice`` module
itself, so each of its mutants stands in all four slices.

.. code-block:: text

    core 9:    voq_merge_fifo.sv:72        write_valid[3] stuck at 1 in 'write_valid[i] & ~bypass[i]', slice 0 fabric offers, entry 4
    core 26:   voq_bank_controller.sv:202  'table_wait == WAIT_FULL' inverted in table_urgent, slice 0 bank 2
    core 101:  voq_bank_controller.sv:281  bit 3 of enqueue_wait's next value inverted, slice 0 bank 3
    core 104:  voq_bank_controller.sv:322  '|dequeue_open' stuck at 1 in s0_load, slice 0 bank 3
    core 108:  voq_event_buffer.sv:164     allocate[3] inverted in 'older[i][j] <= 1', slice 2 local grants
    slice 3:   voq_request_gen.sv:43       'pending_row[BANK] == ROW' stuck at 1, queue index 147
    slice 12:  voq_rr_arbiter.sv:68        bit 1 of '(GROUPS'(2) << pointer_group) - 1' inverted, local arbiter
    slice 91:  voq_bank_controller.sv:299  'table_wait != WAIT_FULL' stuck at 0 in table_wait, bank 3
    slice 94:  voq_queue_bitmap.sv:37      parked bit 432 always takes write_data when its group is clocked
    slice 96:  voq_dequeue_select.sv:69    s3_hit[499] stuck at 0 in park_set
    slice 108: voq_dequeue_select.sv:206   'select_bank[0] == select_bank[1]' inverted in conflict

Four directed cases in the testbench catch six of them.

* Core 26, core 101 and slice 91 change the bank's choice in S0, where a
  report or a table access must wait behind grants until it has waited 15
  cycles (*Salon-VOQ specification*, section Table pipeline). The hazards run
  now floods each bank of every slice with both grant interfaces, four queues
  each, so the grants merge and none is dropped. During the flood three
  reports go to a queue with credit, the third one edge later than the second,
  and a table read is sent to the same bank. Each report must take at least 15
  edges longer to its command than an idle report (27 against 12), and the
  table read at least 8 edges longer than an idle read, since the ring
  measures it in whole ring cycles (149 to 154 against 136 or 137). Core 26
  makes the table access urgent at once, and its read took 136 edges. Core 101
  flips bit 3 of the wait count on every edge, so a wait that starts on one
  parity of the edge ends after 7 cycles, and the third report took 19 edges.
  The first version of the case had the table read on the reports' row, which
  held one report back a cycle and put all three on the slow parity. Under
  slice 91 the table access never becomes urgent, and its read timed out.
* Slice 12 moves group 1 out of its place in the search after the pointer's
  group. A sweep from the reset pointer still looks like round robin, since
  the order 1 to 7, then 0 is a rotation. The latency run now sweeps the
  local path again, from the pointers that the lone queues leave in groups 4,
  7, 2 and 3, and checks the order of every slice. It fails in all four.
* Slice 108 lets both paths commit a selection to the same bank. The bank
  takes the local one, and the fabric path loses its credit. The loop run now
  keeps a fabric and a local queue of one bank waiting behind 16 bursts of
  six grants, so that both arbiters select that bank on the edge after each
  burst. Each queue must get its 40 commands, and the fabric queue got 14
  once the path had lost all 12 credits.
* Slice 3 marks queue index 147 (bank 3, row 36) pending whenever any low
  row of bank 3 sends a request, and the extra request event reads its
  entry. The errors run now writes row 36 of every bank of slice 0
  uncorrectable and sends requests from rows 37 and 100 of the same banks.
  ``DBE_COUNT`` must stay 0, and it read 1.

The sweep of slice 12 also shapes port 3 at a rate of 0, so that every slice
parks its queues of port 3 during the sweep and every other queue must still
be served exactly once. This was meant for slice 94, which it does not
catch, for the reason below.

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

Core 9 cannot change an output. In the fabric offer collector of slice 0,
entry 4 takes writer 3's data whenever ``position[3]`` is 4 while writer 3 is
idle.

#. ``bypass[3]`` (line 49) keeps its own ``write_valid[3]`` and is 0 when
   writer 3 is idle, so the hit (line 72) reduces to ``position[3] == 4``.
#. With writer 3 idle, ``ahead[3]`` (lines 35 to 41) is the number of writes
   in the cycle, so ``position[3]`` (lines 50 to 59) is the first place after
   the stored entries and this cycle's writes: ``head + count + ahead[3]``,
   or one less when the storage is empty.
#. Every offer in the collector holds a source-queue credit of its path,
   taken at selection and returned only when the top picks the offer, and
   a path has 12 credits (``SOURCE_DEPTH``, checked by ``no_excess`` in
   ``voq_dequeue_select``). So ``count + ahead[3]`` is at most 12, and
   ``position[3]`` is a free place, or, at exactly 12, the head, which line 126
   reads on the same edge before it is overwritten and which ``head_next``
   then frees.
#. A free place is written by a real write (line 72, positions distinct
   from ``position[3]``) in the same edge that ``count`` (line 97) takes it
   in, so it is never read before a real write replaces what writer 3 left.

Core 104 cannot change an output. It loads the S0 registers of slice 0 bank
3 on every ready cycle instead of only when a source might be chosen.

#. ``s0_valid`` has its own flop (line 339), which the mutant does not touch.
#. Every term of ``s0_valid_next`` (line 333) implies a term of the original
   ``s0_load``: an arbiter win needs ``dequeue_open`` through ``allow`` in
   ``voq_dequeue_select``, ``choose_grant`` needs ``grant_any``,
   ``choose_enqueue`` needs ``enqueue_valid``, ``choose_table`` needs
   ``table_ready`` (which ``table_urgent`` includes), ``choose_request``
   needs ``request_ready`` and ``choose_fill`` needs ``fill_ready``, all under
   ``ready``. So whenever ``s0_valid`` is 1, both versions loaded the same S0
   values on the edge before.
#. Every reader of ``s0_kind``, ``s0_row``, ``s0_amount``, ``s0_path`` and
   ``s0_table_write`` is qualified by ``s0_valid``: ``table_ready``,
   ``request_ready`` and ``fill_ready`` (lines 173 to 183),
   ``sram_read_enable`` (line 359), ``s0_dequeue`` (line 361),
   ``s2_in_flight`` (line 537), the S1 registers, whose clock gate is enabled
   by ``s0_valid``, the event buffers' row blocks and the dequeue selection's
   ``busy``. ``sram_read_row`` reaches the SRAM, which reads only with
   ``ren_in`` high.

Core 108, slice 94 and slice 96 change only the timing of commands, in ways
that the specification leaves free.

* Core 108 makes entries 0 to 2 of slice 2's local grant buffer always older
  than entry 3. A grant for one queue takes one entry at most, so the order
  of each queue's grants is kept, and only the order among grants for
  different queues of one bank changes. That order is free, and no bound is
  given on a grant's wait in a bank that takes more grants than it can
  issue. Within the grant-drop limit the bank issues a waiting grant every
  cycle, so entry 3 still leaves within a few cycles.
* Slice 94 takes ``park_set[432]`` into parked bit 432 whenever another
  queue of its group is parked, which can only clear that bit. The queue is
  then selected once more, its port is still held, and S3 parks it again
  without debit or offer.
* Slice 96 never parks queue index 499, which is then selected again every
  loop while its port is held, each time without debit or offer.

Both parked-mask mutants therefore add selections that end in S3 and hold
a source-queue credit for four cycles each. A case that gave queue index 499
of the shaped slice a backlog of port 3 during the shaping_ports run still
measured 0.25 commands a cycle on the open ports, so it was not kept.

==========================  ===========  ==========  ==========================
Run                         Main draw    Control     Testbench
==========================  ===========  ==========  ==========================
core, RTL 16aa9da           28 of 30     17 of 20    bench of 16aa9da
slice, RTL 16aa9da          28 of 30     16 of 20    bench of 16aa9da
core, bench of c99ce46      29 of 30     18 of 20    floods, sweep, bursts
slice, bench of c99ce46     30 of 30     18 of 20    floods, sweep, bursts
==========================  ===========  ==========  ==========================

The reruns took 863 s and 340 s. Their survivors are core 9, 104 and 108 and
slice 94 and 96, as above, and each mutant that the new cases were written
for was caught by the run named for it: core 26 and 101 and slice 91 by
hazards, slice 12 by latency, slice 108 by loop and slice 3 by errors. With
no mutant every run passes (``make bench THREADS=4``), and the whole bench
took 30.5 s, against the 40 s allowed. Gate-level runs and coverage were not
run for this change.
