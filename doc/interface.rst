=====================
Salon-VOQ interface
=====================

Salon-VOQ (``voq_core``) is the ingress credit scheduler of one switch core. It
keeps 2,048 virtual output queues, one entry per queue, and learns their state
from enqueue reports (from the packet buffer) and from fabric and local credit
grants. It answers with dequeue commands to the packet buffer and with credit
requests to the fabric. This document describes what you see at the ports and
through the register ring, and is complete enough to verify the design from.
The internal structure is described in the *Salon-VOQ specification*.

Every functional port except the register ring runs on ``core_clk`` (900 MHz,
1.111 ns). A transfer happens on a rising edge of its clock. "Edge *n*" below
means the *n*-th rising edge of that clock after a stated reference edge.


Ports
=====

Nothing enters or leaves on the north or south edge. Every output is driven
straight from a flop.

================  =====  =====  ========  ==================================================
Name              Dir    Width  Clock     Meaning
================  =====  =====  ========  ==================================================
core_clk          in     1                scheduler clock, 900 MHz
ring_clk          in     1                register ring clock, 250 MHz, asynchronous to core_clk
core_rst_n        in     1      async     core domain reset, active low
ring_rst_n        in     1      async     ring domain reset, active low
enq_valid         in     1      core      enqueue report present
enq_ready         out    1      core      the core takes a report on this edge (registered)
enq_queue         in     11     core      queue number of the report
enq_length        in     14     core      bytes added to the queue
fgrant_valid      in     1      core      fabric credit grant present (no ready)
fgrant_queue      in     11     core      queue number of the fabric grant
fgrant_bytes      in     16     core      credit added, in bytes
lgrant_valid      in     1      core      local credit grant present (no ready)
lgrant_queue      in     11     core      queue number of the local grant
lgrant_bytes      in     16     core      credit added, in bytes
deq_valid         out    1      core      dequeue command present
deq_ready         in     1      core      the packet buffer takes the command on this edge
deq_queue         out    11     core      queue number of the command
deq_bytes         out    16     core      bytes to dequeue, never 0
deq_path          out    1      core      0 fabric, 1 local
creq_valid        out    1      core      credit request present
creq_ready        in     1      core      the fabric interface takes the request on this edge
creq_queue        out    11     core      queue number of the request
creq_state        out    2      core      request state of the queue (see `Request states`_)
ring_in_data      in     8      ring      register ring byte in
ring_in_frame     in     1      ring      high on every byte of a packet
ring_out_data     out    8      ring      register ring byte out
ring_out_frame    out    1      ring      high on every byte of a packet
scan_en           in     1                scan shift enable, 0 in functional use
test_mode         in     1                test mode, 0 in functional use
scan_in           in     40               scan chain inputs
scan_out          out    40               scan chain outputs
================  =====  =====  ========  ==================================================

Scan chain bits ``[8k+7:8k]`` belong to slice *k* (k = 0 to 3), and bits
``[39:32]`` are the top's own chains. Chains 7, 15, 23, 31 and 39 shift on
``ring_clk`` and the others on ``core_clk``, and each chain's ``scan_in`` and
``scan_out`` bits are timed against its own clock. Keep ``scan_en`` and
``test_mode`` low in every functional test. In the RTL ``scan_out`` is tied
low, because the chains are stitched in the layout.

Port timing (mode ``func``, budgets outside the core):

===========================================  =====================================
Ports                                        External delay
===========================================  =====================================
``enq_*``, ``fgrant_*``, ``lgrant_*``        500 ps (``enq_ready`` too)
``deq_*``                                    440 ps (``deq_ready`` too)
``creq_*``                                   610 ps (``creq_ready`` too)
``ring_*``                                   2.0 ns
``scan_*`` in ``func``                       40% of the period of the port's clock
every port in scan shift (10 ns)             40% of the period
===========================================  =====================================

Every minimum delay is 0. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and
outputs are loaded with 10 fF.


Queue numbering
===============

A queue number ``q[10:0]`` is split as follows. Neighbouring queue numbers fall
in different slices, and then in different banks of a slice.

=============  ===================  ==============================================
Field          Bits (BANKS = 4)     Meaning
=============  ===================  ==============================================
slice          ``q[1:0]``           slice 0 to 3, also ring hop 1 to 4
index          ``q[10:2]``          ``i``, the queue within its slice (0 to 511)
bank           ``q[3:2]``           ``i mod BANKS``
row            ``q[10:4]``          ``i div BANKS``, one row holds exactly one queue
=============  ===================  ==============================================

``BANKS`` is a package constant of 2 to 4, planned at 4 and confirmed at the
first synthesis. The core serves queues 0 to ``512 x BANKS - 1``. With 4 banks
every 11-bit number is a queue. With fewer banks an event for a higher number is
an out-of-range event (see `Errors and limits`_). Slice *k* is the instance
``u_slice_sw``, ``u_slice_se``, ``u_slice_nw`` or ``u_slice_ne`` for *k* = 0,
1, 2 and 3.


Transfers
=========

Enqueue reports
---------------

A report is taken on a rising edge at which ``enq_valid`` and ``enq_ready`` are
both high. The core places no rule on ``enq_valid`` or the payload while
``enq_ready`` is low, so a sender can hold or withdraw a report. ``enq_ready``
is registered, and falls when the core's enqueue buffers are close to full.
A report adds ``enq_length`` to the queue's queued bytes. A length of 0 is
taken and changes nothing but the request check.

Credit grants
-------------

