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
offer limits                a 4-bit count of outstanding offers, a blocked bit and a
                            parked flag per local port
``voq_rr_arbiter``          one per path, one selection a cycle, with a start kept
                            for each bank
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

S0 chooses one event a cycle for its bank in this order:

#. an enqueue report, a ring table access or a request event that has waited
   15 cycles (urgent), in that order;
#. a dequeue selection of a path that has waited 15 cycles while the path
   holds a source-queue credit, and then the bank is open to that path alone;
#. grants, fabric and local in turn when both wait;
#. dequeue selections, the two paths in turn when both select the bank;
#. enqueue reports, ring table accesses and request events, in that order.

Each source, and each dequeue path, has its own 4-bit wait counter per bank,
which counts the cycles in which it waits and is not chosen. A dequeue path
without a source-queue credit never becomes urgent, because its slot would go
unused while the grants starve. With five other sources, grants keep at least
11 slots in every 16. The enqueue buffer and both grant buffers issue out of
order by bank, so a busy bank holds up only its own events. Events for one
queue leave a buffer in their order of arrival.

S3 computes the request state for the entry after its debit. To keep S3 to one
subtract, the register block keeps each threshold plus each path's quantum as
a ready sum, and S3 compares the entry's queued bytes before the debit against
those sums.


Entry and SEC-DED
-----------------

An entry is 56 data bits (credit, queued, path, port, request state and enable)
and 8 check bits, stored as one 64-bit SRAM word with the data in bits
``[55:0]`` and the check bits in ``[63:56]``. The code is an odd-weight-column
(Hsiao) (64,56) SEC-DED code. Check bit *k* has the unit column, and data bit
*i* has the *i*-th of the 56 weight-3 columns in ascending order of their
value. Every column is distinct and odd, so a single-bit error anywhere in the
word is corrected and a double-bit error is detected, and no check bit needs a
parity tree over all 56 data bits. An all-zero entry has all-zero check bits.
The field layout is given in the *Salon-VOQ interface*.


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
``eligible & ~in_flight`` (and ``~parked`` on the local path, see `Shaping`_).
It selects only while the path holds a source-queue credit and while the
queue's bank takes the selection in that cycle's S0. Selection sets the queue's
in-flight bit and takes a credit. S3 writes the new eligibility and clears the
in-flight bit, so the arbiter never selects a queue on stale eligibility.

Each arbiter is a round robin over the 512 queues that searches upward from
its last selection, its shared pointer. A bank is urgent for a path while the
path's dequeue wait counter of that bank is full and the path holds a
source-queue credit (``dequeue_urgent``, item 2 of the S0 order in
`Table pipeline`_), and while an urgent bank is open to it, a path selects
only in its urgent banks. Each path also keeps, for each bank, the index of
its last selection in that bank (``bank_last``). While any bank of the path is
urgent, its arbiter searches from the last selection of the lowest-numbered
urgent bank instead of from the shared pointer. A selection made from the
shared pointer moves every bank's start to it, so the order stays ascending
where no queue was skipped, and one made from a bank's start moves that bank's
start only. The start leaves out whether the bank is open, which is known late
in the cycle, so it can name a bank that is held in that cycle.

The start per bank is needed because a path that is short of source-queue
credits has its banks become urgent in turn, and is held to the urgent bank of
the moment. From the shared pointer each lap then skipped the same queues of
every bank. In ``test=shaping_ports``, after shaping was lifted, the local path
of slice 2 got one credit every 4 cycles, its urgent bank went 2, 3, 1, 0 in
turn, and the queues of ports 1, 4, 6, 7, 9, 12, 14 and 15 got no command for
300 cycles, on the RTL before the fourth blocking rule of `Shaping`_. With a
start per bank every port resumed, and the arbiter sweeps of ``test=latency``
still see ascending order. With the fourth rule the lock no longer arises in
that run. The urgent banks take turns when every slice's path is backlogged
and short of credits, and the lock then needs only queues placed so that a
search from the shared pointer wraps in every turn. ``test=latency`` (local
path) and ``test=loop`` (fabric path) build that case directly, with five
queues in each bank of every slice, on low rows in banks 0 and 2 and on high
rows in banks 1 and 3. Every queue must get its first command within
140 cycles of the last grant. The starts take 72 flops
in a slice (2 paths x 4 banks x 9 bits).

The fast path is decided in S2 of a grant or an enqueue report. The event
qualifies when it leaves its queue eligible, the queue is not in flight (S0
holds no dequeue selection of the same row) and the queue's path holds a
source-queue credit. A local queue whose port is blocked does not qualify. Per
path, only the lowest-numbered bank with a candidate can take it, and only when
that path's arbiter commits no selection in the same cycle. The queue is then
taken at once, with the in-flight bit and a credit as for any selection, and S3
debits it in the same pass. A path therefore makes at most one selection a
cycle, and the fast path and the arbiter never take the same queue. A candidate
that is not taken stays eligible and waits for its arbiter. The
grant-to-dequeue latency rests on the fast path.

Offers and source-queue credits
-------------------------------

S3 turns each dequeue into an offer (index, bytes, port, path) for the top. An
offer is committed, so it is already debited and is never withdrawn. A selection
that ends without an offer (a disabled queue, an uncorrectable entry, or a
selection for a shaped port that S3 refuses) returns its credit in S3. Every
local credit that the top returns carries the port of the offer whose pick
freed the entry (``lcredit_port``), and fabric credits carry no port.

Several banks can finish an offer in one cycle, because a selection reaches S3
after 1 cycle (fast path), 4 cycles, or 5 cycles (held one cycle for row spacing).
At most one selection a cycle is made per path, so at most 3 offers of one path
reach S3 together, and at most *W* + 4 in any *W* cycles, since those come from
the selections of *W* + 4 cycles. Each path therefore has an offer collector, a
``voq_merge_fifo`` with one write port per bank, written in bank order, read
once a cycle, with a registered output that is the slice's offer port and a
bypass when empty, so that it adds no latency. It has ``SOURCE_DEPTH`` (12)
entries and never overflows, because every offer in it holds one of its path's
12 source-queue credits, taken at selection.

Credit requests
---------------

Requests never hold up the table. When S3 finds that the queue's request state
differs from ``req_state``, it sets the queue's bit in a 512-bit pending-request
bitmap. ``voq_request_gen`` picks pending queues round robin while it holds a
request credit toward the top, and issues a request event into the queue's bank
at the lowest priority. The request event reads the entry, sends (queue, state)
if the state still differs, writes ``req_state`` and clears the bit. Requests for
one queue therefore merge, none is lost, and the state sent is the latest. A
disabled queue sends none. The same bitmap also carries the revisits of parked
queues (see `Parked queues`_).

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
request state as for any event. A table fill writes the entry held in the table
registers to every row, one row per bank and cycle. From the cycle in which the
fill starts, a bank chooses no other event in S0. Events already in the pipeline
finish before the fill reaches their row, because the fill keeps the same row
spacing as any event, and all other events wait in their buffers. The four banks
start together and stay within a cycle of each other. Each bank takes other
events again from the cycle after its own last row enters S0, and the slice
answers the fill when the last rows of all four banks have passed S4. A fill
never takes an error injection. The fill is meant for setting up a test, not
for use under traffic.

ECC handling
------------

A single-bit error is corrected in S1 and counted, and the event writes the
entry back with a good code. A double-bit error drops the event, clears the
queue's eligibility and records the queue in the sticky ``DBE_QUEUE`` register.
The error flag travels with the entry through forwarding, so a younger event on
the same row is dropped too. S4 writes a poisoned entry back with all 8 check
bits inverted, which no valid word has, so the stored word stays uncorrectable
and never returns with a valid code. Every later event on that entry is dropped
and counted until a table write replaces it. A selection that meets such an
entry returns its credit, so the path keeps running.

Table reads, table writes and fills count the errors that they find in the old
entry, as any other event does. The error-injection registers flip chosen bits
of the codeword of the next ``TBL_CMD`` write, so that a test can reach both
cases through the ring.


Top
===

====================  ==================================================================
Unit                  Work
====================  ==================================================================
west input            grant input registers, enqueue skid queue of 4 entries with
                      registered ``enq_ready``, enqueue credits per slice, range
                      check
