===========================
Salon-VOQ protocol models
===========================

The register-ring access and the slice table pipeline are model-checked in Murphi with Rumur, because both
are ordering protocols that the RTL must follow exactly. Each model is small: it holds the fewest queues,
banks, accesses and resets at which two requests can meet on one resource. You run both with::

    make model

The target generates C from each model with ``rumur``, compiles it with ``cc -O2 -mcx16`` into
``build/model/``, runs it with four threads and fails when a model reports an error or runs past five
minutes. The log of each run is ``build/model/NAME.log``. ``make model-selftest`` switches off one design
rule at a time and passes only when every such model fails, so it shows that each check can fail.

Results
-------

Last run of ``make model`` (Rumur 2025.02.02, four threads):

================== ============ ======== ======
model              states       time     result
================== ============ ======== ======
ring_access        1,434,449    20 s     no error
table_pipeline     570,880      56 s     no error
================== ============ ======== ======

Ring access model
-----------------

``models/ring_access.m`` holds one ring node and the core side of its access, the two clock domains
between them and a host that sends three accesses, each a read or a write, one at a time. A write
increments the register. Each access carries a tag that only the model sees, so that the response can be
matched to the access that the core ran.

The two domains are modelled as clocks rather than as abstract delays. Every ring clock edge is preceded by
three or four core clock edges, which is the 900 MHz to 250 MHz ratio. Each crossing signal (request,
acknowledge, and each domain's reset into the other) passes through a two-flop synchroniser clocked by the
receiving side. A first stage whose input changes may resolve to the old value for one edge, so two
synchronisers on one clock can differ by a cycle. The core reset lasts ``RESET_STRETCH`` (16) core edges and
the ring reset at least two ring edges. Each domain can reset twice, at any point.

The ring side receives a packet over three ring edges, answers with an error while it sees the core in
reset, raises the request only when it sees the acknowledge low, and answers ok when it sees the
acknowledge high. The core side takes a request only after it has seen it low once since its own reset,
runs it after any number of cycles and raises the acknowledge. When it sees the ring reset it drops an
access that it has taken and not run.

The model checks these properties:

* no access runs twice;
* an ok response means that the access ran exactly once, and its data is that access's own (no stale
  acknowledge, no stale or cleared data);
* the core never runs an access from cleared request data;
* from every state the host can finish all its accesses (a Rumur ``liveness`` property).

Table pipeline model
--------------------

``models/table_pipeline.m`` steps the slice one core clock at a time. Bank 0 holds queue 0 (row 0, fabric
path) and queue 1 (row 1, local path), and bank 1 holds queue 2 (row 0, fabric path), so that two fabric
queues in different banks can reach S2 in one cycle. Each bank has S0 to S4, an SRAM and the write of the
previous cycle. The slice state is the eligibility bitmap, the in-flight mask, the pending-request bitmap,
the source credits of each path, an offer collector per path and the request collector.

Each cycle every bank either starts one event in S0 or stays idle, in any order the sources allow: a grant
or an enqueue report of 1 or 2 bytes, a dequeue selected by the path's arbiter from eligible queues that are
not in flight and hold a source credit (at most one a cycle per path), or a request event for a pending
queue while the request credit is held. The stages work as the plan states:

* S0 holds an event for one cycle when S1 holds its row, and the SRAM is read at the end of S0;
* S1 forwards from S4 and from the write of the previous cycle;
* S2 takes the entry from S3 (after its debit) or S4 when an older event holds the row, and applies the
  grant or enqueue;
* S3 sizes and debits a dequeue (``min(queued, quantum)``, quantum 2), writes eligibility, clears the
  in-flight bit, sends the offer, sets the pending bit when the request state differs from ``req_state``,
  or, for a request event, sends the request when the state still differs, writes ``req_state`` and clears
  the bit;
* S4 writes the SRAM.

The fast path takes a queue in S2 when a grant or enqueue leaves it eligible, the queue is not in flight, the
path holds a credit and its arbiter selected nothing in that cycle. Where both banks have a candidate on one
path, either may win. Offers enter the collector in bank order and one leaves a cycle. The top takes each
offer in the next cycle and returns its credit, and takes requests at any time.