Grants have no ready. Each edge at which ``fgrant_valid`` (or ``lgrant_valid``)
is high carries one grant, and a grant adds its bytes to the queue's credit.
Both interfaces add to the same credit, whatever the queue's path. The two
interfaces are independent, and both can carry a grant on the same edge, also
for the same queue. A grant that is taken is dropped only for a full grant
buffer (see `Errors and limits`_), a disabled or uncorrectable queue, or an
out-of-range queue number, and every dropped grant is counted. Grants that
arrive while the core is in reset or initialising are ignored.

Dequeue commands
----------------

A command is taken on a rising edge at which ``deq_valid`` and ``deq_ready`` are
both high. Once ``deq_valid`` is high, the command and ``deq_valid`` stay
unchanged until the command is taken. Only a core reset removes a command that
was not taken. ``deq_ready`` can be low for any length of time, and no command
is lost or repeated meanwhile.

Credit requests
---------------

A request is taken on a rising edge at which ``creq_valid`` and ``creq_ready``
are both high, and is held like a dequeue command until it is taken.
``creq_ready`` can be low for any length of time. Requests then wait inside the
core without holding up enqueues, grants or dequeues, and requests for one queue
merge, so that when ``creq_ready`` returns every queue whose state changed
sends its latest state.


Queue state
===========

Each queue has one table entry. You see it through the table registers of its
slice (see `Table access`_).

=============  ===========  ===============================================
Field          Bits         Meaning
=============  ===========  ===============================================
``credit``     24, signed   credit balance in bytes
``queued``     24           bytes reported and not yet dequeued
``path``       1            0 fabric, 1 local
``port``       4            local egress port (0 to 15)
``req_state``  2            last request state sent for the queue
``enabled``    1            0: every event for the queue is dropped
=============  ===========  ===============================================

The entry is stored as a 64-bit codeword. Bits ``[23:0]`` hold ``credit``,
``[47:24]`` ``queued``, ``[48]`` ``path``, ``[52:49]`` ``port``, ``[54:53]``
``req_state``, ``[55]`` ``enabled`` and ``[63:56]`` the SEC-DED check bits.
The code is an odd-weight-column (Hsiao) (64,56) code. Check bit *k* (word bit
56 + *k*) is the parity of the data bits whose column has bit *k* set, where
data bit *i* has the *i*-th of the 56 weight-3 columns in ascending order of
their value. One flipped bit anywhere in the word is corrected and any two
flipped bits are detected. An entry that was found uncorrectable is written
back with all 8 check bits inverted, so it stays uncorrectable in the table
until a table write replaces it.

After a core reset every entry is zero and disabled.

Eligibility and dequeue size
----------------------------

A queue is eligible when it is enabled, its entry is not uncorrectable,
``credit > 0`` and ``queued > 0``. An eligible queue is offered on its own path
(``path``). Every command for it carries::

    deq_bytes = min(queued, quantum[path])

where ``quantum`` is the slice's ``QUANTUM_F`` or ``QUANTUM_L`` register at the
time the command is sized. The command subtracts ``deq_bytes`` from both
``queued`` and ``credit``. The credit balance can therefore end below zero, but
by less than one quantum, and the queue is not offered again until grants bring
it above zero. ``deq_path`` is the queue's ``path``.

A queue is never dequeued on stale state. Commands for one queue leave in the
order in which they were sized, so for each queue you can check the following at
the port, as long as no grant is dropped and no table write intervenes:

* every command carries at least 1 byte and at most the quantum of its path;
* the bytes of all commands never exceed the bytes reported;
* when a command appears, the bytes of all grants taken so far minus the bytes
  of the earlier commands are above zero;
* once traffic stops, every queue whose credit is above zero has had all its
  reported bytes dequeued;
* a queue holding exactly one quantum of bytes and enough credit gets exactly
  one command.

Request states
--------------

The request state is a function of ``queued`` and the slice's thresholds,
evaluated in this order:

=======  ==================================================
State    Condition
=======  ==================================================
0        ``queued == 0``
1        ``queued < THRESH1``
2        ``queued < THRESH2``
3        otherwise
=======  ==================================================

Whenever an event leaves a queue in a state that differs from its ``req_state``,
a request is scheduled for the queue. When the request is issued, the state is
computed again from the latest entry. If it still differs, the core sends
(queue, state) and stores the state in ``req_state``. Otherwise nothing is sent.
A threshold write sends no request by itself. A queue's next event, a report of
length 0 included, sends its state under the new thresholds. From this you can
check that:

* two consecutive requests for one queue never carry the same state, unless a
  table write changed ``req_state`` between them;
* once traffic stops and ``creq_ready`` is high, the last request sent for each
  queue carries its current state (or the queue's ``req_state`` already
  matched it, and nothing was sent), unless a threshold was written after the
  queue's last event;
* a disabled queue sends no requests.

After a reset no requests are sent, because every entry holds
``queued = 0`` and ``req_state = 0``.


Arbitration and shaping
=======================

Each slice offers at most one queue a cycle on each path. The merged arbiter
picks one of the eight offers (4 slices x 2 paths) each cycle. It serves local
and fabric in turns: a local turn of up to *L* picks, then a fabric turn of up
to *F* picks, where *L* and *F* are the local and fabric weights in
``ARB_WEIGHT``. Local has the first turn after a core reset. When the path whose
turn it is has no offer waiting, it gives its turn to the other path, and that
pick counts as the first of the other path's turn, so the arbiter never idles
while an offer waits. Within a path it serves the slices round robin.

An offer is the command that a slice presents to the arbiter on one path. A
slice chooses its local offer a cycle ahead from the commands in its source
entries. When the presented command becomes held by its port's bucket, when a
held port's bucket covers it again, or when a command becomes exempt (see
below), the slice presents its next local command one cycle later, and in that
cycle it has no local offer although a command waits. Each such change costs
the local path at most one cycle of that slice.

