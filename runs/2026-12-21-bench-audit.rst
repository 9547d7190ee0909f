Shaped ports, wait counts and the class-loop audit
==================================================

Two directed cases were added to the testbench, and its reference model was
read for a miscompile of the simulator. Every figure below comes from
``make bench`` on the frozen RTL (commit 9a14f51) unless a row names another
RTL. The RTL of the shaping fix was taken from its own branch (commit 7fb6b8c)
into a scratch copy and run there, and none of it is part of this record's
commit.

Many ports of one slice at rate 0
---------------------------------

The new run ``test=shaping_ports`` makes every queue local, with the 16 ports
spread over slice 2 by index and every queue of the other slices on port 5.
Four queues of port 5 in each slice are kept backlogged and in credit. No
fabric offer waits, so the merged arbiter gives every pick to the local path
and serves the four slices round robin, and each slice should get 0.25
commands a cycle. The run then shapes 2, 8 and 15 ports of slice 2 to a rate
of 0 through the ring, each set with a burst of 12 quanta and a backlog
beyond it, and measures each slice's commands for ports that are not shaped
once the new ports have spent their burst. It fails below 0.24. It also
checks that no shaped port exceeds its burst and one quantum, that a queue
reported to while its port is held reads back as the model has it, and that
every held port is served again once ``SHAPE_ENABLE`` is cleared.

===============  ======================  ======================  ======================
Ports shaped     frozen RTL              shaping fix             fix, fault patched
===============  ======================  ======================  ======================
0                0.2208 (0.2273)         0.2500 (0.2500)         0.2500 (0.2500)
2                0.2375 (0.2500)         0.2525 (0.2500)         0.2525 (0.2500)
8                0.1950 (0.2300)         0.2525 (0.2500)         0.1800 (0.2750)
15               0.1445 (0.2449)         0.2504 (0.2504)         0.1813 (0.2732)
verdict          fail                    pass                    fail
===============  ======================  ======================  ======================

Each entry is slice 2's rate, with the lowest of the other slices in
parentheses, in commands a cycle. The run prints the lowest entry:

.. code-block:: text

    shaping_ports: 15 ports shaped, cycles 7692 to 8827, open ports 0.2564 0.2449 0.1445 0.2537 a cycle
    FIGURE shaping_open_port_per_cycle 0.1445
    ERROR 9816000 cycle 8827: an open port fell to 0.1445 commands a cycle, expected 0.25

On the frozen RTL the local path of slice 2 slows to 0.1445 with 15 ports
held, but it does not stop in the measured windows. Offers committed before
the hold fill part of the source queue and leave too few credits for the
11-cycle loop. The run also fails without any
shaping, because the frozen RTL holds a port while two of its offers wait,
which costs a slice whose backlog is on one port up to 12% of its share. The
fix drops that rule and holds every shaped port of a slice while an offer for
a shaped port waits, and the run passes on it in 11,264 cycles. The fault
``tests/faults/shaping_hold_off.patch`` takes the new hold out of the fixed
RTL and brings slice 2 back to 0.18. It is written against the fixed RTL, so
it applies only once that RTL is merged, and the frozen RTL's miss is listed
in the pending file until then.

Wait counts under a flood of the queue's own row
------------------------------------------------

The interface states no wait counter. What it does state is the grant-drop
limit, and that reports to a flooded bank keep flowing above it. The
specification makes a source urgent after 15 counted cycles. A new phase of
``test=grant_flood`` sends a fabric and a local grant to one queue (slice 3,
bank 1, row 90) every cycle for up to 600 cycles. The grants merge, so the
bank takes that row every second cycle and holds back every other event of
the row in the cycles between. A report, the request that it causes and a
table read of the same queue must still get through while the flood runs.

==========================================  ===========  ===========  ============
Event during the flood                      frozen RTL   fix          counts reset
==========================================  ===========  ===========  ============
report taken to its command (at most 60)    43           43           none
report taken to its request (at most 100)   65           65           none
table read, idle 133 (at most 60 more)      149          149          538, late
==========================================  ===========  ===========  ============