Queue 0 receives up to 2 bytes of grants and 2 bytes of enqueues. Queues 1 and 2 start with 1 byte queued
and receive one grant of 1 byte. Each path has two source credits and the slice has one request credit. The
request states are 0 (empty) and 1 (below threshold 1), the smallest set in which requests merge.

The model checks these properties:

* ownership: a queue is never selected or taken twice, and every dequeue in S3 is in flight and eligible;
* data: whenever a queue has no event in the pipeline, its table credit equals its grants less its
  debits, its queued bytes equal its enqueues less its debits, and its eligibility bit matches the table;
* order: no stage uses or writes data that the SRAM read in the cycle in which it wrote that row, unless
  forwarding replaced it;
* no offer or request is lost: neither collector overflows, and the request state last sent equals the
  table's ``req_state``, which equals the current state unless the pending bit is set;
* source and request credits are conserved;
* deadlock freedom: every state that has work left (an event in flight, a pending bit, an eligible queue,
  an offer or request not yet taken) can move. Every run is finite apart from idle cycles, so this also
  means that every run ends drained. The check is Rumur's stuttering check, with a rule that keeps a
  drained state alive.

What the models leave out
-------------------------

The ring model leaves out the ring itself (hops, forwarding of packets that no node takes, the idle byte
between packets), packet contents other than the operation, and packets that arrive while a node is busy.
A packet takes three ring edges instead of seven, which is the fewest that the checks need. The core side
runs one register and has no table access of its own, but an access may take any number of cycles.