spine stations        one register stage at each slice pair, in each direction
source queues         8 buffers of 12 committed offers (4 slices x 2 paths), credits
                      back to the slices, local credits with their port, waiting
                      offers of the local ones held to the shaped-offer limits
merged arbiter        picks one of the 8 sources a cycle
shaping buckets       one token bucket per local port (16), ``port_shaped`` and
                      ``port_over_rate`` to the slices
output queues         dequeue command queue and credit request queue, 4 entries each
                      including the output register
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

Each local source queue presents its oldest offer whose port is not over rate
or which is exempt (see `Waiting-offer limits in the source queue`_). It
chooses that offer a cycle ahead, from the previous cycle's over-rate and
exempt flags, so a change of either leaves its slice without a local offer for
one cycle. Fabric offers are never held. The arbiter then picks one of the eight
candidates by a weighted round robin of local against fabric, and round robin
over the slices within a path. The paths take turns, a local turn of up to the
local weight in picks and a fabric turn of up to the fabric weight (both in
``ARB_WEIGHT``), and local has the first turn after a reset. When the path
whose turn it is has nothing to offer, it gives its turn to the other path, and
that pick counts as the first of the other path's turn. The end of a turn is
decided from registers alone, to keep the pick to one cycle. It picks only when
the dequeue output queue has room, and each pick frees a source-queue entry and
sends a credit back to its slice.

While one weight is 0 the other path has strict priority. Every reader of the
turn register reads the turn in force instead: local while the fabric weight
is 0, fabric while the local weight is 0, and the register otherwise. The pick,
the end of a turn and the next turn therefore agree on the path. The turn in
force is decoded from the weight registers and the turn register alone, so the
offers' paths to the pick keep their length. While one weight is 0 the turn
register and the count of picks in the turn still change but decide nothing. A
pick of the path of weight 0 clears the count, as a pick of a path whose weight
is 1 does. Revision 1 of the top refused a weight of 0 and had no strict
priority.

Shaping
-------

Each local port has a token bucket in units of 1/16 byte, refilled each cycle
by its rate up to its burst. A bucket is charged by the command's bytes one
cycle after the pick, and only while its port is shaped, so the bucket of a
port that is not shaped is never charged and only refills. A port is over rate
while it is shaped and its bucket is negative, and also in the cycle after a
pick for it when that charge exceeds the bucket, because the charge has not
yet reached the bucket.

The bucket is a signed 28-bit value with 4 fraction bits. Its next value is
clamped to the burst from above and to ``BUCKET_MIN`` from below, the most
negative value of that range (0x8000000, or -8,388,608 bytes). The lower clamp
is needed because exempt offers (see `Waiting-offer limits in the source
queue`_) are charged at any bucket level, and those of repeated starts of a
port at a rate of 0 would otherwise wrap its bucket to a large positive value.
Debt below ``BUCKET_MIN`` is lost.

The rate is applied at the merged arbiter, not in the slices. The offers of a
port that is over rate wait in the source queue, and an offer for a port shaped
to a rate of 0 leaves it only while the bucket lasts or when it is exempt. To
keep such offers from filling a source queue, each slice limits the offers that
its shaped ports may have outstanding, and each local source queue holds the
offers that wait there to the same limits. The top sends every slice these
inputs for it:

=====================  ====  ==============================================================
Input                  Bits  Meaning
=====================  ====  ==============================================================
``port_shaped``        16    copy of ``SHAPE_ENABLE``
``port_over_rate``     16    over-rate flags of the merged arbiter
``lcredit_port``       4     port of the offer whose pick freed the entry, with each
                             local source-queue credit (``lcredit``)
=====================  ====  ==============================================================

``port_shaped`` and ``port_over_rate`` come from registers in the top and pass
through the inbound spine station and the slice's pin register. A write of
``SHAPE_ENABLE`` takes effect in the slice 3 cycles after the register
changes, and an over-rate flag reaches the slice 3 to 4 cycles after the pick
that spent the bucket.

Offer counts and blocked ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each slice counts, for each of the 16 local ports, the offers that it has
outstanding. An offer is counted from its commit in S3 until its source-queue
credit comes back with its port on ``lcredit_port``, so a count runs from 0 to
12. Every port is counted, shaped or not, so that a port that becomes shaped
carries its real count. The shaped total is the sum of the counts of the
shaped ports, and the waiting total is the sum of the counts of the shaped
ports that are over rate. The next counts, and both totals formed from them,
are one bit wider than the counts, so that the commits and the credit of one
cycle cannot wrap them. The credits bound each of them to 12, which the
assertions ``offers_in_range`` and ``shaped_in_range`` check in simulation. A
shaped port is blocked while any of these holds:

#. its own count is at least ``SHAPED_PORT_OFFERS`` (3);
#. the shaped total is at least ``SHAPED_OFFERS`` (8);
#. it is over rate and its count is at least 1;
#. it is over rate and the waiting total is at least
   ``SHAPED_WAITING_OFFERS`` (4).

A port that is not shaped is never blocked. The blocked vector is a register
computed from the next cycle's counts, so it is exact in every cycle. The
third rule keeps a port that is over rate, for example one shaped to a rate of
0, to one waiting offer, which the merged arbiter picks as soon as the bucket
allows. Offers committed before the over-rate flag reached the slice can add to
it, up to the limit of 3.

The fourth rule gives a port over rate no new offer once the offers that wait
on spent buckets take half of the 8 entries of the shaped ports, so that the
other half goes to ports whose offers can be picked at once. A bucket serves
its port in all four slices, and without the rule the ports that were over rate
held the free entries of every slice while they waited for their buckets. In
``test=shaping``, with every port shaped, port 0 paused at a rate of 0 with 3
offers waiting in each slice and ports 1 to 15 at the reset rate, the worst of
ports 1 to 15 got 0.896 of its rate on the RTL before the rule, against the
run's floor of 0.92, and gets 0.9920 with it
(``FIGURE shaping_paused_port_others_of_rate``).

A selection reaches S3 up to 5 cycles after it is made, and its port can become
blocked meanwhile, so S3 makes the exact check. A local selection for a shaped
port commits an offer only if its port is not blocked and no lower-numbered
bank commits an offer for a shaped port in the same cycle. Otherwise it ends
without debit and without offer and returns its source-queue credit. At most
one offer for a shaped port is therefore committed per slice and cycle, and the
counts never pass a limit by two commits in one cycle. Selections for ports
that are not shaped are never refused.

Parked queues
^^^^^^^^^^^^^

The 512-bit parked mask keeps the queues of blocked ports out of the local
arbiter. Every event that reaches S3 writes the queue's bit, as it writes the
eligibility bitmaps. The bit is set when the entry is on the local path and its
port is shaped and blocked, and cleared otherwise. A refused selection
therefore parks its queue, a grant or an enqueue report for a queue of a
blocked port parks it, and any event for a parked queue whose port is free
releases it. Nothing clears the whole mask.

Parked queues are released by a revisit. The slice keeps a flag for each port,
set when one of the port's queues is parked. The release is taken from
registers alone, to keep the offer counts out of its path. The slice keeps a
copy of the blocked vector from the cycle before, and a port counts as released
in the first cycle in which its blocked bit is clear and its copy is set. When
a port whose flag is set is released, the slice sets the revisit register,
which in the next cycle sets the bit of every parked queue, whatever its port,
in the pending-request bitmap, so that each parked queue gets a request event
(see `Credit requests`_). In the cycle of a release the flags are replaced by
that cycle's parks, and in every other cycle they collect the parks. A queue
parked in the last cycle in which its port was blocked has flagged the port by
the time the release is seen, so every parked queue is visited at least once
after its port is released. The request event's S3 parks the queue again, which
flags its port again, or releases it, and it sends a credit request only if the
request state differs, as any request event does. The revisit uses
request-event slots and request credits, never local selections or source-queue
credits, so the local arbiter never walks parked queues.

Waiting-offer limits in the source queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slice applies the limits to a port only once it sees the port shaped.
Offers that it committed for the port before then passed no limit, and once the
port is shaped they wait for its bucket like any other. A port whose bucket is
already spent, for example one shaped earlier at a rate of 0, would keep them
for as long as it stays shaped, and they can take all 12 entries of a slice's
local source queue. Each local source queue therefore holds the offers that
wait for a bucket to the slice's limits itself.

