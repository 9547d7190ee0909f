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