While one weight is 0, the other path has strict priority. The path of weight 0
gets a pick only in a cycle in which the other path has no offer, and the
arbiter still makes one pick in every cycle in which an offer is presented and
the output queue has room. Under local priority the fabric path can therefore
take the single cycles described above in which a slice presents no local
offer. A local command that waits for its port's bucket is never presented, so
under local priority the fabric path also gets every cycle in which all local
commands are held by shaping. Within each path the slices are still served
round robin.

A write of ``ARB_WEIGHT`` is used from the first pick after the register
changes. A write that enters strict priority applies it from that pick, also
when it sets the weight of the path in turn to 0, whose turn then ends at once.
Local and fabric turns are not kept while one weight is 0. After a write that
leaves both weights nonzero, the turn in progress ends once its picks reach its
path's new weight, or after its next pick if they already have. Its picks
count from the start of the turn, before the write too, and picks made under
strict priority can count toward it. A write that
leaves strict priority therefore starts with a turn of either path, of 1 to
that path's new weight picks, and the turns after it follow the weights. The
path of that first turn is free.

Each priority keeps some of the guarantees below and loses others:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Guarantee
     - Weighted turns
     - Local priority (*F* = 0)
     - Fabric priority (*L* = 0)
   * - One pick a cycle while an offer is presented, the latency bounds and
       the eligibility loop (`Errors and limits`_)
     - hold
     - hold
     - hold
   * - A shaped port never exceeds the rate bound below
     - holds
     - holds
     - holds
   * - The limits on commands of shaped ports in each slice
     - hold
     - hold
     - hold
   * - Ports that are not shaped keep their share of the local picks
     - holds
     - holds
     - holds, of the local picks that the fabric path leaves
   * - Each path gets picks while its offers wait
     - holds
     - fabric waits as long as local offers are presented
     - local waits as long as fabric offers are presented

Under fabric priority a local command can therefore wait for as long as fabric
offers keep arriving, and a shaped port's bucket refills meanwhile up to
``BURST[p]``. Its rate bound still holds, because the bucket at the start of any
window is at most ``BURST[p]``.

A local port *p* is shaped while ``SHAPE_ENABLE[p]`` is set. Its token bucket
(in 1/16 byte) is refilled every cycle by ``RATE[p]`` up to ``BURST[p]``, and
charged by the command's bytes one cycle after the pick, only while the port is
shaped. The bucket of a port that is not shaped is never charged and refills by
``RATE[p]`` up to ``BURST[p]``. No bucket falls below the lowest value of
``BUCKET[p]`` (see `Top registers (hop 0)`_). Port *p* is over rate while it is
shaped and its bucket, less a charge not yet applied, is negative. A local
command for a port that is over rate is not picked, but waits, unless it is
exempt (see below). Fabric commands are never held by shaping. Because a
command that is not exempt is picked only while its bucket covers the charges
before it, a shaped port gets in any window of *T* cycles at most::

    bucket at the start of the window + T x RATE[p] / 16 + one quantum
        + bytes of its exempt commands picked in the window

bytes.

Each slice has 12 source entries for its local commands, and a command holds
one from its selection in the slice until it is picked. An entry serves about
one pick in 11 cycles, the length of this credit loop. Each slice limits the
commands for shaped ports that it has sized and whose entries' credits have not
yet returned to it, whatever the rates and however many ports are shaped:

* at most 3 for any one shaped port;
* at most 8 for all its shaped ports together;
* while a shaped port is over rate, no new command for it while one of its
  commands waits, or while the commands of the slice's shaped ports that are
  over rate number 4 or more. Commands sized before the slice sees the port
  over rate, 3 to 4 cycles after the pick that spent the bucket, can add to
  these, up to the first two limits.

A write of ``SHAPE_ENABLE`` takes effect in the slices 3 cycles after the
register changes. Commands that a slice sized for a port before then are not
held to the limits by the slice, but the top holds the commands in each
slice's 12 entries to the same limits (see below). Once the top has had a
cycle for each command beyond them, at most 8 of the 12 entries hold commands
that wait for a bucket. From this you can check that:

* the ports of a slice that are not shaped keep their share of the merged
  arbiter while any number of the slice's ports are shaped to a rate of 0,
  provided that share is at most one pick in 3 cycles (a slice gets one pick in
  4 cycles when all four slices have local commands waiting and the fabric path
  has none) and the buckets of
  the shaped ports have run out;
* a shaped port never exceeds the rate bound above.

A share larger than one pick in 3 cycles is cut to 4 picks in 11 cycles while 8
commands for shaped ports wait in the slice.

While a shaped port is at one of its limits, its slice sets its queues aside.
A set-aside queue gets no command, whatever its credit and bytes, until its
port is below its limits again and the slice has visited the queue. Each time
a port with set-aside queues comes back below its limits, the slice visits
every set-aside queue once, through the request events that also send the
credit requests, and sends a credit request for a queue only if its request
state has changed. A report or a grant for a set-aside queue whose port is
below its limits releases it at once. A slice can still select a queue of a
shaped port in the few cycles before it is set aside. It then drops the
selection before sizing it, and the queue is set aside. Such a selection holds
an entry for up to 5 cycles.

The limits have these costs, which you can see at the ports:

* Because the limits count a command only until its entry's credit returns
  to the slice, not for the whole 11-cycle loop, the limit of 8 seldom holds
  back shaped ports that are within their rate. Several such ports of one
  slice can take every local pick of it. The limit of 3 can still hold a
  single such port with many backlogged queues below what it would get if it
  were not shaped.