A local source queue takes ``SHAPE_ENABLE`` straight from the top register, so
it sees a write 3 cycles before the slices do. An entry is waiting when it
holds an offer that is not exempt and whose port is shaped. Each cycle the
source queue counts its waiting entries, in all and for each port. A waiting
entry is over the limits when its port has more than ``SHAPED_PORT_OFFERS`` (3)
waiting entries, or when more than ``SHAPED_OFFERS`` (8) entries are waiting in
all. The youngest entry that is over, in the source queue's age order, is made
exempt at the next edge, one entry a cycle. Its exempt flag is cleared when the
entry is written again.

An exempt offer is eligible at the merged arbiter whatever its port's bucket,
since a local candidate is taken when it is exempt or its port is not over
rate, and its pick charges the bucket as usual. The youngest is taken because
the excess comes from the offers of ports whose shaping has just started,
which the slice committed while it did not yet count them against the limits.
While more than 8 entries wait, every waiting entry is over, so the youngest
can also belong to another shaped port of the slice, whose bucket then takes
the charge. The slice counts exempt offers as it counts every offer, so they
count toward its limits until they are picked.

``test=shaping_ports`` shaped 8 and then 15 ports of slice 2 at a rate of 0
again after an earlier phase had spent their buckets. Before the source queues
held their waiting offers to the limits, the open port of slice 2 got 0.0775
commands a cycle, with 11 of the 12 entries held. With the limits in the source
queue it gets 0.2500 (``FIGURE shaping_open_port_per_cycle``).

Bound on waiting shaped offers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two bounds hold together. The slice's limits let at most 8 offers for its
shaped ports be outstanding, and at most 3 for any one shaped port, whatever
the rates and however many ports are shaped, apart from the offers that it
committed before it saw their port shaped. Because S3 checks the counts of its
own cycle, no offer passes the check on stale counts, and this bound needs no
argument about latency.

Each local source queue holds at most 8 waiting offers for shaped ports, and at
most 3 for any one port, whatever the slice committed before shaping took
effect. The source queue enforces this itself. An excess offer stays waiting
until it is exempt, which takes one cycle for each offer over the limits.
Exempt offers never wait for a bucket.

At most 8 of the 12 entries of a local source queue therefore hold offers that
wait for a bucket, and the other 4 or more hold offers that can be picked at
once or are free. Each credit comes back as a new offer that can be picked 11
cycles after its pick (see `Latency and loop budgets`_). If the merged arbiter
serves the slice's local path once every 3 cycles, a credit is picked again
after 12 cycles, and 4 credits cover every turn. A slice gets one pick in 4
cycles when all four slices have local offers waiting and the fabric path has
none, and one in 8 with equal weights and all eight sources busy. Ports that
are not shaped therefore keep their full share of the merged arbiter when that
share is at most one pick in 3 cycles. A larger share is cut to 4 picks in 11
cycles while 8 offers for shaped ports wait for their buckets.

A selection for a shaped port holds a credit before S3 counts it, and one that
S3 refuses holds it for 1 to 5 cycles without an offer. Refused selections
come from queues of a blocked port that are not yet parked, each selected at
most once until it is released again, and from two shaped selections that
reach S3 together. While they last they can hold credits that the bound leaves
to the ports that are not shaped. Exempt offers also hold their entries until
the merged arbiter reaches them.

The limits have these costs:

* An offer counts toward the limits only from its commit until its credit is
  back in the slice, not for the whole 11-cycle credit loop, so the limit of 8
  seldom holds back shaped ports that are within their rate. Several such
  ports of one slice can take every local pick of it. The limit of 3 can still
  hold a single such port with many backlogged queues below what it would get
  if it were not shaped.
* A port that is over rate, or shaped to a rate of 0, normally keeps one entry
  of each slice and never more than 3, so one paused port does not stop the
  other shaped ports. Paused ports get new offers only while the waiting total
  is below 4, but the offers committed before the slice saw them over rate, up
  to 3 for each port, can still fill the 8 entries of a slice. The other shaped
  ports of that slice then get no new offers until one of the paused ports is
  raised or no longer shaped. Ports that are not shaped keep their 4 entries.
* While the waiting total is 4 or more, a port that goes over rate with no
  offer counted gets none, and its queues are parked at their next event. When
  its bucket refills it has no offer ready, and it may have to wait for the
  revisit of its parked queues before its next command.
* When shaping starts on ports that have offers beyond the limits, the exempt
  offers are picked beyond their buckets, up to 12 in each slice, the slice's
  source-queue credits. The buckets then carry that debt, down to
  ``BUCKET_MIN`` at most, and the ports stay over rate until their rates repay
  it.
* Revisits share the request generator with credit requests. While shaped
  ports with parked queues keep being released, for example rate-limited ports
  with many backlogged queues, a credit request of the slice can wait behind up
  to one request event for each parked queue, which is up to 512.
* The parked queues of a released port wait for their revisit. A rate-limited
  port therefore resumes a few to a few hundred cycles after its bucket
  refills, depending on how many queues of the slice are parked. The parked
  queues of a port released from its limit of 3 or from the shaped total wait
  in the same way.
* A revisit needs request credits. While the slice holds none, for example
  while ``creq_ready`` is low and credit requests back up, parked queues stay
  parked until requests flow again or an event for the queue releases it.
* Each slice holds 64 flops of counts, 16 for the blocked vector, 16 for its
  copy from the cycle before, 16 port flags, the revisit register and 36 pin
  flops for the inputs above, 149 in all, and the inbound spine stations carry
  the same 36 bits. The top holds 16 flops for the over-rate flags that it
  sends, and each local source queue holds 12 exempt flags, one for its
  candidate and 4 for the port that it returns with a credit.

Grant buffers and merging
-------------------------

Grants have no ready, so each slice holds a buffer of 8 grants for each path. A
grant whose queue matches a grant already waiting in the same path's buffer adds
its bytes to that entry (a 20-bit field that saturates and sets a status flag)
instead of taking a new entry. One queue therefore takes one entry at most, and
grants for a single queue are never dropped.

A grant is dropped, and counted, only when its path's buffer already holds 8
waiting grants for other queues, or 255 for its own queue. An entry that issues
in the cycle in which a grant arrives is not waiting. A grant for its queue
never merges into it, and a grant that needs an entry takes it when no other
entry is free. Because the buffers issue out of order by bank and grants keep 11
of every 16 slots of a bank, a drop needs more than 11/16 of a grant a cycle to
one bank of one slice for longer than the buffer absorbs. The exact form of this
grant-drop limit, as the testbench checks it, is given in the *Salon-VOQ
interface*, section Errors and limits.

Each entry counts its grants in 8 bits, and a bank that drops the entry for a
disabled or uncorrectable queue adds that count to ``DROP_COUNT`` and
``DBE_COUNT``. An entry takes at most one grant a cycle. It waits longest when a
fill holds its bank, for at most 130 cycles, and after the fill it has at most 7
older entries of its bank ahead of it, so it leaves within 16 grant slots, or
about 25 cycles. Within the grant-drop limit an entry therefore holds fewer than
160 grants, and only a bank flooded beyond that limit can keep an entry waiting
until it holds 255.


Register ring
=============

The ring runs on ``ring_clk`` from ``ring_in`` through an input register in the
top, the top node (hop 0) and slices 0 to 3 (hops 1 to 4) to an output stage in
the top. Each slice registers its ring inputs at its pins, and each node passes
bytes through one register, so a slice hop costs two ``ring_clk`` cycles.
``voq_ring_node`` is the same module in the top and in every slice. Its ring side
parses and forwards packets, and its core side presents one register access
(``reg_valid``, ``reg_write``, ``reg_address``, ``reg_wdata``) and takes
``reg_done``, ``reg_error`` and ``reg_rdata``. The register block answers every
``reg_valid`` with exactly one ``reg_done``, one cycle later for a register and
after the bank pipeline for a table access or a fill.

