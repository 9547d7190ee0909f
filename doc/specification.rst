=========================
Salon-VOQ specification
=========================

Salon-VOQ is the ingress credit scheduler of one switch core, built in ASAP7
for 900 MHz. It keeps a credit balance and a byte count for each of 2,048
virtual output queues, turns enqueue reports and credit grants into dequeue
commands at one command a cycle, and asks the fabric for credit as queues fill
and drain. Each queue is served on one of two paths: the fabric path, or the
local path that switches a packet straight to a local egress port of the same
chip.

The design has two levels. The top level ``voq_core`` holds the spine, the
merged arbiter, the shaping buckets, the output queues and the head of the
register ring. The partition ``voq_slice`` holds 512 queues and all the logic
that reads and writes them, and is hardened once and placed four times. What
you see at the ports and registers is given in the *Salon-VOQ interface*, which
this document does not repeat.

==========  ===========================================================
Name        Use
==========  ===========================================================
core_clk    900 MHz (1.111 ns), every level
ring_clk    250 MHz (4.0 ns), asynchronous to ``core_clk``
func        functional mode, the main mode
shift       scan shift mode, every clock at 100 MHz (10 ns)
==========  ===========================================================


Queues and banks
================

A queue number selects its slice by ``q[1:0]``, and its index ``i = q[10:2]``
selects the bank (``i mod BANKS``) and row (``i div BANKS``) in that slice.
Neighbouring queues therefore fall in different slices and different banks, so
a partly populated chassis that uses only low queue numbers still spreads its
load over every bank.

``BANKS`` is a constant of the package ``voq_pkg`` and not a module parameter,
because a hardened partition is instantiated without parameter overrides. It can
be 2, 3 or 4, which gives 1,024 to 2,048 queues a core with the same
throughput. It is planned at 4 and is fixed after the first synthesis (see
`First synthesis`_).


Slice
=====

==========================  ============================================================
Unit                        Work
==========================  ============================================================
``voq_bank_controller``     one per bank, the read-modify-write pipeline of its table
``voq_sram_2p``             one per bank, wrapper of the 128 x 64 two-port SRAM
event buffers               enqueue buffer, fabric and local grant buffers (8 entries)
eligibility bitmaps         512-bit fabric and local bitmaps, in flops
in-flight and parked masks  512 bits each, in flops
``voq_rr_arbiter``          one per path, one selection a cycle
offer collectors            one ``voq_merge_fifo`` per path, output is the offer port
``voq_request_gen``         pending-request bitmap and request events
request collector           ``voq_merge_fifo`` into the request port
registers and ring node     slice registers, table access and fill, error injection
==========================  ============================================================

Every slice port is registered next to its pin, inputs by a capture flop and
outputs by their driving flop.

Table pipeline
--------------

Each bank controller applies one event a cycle to its own table in five stages.

=====  ==============================================================================
Stage  Work
=====  ==============================================================================
S0     choose the bank's event for this cycle, drive the SRAM read address
S1     SRAM read, SEC-DED check and correction, forward from S4 and from the write
       in progress
S2     take the row from S3 or S4 if an older event holds it, apply a grant, an
       enqueue or a table write, compute eligibility, decide the fast path
S3     size and debit a dequeue, final eligibility, bitmap and in-flight update,
       request check, offer, credit return
S4     encode SEC-DED, write the SRAM
=====  ==============================================================================

Two events on one row enter S0 at least two cycles apart, and S0 holds the
younger one for a cycle when needed. When the younger event reaches S2, the
older one is in S3 or S4 and has been fully applied, including its debit, so
every change starts from the latest entry. Without this spacing, a grant
following a dequeue by one cycle would forward the entry before the debit and
write it back, and the bytes would be dequeued twice.

The bank controller never reads the SRAM at the row that it writes in the same
cycle, and forwarding supplies the entry in every such case. The project's SRAM
model returns corrupted data if that rule is broken, so a breach fails a test
rather than passing unseen. An uncorrectable entry carries its error flag through forwarding.

S0 chooses among the waiting events in this order:

#. grants, fabric and local in turn;
#. dequeue selections, local and fabric in turn;
#. enqueue reports;
#. ring table accesses;
#. request events.

An event of any other class that has waited 16 cycles takes the next slot, so no
source starves. With five other sources, grants keep at least 11 slots in every
16. The enqueue buffer and both grant buffers issue out of order by bank, so a
busy bank holds up only its own events. Events for one queue leave a buffer in
their order of arrival.

Entry and SEC-DED
-----------------

An entry is 56 data bits (credit, queued, path, port, request state and enable)
and 8 check bits, stored as one 64-bit SRAM word. The code is an extended
Hamming code with 7 check bits over the data and an overall parity bit, so every
bit of the word is covered. A single-bit error is corrected and a double-bit
error is detected. The bit layout is given in the *Salon-VOQ interface*.

Eligibility, quantum and debit
------------------------------

A queue is eligible when it is enabled, not uncorrectable, and has both
``credit > 0`` and ``queued > 0``. Its ``path`` field puts it in the fabric or the
local bitmap. A dequeue is sized ``min(queued, quantum[path])`` and subtracts that
from both fields, so the balance ends below zero by less than one quantum. The
quantum registers refuse 0, and their reset value is 2,048 bytes, so no command
carries 0 bytes.

A grant adds to ``credit`` and an enqueue report adds to ``queued``. Both
saturate at the field's largest value and count the event. A debit never
saturates, because a dequeue takes at most ``queued`` bytes from a balance that
is above zero.

Selection and the fast path
---------------------------

Each path's arbiter selects at most one queue a cycle from
``eligible & ~in_flight`` (and ``~parked`` on the local path). It selects only
while the path holds a source-queue credit and while the queue's bank takes the
selection in that cycle's S0. Selection sets the queue's in-flight bit and takes
a credit. S3 writes the new eligibility and clears the in-flight bit, so the
arbiter never selects a queue on stale eligibility.

When a grant or an enqueue makes a queue eligible in S2, and that path's arbiter
selects nothing in that cycle, the queue is taken at once. This fast path counts
as the path's selection for that cycle, with the in-flight bit and a credit as
for any selection, and S3 debits the queue in the same pass. At most one fast
path a cycle is taken per slice and path, chosen among the banks, and none while
the arbiter has selected. A path therefore makes at most one selection a cycle,
and the fast path and the arbiter never take the same queue. The grant-to-dequeue latency
rests on the fast path.

Offers and source-queue credits
-------------------------------

S3 turns each dequeue into an offer (index, bytes, port, path) for the top. An
offer is committed, so it is already debited and is never withdrawn. A selection
that ends without an offer (a disabled queue, an uncorrectable entry, or a held
port) returns its credit in S3.

Several banks can finish an offer in one cycle, because a selection reaches S3
after 1 cycle (fast path), 4 cycles, or 5 cycles (held one cycle for row spacing).
At most one selection a cycle is made per path, so at most 3 offers of one path
reach S3 together, and at most *W* + 5 in any *W* cycles. Each path therefore
has an offer collector, a ``voq_merge_fifo`` with one write port per bank,
written in bank order, read once a cycle, with a registered output that is the
slice's offer port and a bypass when empty, so that it adds no latency. Its 6
entries never overflow, because the top never refuses an offer (the source-queue
credit was taken at selection).

Credit requests
---------------

Requests never hold up the table. When S3 finds that the queue's request state
differs from ``req_state``, it sets the queue's bit in a 512-bit pending-request
bitmap. ``voq_request_gen`` picks pending queues round robin while it holds a
request credit toward the top, and issues a request event into the queue's bank
at the lowest priority. The request event reads the entry, sends (queue, state)
if the state still differs, writes ``req_state`` and clears the bit. Requests for
one queue therefore merge, none is lost, and the state sent is the latest. A
disabled queue sends none.

Request events of several banks can also finish in one cycle. Each takes a
request credit when it is issued, so the request collector needs exactly
``REQ_CREDITS`` (4) entries. The slice asserts in simulation that no collector
ever overflows.