* A port shaped to a rate of 0 normally keeps one entry of each slice, and
  never more than 3, until its rate is raised or shaping of it is turned off.
  You can therefore pause a port by shaping it to a rate of 0. Paused ports get
  new commands only while fewer than 4 commands of over-rate ports wait in the
  slice, but the commands sized before the slice saw them over rate, up to 3
  for each port, can still take all 8 entries. The other shaped ports of that
  slice then get no new commands until one of the paused ports is raised or no
  longer shaped. A port that is not shaped is never limited itself.
* A port that goes over rate while 4 or more commands of over-rate ports wait
  in its slice has none waiting there. When its bucket refills, its next
  command from that slice can wait for the visit of its set-aside queues.
* A credit request can wait behind up to one visit for each set-aside queue of
  its slice, which is up to 512. This happens while shaped ports with
  set-aside queues keep coming back below their limits, for example
  rate-limited ports with many backlogged queues.
* A rate-limited port resumes a few to a few hundred cycles after its bucket
  refills, depending on how many queues of its slice are set aside, because
  its set-aside queues wait for their visit.
* Visits need the credit requests to flow. While ``creq_ready`` is low and the
  requests have backed up into a slice, its set-aside queues stay set aside
  until requests flow again or a report or grant for the queue arrives.

The top holds the commands of shaped ports in each slice's 12 entries to the
same limits as the slices, so that what a slice sized before it saw a port
shaped cannot fill them. The top sees a write of ``SHAPE_ENABLE`` at once. Of
the commands for shaped ports in a slice's entries, those that are not exempt
are at most 3 for one port and at most 8 in all. A command beyond either limit becomes
exempt, the youngest first and one a cycle. An exempt command is picked whatever its
port's bucket and is charged to it. When you shape a port that already has
commands waiting, it can therefore get up to 12 commands from each slice
beyond its bucket. The bucket then carries that debt, and the port stays over
rate until ``RATE[p]`` repays it. While more than 8 commands of shaped ports
wait in a slice's entries, the youngest of them is exempt whatever its port,
so the charge can fall on another shaped port of that slice. Exempt commands
count toward the limits of their slice until they are picked.


Register ring
=============

The register ring carries one register access at a time between a host and the
nodes of the core. It runs on ``ring_clk``. Bytes enter at ``ring_in`` and leave
at ``ring_out`` after passing every node in this order:

=====  =====================  ====================================
Hop    Node                   Registers
=====  =====================  ====================================
0      top node               top registers
1      slice 0 (u_slice_sw)   slice registers, queues ``q[1:0] = 0``
2      slice 1 (u_slice_se)   slice registers, queues ``q[1:0] = 1``
3      slice 2 (u_slice_nw)   slice registers, queues ``q[1:0] = 2``
4      slice 3 (u_slice_ne)   slice registers, queues ``q[1:0] = 3``
=====  =====================  ====================================

Packet format
-------------

A packet is 7 bytes, sent on consecutive edges with ``ring_in_frame`` high on
each byte. At least one idle edge (frame low) separates two packets.

====  ===========================================================
Byte  Bits
====  ===========================================================
0     ``[7:6]`` op, ``[5:4]`` status, ``[3:0]`` hop
1     address ``[15:8]``
2     address ``[7:0]``, the word address of a 32-bit register
3     data ``[31:24]``
4     data ``[23:16]``
5     data ``[15:8]``
6     data ``[7:0]``
====  ===========================================================

====  ===========  =====================================================
Code  Op           Status
====  ===========  =====================================================
00    error        none: the packet has not been taken by a node
01    read         ok
10    write        error
11    error        not used
====  ===========  =====================================================

Send a request with status 00, the hop of the node that you address and, for a
read, any data. A node takes a packet whose status is 00 and whose hop is 0, and
forwards every other packet, with its hop decreased by one when the status is 00
and the hop is not 0. It does not forward the packet that it takes. After the
access it sends the response in place of the request: byte 0 is
``{op, status, 0}``, then the address, then the read data, or for a write the
write data echoed.

A response with status 01 means that the access was done. A response with status
10 means that it was not done, for one of these reasons:

* a core reset came during the access, or the node was not yet ready after one
  (see `Core reset`_);
* the op is 00 or 11, or the packet that the node took was not 7 bytes long;
* the address is not mapped in that node;
* a table access names an index at or above ``128 x BANKS``, or meets a table
  fill still running in that slice (see `Table access`_);
* the packet reached its node while the node was busy with another access.

A node that answers an access with status 10 sends 0 in data bytes 3 to 6.

A packet that returns with status 00 was taken by no node (its hop was 5 or
more when sent, and comes back decreased by 5).

Access rules
------------

* Send one packet, and wait for its response before you send the next. Keep
  at least one edge with ``ring_in_frame`` low between packets.
* A node is busy from the first byte of a packet that it takes until the last
  byte of its response. A packet for a busy node (status 00, hop 0 on arrival)
  is passed on with status 10, so that no later node takes it, and comes back
  as a failed access. A packet that a busy node passes on with status 10 keeps
  its data bytes. Packets for other hops are still passed on, with the hop
  decreased. A packet that arrives while a node is sending its own response is
  discarded by that node. With one access at a time none of this happens.
* A node that takes a packet of other than 7 bytes answers it with status 10
  and does not run it.