The pipeline model has two banks instead of four, so it does not check the collector depth of 6 that the
four-bank rate argument gives; with two banks no collector ever stores more than one offer. It leaves out
ring table accesses and fills, SEC-DED errors and the poisoned-entry path, disabled queues, parking and
``port_held``, saturation, the grant and enqueue buffers and their aging, and the order in which S0
chooses its sources (any order is allowed, which covers the plan's). The top takes every offer one cycle
after it arrives, so the model does not check the length of the credit loop. A run with grants and
enqueues of up to 3 bytes and totals of 3 on queue 0 did not finish within five minutes, so the amounts and
totals were cut to the values above.

Decisions
---------

The plan was silent on these points. The models take the choice below, and the RTL must follow it.

* The request and acknowledge synchronisers keep sampling while their own domain is in reset. If they are
  cleared, the core side sees the request low in its first cycle after reset whatever the ring side
  holds, so the rule that it must see the request low once has no effect.
* The ring side's request data (operation, address, write data) and the core side's read data are not
  cleared by reset. They are loaded only when an access starts or runs.
* An access that the core side has already started when it sees the ring reset (a table access in the
  pipeline, a fill) completes, but raises no acknowledge.
* The core reset must last longer than the ring side needs to see it and drop its request, plus the
  request synchroniser's delay back into the core domain. The model passes with ``RESET_STRETCH`` of 15
  and 16 and fails with 14, so 16 has a margin of two core cycles.
* The fast path also requires that the queue is not in flight and that the path holds a source credit.
* The request generator does not issue a second request event for a queue whose request event is still in
  the pipeline. A request event that finds the state unchanged returns its request credit in S3.

The RTL as built differs on the first two points. Its synchronisers and held
words are cleared with their own domain's reset. Instead, the core side ignores
the synchronised request for the two cycles after its reset, and each side
checks the handshake signal again two cycles after it has copied a held word,
before it uses the word. The models have not been run with that form. The
request generator as built also clears a queue's pending bit when it picks the
queue, so a second request event for the queue can issue while the first is
still in the pipeline. The second event finds ``req_state`` already written,
and sends the newer state or returns its credit.

Counterexamples
---------------

Each design rule is a constant in its model. With the rule switched off the model fails as below, and
``make model-selftest`` repeats these runs. Cycles are counted in the clock named.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - rule switched off
     - counterexample
     - fix
   * - core sees request low once
     - A write runs and raises the acknowledge. The core resets before the ring side sees it. The ring side still holds the request until it sees the reset, and the core runs the write again after the reset ends.
     - Take a request only after it has been seen low since the reset (review finding 8).
   * - core drops access on ring reset
     - An access waits in the core side, the ring resets, and the host sends the next access. The late acknowledge of the first access answers the second with ok.
     - Drop the access, or complete it without acknowledge.
   * - ring keeps request data
     - The ring resets one ring cycle after raising a request. The core still sees the request and runs an access from cleared address and data.
     - Do not clear the request data on reset.
   * - core keeps response data
     - The core runs a read and resets before the ring side sees the acknowledge. The ring side answers ok with cleared data.
     - Do not clear the read data on reset.
   * - reset stretch 14 or less
     - The core resets twice, the second reset starting as the first one ends. The ring side raises a request just before it sees the second reset and answers it with an error one ring cycle later. The core leaves reset before its synchroniser shows the request fall, takes it as new and runs it, and its acknowledge answers the next access with the wrong data.
     - Keep ``RESET_STRETCH`` at 16 or more.
   * - ring reset of one ring edge
     - The core side never sees the ring reset and keeps an access that the ring side abandoned.
     - Hold the ring reset for at least two ring edges (the reset synchroniser does).
   * - row spacing
     - Two events on one row one cycle apart. The younger starts from the entry before the older one's S3, so a request event's ``req_state`` write is lost.
     - S0 holds the younger event one cycle.
   * - S2 takes the older event's row
     - A dequeue followed two cycles later by a grant on the same queue. The grant starts from the entry without the debit, so the debit is lost.
     - S2 takes the row from S3 or S4 (review finding 1).
   * - S1 forwarding
     - An event reads its row in the cycle in which S4 writes it, and uses the corrupt read data.
     - S1 forwards from S4 and from the previous write.
   * - fast path checks in-flight
     - A grant in S2 takes a queue by the fast path while its dequeue selection is still in the pipeline.
     - Take only queues that are not in flight.
   * - fast path one per path
     - Queues in banks 0 and 1 both take the fabric fast path in one cycle with one source credit left.
     - At most one fast path a cycle per slice and path (review finding 3).

With every rule in place neither model finds an error, so the plan's ordering rules hold at these sizes.

Testbench cases
---------------

The ring cases become testbench runs at the ports. Each one sweeps the reset over the offsets given, in
core cycles counted from the ring cycle in which the last byte of the packet leaves ``ring_in_data``:

* Write QUANTUM_F of slice 0 with 0x0123 and pulse ``core_rst_n`` at offsets 0 to 40. The response must
  have status 01 or 10. After the slice is ready again, a read of QUANTUM_F must return 0x0800 with
  status 01, so the write never ran after the reset.
* Read the ID register of slice 0 and pulse ``core_rst_n`` at offsets 0 to 40. The response must have
  status 10, or status 01 with data 0x564F5301.
* Write TBL_FILL of slice 0 with go set and pulse ``ring_rst_n`` for one ring cycle at offsets 0 to 160.
  In the first ring cycle after the reset ends, send a read of the ID register of slice 0. Its response
  must have status 01 and data 0x564F5301, and exactly one response must arrive.
* Write ARB_WEIGHT with 0x00000302 and pulse ``ring_rst_n`` for one ring cycle at offsets 0 to 12. Then
  read every read-write register of the top and of slice 0. Each must hold its reset value or, for
  ARB_WEIGHT, 0x00000302, and STATUS[9] must be clear.
* Pulse ``core_rst_n`` twice, the second pulse 0 to 4 core cycles after the first stretched reset ends,
  with a write of QUANTUM_L whose last byte arrives 0 to 6 ring cycles after the second pulse. After both
  resets, a read of QUANTUM_L must return 0x0800, or 0x0123 when the write was answered with status 01
  (an access sent during initialisation may be served), and a following read of the ID register must
  return 0x564F5301 with status 01.

The pipeline counterexamples are the cases that the design review already lists for findings 1 and 3: a
dequeue followed by an enqueue and by a grant on the same queue one, two and three cycles apart; two queues
of one slice in banks 0 and 1 made eligible in one cycle on an idle fabric path; and a grant that arrives for
a queue that the arbiter selects in the same cycle.