A node takes a packet with status 00 and hop 0 when it is idle. It is busy from
the first byte of a packet that it takes until the last byte of its response.
A packet for a busy node is passed on with status 10, so that no later node
takes it with hop 0, and the host sees it come back as a failed access. Packets
for other hops are still passed on with the hop decreased while the node is
busy. A packet that arrives while the node sends its own response is discarded.
A node that passes a packet on changes only its first byte. A packet that the
node takes and that is not 7 bytes long, or has op 00 or 11, is answered with
status 10 at once and never reaches the core domain.

Access handshake
----------------

Each access crosses into the core domain by a four-phase request and
acknowledge handshake. The request and the ring side's ready cross through one
two-stage ``voq_sync``, and the acknowledge and the core side's ready through
another. The core side's ready is set once its level is ready (the slice's
``ready``, or in the top the ready bit of ``STATUS``), and only the core reset
clears it. The op, address and data stay in ring-side flops, unchanged while the
request is high, and the read data and error flag stay in core-side flops while
the acknowledge is high.

#. The ring side raises the request once it sees the acknowledge low, if it has
   seen the core side ready on every edge since it took the first byte.
#. The core side takes the request only while it is ready, and only if it has
   seen the request low since its own reset and since the access before. It
   copies the address and data, waits three more cycles with the request still
   high, and then pulses ``reg_valid``.
#. On ``reg_done`` the core side stores the read data and error flag and raises
   the acknowledge.
#. The ring side copies the reply when it sees the acknowledge, holds the
   request for three more cycles with the acknowledge still high, then drops
   the request and queues the response.
#. The core side drops the acknowledge when it sees the request low, and the
   ring side sends the response in the first cycle in which ``ring_in_frame`` is
   low.

Each synchroniser, and each held word, is cleared by its own domain's
synchronous reset. A reset therefore clears a held word together with the
request or acknowledge that qualifies it, and the far side sees the handshake
signal fall two synchroniser cycles later, or three when the first stage
resolves to the old value on the edge after the reset. The confirm cycles in
steps 2 and 4 cover that delay, so a word that a reset has cleared is never
used. After
a core reset the core side also ignores the synchronised request for two cycles,
until its synchroniser holds real samples, so that a cleared synchroniser cannot
count as having seen the request low.

The ring side answers an access with status 10 when it sees the core side not
ready on any edge from the one that takes the first byte until it drops the
request, and raises a new request only after the acknowledge has fallen. For two
cycles after a ring reset it ignores the synchronised ready, until its
synchroniser holds real samples. A core reset keeps the core side not ready
until its level has initialised, far longer than a packet takes, so an access
that meets a core reset before its request rises is always failed and never runs
after the reset. The core side drops an access that it has taken but not yet run
when the ring request falls. An access that the core side has already started
when the ring reset arrives (``reg_valid`` given, for example a table access or
a fill in the bank pipeline) completes, but raises no acknowledge. An access is
never run twice, and no acknowledge is ever taken for a later access. The
*Salon-VOQ interface*, section Resets, gives what the host sees in each case.

Ring timing
-----------

A register access follows the steps of `Access handshake`_. Count the ring
edges of the addressed node from the one that takes the first byte of the
packet (edge 0). The last byte is taken on edge 6, the ring side enters its
request state on edge 7 and raises the request on edge 8. The core side's
first synchroniser stage takes the request on the first core edge after
edge 8, which is 0 to 1.11 ns later. Counting from that core edge, the request
is seen on the next one, the word is copied on the 2nd, the three confirm
cycles end with ``reg_valid`` on the 6th, the register block answers on the
7th and the acknowledge rises on the 8th. The acknowledge therefore rises
8.9 to 10.0 ns after edge 8, between edges 10 and 11 at every phase of the two
clocks. The ring side's first stage takes it on edge 11, the ring side sees
it and copies the reply on edge 13, confirms it on edges 14 to 16 and drops
the request on edge 16, and the node drives the first byte of its response on
edge 17. A register block that answered one core cycle later would still give
edge 17.

Every other register stage between ``ring_in`` and ``ring_out`` adds one cycle.
These are the input register, the top node unless it is addressed, the two
stages of each slice but the node of the addressed one, and the output stage,
ten in all for any node. A register access therefore takes 17 + 10 = 27
``ring_clk`` cycles from pin to pin, the figure that the *Salon-VOQ interface*
gives. Before the core side's third confirm cycle (design review R3-3), the
acknowledge rose 7.8 to 8.9 ns after edge 8, so an access took 26 or 27 cycles
depending on the phase. A table access adds the bank pipeline, and a fill
takes about 262 core cycles for the whole access.

The ring is reset by ``ring_rst_n`` through ``voq_reset_sync``, which stretches
the ring reset by 11 ``ring_clk`` cycles after its four synchroniser stages, so
every ring register sees it for more than two edges. The slices take it one
stage later through their pin register. The top's input register takes its
first byte on the 16th ``ring_clk`` edge after ``ring_rst_n`` rises. When
``ring_rst_n`` rises inside the recovery window of an edge, the synchroniser's
first flop can release one edge late and the input register takes its first
byte on the 17th edge, so the *Salon-VOQ interface* opens the ring from that
edge.


Resets
======

Each domain has an active-low reset that is asserted asynchronously at the pin.
``voq_reset_sync`` passes it through two flops with asynchronous assertion and
synchronised release, then two plain flops on the same clock, so that both
assertion and release reach the logic on a clock edge. A counter after them
stretches the reset. Every other register uses a synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset. With ``test_mode`` high the
asynchronous clear is held off and the reset is taken straight from the pin, so
that scan controls the synchroniser's flops.

A core reset is stretched to at least 16 core cycles and sent to the slices as
payload of the spine stations. Each slice registers it once more at its pin, so
all four leave reset in the same cycle, two cycles after the top. The slices
then initialise their tables. The top's register block and the core side of its
ring node leave reset with the stretched reset, and the node serves accesses
once the ready bit of the status register is set. The rest of the top (west
input, source queues, arbiter, buckets and output queues) stays in reset until
every slice reports ready, and drops any offer or request that arrives from a
slice that is not ready. Grants are taken only from the edge at which
``enq_ready`` is first high after the reset, and grants that arrive before it
are ignored and flagged.

The core side of a ring node takes no request until its level has initialised,
which outlasts the time that the ring side needs to see the core reset and drop
its request, plus the request synchroniser's delay back into the core domain.
The ring access model leaves out the initialisation and the ring side's check of
the ready before its request state, so there the stretch alone must cover that
time, or a second core reset that starts as the first one ends lets the core
side take a request that the ring side has already answered with status 10. With
three confirm cycles on each side (see `Findings`_) the model passes with a
stretch of 12 core cycles and fails with 11, so the stretch of 16 leaves four
core cycles of margin. The ring reset must reach the ring nodes for at least two
ring edges, so that the core side sees it, and its stretch of 11 cycles gives
more than that.

A core reset alone clears all queue state and registers, and the ring keeps
running and answers accesses to the core domain with an error. A ring reset
alone clears the ring nodes and abandons an access in flight, and the core keeps
scheduling with its registers unchanged. What the ports do in each case is given
in the *Salon-VOQ interface*, section Resets.


Reset distribution
------------------

No reset is driven to a whole level by one flop. The synchroniser ends at the
value that its last stage would take (``reset_next``), and the top registers
that value once for each unit. Each slice likewise registers each reset input
once for each unit at its pin. Every copy has the same source and the same
latency and drives only its own unit, so it can be placed at the unit, and no
reset has to cross a level through one buffer tree within the cycle in which it
takes effect. The long wire is on the input of the copies instead, where it has
a whole cycle. The datapath copies take ``reset_next`` or any slice not ready,
which is the top's datapath reset one cycle early, so they give exactly the
datapath reset that a single register would. Synthesis keeps every copy,
because it keeps each register under its source name.

==============================  =====  ====================================================
Register                        Clock  Drives
==============================  =====  ====================================================
*Top*
``core_reset_station[k]``       core   both spine stations of slice *k*, and the core reset
                                       sent to slice *k* as station payload
