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

Runs of ``make model`` and of single models with one constant changed (Rumur 2025.02.02). The rows of
``make model``, of the stretch and of ``make model-selftest`` are from commit a7dcbcd, with four threads
for ``make model`` and two for the others:

=========================================== ============ ======== =====================================
run                                         states       time     result
=========================================== ============ ======== =====================================
ring_access as frozen, confirm cycles 2     97,522       < 1 s    error: ok with a stale or cleared reply
``make model``, ring_access                 445,490      4 s      no error
``make model``, table_pipeline              886,508      44 s     no error
ring_access, as above, stretch 12           478,915      6 s      no error
ring_access, as above, stretch 11           37,563       1 s      error: error for a write whose effect stands
table_pipeline, ``ENQUEUE_BUDGET_0`` 2      4,400,806    263 s    no error
``make model-selftest``                     9 mutants    57 s     each mutant fails as listed below
=========================================== ============ ======== =====================================

``make model`` failed on the ring access model as the RTL was frozen, which was a fault of the RTL (see
`Counterexamples`_). The ring node now confirms the acknowledge on three edges after the copy, the model's
``RING_CONFIRM_CYCLES`` follows it, and ``make model`` passes. Commit a7dcbcd also raised the core side's
count to three edges after its copy (``CORE_CONFIRM_CYCLES`` 3, design review R3-3), which added 4,500
states to the ring access model and lowered the stretch that it needs by one core cycle.

The table pipeline model at its full queue 0 enqueues (2 bytes) finished in 263 s,
too close to the five-minute limit on a shared machine, so ``make model`` runs it with 1 byte. In both
pipeline runs the cover property for a second request event of a queue whose first is still in the
pipeline was reached (76,210 and 9,580 states).

Ring access model
-----------------

``models/ring_access.m`` holds one ``voq_ring_node`` in the form of the RTL: its ring side, its core side,
the two synchronisers between them and a host that sends three accesses, each a read or a write, one at a
time. Each access carries a tag that only the model sees. The tag stands for the held request word
(``packet_op``, address and write data) and, once an access has run, for the reply word
(``reply_error``, ``reply_data``), so that every word that the far side copies can be traced to the access
that produced it. A tag of 0 stands for a cleared word.

The two domains are modelled as clocks. Every ring clock edge is preceded by three or four core clock
edges, which covers the 900 MHz to 250 MHz ratio. The request and ``ring_ready`` pass through a two-flop
synchroniser on the core clock, and the acknowledge and ``core_ready`` through one on the ring clock. Each
bit's first stage may keep its old value for one edge when its input has just changed, so two bits of one
synchroniser can differ by a cycle. A held word that changed since the far side's previous edge is still
settling, and a copy of it is taken as a cleared word.

Resets are synchronous, as in the RTL. A reset is asserted between edges, and at every edge of its domain
while it lasts it clears that domain's flops: the state machine, ``ring_ready`` or ``core_ready``, the
request or acknowledge, the held words and both stages of the synchroniser. The core reset lasts at least
``RESET_STRETCH`` (16) core edges and the ring reset at least two ring edges. Each domain can reset twice,
at any point, alone or overlapping the other. The host abandons its access when the ring reset is asserted
and may send the next one in the first ring edge after the reset ends, which is earlier than the interface
allows.

The ring side captures a packet over three ring edges, raises the request when it sees the acknowledge low
and the core ready, copies the reply on its first edge with the acknowledge high, and answers with status 01
after ``RING_CONFIRM_CYCLES`` (3) more edges with the acknowledge high. It answers with status 10 when it
sees ``core_ready`` low, or the acknowledge fall after the copy. The core side counts ``settle`` for two
edges after its reset, notes every low request once settled, copies the request word when it sees the
request and ``ring_ready`` high after a low, runs the access after ``CORE_CONFIRM_CYCLES`` (3) more edges
with both still high, and on ``reg_done``, which may come after any number of edges, raises the
acknowledge unless the request fell meanwhile.

The model checks these properties:

* an access runs at most once, in the order sent, and never from a cleared or settling request word;
* no access runs after a response has been given for it or for a later access;
* a status 01 response means that the access ran, and its reply word is that access's own, so no stale or
  cleared reply is taken;
* a status 10 response to a write means that a core reset has cleared the write's effect, or that it never
  ran;
* from every state the host can finish all its accesses, each answered or abandoned by a ring reset (a
  Rumur ``liveness`` property), so nothing deadlocks.

Table pipeline model
--------------------

``models/table_pipeline.m`` steps the slice one core clock at a time. Bank 0 holds queue 0 (row 0, fabric
path) and queue 1 (row 1, local path), and bank 1 holds queue 2 (row 0, fabric path), so that two fabric
queues in different banks can reach S2 in one cycle. Each bank has S0 to S4, an SRAM and the write of the
previous cycle. The slice state is the eligibility bitmap, the in-flight mask, the pending-request bitmap,
the source credits of each path, an offer collector per path and the request collector.

Each cycle every bank either starts one event in S0 or stays idle, in any order the sources allow: a grant
or an enqueue report of 1 or 2 bytes, a dequeue selected by the path's arbiter from eligible queues that are
not in flight and hold a source credit (at most one a cycle per path), or the request event waiting in the
bank's request slot. The stages work as the plan states:

* S0 holds an event for one cycle when S1 holds its row, and the SRAM is read at the end of S0;
* S1 forwards from S4 and from the write of the previous cycle;
* S2 takes the entry from S3 (after its debit) or S4 when an older event holds the row, and applies the
  grant or enqueue;
* S3 sizes and debits a dequeue (``min(queued, quantum)``, quantum 2), writes eligibility, clears the
  in-flight bit, sends the offer, sets the pending bit when the request state differs from ``req_state``,
  or, for a request event, sends the request and writes ``req_state`` when the state still differs, and
  otherwise returns the request credit;
* S4 writes the SRAM.

The fast path takes a queue in S2 when a grant or enqueue leaves it eligible, the queue is not in flight, the
path holds a credit and its arbiter selected nothing in that cycle. Where both banks have a candidate on one
path, either may win. Offers enter the collector in bank order and one leaves a cycle. The top takes each
offer in the next cycle and returns its credit, and takes requests at any time.

The request generator works as ``voq_request_gen`` does. Each cycle it picks one queue, if any, that is
pending, whose bank's request slot is empty and while a request credit is held. Where two queues qualify,
either may be picked, which covers the round robin. The pick loads the bank's slot and takes a credit. In
the next cycle the queue's pending bit is cleared, unless S3 sets it in that cycle. The slot empties when
S0 takes its event. A queue whose bit S3 sets again while its first request event is still in the
pipeline can therefore be picked again once the slot is free, and a second request event follows the first
through the bank. The model takes the pick in a step of its own before the clock edge, so that the large
clock rule is not multiplied by it.

Queue 0 receives up to 2 bytes of grants and, in ``make model``, 1 byte of enqueues. Queues 1 and 2 start
with 1 byte queued and receive one grant of 1 byte. Each path has two source credits and the slice has two
request credits, the fewest at which two request events of one queue can be in the pipeline together. The
request states are 0 (empty) and 1 (below threshold 1), the smallest set in which requests merge.

The model checks these properties:

* ownership: a queue is never selected or taken twice, and every dequeue in S3 is in flight and eligible;
* data: whenever a queue has no event in the pipeline, its table credit equals its grants less its
  debits, its queued bytes equal its enqueues less its debits, and its eligibility bit matches the table;
* order: no stage uses or writes data that the SRAM read in the cycle in which it wrote that row, unless
  forwarding replaced it;
* no offer or request is lost: neither collector overflows, and the request state last sent equals the
  table's ``req_state``, which equals the current state unless the pending bit is set;
* two requests sent in a row for one queue never carry the same state;
* source and request credits are conserved, counting a request credit as held from the pick until S3;
* deadlock freedom: every state that has work left (an event in flight, a pending bit, an eligible queue,
  an offer or request not yet taken) can move. Every run is finite apart from idle cycles, so this also
  means that every run ends drained. The check is Rumur's stuttering check, with a rule that keeps a
  drained state alive.

