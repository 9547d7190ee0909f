Slice survivors, reset edges and the copy edge
==============================================

Cause
-----

The slice's mutant check on the RTL of commit a7dcbcd, which confirms the
ring request on three core edges after the copy, caught 28 of 30 and 17 of
20, with the five survivors of the *Shaped-offer limits* run record:

.. code-block:: text

    survivor 15 (all): rtl/voq_sync.sv:28: bit 0 of a constant inverted in 'stage[STAGES-1]', in the logic of u_ring_node.u_sync_to_ring.q
    survivor 26 (all): rtl/voq_dequeue_select.sv:351: bit 1 of a constant inverted in 'select_bank[p] == BANK_BITS'(b)', in the logic of u_select.bank_last
    survivor 94 (control): rtl/voq_queue_bitmap.sv:37: ...write_enable[432] stuck at 1 ..., in the logic of u_select.u_parked.gen_group[6].group_bits
    survivor 107 (control): rtl/voq_rr_arbiter.sv:42: u_select.u_arbiter_local.start_valid stuck at 0 ...
    survivor 108 (control): rtl/voq_queue_bitmap.sv:37: u_select.u_in_flight.write_enable[59] stuck at 1 ...

No run checked the time of a register access, no run held a queue eligible
and unselected while another queue of its 64-queue group was parked, no run
looped two queues of one group of the in-flight mask in different banks, and
no run placed queues so that a search from the shared pointer wraps in every
turn of the urgent banks. The slice's shaped total of 8 was shown by no run
either (*Shaped-offer limits*), and design review R3-3 and R3-4 were open.

Fix
---

The testbench gained these checks and cases, each written from the
*Salon-VOQ interface* or specification:

* Every run times each register access that follows an answered access with
  no reset since. It must take exactly 27 ``ring_clk`` cycles from the edge
  that takes its first byte to the edge that drives its response, the figure
  that the specification now derives from the handshake. Survivor 15 sees the
  acknowledge a ring cycle early and fails ``test=random`` with "access to
  hop 1 address 00000002 took 26 ring cycles, expected 27". Before commit
  a7dcbcd an access took 26 or 27 cycles with the phase of the clocks, so the
  check needs the third core confirm cycle (hop 1 to 4: 88 of 320 accesses
  took 26 in a scratch bench on the older ring node).
* ``test=latency`` holds every local credit of slice 0 with ``deq_ready``
  low, makes queue index 432 (port 0) eligible, and sends a grant to queue
  index 404 of port 4, which is blocked at rate 0 with an offer waiting.
  Survivor 94 parks 432 with 404, nothing revisits it while port 4 stays
  blocked, and the run fails with "queue 1728 got 0 of 3 commands".
* ``test=loop`` loops queue indices 59 (bank 3) and 60 (bank 0) of every
  slice side by side. Survivor 108 clears the in-flight bit of 59 when 60's
  is written, 59 is selected again two cycles later, and the run fails with
  "queue 236 ... shortest interval 3 cycles".
* ``test=latency`` (local path) and ``test=loop`` (fabric path) back up five
  queues in each bank of every slice, on rows 20 to 24 of bank 0, 112 to 116
  of bank 1, 26 to 30 of bank 2 and 118 to 122 of bank 3, with six quanta
  each. Every slice's path then gets one credit every 4 cycles and its banks
  are urgent in turn. Every queue must get its first command within 140
  cycles of the last grant, and the RTL serves the last one after 120 cycles
  on both paths. Survivor 107 (the local start tied off) leaves 41 queues
  without a command in ``test=latency``, and survivor 26, which moves the
  start of the wrong bank on the fabric path, leaves 12 in ``test=loop``.