* A register access takes exactly 27 ``ring_clk`` cycles, from the edge that
  takes its first byte at ``ring_in_data`` to the edge that drives the first
  byte of its response onto ``ring_out_data``, whichever node it addresses.
  This holds at every phase of the two clocks. Only the first access after a
  reset can take longer, because an access that a ring reset abandoned, such
  as a fill, may still run in the core domain. Table accesses and fills also wait for the slice
  (a fill about 262 ``core_clk`` cycles on an idle slice). Treat a response that
  has not arrived 1,000 ``ring_clk`` cycles after the last byte was sent as a
  failure.
* Treat a response with status 10 as a failed access that may have run once,
  and repeat a read or check the register after a write.
* A write to a top register has taken effect in the core domain before the
  first byte of its response leaves ``ring_out_data``.

Register access rules
---------------------

Registers are 32 bits wide. Bits outside the listed fields read 0, and writes to
them are ignored. A signed field reads as its own bits, without sign extension.

===================  ==============================================================
Access               Behaviour
===================  ==============================================================
RW                   read and write
RO                   read only; a write is ignored and answered with status 01
RO, write clears     a write of any value clears the register to 0
W1C                  writing 1 to a bit clears it; writing 0 leaves it
WO                   write only; reads return 0
===================  ==============================================================

A write that a register refuses (a quantum of 0, or 0 in both arbiter weights) leaves the register
unchanged, sets its status flag and is answered with status 01. Apart from
an access that meets a core reset (see `Core reset`_), only an unmapped
address gives status 10 in the top node. A write is answered with its
own data echoed.

A write that clears a counter in the same cycle as an event that it counts
behaves differently in the two kinds of node. A slice counter, and
``DBE_QUEUE``, loses that event. A top counter counts it from zero. A W1C flag
whose event comes in the cycle of its clear stays set.


Top registers (hop 0)
=====================

================  ============  =================  ==========  =============================================================
Address           Name          Access             Reset       Fields
================  ============  =================  ==========  =============================================================
0x0000            ID            RO                 0x564F5102
0x0001            ARB_WEIGHT    RW                 0x00000101  ``[7:0]`` local weight, ``[15:8]`` fabric weight
0x0002            STATUS        RO, W1C            0           ``[0]`` core ready (RO), ``[8]`` out-of-range event seen,
                                                               ``[9]`` weight write refused, ``[10]`` grant ignored while
                                                               not ready
0x0003            RANGE_DROPS   RO, write clears   0           ``[15:0]`` events dropped for an out-of-range queue,
                                                               saturating
0x0004            DEQ_COUNT     RO, write clears   0           ``[31:0]`` dequeue commands taken at the port, wrapping
0x0005            CREQ_COUNT    RO, write clears   0           ``[31:0]`` credit requests taken at the port, wrapping
0x0006            SHAPE_ENABLE  RW                 0           bit *p*: local port *p* is shaped
0x0100 + *p*      RATE[p]       RW                 0x00000100  ``[15:0]`` tokens added each cycle, in 1/16 byte
0x0110 + *p*      BURST[p]      RW                 0x0000FFFF  ``[23:0]`` bucket limit in bytes
0x0120 + *p*      BUCKET[p]     RO                 0x000FFFF0  ``[27:0]`` bucket, signed, 4 fraction bits
================  ============  =================  ==========  =============================================================

A write to ``ARB_WEIGHT`` in which exactly one weight is 0 is taken and gives
the other path strict priority (see `Arbitration and shaping`_). A write in
which both weights are 0 is refused as a whole and sets ``STATUS[9]``. A bucket is reset to its burst size (the reset value shown
is that of the reset ``BURST``), and ``BURST`` values above ``0x7FFFFF`` act as
``0x7FFFFF``, the largest bucket. ``BUCKET[p]`` reads the bucket in bits
``[27:0]`` with the upper bits 0. Its lowest value is ``0x8000000`` (-8,388,608
bytes). The bucket stops there and a charge beyond it is lost, so the exempt
commands of repeated starts of shaping at a rate of 0 never wrap it. The bucket
of a port that is not shaped reads its burst, unless shaping left it negative
and ``RATE[p]`` has not yet refilled it. ``DEQ_COUNT`` and ``CREQ_COUNT`` count
a transfer 2 cycles after it is taken at the port.


Slice registers (hops 1 to 4)
=============================

Every slice has the same registers.

=======  ===========  =================  ==========  ===========================================================
Address  Name         Access             Reset       Fields
=======  ===========  =================  ==========  ===========================================================
0x0000   ID           RO                 0x564F5301
0x0001   STATUS       RO, W1C            0           ``[0]`` ready (RO), ``[8]`` fabric grant dropped, ``[9]``
                                                     local grant dropped, ``[10]`` credit saturated, ``[11]``
                                                     queued saturated, ``[12]`` single-bit error corrected,
                                                     ``[13]`` double-bit error, ``[14]`` quantum write refused,
                                                     ``[15]`` event dropped (disabled or uncorrectable entry),
                                                     ``[16]`` merged grant saturated
0x0002   QUANTUM_F    RW                 0x00000800  ``[15:0]`` fabric quantum in bytes, a write of 0 is refused
0x0003   QUANTUM_L    RW                 0x00000800  ``[15:0]`` local quantum in bytes, a write of 0 is refused
0x0004   THRESH1      RW                 0x00001000  ``[23:0]`` request state 1 below this
0x0005   THRESH2      RW                 0x00010000  ``[23:0]`` request state 2 below this, 3 at or above
0x0006   SBE_COUNT    RO, write clears   0           ``[15:0]`` events that corrected a single-bit error,
                                                     saturating
0x0007   DBE_COUNT    RO, write clears   0           ``[15:0]`` events of any kind that found an
                                                     uncorrectable entry, each grant merged in a
                                                     buffer counted, saturating