What the models leave out
-------------------------

The ring model leaves out the ring itself (hops, forwarding of packets that no node takes, the idle byte
between packets), packets that arrive while a node is busy, and the response bytes, which take one ring
edge instead of seven. A packet takes three ring edges instead of seven, which is the fewest that the
checks need. The core side runs one register and has no table access of its own, but ``reg_done`` may
come after any number of cycles, which covers a table access and a fill. The ring reset lasts two ring
edges instead of the 15 or more that ``voq_reset_sync`` gives, and the host may send in the first edge
after it, both of which only widen what the model explores. ``reg_error`` is never set by the register
block, so the model does not tell a refused access from a served one.

The pipeline model has two banks instead of four, so it does not check the offer collectors of four banks,
whose 12 entries rest on the source-queue credits; with two banks no collector ever stores more than one
offer. It has two request credits instead of ``REQ_CREDITS`` (4). It leaves out ring table accesses and
fills, SEC-DED errors and the poisoned-entry path, disabled queues, the offer limits of shaped ports,
including the one on the offers of ports over rate, with the selections that S3 refuses for them, the
parked mask and its revisit by request events, saturation, the grant and enqueue buffers and their
aging, and the order in which S0 chooses its sources (any order is allowed, which covers the plan's). It
therefore does not check that every parked queue is visited again once its port is released. The row
spacing is modelled as a hold of S0 behind S1, not as the hold of a waiting source before S0 that the RTL
has. Both keep two events on one row at least two cycles apart. The top takes every offer one cycle after
it arrives, so the model does not check the length of the credit loop. The model's arbiter may select any
eligible queue that is not in flight, which covers the start that each path's arbiter keeps for each bank
and every other search order, but nothing in the model checks that every queue is served in turn. Neither
model has the merged arbiter or the shaping buckets, and the pipeline model's top holds no offer back, so
both leave out the waiting-offer limits of the local source queues with the exemption of the excess from
the bucket, and the lower clamp of the bucket. The testbench's reference model does not model shaping
either.
A run with grants and enqueues of up to 3 bytes and totals of 3 on queue 0 did not finish within five
minutes, and with two request credits the run with 2 bytes of enqueues on queue 0 took 263 s, so
``make model`` gives queue 0 one byte of enqueues. That run still reaches a second request event for a
queue whose first is in the pipeline, but it loses the sequences in which queue 0 is dequeued twice. The
one-per-path fast-path counterexample needs those sequences, so ``make model-selftest`` runs the pipeline
mutants with 2 bytes.

Decisions
---------

The plan was silent on these points. The models take the choice below, and the RTL must follow it.

* The ring side must see the acknowledge high on three more edges after the one on which it copies the
  reply, not two (``RING_CONFIRM_CYCLES`` 3). The core side sees the request high on three more edges
  after its copy (``CORE_CONFIRM_CYCLES`` 3), and the model passes with both at that count.
* The core reset must outlast the time that the ring side needs to see ``core_ready`` fall and drop its
  request, plus the request synchroniser's delay back into the core domain. With both counts at three the
  model passes with ``RESET_STRETCH`` of 12 and fails with 11, so 16 has a margin of four core cycles.
  Without the seen-low rule or the two settle cycles, it needs 13.
* The seen-low rule, the two settle cycles and the ring side's wait for the acknowledge to fall each pass
  alone at a stretch of 16. They are kept because they narrow the stretch that the handshake needs.
* An access that the core side has already started when the ring reset arrives (a table access in the
  pipeline, a fill) completes, but raises no acknowledge.
* The fast path also requires that the queue is not in flight and that the path holds a source credit.
* The request generator may issue a second request event for a queue whose first is still in the
  pipeline. The second event reaches S2 after the first has written ``req_state``, takes the entry from it,
  and sends the newer state or returns its credit. A request event that finds the state unchanged returns
  its request credit in S3. The generator must pick only for a bank whose request slot is empty, or a pick
  overwrites the slot and its credit is lost.
* The pending bit is cleared in the cycle after the pick, and a set in that cycle wins. A run in which the
  clear wins also passes, because every event that sets the bit before the request event enters S0 is
  older than it, and the request event reads the entry that those events leave.

Counterexamples
---------------

Ring access as frozen
~~~~~~~~~~~~~~~~~~~~~

``make model`` failed on the ring access model with the frozen RTL's two ring-side confirm cycles. This was
a fault of ``voq_ring_node``: the ring side can answer a read with status 01 and data that a core reset has cleared.
Four threads search at once, so the states explored before the error and the trace vary from run to run.
The trace below is from a run that stopped after 56,458 states, and the last run's trace is the same case. R1 is the ring edge that takes the first byte, and core edges are counted from the
first edge after R1.

===========  ======================================================================================
edge         event
===========  ======================================================================================
R1 to R3     a read is captured, the ring side enters ``RING_REQUEST``
R4           ``request`` rises
core 10, 11  the request passes the core synchroniser
core 12      the core side sees it high after a low and copies the address, ``CORE_CONFIRM``
core 13, 14  the request is still high
core 15      the request is still high, ``reg_valid``
core 16      ``reg_done``, ``reply_data`` loaded, ``acknowledge`` rises
R6, R7       ``acknowledge`` passes the ring synchroniser, ``acknowledge_sync`` high from R7
core 22      the core reset's first edge clears ``acknowledge``, ``core_ready`` and ``reply_data``,
             in the last core cycle before R8
R8           the ring side sees ``acknowledge_sync`` high with ``ring_confirm`` 0 and copies
             ``reply_data`` while it settles (0); both first-stage bits of ``u_sync_to_ring`` keep
             their old value 1
R9           ``acknowledge_sync`` and ``core_ready_sync`` still high, ``ring_confirm`` 1 to 2
R10          both still high from the stale first-stage value, ``request`` falls, ``RING_RESPOND``
             with status 01
R11          the response carries status 01 and read data 0
===========  ======================================================================================

The ring side's three looks at the acknowledge, at R8, R9 and R10, are the first-stage samples of R6, R7
and R8. The first sample that must show the acknowledge low is the one of R9, which the ring side never
waits for. With
``RING_CONFIRM_CYCLES`` 3 (respond when ``ring_confirm`` reaches ``SYNC_STAGES`` + 1) the model finds no
error, and the RTL now has that count. Without the stale first-stage value on the acknowledge the model
passed the frozen RTL (372,632 states), so a plain RTL simulation cannot show the fault.

Reset stretch of 11
~~~~~~~~~~~~~~~~~~~

With both confirm counts at three and ``RESET_STRETCH`` 11, the model fails with "error for a write whose effect
stands". The core resets during the capture of a write, and the first stage of ``core_ready`` into the ring
keeps its old value once, so the ring side raises the request before it has seen the reset. The
core side leaves reset, sees the request low and then high, and copies it. The ring side then sees
``core_ready`` low, drops the request and answers status 10. The request's first stage on the core side
keeps its old value once, so the core side's last check still sees it high and runs the write after the
ring side has refused it.

Design rules switched off
~~~~~~~~~~~~~~~~~~~~~~~~~

Each design rule is a constant in its model. With the rule switched off the model fails as below, and
``make model-selftest`` repeats these runs from the repaired ring model and the pipeline with 2 bytes of
enqueues on queue 0.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - rule switched off
     - failure
     - fix
   * - core confirm cycles
     - A ring reset clears the request word just as the core side copies it, and the core side runs the
       access from the settling word ("access run from cleared or settling request data").
     - Check the request three more times after the copy.
   * - core drops an abandoned access
     - A ring reset abandons an access that the core side is running. The core side acknowledges it anyway,
       the acknowledge is taken for the next access, and that access runs from a cleared word.
     - Raise no acknowledge when the request fell during the access.
   * - ring confirm cycles
     - The ring side copies a reply that a core reset is clearing and answers status 01 at once ("ok with a
       stale or cleared reply").
     - Confirm the acknowledge after the copy (three cycles, see above).
   * - row spacing
     - Two events on one row one cycle apart. The younger starts from the entry before the older one's S3, so
       a request event's ``req_state`` write is lost.
     - S0 holds the younger event one cycle.
   * - S2 takes the older event's row
     - A dequeue followed two cycles later by a grant on the same queue. The grant starts from the entry
       without the debit, so the debit is lost.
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
   * - pick needs an empty slot
     - The generator picks a queue of a bank whose slot still holds a request event, the event is
       overwritten and its request credit is lost.
     - Pick only for a bank whose slot is empty.

Testbench cases
---------------

The ring cases become testbench runs at the ports. Each one sweeps the reset over the offsets given, in
core cycles counted from the ring cycle in which the last byte of the packet leaves ``ring_in_data``:

* Read the ID register of slice 0 and pulse ``core_rst_n`` so that the node's core-side reset first acts
  in each of the four core cycles before the ring edge at which ``acknowledge_sync`` is first high. At
  that ring edge, force stage 0 of ``u_sync_to_ring`` in the slice 0 node to keep its value (2'b11) for one
  ring cycle. The response must have status 10, or status 01 with the ID. As frozen, it has status 01 and
  data 0. Without the force the RTL answers status 10, so the force is needed to show the fault, and the
  case runs in a testbench of its own (``make ring-stage``), since the sign-off bench may not reach inside
  the design.
* Write QUANTUM_F of slice 0 with 0x0123 and pulse ``core_rst_n`` at offsets 0 to 40. The response must
  have status 01 or 10. After the slice is ready again, a read of QUANTUM_F must return 0x0800 with
  status 01, so the write never ran after the reset.
* Read the ID register of slice 0 and pulse ``core_rst_n`` at offsets 0 to 40. The response must have
  status 10, or status 01 with data 0x564F5301.
* Write TBL_FILL of slice 0 with go set and pulse ``ring_rst_n`` for one ring cycle at offsets 0 to 160.
  In the first ring cycle allowed after the reset ends, send a read of the ID register of slice 0. Its
  response must have status 01 and data 0x564F5301, and exactly one response must arrive.
* Write ARB_WEIGHT with 0x00000302 and pulse ``ring_rst_n`` for one ring cycle at offsets 0 to 12. Then
  read every read-write register of the top and of slice 0. Each must hold its reset value or, for
  ARB_WEIGHT, 0x00000302, and STATUS[9] must be clear.
* Pulse ``core_rst_n`` twice, the second pulse 0 to 4 core cycles after the first stretched reset ends,
  with a write of QUANTUM_L whose last byte arrives 0 to 6 ring cycles after the second pulse. After both
  resets, a read of QUANTUM_L must return 0x0800, or 0x0123 when the write was answered with status 01
  (an access sent during initialisation may be served), and a following read of the ID register must
  return 0x564F5301 with status 01.
* Pulse ``core_rst_n`` once at each of the seven ring cycles of a write of QUANTUM_L with 0x0123. A
  status 10 response must leave QUANTUM_L at 0x0800 once the core is ready. This is the stretch
  counterexample above, which the stretch of 16 prevents.

The pipeline counterexamples are the cases that the design review already lists for findings 1 and 3: a
dequeue followed by an enqueue and by a grant on the same queue one, two and three cycles apart; two queues
of one slice in banks 0 and 1 made eligible in one cycle on an idle fabric path; and a grant that arrives for
a queue that the arbiter selects in the same cycle. The second request event becomes one more case: with
``creq_ready`` high, send three enqueue reports of 1 byte to one queue on consecutive cycles, with
THRESH1 at 3 and THRESH2 at 4 (the model's thresholds), so that the first request event is still in the pipeline when the third
report's S3 sets the pending bit again. The requests sent for the queue must carry states 1 and then 2, or
2 alone, and no state twice in a row.