* ``test=shaping`` shapes ports 8 to 11 of slice 1 at the largest rate and
  burst, gives each three backlogged queues and an open port one, and holds
  ``deq_ready`` low until every credit of the slice is held. The 12 commands
  after the first four show the source queue's entries, and at most 8 may be
  for shaped ports. The RTL gives 8. With the shaped total removed from the
  blocking rules in a scratch copy of the RTL the run gives 11 and fails
  ("slice 1 held 11 offers of shaped ports in its local source queue, above
  8"). The ports are
  never over rate, so the source queue makes no offer exempt and does not
  mask the rule, as it did in ``test=shaping_ports``.
* The reset edges of design review R3-4: the bench judges the outputs from
  the 5th edge after ``core_rst_n`` falls and sends the first access after
  every ring reset on the 17th edge, as the interface now states.

``make ring-stage`` gained the case of design review R3-3: a QUANTUM_L write
to slice 0 whose ring reset first acts in the node 0 or 1 ring edges after the
request rose, with stage 0 of the request synchroniser forced to the old
request for the core edge after that ring edge, at 900 MHz and at 600 MHz.
Every access that the node runs is compared with the word sent. It passes on
the RTL, and on a scratch copy with the one line of commit a7dcbcd reverted:

.. code-block:: text

    a7dcbcd:  at 1.111 ns, 0 trials with the reset just before the copy edge, 3 just after
              at 1.667 ns, 6 trials with the reset just before the copy edge, 4 just after
    reverted: 1.667 ns core clock, reset 1 ring edges after the last byte, -0.006 ns after the copy edge, 0 runs, QUANTUM_L 00000800
              at 1.667 ns, 6 trials with the reset just before the copy edge, 4 just after
              ring stage: PASS

The core side copies in its idle state and then counts its confirm cycles, so
before the change it already checked the request on three edges after the
copy, and a first-stage sample that resolved late was always followed by a
fresh one. The case of R3-3 therefore did not arise, and the ring side, which
copies in the state that counts, was the only side with too few. The change
keeps a sample of margin and makes the access time the same at every phase.

``make model`` on commit a7dcbcd passes (ring access 445,490 states in 4 s,
table pipeline 886,508 states in 44 s), and ``make model-selftest`` fails each
of its nine mutants as before (57 s). With the core side at three confirm
cycles the ring access model needs a reset stretch of 12 core cycles and fails
at 11, one fewer than before, so the stretch of 16 has four cycles of margin.
A run of the model at two or three core edges per ring edge (600 MHz) with
the core side at two confirm cycles also finds no error (334,184 states),
which agrees with the ring-stage bench.

Results
-------

===============================  ===========  ===========  ===========  ===========
Run                              Slice main   Slice ctrl   Core main    Core ctrl
===============================  ===========  ===========  ===========  ===========
mutants, RTL and bench a7dcbcd   28 of 30     17 of 20     not run      not run
mutants, bench of af21c13        30 of 30     20 of 20     29 of 30     18 of 20
===============================  ===========  ===========  ===========  ===========

The slice's check took 347 s and the core's 949 s, each with ``-j 4``
and its own output folder (``signoff run signoff/voq_slice.toml --only
mutants -j 4 --out build/signoff-mutants-slice``, and likewise for the core).
The slice has no survivor left. The core's three survivors are those of the
*Shaped-offer limits* run record, now numbered 9, 103 and 107 (core 9, 104
and 108 of the *Mutants* run record, whose arguments still hold, since the
code that they read has not changed).

``make bench THREADS=4`` on commit af21c13 passes all 12 runs in 36.8 s together (the longest
``test=shaping`` at 4.7 s), against 36.3 s for the bench of a7dcbcd on the
same machine, whose load varied. Its figures did not change:
``dequeue_per_cycle`` 1.0000, ``grant_to_dequeue_cycles`` 11,
``eligibility_loop_cycles`` 5, ``shaping_paused_port_others_of_rate`` 0.9920,
``shaping_open_port_per_cycle`` 0.2498. Each run timed 19 to 141 register
accesses. ``make ring-stage`` passes on db930e2.

Not run
-------

The netlist runs of the bench, coverage, the whole sign-off and CI were not
run for this change. The rest of the bench's time budget is 3 s.