0x0008   DBE_QUEUE    RO, write clears   0           ``[8:0]`` index of the first uncorrectable entry since the
                                                     last clear, ``[31]`` valid
0x0009   DROP_COUNT   RO, write clears   0           ``[15:0]`` reports and grants dropped for a disabled
                                                     queue or an uncorrectable entry, each grant
                                                     merged in a buffer counted, saturating
0x000A   GDROP_COUNT  RO, write clears   0           ``[15:0]`` grants dropped for lack of room in a buffer,
                                                     saturating
0x000B   SAT_COUNT    RO, write clears   0           ``[15:0]`` saturations of credit or queued, saturating
0x0010   INJECT_LO    RW                 0           codeword bits ``[31:0]`` to flip in the next table write
0x0011   INJECT_HI    RW                 0           codeword bits ``[63:32]`` to flip in the next table write
0x0012   INJECT_ARM   RW                 0           ``[0]`` armed, clears itself when the next table write is
                                                     written
0x0020   TBL_CMD      WO                             ``[9]`` 1 write, 0 read, ``[8:0]`` index
0x0021   TBL_CREDIT   RW                 0           ``[23:0]`` credit, signed
0x0022   TBL_QUEUED   RW                 0           ``[23:0]`` queued
0x0023   TBL_CONTROL  RW                 0           ``[0]`` enabled, ``[1]`` path, ``[5:2]`` port, ``[7:6]``
                                                     req_state, ``[8]`` uncorrectable (RO, from the last table
                                                     read)
0x0024   TBL_FILL     WO                             ``[0]`` go, ``[1]`` port from index
=======  ===========  =================  ==========  ===========================================================

The counters count events of the slice's own queues. Selections, request
events and table accesses are internal events, and ``DROP_COUNT`` never counts
them. The index in ``TBL_CMD`` and
``DBE_QUEUE`` is ``i = q[10:2]``.

Table access
------------

Write the entry's fields to ``TBL_CREDIT``, ``TBL_QUEUED`` and ``TBL_CONTROL``,
then write ``TBL_CMD`` with bit 9 set and the index. The table write replaces
the whole entry, with a fresh check code. It passes through the bank pipeline in
order with the other events on that queue, and the entry's eligibility and
request state are computed afterwards as for any event. A table write is never
dropped, so it is the way to enable a queue, to set its path and port, and to
repair an uncorrectable entry. The response to the ``TBL_CMD`` write comes
after the entry has been written.

To read an entry, write ``TBL_CMD`` with bit 9 clear and the index, then read
the three table registers. They hold the entry as it was after every earlier
event on that queue. A single-bit error is shown corrected. ``TBL_CONTROL[8]``
is set if the entry was uncorrectable, and the other fields then hold the stored
bits uncorrected. A table read writes a corrected entry back with a good code
and changes none of its fields. It is never dropped. Table reads, table writes
and fills count a single-bit or double-bit error that they find in the old
entry like any other event (``SBE_COUNT``, or ``DBE_COUNT`` and
``DBE_QUEUE``), and never count in ``DROP_COUNT``.

``TBL_FILL`` with bit 0 set writes the entry held in the three table registers to
every queue of the slice, one row per bank and cycle. The slice answers when
the last row of each of its four banks has been written, about 131 ``core_clk``
cycles after the fill starts on an idle slice. With bit 1 also set, each
queue's port is its index mod 16 (``q[5:2]``, where the index is row x
``BANKS`` + bank) instead of ``TBL_CONTROL[5:2]``. A write of ``TBL_FILL``
with bit 0 clear does nothing and is answered with status 01. A ``TBL_CMD``
write while a fill still runs, or a fill while a ``TBL_CMD`` access still runs,
is refused with status 10. With one access at a time this can only happen after
a ring reset has abandoned the first access. A fill is the quick way to set up
every queue before traffic.

Error injection
---------------

Write the bits to flip into ``INJECT_LO`` and ``INJECT_HI`` and set
``INJECT_ARM[0]``. The next table write (``TBL_CMD`` with bit 9 set) stores its
codeword with those bits flipped, and ``INJECT_ARM`` clears. One flipped bit
gives a correctable entry, and two give an uncorrectable one. Events for other
queues written in the meantime are not affected. A fill never takes the
injection, and ``INJECT_ARM`` stays armed through it.


Resets
======

Each domain has its own reset. ``core_rst_n`` and ``ring_rst_n`` are asserted
asynchronously, and their release is synchronised inside the core. Keep both
clocks running during either reset. ``ring_clk`` can stop while no access is in
flight and neither reset is asserted. The core domain holds the scheduler and
every register, and the ring domain holds the ring nodes' packet logic.

Core reset
----------

Any low pulse on ``core_rst_n`` resets the core domain for at least 16
``core_clk`` cycles. Edges are counted here from the first rising edge of
``core_clk`` after ``core_rst_n`` falls, which is the 1st. When ``core_rst_n``
falls inside the setup window of that edge, the core can take the fall one edge
late, and every edge number below is then one higher (given in parentheses).

The handshakes stop as in the table below. On every later edge the output is
sampled low until the core is ready again. A command or request taken on its
last edge has left the core and is not sent again.

==============  ==========================
Output          Last edge with a transfer
==============  ==========================
``enq_ready``   3rd (4th)
``deq_valid``   4th (5th)
``creq_valid``  4th (5th)
==============  ==========================

From the 4th edge (5th):

* grants are ignored;
* every queue entry, count, bucket and register returns to its reset value
  once the reset ends, and reports, grants, commands and requests that were
  inside the core are lost.