Initialisation and table fill
-----------------------------

After a core reset every bank controller writes a zeroed, disabled entry with
its check bits to all 128 rows, which takes 128 cycles, and the slice then
raises ``ready``. Until then, the slice takes no event.

A table write from the ring passes through the bank pipeline as a table access
event, in row order with other events, and S3 recomputes eligibility and the
request state as for any event. A table fill writes the same entry to every row,
one row per bank and cycle. While a fill runs it has the banks to itself:
events already in the pipeline finish before the fill reaches their row, and
all other events wait in their buffers until it ends. The fill is meant for
setting up a test, not for use under traffic.

ECC handling
------------

A single-bit error is corrected in S1 and counted, and the event writes the
entry back with a good code. A double-bit error drops the event, clears the
queue's eligibility and records the queue in the sticky ``DBE_QUEUE`` register.
The error flag travels with the entry through forwarding, so a younger event on
the same row is dropped too and never writes the bad data back with a valid
code. Every later event on that entry is dropped until a table write replaces
it. A selection that meets such an entry returns its credit, so the path keeps
running. The error-injection registers flip chosen bits of the next table write,
so that a test can reach both cases through the ring.


Top
===

====================  ==================================================================
Unit                  Work
====================  ==================================================================
west input            grant input registers, enqueue skid queue with registered
                      ``enq_ready``, enqueue credits per slice, range check
spine stations        one register stage at each slice pair, in each direction
source queues         8 buffers of 12 committed offers (4 slices x 2 paths), credits
                      back to the slices
merged arbiter        picks one of the 8 sources a cycle
shaping buckets       one token bucket per local port (16), ``port_held`` per slice
output queues         dequeue command queue and credit request queue, 4 entries each
request merge         round robin over the four slices into the request queue
ring top node         first node of the register ring, top registers
====================  ==================================================================

The spine stations give every slice the same latency, so the far slices need no
special case. The west input sends an enqueue report to a slice only while it
holds an enqueue credit for that slice (8 after reset, one back per freed
buffer entry), and ``enq_ready`` falls when the skid queue cannot absorb the
reports still in flight.

Merged arbiter
--------------

From each source queue the arbiter takes the oldest offer whose port is not
over rate. Fabric offers are never held. It then picks one of the eight
candidates by a weighted round robin of local against fabric, with
``ARB_WEIGHT`` giving the number of picks of each path in a round, and round
robin over the slices within a path. It picks only when the dequeue output queue
has room, and each pick frees a source-queue entry and sends a credit back to
its slice. The pick is one cycle.

Shaping
-------

Each local port has a token bucket in units of 1/16 byte, charged at the pick by
the command's bytes and refilled each cycle by its rate up to its burst. A port
is over rate while it is shaped and its bucket is negative.

Shaping is applied at the merged arbiter, not in the slices, so that a shaped
port never costs a slice its source-queue credits or wastes its bank slots. To
keep offers for a held port from filling a source queue, the top sends each
slice a 16-bit ``port_held``. Bit *p* is set while port *p* is shaped and its
bucket is negative, or while two or more offers for port *p* wait in that
slice's local source queue. In S3 a local selection whose port is held ends
without debit and without offer, returns its credit, and sets the queue's bit in
the 512-bit parked mask. Parked queues are left out of the local arbiter, and the
whole parked mask clears whenever any bit of ``port_held`` falls.

This leaves one limit. Offers committed in the few cycles before ``port_held``
reaches the slice still enter the source queue and wait there. With one held
port they take a few of the 12 entries, and the other ports of the slice keep
flowing. With two or more ports of one slice shaped to a rate of 0 at once, they
can fill the source queue, and that slice's local path stops until a bucket
refills or shaping is turned off. This case is open, and the testbench does not
test it.

Grant buffers and merging
-------------------------

Grants have no ready, so each slice holds a buffer of 8 grants for each path. A
grant whose queue matches a grant already waiting in the same path's buffer adds
its bytes to that entry (a 20-bit field that saturates and sets a status flag)
instead of taking a new entry. One queue therefore takes one entry at most, and
grants for a single queue are never dropped.