``core_reset_regs``             core   register block
``core_reset_node``             core   core side of the ring node
``datapath_reset_west``         core   west input
``datapath_reset_source[k]``    core   fabric and local source queues of slice *k*
``datapath_reset_arbiter``      core   merged arbiter
``datapath_reset_shaper``       core   shaping buckets
``datapath_reset_deq``          core   dequeue command queue
``datapath_reset_requests``     core   request merge and credit request queue
``datapath_reset_status``       core   ready bit of the top ``STATUS`` (bit 0)
``ring_reset_ports``            ring   ring input and output registers
``ring_reset_node``             ring   ring side of the ring node
``ring_reset_slice[k]``         ring   ``ring_reset`` input of slice *k*
*Slice*
``core_reset_pins``             core   input pin registers, ``enq_credit`` and ``ready``
``core_reset_node``             core   core side of the ring node
``core_reset_regs``             core   slice register block
``core_reset_fabric_grants``    core   fabric grant buffer
``core_reset_local_grants``     core   local grant buffer
``core_reset_enqueues``         core   enqueue buffer and its credit return
``core_reset_bank[b]``          core   bank controller *b*
``core_reset_select``           core   dequeue selection
``core_reset_request_gen``      core   request generator
``core_reset_fabric_offers``    core   fabric offer FIFO
``core_reset_local_offers``     core   local offer FIFO
``core_reset_requests``         core   credit request FIFO
``ring_reset_pins``             ring   ring input pin registers
``ring_reset_node``             ring   ring side of the ring node
==============================  =====  ====================================================

The top's copies are set on the 3rd ``core_clk`` edge after ``core_rst_n``
falls, so ``deq_valid`` and ``creq_valid`` fall on the 4th. The spine stations
and the payload bit follow one edge later and the slices' copies one edge after
that. Release takes the same steps, so the slices leave reset two cycles after
the top. ``enq_ready`` is held low by the copies' input
(``datapath_reset_next``) as well as by ``datapath_reset_west``, so it falls on
the 3rd edge, one edge before the west input's capture register and skid queue
take their reset, and rises only after they leave it. No report is then taken
on an edge that clears them. When ``core_rst_n`` falls inside the setup window
of an edge, the first plain flop of the synchroniser can take it one edge late,
and each of these steps comes one edge later. The *Salon-VOQ interface*
(section Core reset) gives the last edge with a transfer at each port.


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
6      slice         S3, offer collector written
7      slice         collector output register, which is the offer port
8      top, spine    outbound spine station
9      top           source queue, bypassed when empty
10     top           merged pick into the dequeue output queue
11     top, east     ``deq_valid`` on the port
=====  ============  =====================================================

The plan had the offer port in the same cycle as S3 and counted 10 cycles. As
built, the collector's output register takes a cycle of its own, and the
latency run of the testbench (``test=latency``, on the RTL) measures 11 cycles
for every slice and path against the specification's limit of 12.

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
between two commands for one queue, and the loop run of the testbench
(``test=loop``, on the RTL) measures 5 cycles.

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
8      offer port register
9      spine station toward the top
10     source queue written, or bypassed when empty
11     the new offer can be picked
=====  ===========================================================

The credit loop is 11 cycles, so 12 entries let one slice and path alone sustain
one dequeue a cycle, with one entry of margin. The enqueue credit loop (west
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
slice's rows, which leave two rows clear at its south and north edges for
the outer rails.

The core's shape fixes the slice's. Four slices stand in two pairs around the
spine, so a slice of width *w* and height *h*, a channel *c* and a spine *s*
make a core of (2 *w* + *c*) x (2 *h* + *s*), and at 1.2:1 the slice must be
*w* = 1.2 *h* + (1.2 *s* - *c*) / 2 wide. The spine holds the top's own cells
at 50% of its area across the whole width, which sets *s*. The slice's width
follows from its rows at 53% for each height, and the core from the slices.
Both dimensions move on grids: the height of a slice and of the core on 2.16
um, the least common step of the rows (0.27 um) and the M4 tracks (0.048 um),
so that every SRAM pin stays on a track, and the width on 0.432 um, that of
the sites (0.054 um) and the M5 tracks. A core height step therefore moves its
width by 2.592 um, and the core area jumps between neighbouring slice heights.

The slice's floorplan script tries every slice height on its grid, from the
least that holds two stacked SRAMs, their gap and a band of 8 um of rows
(77.76 um), and keeps the one whose core is smallest. The core's floorplan
script derives the core from the slices in the same way. Both print the
derivation and then hold the outline that it gave, so that a small later
change of cell area moves the utilization and not the outline. The slice's
cell area is that of the netlist of release 1.4, and the top's that of its
synthesis in release 1.1, as the floorplan stages print them.

===============================  ==============================================  ==============
Quantity                         Derivation                                      Release 1.4
===============================  ==============================================  ==============
slice cell area                  synthesis, SRAMs left out                       5,762 um²
slice SRAM area                  4 x 8.36 um x 33.6 um                           1,124 um²
slice row area at 53%            (5,762 + 1,124) / 0.53                          12,991 um²
top cell area (own)              synthesis                                       3,696 um²
spine area at 50%                3,696 / 0.5                                     7,391 um²
slice height *h*                 the height on the 2.16 um grid whose core is    99.36 um
                                 smallest, from the table below
slice width *w*                  12,991 / (99.36 - 2 x 0.54), rounded up to the  132.192 um
                                 0.432 um grid
core width *W*                   *W* = 1.2 (2 x 99.36 + 7,391 / *W*), at least   272.16 um
                                 2 *w* + 2.16, on the grid
core height                      *W* / 1.2, in steps of 2.16 um                  226.8 um
spine height                     226.8 - 2 x 99.36                               28.08 um
channel between a pair           272.16 - 2 x 132.192, at most 12 um             7.776 um
margins at the spine's ends      what the core's width leaves beyond the         0
                                 slices and the channel
===============================  ==============================================  ==============

The slice heights next to the one taken give these outlines. Where the core
is wider than the slices and a 12 um channel, the rest goes to margins at
the spine's ends, and where the spine is higher than its cells need, the
rest of it stays empty. The west slices stand at the nearest grid point to
their margin and the east slices at the grid point below a 12 um channel, so
that every slice origin lies on the 0.432 um grid and the channel never
exceeds its limit.

============  ============  ======================  ==========  ========  ==========
Slice height  Slice width   Core                    Core area   Spine     Channel
============  ============  ======================  ==========  ========  ==========
97.2 um       135.216 um    274.752 x 228.96 um     62,907 um²  34.56 um  4.32 um
99.36 um      132.192 um    272.16 x 226.8 um       61,726 um²  28.08 um  7.776 um
101.52 um     129.6 um      277.344 x 231.12 um     64,100 um²  28.08 um  12 um
============  ============  ======================  ==========  ========  ==========

A height of 99.36 um is the only one at which the core has neither margins
at the spine's ends nor a spine higher than its cells need. It also suits the
data flow. The crossings that bound the latency and the eligibility loop run
from the middle of each slice's spine edge to the merged arbiter at the
centre of the core, *w* / 2 + *c* / 2 = 70.0 um along the spine. The
farthest row lies 98.9 um from the pin edge, and the SRAM columns still
stand in the corners on the spine edge with a band of rows beyond them. With
a slice only as high as two SRAMs (77.76 um) the slice would be about 170 um
wide, and a 1.2:1 core would then need a spine of about 130 um, mostly empty.

The outline of release 1.1 was the one held since RTL freeze (see `Outline at
RTL freeze`_). It was derived from the frozen RTL's synthesis (slice cells
5,995 um², top cells 3,403 um²) with a planned spine of 20 um and a 12 um
channel: a slice of 131.328 x 103.68 um and a core of 279.936 x 233.28 um
(65,303 um²), with a spine of 25.92 um, a channel of 11.664 um and margins
of 2.592 um and 3.024 um at the spine's west and east ends. After the slice's
area recovery its rows started at 49.23% there. Release 1.2 derived a slice
of 130.464 x 97.2 um and a core of 266.976 x 222.48 um (59,397 um²). The
grant counts of release 1.4 grew the slice's cells to 5,762 um², 54.91% of
those rows, and the outlines were derived again.

Pins
----

The pin counts follow from the port lists, and the floorplan scripts place the
pins by port name. Pitches are those of ASAP7's M4 and M5 (48 nm) and M3 (36 nm).