After ``core_rst_n`` rises, every slice writes a zeroed, disabled entry to all
of its rows, and the core then becomes ready. The core is ready from the first
edge at which ``enq_ready`` is high, at most 200 cycles after ``core_rst_n``
rises. From that edge on, reports and grants are taken. Before it, grants are
ignored (from the end of the reset on, each one sets the top ``STATUS[10]``).

A node runs ring accesses only while its level is ready. The top node is ready
with the core, and a slice's node once its slice has written its rows, a few
cycles earlier. An access that meets a core reset gets the response below,
which depends on the ``ring_clk`` edge that takes its first byte at
``ring_in_data``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - First byte taken
     - Response
   * - before ``core_rst_n`` falls
     - status 10, or status 01 if the ring side had already confirmed the
       acknowledge when the reset came
   * - after ``core_rst_n`` falls, and at least 10 ``ring_clk`` cycles before
       the core is ready
     - status 10
   * - later, but before the 3rd ``ring_clk`` edge after the core is ready
     - status 10, or served
   * - on the 3rd ``ring_clk`` edge after the core is ready, or later
     - served

A status 10 here means that the access ran at most once before the reset, and
the reset then cleared its effect. It never runs after the reset. To find the
end of a reset through the ring, read the top ``STATUS`` until it answers with
status 01 and bit 0 set. The first access sent after that is served.

Ring reset
----------

A ring reset clears the ring nodes and leaves the core domain running. Enqueue
reports, grants, commands and requests go on with no effect, and every register
keeps its value. An access in progress is abandoned. No response comes for it,
and a write in it may or may not have taken effect. A packet that was leaving
``ring_out`` may be cut short, so discard any packet of fewer than 7 bytes.

If the core side had already started the access (for example a table access
or a fill), it completes in the core domain, but no response comes for it.

The ring takes packets whose first byte arrives on the 17th ``ring_clk`` edge
after ``ring_rst_n`` rises or later. The first such access is served unless a
core reset or the initialisation after it is still in progress, when it is
answered as `Core reset`_ gives. Do not
send during a ring reset or before that edge. A packet that starts earlier and
is cut by that boundary may be taken for a new packet from its remaining bytes,
and can then come back as a fragment or as a malformed packet with status 10.
Such a packet is never run, because its remaining bytes are too few.


Where requests meet
===================

The table below gives, for every case where two requests can meet on one queue
or one resource, the outcome or that the order is free. "Row order" is the order
in which events enter the bank pipeline. Events on one queue are always applied
in row order, each to the entry left by the one before, and the row order of
events that arrive within a few cycles of each other is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Report and grant for one queue on one edge, or a few cycles apart
     - Both are applied. Their order is free and the resulting entry is the
       same either way.
   * - Fabric and local grant for one queue on one edge
     - Both are applied, in either order.
   * - Several reports for one queue
     - Applied in the order they were taken.
   * - Report or grant against a dequeue of that queue
     - Applied in row order. A report that comes first is included in the
       command's size. The per-queue rules of `Eligibility and dequeue size`_
       hold in every order.
   * - Grant arriving as the arbiter selects the same queue
     - The queue is dequeued once. It can be offered again only after that
       command has been sized.
   * - Two queues of one slice becoming eligible on one edge
     - Both are dequeued, one after the other. No command is lost.
   * - Grants for one queue while an earlier one still waits
     - The bytes are added to the waiting grant of the same path, up to
       1,048,575 bytes. Beyond that the excess is lost and ``STATUS[16]`` is
       set. Grants for a single queue are never dropped for a full buffer.
   * - Both grant paths loaded on one bank
     - The bank takes grants of both paths in turn. Drops happen only beyond
       the grant-drop limit (see `Errors and limits`_), and every drop is
       counted.
   * - Request event against a dequeue of that queue
     - The request carries the state after every event ahead of it in row
       order. If that state equals ``req_state``, nothing is sent.
   * - ``creq_ready`` low for a long time
     - Requests merge per queue and none is lost. Dequeues continue at the full
       rate, except that queues set aside for a shaped port wait until
       requests flow again or a report or grant for them arrives (see
       `Arbitration and shaping`_).
   * - Credit request against the visits of set-aside queues
     - Both are request events of the slice, taken round robin over its
       queues. The request can wait behind up to one visit for each set-aside
       queue of its slice, is never lost and carries the latest state.
   * - Report or grant for a queue of a shaped port at one of its limits
     - Applied. The queue gets no command until its port is below its limits
       and the queue has been visited or has had another report or grant.
   * - ``SHAPE_ENABLE`` write against traffic
     - Takes effect in the slices 3 cycles after the register changes and in
       the top at once. Waiting commands of shaped ports beyond the limits
       become exempt from their bucket, the youngest first and one a cycle
       (see `Arbitration and shaping`_).
   * - ``deq_ready`` low
     - Offers wait inside the core. Once their buffers are full, queues stay
       eligible but are not dequeued. No command is lost.
   * - Table write against traffic on that queue
     - Applied in row order. A command sized before the write is sent with the
       old size. Events after the write apply to the written entry. A
       selection that meets a written entry that is no longer eligible ends
       without a command.
   * - Table read against traffic
     - Returns the entry after every event ahead of it in row order.
   * - Table fill against traffic
     - Events already in the bank pipeline are applied before the fill writes
       their row. From then on a bank takes no other event until its own last
       row has entered the pipeline, and waiting reports, grants and selections
       are applied after that. The four banks finish within a cycle of each
       other. Grants still merge and can be dropped as usual, and ``enq_ready``
       can fall.
   * - Table access or fill against a fill or table access still running in
       the same slice
     - Refused with status 10, without effect.
   * - Register write that clears a counter, against an event in the same cycle
     - A slice counter and ``DBE_QUEUE`` lose the event. A top counter counts it
       from zero. A W1C flag stays set.
   * - Access to a node that is busy with another access
     - Passed on with status 10 and not run.
   * - Quantum write against traffic
     - Commands sized after the write use the new quantum, and commands sized
       within a few cycles of it use either value.
   * - Write of 0 to a quantum
     - Refused. The register keeps its value, ``STATUS[14]`` is set and the
       response has status 01. No command ever carries 0 bytes.
   * - Write of 0 to one arbiter weight
     - Taken. The other path has strict priority from the first pick after
       the register changes (see `Arbitration and shaping`_).
   * - Write of 0 to both arbiter weights
     - Refused as a whole. ``ARB_WEIGHT`` keeps its value and the top
       ``STATUS[9]`` is set.
   * - ``ARB_WEIGHT`` write against traffic
     - Used from the first pick after the register changes. A write that sets
       one weight to 0 gives the other path every pick from then on, and ends
       a turn of the path of weight 0 at once. A write that leaves both
       weights nonzero ends the turn in progress at its path's new weight, or
       after its next pick if it has reached it. The path of the first turn
       after a write that leaves strict priority is free.
   * - Event for an out-of-range queue (BANKS below 4)
     - The report is taken or the grant accepted, then dropped at the top,
       counted in ``RANGE_DROPS`` and flagged in the top ``STATUS[8]``.
   * - Report or grant for a disabled queue
     - Dropped, counted in the slice's ``DROP_COUNT`` and flagged in
       ``STATUS[15]``. The entry is unchanged. A selection that finds its queue
       disabled by a table write ends without a command.
   * - Credit or queued reaching its limit
     - The field saturates at 8,388,607 (credit) or 16,777,215 (queued). An
       event is counted in ``SAT_COUNT`` and flagged in ``STATUS[10]`` or
       ``STATUS[11]`` only when its result is clipped. One that reaches the
       limit exactly is not.
   * - Single-bit error in an entry
     - Corrected and counted in ``SBE_COUNT`` (``STATUS[12]``). The event goes
       on with the corrected entry and writes it back with a good code.
   * - Double-bit error in an entry
     - The event is dropped and the queue stops being eligible. The event is
       counted in ``DBE_COUNT`` (``STATUS[13]``), and also in ``DROP_COUNT``
       (``STATUS[15]``) if it is a report or a grant. The index is held in
       ``DBE_QUEUE`` if it holds none. Every later event on that entry is
       dropped and counted in the same way until a table write replaces it. A
       selection of that queue ends without a command, a pending request for
       it is not sent, and the path goes on dequeuing other queues.
   * - Core reset during traffic or during an access
     - See `Core reset`_.
   * - Ring reset during traffic or during an access
     - See `Ring reset`_.
   * - Access in the first cycle after a reset ends
     - See `Resets`_.
   * - Any port during a core reset or initialisation
     - ``enq_ready``, ``deq_valid`` and ``creq_valid`` are low, and grants are
       ignored.