A grant is dropped, and counted, only when its path's buffer already holds 8
waiting grants for other queues. Because the buffers issue out of order by bank
and grants keep 11 of every 16 slots of a bank, that needs more than 11/16 of a
grant a cycle to one bank of one slice for longer than the buffer absorbs. The exact form of this grant-drop limit, as the testbench checks
it, is given in the *Salon-VOQ interface*, section Errors and limits.


Register ring
=============

The ring runs on ``ring_clk`` from ``ring_in`` through the top node (hop 0) and
slices 0 to 3 (hops 1 to 4) to an output stage in the top, and each node passes
bytes through one register. ``voq_ring_node`` is the same module in the top and
in every slice. Its ring side parses and forwards packets, and its core side
presents one register access (``reg_valid``, ``reg_write``, ``reg_address``,
``reg_wdata``) and takes ``reg_done``, ``reg_error`` and ``reg_rdata``, which
can come several cycles later for a table access.

Each access crosses into the core domain by a four-phase request and
acknowledge handshake through ``voq_sync``, and each domain's reset is also
synchronised into the other side of the crossing. The ring side answers a
pending access with an error when the core domain resets, and raises a new
request only after the acknowledge has fallen. The core side drops an access
that it has taken but not run when the ring domain resets, and takes a request
only after it has seen the request low once since its own reset. Without these
two rules, an access left over from one reset could be run again, or answered
with the result of another, after the reset ends.


Resets
======

Each domain has an active-low reset that is asserted asynchronously at the pin.
``voq_reset_sync`` passes it through two flops with asynchronous assertion and
synchronised release, then two plain flops on the same clock, so that both
assertion and release reach the logic on a clock edge. Every other register
uses a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset.

A core reset is stretched to at least 16 core cycles by a counter after the
synchroniser, and sent to the slices through the spine stations, so that all
four leave reset in the same cycle and one stage after the top. The slices then
initialise their tables. The top's register block and the core side of its ring
node leave reset with the stretched reset, so that the status register can show
that the core is not yet ready. The rest of the top (west input, source queues,
arbiter, buckets and output queues) stays in reset until every slice reports
ready, and drops any offer or request that arrives from a slice that is not
ready. Grants that arrive meanwhile are ignored and flagged, and ``enq_ready``
stays low.

A core reset alone clears all queue state and registers, and the ring keeps
running and answers accesses to the core domain with an error. A ring reset
alone clears the ring nodes and abandons an access in flight, and the core keeps
scheduling with its registers unchanged. What the ports do in each case is given
in the *Salon-VOQ interface*, section Resets.


Latency and loop budgets
========================

Cycles are counted from the edge at which the grant is sampled. Every slice has
the same latency, so the table holds for the farthest slice.

=====  ============  =====================================================
Cycle  Place         Action
=====  ============  =====================================================
0      top, west     grant input register
1      top, spine    inbound spine station at the slice pair
2      slice         input register at the slice edge
3      slice         S0
4      slice         S1
5      slice         S2, the queue becomes eligible, fast path taken
6      slice         S3, offer collector written, its output register is
                     the offer port
7      top, spine    outbound spine station
8      top           source queue, bypassed when empty
9      top           merged pick into the dequeue output queue
10     top, east     ``deq_valid`` on the port
=====  ============  =====================================================

The grant-to-dequeue latency is 10 cycles against the specification's limit of
12.

The requirement's eligibility loop runs from a pick through the in-flight mask
to the next offer. In this design the in-flight mask is set at selection inside
the slice, and the merged pick takes only committed, already debited offers, so
stale eligibility cannot reach the pick. The loop that matters is therefore
selection to next selection:

=====  ===========================================================
Cycle  Action
=====  ===========================================================
0      selection, in-flight bit set
1      S0
2      S1
3      S2
4      S3 writes the debit and eligibility, clears the in-flight bit
5      the queue can be selected again
=====  ===========================================================