==============================  =======  ====================================================
Edge                            Pins     Placement
==============================  =======  ====================================================
slice, spine edge               229      M5 on every 2nd track, 12 um clear of each corner,
                                         M3 added only where M5 is full; offers, source
                                         credits, grants, ``port_shaped``,
                                         ``port_over_rate`` and ``core_clk`` in the middle
                                         on every 4th track; scan at the west end
core, west                      187      spine's west end, on M4 (M6 added only where the
                                         end is too short); clocks, resets, enqueue reports,
                                         grants, ring and scan
core, east                      45       spine's east end, on M4
==============================  =======  ====================================================

A slice's 229 signal pins are: enqueue 25, grants 52, offers 60, source credits
6 (``fcredit``, ``lcredit`` and ``lcredit_port``), ``port_shaped`` 16,
``port_over_rate`` 16, requests 13, ``ready`` 1, ring 18, scan 18, clocks 2 and
resets 2. The 151 pins in the middle of the edge span about 29 um on every 4th
track.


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

In the spine the top's rails reach M7 through M5 and M6 straps at a pitch of
8.64 um, the pitch of the M7 straps. Every M5 strap brings a stack of vias down
to the M2 rails of each row, and those stacks block the spine's horizontal
tracks on M2 and M4, which carry all of the top's east-west wiring. At the
plan's 4.32 um the stacks left the centre of the spine, under the source
queues and the merged arbiter, short of horizontal tracks in global routing.

The bumps of each rail stand on a 40 um grid, the VSS grid shifted by half a
pitch both ways, and both grids are centred on the core, so that the plan is
the same in R0 and MX. The M8 and M9 straps of the two rails alternate 5 um
apart on a 10 um pitch, and their offset is taken from the bump grid, so that
the centre of every pad lies 2.5 um from a strap of each rail and the 16 um
pad covers two straps of its own rail in each direction, or four feed points. With the straps at a fixed
offset, the centred grid of the 1.2 outline left each VSS pad a single point.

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
synchroniser. The core has 40 chains: 8 in each slice and 8 in the top. A
slice keeps 2,560 of its flops in its five 512-bit bitmaps and masks (fabric
and local eligibility, in flight, parked and pending requests). In the final
layouts (the *Closure at the locked outline* run record) the seven
``core_clk`` chains of a slice hold 926 to 929 flops. The shaped-offer limits
take 149 flops of a slice, 117 more than the shaping hold of those layouts,
and the arbiters' start per bank 72, which those layouts do not have either.
At least one chain of each slice and of the top serves ``ring_clk``.

Exactly one chain of each level serves ``ring_clk``, on the highest scan pair
of that level (chain 7 of a slice, which is core chain 8 *s* + 7 for slice
*s*, and core chain 39 in the top). It always ends on the ring node's output
frame register (``u_ring_node.ring_out_frame``), whatever the placement. The
constraints time the ``scan_in`` and ``scan_out`` ports of every chain on the
chain's own clock, in both modes, so a chain's ports keep their hold checks
and no chain crosses between the clocks at its ends.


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

The port budgets of the core are given in the *Salon-VOQ interface*, and the
slice's in `Slice port budgets`_.

The SRAM has only a typical timing view, so its arcs carry a 10% derate and
every figure that rests on it is an estimate. Its read data come 218 ps after
the clock, or 240 ps with the derate, and the S1 path (read, correction and
forwarding) is estimated at about 0.8 ns of the 1.08 ns left after uncertainty.
The 512-bit round-robin arbiter is estimated at 0.8 to 0.9 ns. S3 once held the
size, debit, request check, encode and write setup, about 1.1 ns at SS on LVT,
so the encode and the SRAM write were moved to S4. These estimates leave out
the shaped-offer limits, whose blocked vector is computed in the cycle of S3
from that cycle's local offers, through the sum of the shaped counts.


Slice port budgets
==================

Every slice port is registered next to its pin, and the top's end of every
port is a spine-station flop in the spine next to the slice's pin edge, so each
crossing is one flop-to-flop path. Every slice keeps its signal pins on its
spine edge in both orientations (R0 in the south pair, MX in the north pair),
so the station lies at the same distance from the pin in all four placed
contexts, and one set of budgets serves all four slices. As every port budget
of the project, they are timed against the slice's mean clock arrival at its
registers, which the slice's timing view records per corner. The budgets are
set in the slice's functional constraints. They are not locked, and the top
must meet them on its own side of each wire. Placement holds each station
pair in a region 40 um wide and 6.48 um deep at the middle of its slice's
pin edge, because timing-driven placement alone moves a station toward the
logic on its other side when the crossing has slack in the slice's timing
view.

Derivation
----------

The budgets are derived from the distances in the routed core. The target
``make station-distances`` reads the core's routed layout and traces every
slice port through repeaters to the top's register at its other end, and
every ring input to the pin that drives it. On the layouts of release 1.2
(the incremental build of commit a947ede) it gave:

==========================  ==============  ==============  ==============  ==============
Distance (Manhattan)        ``u_slice_sw``  ``u_slice_se``  ``u_slice_nw``  ``u_slice_ne``
==========================  ==============  ==============  ==============  ==============
inputs, mean / largest      10.7 / 41.3 um  11.4 / 41.4 um  10.8 / 39.9 um  11.4 / 40.6 um
outputs, mean / largest     12.6 / 31.2 um  9.1 / 29.4 um   10.2 / 29.8 um  8.8 / 30.2 um
ring hop into the slice     9.1 um          134.7 um        166.5 um        134.7 um
==========================  ==============  ==============  ==============  ==============

The largest input distance is the same in all four contexts within 1.5 um,
because each station pair is held in its region at the middle of its slice's
pin edge, and the outputs' farthest registers lie up to 31 um away. The
figures below are taken at SS (0.63 V, 100 C) on LVT cells, with the
platform's wire values (about 0.17 fF and 32 ohm per um on M4 and M5).

============================================================  ========
Item                                                          Delay
============================================================  ========
station flop, clock to output (DFFHQNx1, light load)          50 ps
43 um of wire, driven by one BUFx4                            45 ps
station flop setup                                            22 ps
skew allowance, port registers of both levels (5% each)       110 ps
============================================================  ========

