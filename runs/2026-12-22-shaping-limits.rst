Shaped-offer limits
===================

Cause
-----

Offers for local ports at a rate of 0 filled a slice's local source queue.
With the shaping hold of the final layouts, ``test=shaping_ports`` left the
open port of slice 2 at 0.2017 commands a cycle in its first phase and 0.0750
in its later phases, against 0.25, and two phases added to ``test=shaping``
for design review R3-1 and R3-2 failed on the same RTL (ports beside a paused
port at 0.0000 of their rate, a port that is not shaped beside a slow shaped
port at 0.0030 commands a cycle).

Fix
---

The *Salon-VOQ specification*, section Shaping, gives the design as built.
Each slice counts its outstanding local offers for each port, from S3 until
the source-queue credit comes back with the port on the new ``lcredit_port``
input, and blocks a shaped port at 3 offers of its own, at 8 offers of all
shaped ports, at one while it is over rate, and at none while the ports over
rate hold 4. S3 refuses a selection for a blocked port and parks its queue,
and parked queues get request events again when a port is released. The top
sends ``port_shaped`` and ``port_over_rate`` in place of ``port_held``.

Four further causes turned up on the way, each from a failing run:

* Offers committed before the slice saw a port shaped passed no limit. Ports
  shaped again after an earlier phase had spent their buckets held 11 of the
  12 entries of slice 2, and its open port got 0.0775 commands a cycle. Each
  local source queue now holds its waiting offers of shaped ports to the same
  limits by exempting the youngest excess offer from the bucket each cycle,
  and the bucket is clamped at the bottom of its range, since exempt picks are
  charged at any level.
* Ports over rate held the free shaped entries of every slice while they
  waited for their one bucket, and the worst of ports 1 to 15 beside the
  paused port got 0.896 of its rate against the run's floor of 0.92. The
  fourth blocking rule (none while over-rate ports hold 4) gives 0.9920.
* After shaping was lifted, the local path of slice 2 got one credit every 4
  cycles, was held to its urgent bank, which rotated 2, 3, 1, 0, and from the
  shared round-robin pointer skipped the queues of ports 1, 4, 6, 7, 9, 12, 14
  and 15 on every lap for 300 cycles (design review R3-6). An urgent path now
  searches from the last selection of its urgent bank.
* The release of parked ports was first taken from the next cycle's offer
  counts, which put the adder trees into the path to the revisit register and
  made synthesis estimate a miss of 88 ps. It is now taken a cycle late from
  the blocked register and its copy.

The first phase of ``test=shaping_ports`` now measures from 200 cycles after
the shaped ports fall silent, as its later phases do. With its fixed window
200 cycles after the backlog it counted the shaped ports' own burst commands
(they sent until cycle 6,590) and gave 0.2333 on the final RTL.

Simulation
----------

``make bench`` on commit 22c1f97 passed all 12 runs:

=========================================  ============  ==========
Figure                                     e873e2a       22c1f97
=========================================  ============  ==========
shaping_first_open_port_per_cycle          0.2017        0.2500
shaping_open_port_per_cycle                0.0750        0.2496
shaping_paused_port_others_of_rate         not run       0.9920
shaping_free_port_beside_slow_port         not run       0.2000
grant_to_dequeue_cycles                    11            11
eligibility_loop_cycles                    5             5
dequeue_per_cycle                          1.0000        1.0000
=========================================  ============  ==========

The planted faults were run on the same bench, each with the runs that it
names. Removing the over-rate waiting limit fails ``test=shaping`` (0.8960),
and removing the source queue's exemption fails ``test=shaping_ports``
(0.1814 in the later phases). Removing the slice's shaped total of 8 is not
caught: ``test=shaping_ports`` and ``test=shaping`` pass with it (0.2500 and
0.9600), because the source queue also holds the waiting offers to 8. That
limit is not shown by any run, and it is not planted.

Synthesis and layout
--------------------

=======================================  ==================  ==================
Slice                                    e873e2a             dfb7701
=======================================  ==================  ==================
cells, synthesized                       48,161              51,037
flops                                    6,590               6,779
area, macros included                    7,162.0 um²         7,512.7 um²
synthesis estimate of the clock          16 ps short         15 ps short
outline, frozen (um)                     131.328 x 103.68    131.328 x 103.68
starting utilization of the rows         53.32%              55.93%
=======================================  ==================  ==================

The outline stays frozen and absorbs the 350.7 um² more, so the rows start at
55.93% (own target check on the routed slice). The target check now holds the
slice to the frozen outline and reports the utilization. It was seen to fail
on a copy of the routed slice whose die was made 264.384 um wide.

The top grew too. The waiting-offer limits of the four local source queues
take the top's own synthesized cells from 20,843 to 24,552, and its placed
cells to 33,126.

Clean sign-off
--------------

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"`` ran in a clean clone
of commit dfb7701. It rebuilt both levels, whose layouts came out byte for
byte those of the incremental build, and then ran the sign-off of each level
and the own checks:

.. code-block:: text

    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
    SIGNOFF PASS voq_core: 31 passed; not applicable: frozen, antenna, record
    PASS  faults       5 of 5 items passed, 209 s
    PASS  goals        4 of 4 items passed, 0 s
    flat timing: setup worst slack 20.8 ps
    flat timing: hold worst slack 10.3 ps
    targets: slice_outline_um             131.328x103.680   131.328x103.680          pass
    targets: slice_utilization_pct             55.93   reported, 53 at freeze   pass
    own checks: PASS

======================================  ==================  ==================
Figure                                  109c50f             dfb7701
======================================  ==================  ==================
sign-off verdict, slice / core          OPEN / OPEN         PASS / PASS
slice setup at SS                       +30.0 ps            +32.4 ps
slice hold at SS / TT / FF              +26.6 / +18.3 /     +30.3 / +18.6 /
                                        +11.8 ps            +11.3 ps
core setup at SS                        +24.8 ps            +37.6 ps
core hold at SS / TT / FF               +30.1 / +16.4 /     +27.6 / +17.4 /
                                        +9.2 ps             +10.2 ps
flat setup / hold at SS / hold at FF    +15.4 / +26.6 /     +20.8 / +27.6 /
                                        +9.2 ps             +10.3 ps
least slice budget margin               +150.1 ps           +175.5 ps
line / branch coverage                  not measured        98.1% / 96.5%
cells as placed: slice / top            56,621 / 29,348     59,373 / 33,126
slice / core power on the workload      41.0 / 170.4 mW     41.2 / 171.4 mW
router DRC, both levels                 0                   0
======================================  ==================  ==================

Survivors of the mutants check
------------------------------

Both levels pass the mutants check (slice 28 of 30 and 17 of 20, core 29 of
30 and 18 of 20). These mutants survived:

.. code-block:: text

    slice 15:  voq_sync.sv:28              bit 0 of a constant inverted in 'stage[STAGES-1]', ring node synchroniser to ring_clk
    slice 26:  voq_dequeue_select.sv:351   bit 1 of a constant inverted in 'select_bank[p] == BANK_BITS'(b)', bank_last
    slice 94:  voq_queue_bitmap.sv:37      write enable of parked bit 432 stuck at 1
    slice 107: voq_rr_arbiter.sv:42        start_valid of the local arbiter stuck at 0
    slice 108: voq_queue_bitmap.sv:37      write enable of in-flight bit 59 stuck at 1
    core 9:    voq_merge_fifo.sv:72        write_valid[3] stuck at 1 in 'write_valid[i] & ~bypass[i]', slice 0 fabric offers
    core 103:  voq_bank_controller.sv:325  '|dequeue_open' stuck at 1 in s0_load, slice 0 bank 3
    core 107:  voq_event_buffer.sv:164     allocate[3] inverted in 'older[i][j] <= 1', slice 2 local grants

Core 9, 103 and 107 are the mutations numbered 9, 104 and 108 in the
*Mutants* run record, which shows statement by statement that the first two
cannot change an output and that the third changes only an order that the
specification leaves free. The code that those arguments read has not
changed.

Slice 26 and 107 weaken the per-bank start of an urgent path, the fix of
design review R3-6. No run needs it any more. The lock of R3-6 came up in
``test=shaping_ports`` with the RTL of that point, and the over-rate waiting
limit changed the traffic after shaping is lifted, so that every port
resumes also without the start (the whole bench passed with the local
arbiter's start tied off). A directed case was tried in ``test=latency``: 40
backlogged local queues in every slice with all four slices' local paths
short of credits. The urgent banks then took turns in ascending order, which
skips no queue, and the least served queue got 7 commands in 1,200 cycles
with the start and without it. The case was not kept. These two survivors
have no test.

Slice 15, 94 and 108 were not analysed. Slice 15 shortens the ring node's
synchroniser by one stage, which a simulation can tell only by one
``ring_clk`` cycle of latency. Slice 94 and 108 let one bit of the parked
and the in-flight masks take its group's write data on every written cycle,
for queue indices 432 and 59.

Other runs
----------

The release runs of the sign-off command ran afterwards in the same checkout,
each level with its own output folder, and pass at both levels:

.. code-block:: text

    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    SIGNOFF PASS voq_core: 32 passed; not applicable: frozen, antenna

``make ci``, the README's test command, passed in a clean clone of commit
2a408a4, which adds only records and documents to dfb7701.

``make model`` passed both protocol models on dfb7701 (ring access in 4 s,
table pipeline with 886,508 states in 40 s). The models leave the shaping
changes out (*Salon-VOQ protocol models*), so these passes say nothing about
them. ``make netlist-figures`` on the
layouts of the clean run gave 1.0000 commands a cycle, 11 cycles from grant
to command and a 5-cycle eligibility loop.