The loop is 5 cycles against the limit of 6. At the ports it is the interval
between two commands for one queue.

The pick's way back to a slice is flow control, through the source-queue
credits:

=====  ===========================================================
Cycle  Action
=====  ===========================================================
0      pick frees a source-queue entry
1      spine station toward the slice carries the credit
2      slice input register
3      selection takes the credit
4-7    S0 to S3, offer collector written in S3
8      spine station toward the top
9      source queue written, or bypassed when empty
10     the new offer can be picked
=====  ===========================================================

The credit loop is 10 cycles, so 12 entries let one slice and path alone sustain
one dequeue a cycle, with 2 entries of margin. The enqueue credit loop (west
input, spine station, slice register, buffer, issue, credit register, spine
station, credit counter) is about 7 cycles against 8 credits, so one slice alone
can take one report a cycle.


Floorplan
=========

The core is a rectangle of width to height 1.2:1. A horizontal spine runs
through its middle from west to east and holds all of the top's own logic: the
west input and the ring node at the west end, spine stations at each slice pair,
the source queues, merged arbiter and shaping buckets at the centre, and the
output queues at the east end. The slices sit in two pairs north and south of
the spine. The south pair (``u_slice_sw``, ``u_slice_se``) is placed R0 and the
north pair (``u_slice_nw``, ``u_slice_ne``) MX, mirrored about the spine's axis,
so that one abstract and one pin plan serve all four.

Inside a slice, the four SRAMs sit two on the west edge (MY) and two on the east
edge (R0), stacked and flush with the edge, with their pins facing inwards. Each
bank controller sits at its SRAM's pin edge, the bitmaps and arbiters in the
middle, and the event buffers near the pins. All signal pins of a slice are on
its spine edge, on M5 (M3 where the edge is full). The offer, credit and grant
pins and ``core_clk`` are at the middle of that edge, nearest the merged
arbiter.

Sizes
-----

The plan estimated a slice of 24,000 cells at an average of 0.125 um² a cell.
The first synthesis (see `First synthesis`_) gave about twice that, so the
outline is derived from the synthesized cell area rather than from the plan's
count. Utilization here is the area of cells and macros over the area of the
block, which is how the floorplan script sizes it. Figures are from the first
placement of both levels on the trial netlist, before the clock tree.

===============================  ==========================================  ===============
Quantity                         Derivation                                  Trial netlist
===============================  ==========================================  ===============
slice cell area                  synthesis, SRAMs left out                   6,288 um²
slice SRAM area                  4 x 8.36 um x 33.6 um                       1,124 um²
slice area at 53%                (6,288 + 1,124) / 0.53                      13,991 um²
slice height                     chosen so that four slices, a spine of      105.84 um
                                 about 20 um and a 12 um channel form a
                                 1.2:1 core, in steps of 2.16 um, and at
                                 least two SRAMs and their gap
slice width                      13,991 / 105.84                             132.19 um
top cell area (own)              synthesis                                   3,387 um²
core width                       2 x 132.19 + 12 channel + 2 x 4.37 margin   285.12 um
core height                      285.12 / 1.2                                237.60 um
spine height                     237.60 - 2 x 105.84                         25.92 um
spine utilization                3,387 / (285.12 x 25.92)                    46% (before scan)
channel between a pair           limit 12 um                                 12.00 um
===============================  ==========================================  ===============

With a slice only as high as two SRAMs (77.76 um) the slice would be about 180
um wide, and a 1.2:1 core would then need a spine about 150 um high, mostly
empty. The slice is therefore made taller, and its two SRAM columns sit in the
corners on the spine edge, so that the bank controllers lie next to the slice's
pins.

Pins
----

The pin counts follow from the port lists. Pitches are those of ASAP7's M4 and
M5 (48 nm).

==============================  =======  ====================================================
Edge                            Pins     Placement
==============================  =======  ====================================================
slice, spine edge               209      M5 in the middle 40 um of the 100 um edge, every
                                         4th track, M3 beside it where that is full