An input then needs about 205 ps on the top's side, or about 215 ps with the 5%
derate, and an output about 180 ps, or about 190 ps with the derate. Both are
given 400 ps. The flat run of the same layouts (``make flat-timing`` on
sign-off's extraction) measured the top's side of every crossing in each
context against these budgets:

=================  ==================  ==================
Context            Inputs, top side    Outputs, top side
=================  ==================  ==================
``u_slice_sw``     199.1 ps            232.3 ps
``u_slice_se``     205.2 ps            209.5 ps
``u_slice_nw``     191.3 ps            226.6 ps
``u_slice_ne``     209.1 ps            210.8 ps
=================  ==================  ==================

The least margin is 167.7 ps, on the ``loffer_bytes[15]`` output of
``u_slice_sw`` (150.1 ps on the ``ready`` output of ``u_slice_ne`` in the
closure run record). The top's side of an output also counts how much
earlier the station flop is clocked than the slice's registers. The slice
keeps 681 ps (1,111 ps less 400 ps and the 30 ps setup uncertainty) for its
own path between the pin and the register next to it.

The ring runs from slice to slice at 4 ns without a register in the top.
Each slice keeps 40% of the period between its ring pins and its registers,
so each ring port has 60% (2,400 ps) outside the slice, and the wire between
two slices keeps the remaining 800 ps. The longest hop, from ``u_slice_se``
to ``u_slice_nw``, is 166.5 um, or about 175 ps when repeated as above. In scan
shift the ring and scan ports also run straight from one slice to the next or
to a core port, so they take 60% of the 10 ns period outside the slice, and
every other port 40%. For the same reason the ports of the ring-clock chain
(``scan_in[7]`` and ``scan_out[7]``) take the ring ports' 60% (2,400 ps) in
the functional mode too, since the core port at their other end has 40% of
the ring period outside.

The scan ports take the core's 40% (444 ps) plus about 150 ps of top-level
wire to the slice pin. That holds for the west slices, but the ``scan_out``
wires of the east slices run about 150 um to the core's west edge. In the
flat run above the top's side of ``scan_out[8]`` took 395 ps from the pin of
``u_slice_se`` to the core's port, and the slice's side 173 ps from the
clock of the chain's last register. The core's scan ports are held to 40% of
the period, so no split of that path leaves both sides their part. Each
slice meets its 600 ps with about 200 ps to spare, the core's clock-tree
stage repairs the scan outputs against the hand-off reading of their budget,
and the flat timing times these paths whole in all four contexts, at
+32.4 ps at SS (design review R4-2).

Budgets
-------

Every minimum delay is 0. Where a station flop is clocked earlier than the
slice's mean arrival, the top adds hold delay on its own side of the wire.

=================================================  ==========  ===========  ============
Ports                                              Clock       Input max    Output max
=================================================  ==========  ===========  ============
enqueue and grant inputs, ``fcredit``,             core_clk    400 ps
``lcredit``, ``lcredit_port``, ``creq_credit``,
``port_shaped``, ``port_over_rate``,
``core_reset``
offers, ``enq_credit``, requests, ``ready``        core_clk                 400 ps
``scan_en``, ``scan_in[6:0]``                      core_clk    600 ps
``scan_out[6:0]``                                  core_clk                 600 ps
``ring_reset``                                     ring_clk    1,600 ps
``ring_in_*``, ``scan_in[7]``                      ring_clk    2,400 ps
``ring_out_*``, ``scan_out[7]``                    ring_clk                 2,400 ps
ring and scan ports, scan shift (10 ns)            both        6,000 ps     6,000 ps
every other port, scan shift (10 ns)               both        4,000 ps     4,000 ps
=================================================  ==========  ===========  ============

``test_mode`` is held at 0 in the functional mode, and ``scan_en`` and
``test_mode`` at 1 in scan shift. Inside the slice every path between
``ring_clk`` and ``core_clk`` is the ring node's handshake, except in the
functional mode the paths from ``scan_en`` to the ring-clock scan flops. These
paths are bounded to one period of the mode's core clock, clock latency aside,
so that the held words settle before the synchronised request, and hold is not
checked across the two clocks. ``scan_en`` changes only when the tester
enters or leaves shift, many cycles away from any clock edge that uses it.


Protocol models
===============

The ring access and the table pipeline are model-checked in Murphi, at the
smallest size at which requests collide, with ``make model``. A message or
event that a state does not expect is an error. The models, what they check and
what they leave out are described in the *Salon-VOQ protocol models*.

==================  ================================================================
Model               Scope
==================  ================================================================
ring access         the four-phase handshake of one node and its core side, both
                    clocks, and a core reset and a ring reset at any step
table pipeline      two banks, cycle by cycle, with their stages and tables and
                    only the stalls and forwarding stated above, including
                    request events
==================  ================================================================

Findings
--------

The ring access model follows the RTL: synchronisers and held words cleared by
their own domain's reset, the two settle cycles, and the confirm cycles of
`Access handshake`_. It failed on the RTL as frozen (97,522 states). When a core
reset clears the acknowledge and the read data in the last core cycle before
the ring edge on which the ring side copies the reply, and the first
synchroniser stage keeps the old acknowledge and ``core_ready`` for that edge,
the ring side's two confirm cycles both saw the stale value and it answered
status 01 with read data 0. This was a fault of ``voq_ring_node``. The ring side
now sees the acknowledge on three more edges after the copy, and the core side
sees the request on three more edges after its own copy (design review R3-3).
With both counts the model finds no error (445,490 states, ``make model`` on
commit a7dcbcd). The table pipeline model finds no error (886,508 states). Each rule switched off makes its model fail, which
``make model-selftest`` repeats. The plan was silent on the points below, and
the models took these decisions:

* The fast path also needs the queue not in flight and a source credit on its
  path (`Selection and the fast path`_).
* The request generator may issue a second request event for a queue whose
  first is still in the pipeline. The second reads the entry after the first
  has written ``req_state``, and sends the newer state or returns its credit.
  The generator picks only for a bank whose request slot is empty.
* An access that the core side has already started when the ring reset arrives
  completes, but raises no acknowledge (`Access handshake`_).
* With three confirm cycles on each side, the core reset stretch must be at
  least 12 core cycles, so 16 leaves four cycles of margin (`Resets`_). The seen-low rule,
  the settle cycles and the wait for the acknowledge to fall each pass alone at
  16, and are kept because they lower that minimum.

The pipeline model has two banks, so it does not check the offer collectors
of four banks, whose 12 entries rest on the source-queue credits.

Counterexamples as tests
------------------------

Each ring counterexample of the models is a testbench case. Offsets count core
cycles from the ring cycle in which the packet's last byte leaves
``ring_in_data``, and the pulses sweep over every offset given.

====  ==========================================  ========================================
Case  Stimulus                                    Expected
====  ==========================================  ========================================
CE-1  write ``QUANTUM_F`` of slice 0 with         status 01 or 10; once the slice is
      0x0123, ``core_rst_n`` pulse at offsets     ready, ``QUANTUM_F`` reads 0x0800 with
      0 to 40                                     status 01
CE-2  read ``ID`` of slice 0, ``core_rst_n``      status 10, or status 01 with
      pulse at offsets 0 to 40                    0x564F5301, never 01 with 0
CE-3  write ``TBL_FILL`` go to slice 0,           a read of slice 0 ``ID`` in the first
      ``ring_rst_n`` pulse of one ring cycle at   ring cycle after the reset returns
      offsets 0 to 160                            0x564F5301 with status 01, exactly once
CE-4  write ``ARB_WEIGHT`` with 0x00000302,       every read-write register of the top
      ``ring_rst_n`` pulse of one ring cycle at   and of slice 0 holds its reset value
      offsets 0 to 12                             (``ARB_WEIGHT`` may hold 0x302), top
                                                  ``STATUS[9]`` clear
CE-5  two ``core_rst_n`` pulses, the second 0 to  ``QUANTUM_L`` reads 0x0800, or the
      4 core cycles after the first stretched     written value when the write was
      reset ends, with a ``QUANTUM_L`` write      answered with status 01, and an
      whose last byte arrives 0 to 6 ring         ``ID`` read returns 0x564F5301 with
      cycles after the second pulse               status 01
====  ==========================================  ========================================

The ``core_reset`` run takes CE-1 and CE-2 at offsets 0, 5, 10, 15, 20, 28 and
38 (2 more for the read), and CE-5 at eight pairs of gap and arrival. The
``ring_reset`` run takes CE-3 at offsets 0, 12, 24, 40, 80, 120 and 160, and
CE-4 at 0, 3, 6, 9 and 12. The sweeps therefore sample the ranges above
rather than cover every offset.

Three more cases come from the models' counterexamples:

====  ==========================================  ========================================
Case  Stimulus                                    Expected
====  ==========================================  ========================================
CE-6  read ``ID`` of slice 0, the node's core     status 10, or status 01 with
      reset first acting 1 to 4 core cycles       0x564F5301
      before the ring edge at which the ring
      side first sees ``acknowledge_sync``,
      and stage 0 of ``u_sync_to_ring`` forced
      to 2'b11 for the ring cycle after it
CE-7  write ``QUANTUM_L`` of slice 0 with         status 10, and ``QUANTUM_L`` reads
      0x0123, a ``core_rst_n`` pulse in each      0x0800 once the slice is ready
      of the 7 ring cycles of its packet
CE-8  ``THRESH1`` 3 and ``THRESH2`` 4, three      requests for the queue carry states 1
      1-byte reports to one queue on              then 2, or 2 alone, and agree with the
      consecutive cycles, ``creq_ready`` high     reference model
====  ==========================================  ========================================

CE-6 needs a first synchroniser stage that resolves late, which a simulation at
the ports cannot produce, and the sign-off command's bench may not reach inside
the design. It is therefore a testbench of its own, run with
``make ring-stage`` on the RTL of the core alone. It runs neither in the
sign-off command nor on a netlist. On the ring node as frozen, with two confirm
cycles, it answers status 01 with data 0. CE-7 is part of the ``core_reset``
run and CE-8 of the ``hazards`` run, so both run wherever the bench runs. The
other pipeline counterexamples are the cases of the design review's findings 1
and 3, which the ``hazards`` run covers.


Test plan
=========

The testbench is written from the *Salon-VOQ interface* and checks every
command and request against a reference model. Each run is selected by its
plusarg and fails itself when a limit is missed, so the same runs check the
final netlist. Every run also times each register access that follows an
answered access with no reset since, against the access time that the
interface gives.

===========================  ==================================================================
Run                          Covers
===========================  ==================================================================
``test=workload``            sustained load on queues 0 to 511 and on all queues, and all
                             traffic on one slice and one path; prints
                             ``FIGURE dequeue_per_cycle`` and gives the activity for power
``test=latency``             grant to dequeue, each slice and path, no other traffic; prints
                             ``FIGURE grant_to_dequeue_cycles``; requests held by
                             ``creq_ready`` and released; a queue of an open port beside a
                             parked queue of its 64-queue group; the local path's urgent
                             banks in turn
``test=loop``                one eligible queue; prints ``FIGURE eligibility_loop_cycles``;
                             grants against the loop; a queue holding one quantum gets
                             exactly one command; two queues of one 64-queue group looping
                             side by side; the fabric path's urgent banks in turn
``test=hazards``             events on one queue one, two and three cycles apart, in every
                             slice, two queues eligible in one cycle on an idle path, a grant
                             for a queue being selected, fast paths against selections, offer
                             collector bursts, table reads and writes against traffic, and a
                             second request event of one queue (CE-8)
``test=backpressure``        ``creq_ready`` low for 1,000 cycles under full load, ``deq_ready``
                             toggled, ``enq_ready`` back-pressure; prints
                             ``FIGURE single_path_dequeue_per_cycle``
``test=shaping``             one port held over rate while the other ports of its slice keep
                             their rate, the exact bucket of one port, rate bound, arbiter
                             weights, every port shaped with port 0 paused at rate 0 (R3-1),
                             a port that is not shaped beside a port at 1 byte a cycle with
                             hundreds of parked queues in slice 0 (R3-2), the shaped total
                             of a slice with four shaped ports that are not over rate; prints
                             ``FIGURE shaping_paused_port_others_of_rate`` and
                             ``FIGURE shaping_free_port_beside_slow_port_per_cycle``
``test=shaping_ports``       first 15 ports of slice 2 shaped to rate 0 with a burst of one
                             quantum before their traffic (R3-5), measured over 600 cycles
                             from 200 cycles after those ports fall silent (no command for
                             64 cycles), then 2, 8 and 15 ports shaped to rate 0 in
                             mid-traffic, each other port of every slice kept at 0.24
                             commands a cycle or more, bursts bounded, every port served
                             once shaping is lifted; prints
                             ``FIGURE shaping_first_open_port_per_cycle`` and
                             ``FIGURE shaping_open_port_per_cycle``
``test=grant_flood``         one grant a cycle to one bank for 200 cycles, drops counted,
                             other banks and enqueues keep flowing, no drops for one queue,
                             the grant buffer's capacity, and a flood of one queue's own row
                             for up to 600 cycles, under which its report reaches a command
                             within 60 cycles and a request within 100, and a table read is
                             answered within 60 cycles of the idle case
``test=errors``              single-bit and double-bit injection, in every bank, 20
                             double-bit errors on selected queues, back-to-back events on a
                             poisoned entry, disabled queues, saturation, refused writes
``test=errors +priority``    revision 2 only: the run above, then strict priority each way
                             with both paths backlogged, entering and leaving it in
                             mid-traffic, a weight write of one 0 taken and of two refused,
                             and the ``ID`` read
``test=core_reset``          core reset alone in mid-traffic, during a fill and during
                             register accesses (CE-1, CE-2, CE-5, CE-7), a short pulse
                             between two edges, ports in reset, an access in the first cycle
                             after
``test=ring_reset``          ring reset alone in mid-traffic and mid-access (CE-3, CE-4), an
                             access in the first cycle after
``test=random``              random mix of every event and access against the reference model
``make ring-stage``          CE-6 and a ring reset at the core side's copy edge (R3-3), on the
                             RTL only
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
``BANKS``                              4
=====================================  ==============================================

``BANKS`` stays at 4. It is the only value that gives the 16 SRAMs of the
plan, and the cell counts at 4 are close to the planned sizes of the sign-off
limits. With 2
banks a slice would hold about 35,000 cells and the core 8 SRAMs and 1,024
queues, which is nearer the planned cell count but halves the queues and the
SRAMs.

Outline at RTL freeze
---------------------

The RTL was frozen at commit 9a14f51. The outlines that the derivation then
gave were held by both floorplan scripts through release 1.1, and the core's
joined the sign-off limits as a goal: its area may not exceed 65,304 um².
The shaped-offer limits later took the slice's synthesized area to 7,535 um²,
or 55.93% of those rows. The slice is now synthesized at high effort with
the kit's narrow and fractional drive strengths allowed, so that logic off
the critical paths takes the smallest cells, while layout repair still adds
none of them. Its rows then started at 49.23% (6,633 um²), with about 7% of
every slice's rows empty (*Slice area recovery* run record).

Both outlines are derived again from the netlists of release 1.4 (see
`Sizes`_). The core's area of 61,726 um² is a goal of the project's own core
configuration, within the locked one.

The slice's rows must start at 53% of their area. The width of the outline
is solved from that area and rounded up to a grid of 0.432 um, the least
common multiple of the site width (0.054 um) and the M5 track pitch (0.048
um), so that every spine-edge pin stays on a track. The height moves on its
own grid of 2.16 um, but it is chosen from the core's shape and not from the
area. One step of the width therefore moves the utilization by 53% times
0.432 um over the rows' width, and the target holds within that step on
either side of 53%. On the outline of release 1.4 (132.192 um wide) that is
52.83% to 53.17%, or 6,863 to 6,908 um² of cells and SRAMs on 12,992 um² of
rows, and the rows start at 53.00%. The own target check applies this
window to the slice's synthesized netlist.


Core revision 2 ECO
===================

Revision 2 of the top (release 1.3) is made as a functional ECO on the routed
core of release 1.2, so that the slices, the clock tree and every placed cell
of that core stay where they are. The frozen design builds as before from
``rtl/``, ``tb/`` and the layout scripts. ``eco/rev2-rtl.patch`` and
``eco/rev2-tb.patch`` are applied to a copy of ``rtl/`` and ``tb/`` in
``build/voq_core_eco/source``, and the copy is synthesized like the core, as
the reference of the ECO's equivalence check.

The ECO script finds every object it changes by the RTL's register names.
Each register's QN carries its bit inverted.

=============================  ====================================================
Change                         Netlist edit
=============================  ====================================================
turn in force                  one OA21 on ``u_arbiter.turn_local``'s QN, fed by
                               the zero decodes of both weights, takes every
                               reader of that QN except the scan path to the next
                               flop
weight write with one 0        the write decode from the ring node's address,
                               write, valid and data registers, gated by the
                               registers' reset, loads the 16 weight registers
                               and keeps ``status_sticky[1]`` through a gate pair
                               in front of each D pin
``ID`` 0x564F5102              a read decode of address 0 clears ``reg_rdata[0]``
                               and sets ``reg_rdata[1]`` at their D pins
=============================  ====================================================

From the change the ECO was estimated at 61 logic cells and about 20 repair
buffers, and at 61 new nets and 72 nets that gain or lose a pin. Its own
goals allow twice that: 160 cells added, 270 nets rerouted, and no start cell
moved, resized or removed. The stages are:

#. ``5_eco_place``: the edits, each new cell placed at its register or at
   the drivers of its inputs, legalized with every start cell locked, and
   timing repaired with every start cell and untouched net held. Fill is
   taken out first and put back where no new cell covers it.
#. ``5_eco_route``: every untouched net is held as fixed special wiring,
   except those with wires on M1 or M2 within 0.3 um of a new cell, and the
   touched nets are routed. The held nets then get their own wires back.
#. ``6_final``: the antenna check, the final views and extraction.

The ECO's sign-off configuration holds the locked core limits, a frozen
table whose start is the routed core of release 1.2 (ports, pins, pin order,
outline, clock tree and placement kept), the goals above, and a planted fault
in which the local path of weight 0 is picked while fabric offers wait.