The last column is a scratch copy of the frozen RTL whose enqueue, table and
request counts are cleared in every cycle in which the row spacing holds their
event. The run fails on it with three errors, and its table read is answered
only after the flood has ended. The report waits about 32
cycles in its buffer before it issues, because the enqueue count stands still
while its event is held, whereas the table and request counts go on
counting. The RTL freeze record says that a flood on an event's own row cannot
delay it past 16 cycles, which holds for table and request events only. The
specification's wording, a count of the cycles in which a source waits and is
not chosen, leaves open whether a held cycle counts, so the run takes the
slower form as its bound.

Loop counts in class methods
----------------------------

Verilator 5.046 loses a count kept in a loop inside a class function when a
method call follows the update in the same loop body. A small reproducer,
not kept in the repository, gave these counts of 10 set entries out of 16:

===========================================================  ======
Form                                                         Count
===========================================================  ======
class function, count, then a method call, in a for loop     0
the same in a while or foreach loop                          0
class function, method calls only before the count           10
class function, count, then a system function call           10
class task, count, then a method call                        10
module function or task, count, then a function call         10
===========================================================  ======

The class ``voq_model`` is the only class in tb/ and tests/. Each of its
methods was read:

======================  =============================  ==============================
Method                  Loop with a count or sum       Verdict
======================  =============================  ==============================
new, fail, write_entry  no loop                        safe
set_quantum, state_of   no loop                        safe
eligible, judged        no loop                        safe
enqueue, grant          no loop (saturation counts)    safe
dequeue, request        no loop (totals)               safe
reset                   three loops, assignments only  safe
fill                    a call in the loop, no count   safe, the reproducer's form
                                                       gave the right entries
check_quiet             ``stuck`` and ``stale``, each  safe since commit ff6a14d
                        in its own loop after its
                        calls
======================  =============================  ==============================

No method needed a change. The two checks of ``check_quiet`` were shown to
fire once on a bad input. In a local copy of the testbench, not committed,
``test=loop`` made the model hold one byte and one byte of credit for queue
646 before its final checks:

.. code-block:: text

    quiescence: queue 646 eligible but not dequeued (credit 1 queued 1)
    ERROR 11270000 model: quiescence: 1 queues eligible but not dequeued
    quiescence: queue 646 last request state 0, state 1 (queued 1)
    ERROR 11270000 model: quiescence: 1 queues whose last request is not their state

The reproducer's copy of ``check_quiet`` with both counts in one loop returned
only the second count, so that form would have passed this input.

Run times
---------

``make bench`` with four threads, at a load of about 2:

===================  ======  ===================  ======
Run                  Time    Run                  Time
===================  ======  ===================  ======
workload             2.2 s   shaping_ports        1.6 s
latency              2.1 s   grant_flood          2.9 s
loop                 2.1 s   errors               3.8 s
hazards              3.1 s   core_reset           3.9 s
backpressure         2.2 s   ring_reset           3.4 s
shaping              1.4 s   random, seed 1       1.5 s
===================  ======  ===================  ======

The twelve runs took 30.2 s. The eleven earlier ones took 36.0 s before the
change at a load of about 10, so the new run and phase may bring the total
near 38 s on a loaded machine. On the fixed RTL ``shaping_ports`` takes 2.1
to 2.5 s, because each shaped port spends its burst one offer at a time.

The sign-off command's bench check (``--only lock,design,bench``) on this
commit's tree gives 15 of 16 items, the one open item being the listed miss:

.. code-block:: text

    OPEN  bench        15 of 16 items passed, 105 s
            fail run/test=shaping_ports: BENCH FAIL, after: ERROR 9816000 cycle 8827: an open port fell to 0.1445 commands a cycle, expected 0.25

Not run: the gate-level, coverage and mutant checks with the new cases, the
slice's own configuration, and the fault through the sign-off command, which
needs the fixed RTL in the same tree.