core, west, functional          107      spine's west end (19.44 um), M4 every 3rd track
core, west, scan                80       along the west edge beside the spine, slow ports
core, east                      45       spine's east end
==============================  =======  ====================================================

A slice's 209 signal pins are: enqueue 25, grants 52, offers 60, source credits
2, ``port_held`` 16, requests 13, ``ready`` 1, ring 18, scan 18, clocks 2 and
resets 2.


Clocking
========

``core_clk`` enters at the west end of the spine and runs on a trunk to a tap at
the centre of the core. Four matched branches go from there to the slices'
``core_clk`` pins at the middle of their spine edges. Since the slices sit
symmetrically about the tap, the four branches have the same length. Local trees
serve the top's own logic, balanced against the slices' insertion delay, which
is taken from their timing views. Inside a slice the SRAM clock pins hang on the
register tree.

``ring_clk`` enters at the west end and feeds the top node, the ring output
stage and the four slices' ``ring_clk`` pins. Its skew matters little at 4 ns,
and its crossings into ``core_clk`` are the handshake in the ring node. In scan
shift every clock runs at 100 MHz from its own pin, on the same trees.

Clock gates are ``ICGx1`` behind the wrapper ``voq_clock_gate``, with
``scan_en`` or ``test_mode`` on the test enable. They gate the bitmaps by 64-bit
group, the event buffers and the pipeline stages.


Power grid
==========

Slices route signals and power on M1 to M6, with rails on M1 and M2 and straps on
M5 and M6, which also reach the SRAMs' M4 supply stripes. Their supply pins are
the M6 straps. The top routes signals up to M7, drops M7 straps onto the
slices' M6 straps, and carries an M8 and M9 mesh fed from source points on a
bump pitch over the whole core.

The static IR-drop limit of 2.5% per rail is shared out between the levels,
because their drops add: 1.0% inside a slice and 1.5% in the top. At 0.63 V that
is 6.3 mV and 9.45 mV. Each SRAM is counted at 4 mW, so a slice's SRAMs draw
16 mW and the core's 64 mW, or about 6.3 mA each at 0.63 V. The strap widths and
bump pitch are set in the power grid scripts and checked by the static IR-drop
analysis at sign-off.


Scan
====

Scan is full scan with ``SDFHx1`` flops, inserted and stitched by the project's
own scripts on the placed database. Chains stay within one clock domain, hold at
most about 1,000 flops each, and never end on the first stage of a
synchroniser. The core has 40 chains: 8 in each slice and 8 in the top. A slice
holds an estimated 5,700 flops (2,560 in its five 512-bit bitmaps and masks,
about 1,500 in the bank pipelines and the rest in buffers, collectors and
registers), so its chains hold about 700 flops each. At least one chain of each
slice and of the top serves ``ring_clk``.


Timing targets
==============

=======================================  ==================================================
Target                                   Value
=======================================  ==================================================
core clock                               900 MHz at SS, 0.63 V, 100 C, 5% OCV
hold                                     SS and FF, 5% OCV
clock uncertainty                        30 ps setup, 8 ps hold
ring clock                               250 MHz, asynchronous to the core clock
scan shift                               100 MHz, every clock
threshold voltages                       SLVT at most 35% of cells, LVT unrestricted
slice routing                            M1 to M6
top routing                              M1 to M7, M8 and M9 for power
=======================================  ==================================================

The port budgets of the core are given in the *Salon-VOQ interface*. The
slice's budgets are set from the floorplan and pin plan so that one set holds in
all four placed contexts. Every slice port is registered next to its pin and
every top-side end in a spine station, so each crossing is one flop-to-flop
path.

The SRAM has only a typical timing view, so its arcs carry a 10% derate and
every figure that rests on it is an estimate. Its read data come 218 ps after
the clock, or 240 ps with the derate, and the S1 path (read, correction and
forwarding) is estimated at about 0.8 ns of the 1.08 ns left after uncertainty.
The 512-bit round-robin arbiter is estimated at 0.8 to 0.9 ns. S3 once held the
size, debit, request check, encode and write setup, about 1.1 ns at SS on LVT,
so the encode and the SRAM write were moved to S4.