Errors and limits
=================

Grants are the only input that can be lost for lack of room, because they have
no ready. A grant is dropped when its path's grant buffer in the slice is full
of waiting grants for other queues, or when the waiting grant of its own queue
on that path already holds 255 grants. A grant that leaves the buffer on the
edge at which another arrives is no longer waiting. The
specification's grant-drop limit is as follows. No grant is dropped while the
two grant interfaces together carry at most 11 grants for any one bank of one
slice in every window of 16 cycles, outside a table fill. Grants for a single
queue are never dropped at any rate. Above that rate, drops are possible, each
drop is counted in ``GDROP_COUNT`` and flagged in ``STATUS[8]`` or ``[9]``, and
the other banks, and enqueue reports to the flooded bank, keep flowing.

The testbench measures these limits of the specification on the RTL and on the
final netlist:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Figure
     - Limit
     - How it is measured
   * - ``dequeue_per_cycle``
     - 1.0
     - Commands taken per cycle, over a window after warm-up, with
       ``deq_ready`` and ``creq_ready`` high, one report and one grant per path
       every cycle, and eligible queues in every slice. A command must be
       taken on every edge of the window.
   * - ``grant_to_dequeue_cycles``
     - 12 at most
     - Edges from the one at which a grant is sampled to the first one at which
       ``deq_valid`` is sampled high with a command for that queue. The queue
       holds bytes and has credit 0 before the grant, and may be in any slice,
       since every slice has the same latency. There is no other traffic and
       ``deq_ready`` is high. The design's cycle count is given in the
       *Salon-VOQ specification*, section Latency and loop budgets.
   * - ``eligibility_loop_cycles``
     - 6 at most
     - Edges between two commands for one eligible queue, with no other
       traffic and ``deq_ready`` high. A queue is selected again at the
       earliest 5 cycles after its last selection (*Salon-VOQ
       specification*, section Latency and loop budgets).
   * - grant drops
     - none
     - No ``GDROP_COUNT`` within the grant-drop limit above.


Revisions
=========

This document describes revision 2 of the top, whose ``ID`` reads 0x564F5102.
The slices are the same in both revisions and their ``ID`` reads 0x564F5301.
Revision 1 (``ID`` 0x564F5101) differs from it in ``ARB_WEIGHT`` alone. It
refused a write in which either weight was 0 and set ``STATUS[9]`` for it, so
it had no strict priority and always served the paths in weighted turns.