Protocol models
===============

The ring access and the table pipeline are model-checked in Murphi, at the
smallest size at which requests collide, with ``make model``. A message or
event that a state does not expect is an error.

==================  ================================================================
Model               Scope
==================  ================================================================
ring access         the messages of the four-phase handshake of one node, with a
                    core reset and a ring reset at any step
table pipeline      one bank, cycle by cycle, with its stages and tables and only
                    the stalls and forwarding stated above, including request
                    events
==================  ================================================================

Both check that no access or event is lost, run twice or answered with another's
result, that every change starts from the latest entry, and that nothing
deadlocks.

What each model leaves out, and each counterexample with the test that it
became, are entered here once the models have run.


Test plan
=========

The testbench is written from the *Salon-VOQ interface* and checks every
command and request against a reference model. Each run is selected by its
plusarg and fails itself when a limit is missed, so the same runs check the
final netlist.

===========================  ==================================================================
Run                          Covers
===========================  ==================================================================
``test=workload``            sustained load on queues 0 to 511 and on all queues, and all
                             traffic on one slice and one path; prints
                             ``FIGURE dequeue_per_cycle`` and gives the activity for power
``test=latency``             grant to dequeue, each slice and path, no other traffic; prints
                             ``FIGURE grant_to_dequeue_cycles``
``test=loop``                one eligible queue; prints ``FIGURE eligibility_loop_cycles``; a
                             queue holding one quantum gets exactly one command
``test=hazards``             events on one queue one, two and three cycles apart, two queues
                             eligible in one cycle on an idle path, a grant for a queue being
                             selected, table reads and writes against traffic
``test=backpressure``        ``creq_ready`` low for 1,000 cycles under full load, ``deq_ready``
                             toggled, ``enq_ready`` back-pressure
``test=shaping``             one port held over rate while the other ports of its slice keep
                             their rate, rate bound, arbiter weights
``test=grant_flood``         one grant a cycle to one bank for 200 cycles, drops counted,
                             other banks and enqueues keep flowing, no drops for one queue
``test=errors``              single-bit and double-bit injection, 20 double-bit errors on
                             selected queues, back-to-back events on a poisoned entry,
                             disabled queues, saturation, refused writes
``test=core_reset``          core reset alone in mid-traffic and mid-access, ports in reset,
                             an access in the first cycle after
``test=ring_reset``          ring reset alone in mid-traffic and mid-access, an access in the
                             first cycle after
``test=random``              random mix of every event and access against the reference model
ring access model            handshake under both resets
table-pipeline model         ordering and forwarding in one bank
===========================  ==================================================================


First synthesis
===============

The first synthesis of the full design at the SS corner, with every register
kept, gave the counts below (LVT only, medium effort). The four slices and the
top together hold about 220,000 cells, twice the planned 110,000, because the
per-queue state in flops (four 512-bit masks per slice and their arbiters),
the 12-entry source queues and the shaping buckets are larger than the plan's
estimate. The planned sizes in the sign-off limits (48,000 cells a slice,
28,000 for the top's own logic) are close to these counts, and synthesis may
hold up to 1.5 times them.

=====================================  ==============================================
Item                                   Result
=====================================  ==============================================
slice cells                            50,774 (4 SRAMs left out)
slice flops                            6,529, with 116 clock gates
slice cell area                        7,468 um² with the SRAMs
top cells (own)                        21,425, 6,179 flops, 165 clock gates
SLVT share                             0% (LVT only at synthesis)
slice outline at 53%                   132.19 x 105.84 um
core outline                           285.12 x 237.60 um (1.2:1)
``BANKS``                              4
=====================================  ==============================================

``BANKS`` stays at 4. It is the only value that gives the 16 SRAMs of the
plan, and the cell counts at 4 are close to the planned sizes of the sign-off
limits. With 2
banks a slice would hold about 35,000 cells and the core 8 SRAMs and 1,024
queues, which is nearer the planned cell count but halves the queues and the
SRAMs.
