=========================
Salon-VOQ design review
=========================

The plan was reviewed before design work by working concrete cases through it,
and a second review followed the first fixes. Each finding below is a case that
the plan got wrong, with its fix and the testbench run (by its plusarg) or model
that covers it. Findings 1 to 12 come from the first review and R2-1 to R2-5
from the second. The fixes are part of the *Salon-VOQ specification*, and every
one of them is built in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A dequeue of a queue holding 3,000 bytes (credit 1,000, quantum 1,500)
       enters S0 one cycle before a grant of 2,000 for that queue. The grant
       forwards the entry from S2, before the debit, and writes back credit and
       queued of 3,000, so 1,500 bytes are dequeued twice.
     - high
     - Events on one row enter S0 at least two cycles apart, and S2 takes the
       row from S3 or S4 when an older event holds it, so every change starts
       from the fully applied entry. Encode and write moved to S4.
     - table-pipeline model; ``test=hazards`` (events on one queue one, two and
       three cycles apart)
   * - 2
     - With ``creq_ready`` low, 16 state-changing events in flight in four banks
       overran a request buffer that stopped the banks at 4 free entries, and a
       lost request from state 0 to 1 left a queue never granted. Single-packet
       traffic also cut dequeues to about 0.5 a cycle.
     - high
     - A 512-bit pending-request bitmap set in S3, and request events at the
       lowest bank priority that send the latest state. Requests merge, none is
       lost, and the table is never held up.
     - ``test=backpressure``; table-pipeline model (request events)
   * - 3
     - Two queues in banks 0 and 1 become eligible in one cycle on an idle
       path, both take the fast path, and two offers meet on one offer port. A
       fast path and the arbiter could also take the same queue in one cycle.
     - high
     - The fast path counts as the path's selection: at most one a cycle per
       slice and path, only when the arbiter selects nothing, with the in-flight
       bit and a credit.
     - ``test=hazards``
   * - 4
     - Port 3 over rate: each local selection of a port-3 queue took a credit
       and was dropped in S3, so after 8 drops the slice's local path stopped.
       A double-bit error leaked a credit the same way.
     - high
     - Shaping moved to the merged arbiter, and a selection that ends without
       an offer returns its credit in S3.
     - ``test=shaping``; ``test=errors`` (20 double-bit errors on selected
       queues)
   * - 5
     - With the bank taken from ``q[10:9]``, queues 0 to 511 all fall in bank 0
       of each slice, which then needs one event a cycle, and ``enq_ready``
       falls.
     - high
     - Bank ``i mod BANKS`` and row ``i div BANKS``, with ``i = q[10:2]``.
     - ``test=workload`` (queues 0 to 511)
   * - 6
     - The source-queue credit loop of one slice and path is 10 cycles, so 8
       entries gave 0.8 dequeue a cycle.
     - high
     - Source queues of 12 entries, with the loop counted from the cycle table.
     - ``test=workload`` (one slice and one path)
   * - 7
     - Read as pick, then the in-flight mask, then the next offer, the
       eligibility loop counts 10 cycles against the limit of 6.
     - high
     - None to the structure. The in-flight mask is set at selection in the
       slice, and the pick takes only committed, debited offers, so stale
       eligibility never reaches it. The loop is selection to selection, 5
       cycles, and the pick's return path is flow control.
     - ``test=loop`` (interval at the ports, and one command for a queue
       holding one quantum)
   * - 8
     - A core reset while the ring side held its request made the core run the
       write again after initialisation and report success. A ring reset
       during a core-side write let the late acknowledge answer the next read.
     - high
     - Four-phase handshake with each reset synchronised into the other side.
       The ring side answers with an error on a core reset and raises a new
       request only after the acknowledge falls. The core side drops an access
       not yet run on a ring reset, and takes a request only after seeing it
       low once. As built, each side checks the handshake signal again two
       cycles after it copies a held word, and the core side ignores its
       synchroniser for two cycles after its reset.
     - ring access model; ``test=core_reset``; ``test=ring_reset``
   * - 9
     - Fabric grants at one a cycle, all to one bank, took every slot of that
       bank, so its enqueues and dequeues never ran, and ring accesses made
       grants drop below the stated limit.
     - medium
     - Any event that has waited 15 cycles takes the next slot, grants keep 11
       of 16, buffers issue out of order by bank, and the drop limit was
       restated.
     - ``test=grant_flood``
   * - 10
     - A quantum of 0 makes every command carry 0 bytes, and the queue is
       dequeued forever.
     - medium
     - A write of 0 is refused and flagged, and the reset value is not 0.
     - ``test=errors`` (refused writes)
   * - 11
     - A double-bit error found in S1 was forwarded to a younger event on the
       same row without its flag, which wrote the bad data back with a valid
       code.
     - medium
     - The error flag travels with forwarded data, and every event on the entry
       is dropped until a table write replaces it.
     - ``test=errors`` (back-to-back events on a poisoned entry)
   * - 12
     - Size, debit, request check, SEC-DED encode and write setup in S3 came to
       about 1.1 ns at SS on LVT.
     - medium
     - Encode and write moved to S4. The bitmap and in-flight bit are still
       written in S3, so the loop stays at 5 cycles.
     - placed timing of the slice at SS, with the worst S3 path in the run
       record
   * - R2-1
     - A selection held a cycle for row spacing, a new selection and a fast
       path on the same path all reach S3 in one cycle in three banks, and the
       single offer register keeps only one, so two debited offers are lost.
       Request events of several banks collide the same way.
     - high
     - A collector FIFO per path with one write port per bank (6 entries, at
       most *W* + 5 offers in *W* cycles), and a request collector of
       ``REQ_CREDITS`` entries. Both bypass when empty, and the slice asserts
       in simulation that neither overflows. Fixed as built.
     - ``test=hazards`` (fast paths in banks 1 to 3 while selections of bank 0
       are in flight, two a cycle); ``test=random``; the collectors' assertions
       in every run
   * - R2-2
     - A local port shaped to a low rate keeps being selected in its slice.
       Its committed offers wait in the slice's local source queue until all
       12 entries hold them, and the slice's local path then stops for every
       port.
     - high
     - The top sends ``port_held`` per slice. A held selection ends in S3
       without debit or offer, returns its credit and parks the queue until a
       held bit falls. A port is held while over rate, and every shaped port
       of a slice is held while an offer for any shaped port waits in that
       slice's source queue. The hold reaches S3 three cycles later, so at
       most 9 shaped offers can wait, and 3 entries stay for unshaped ports,
       enough for a share of one pick in 4 cycles over the 11-cycle credit
       loop. The earlier residual limit, two ports at rate 0 filling the
       source queue with offers committed before the hold arrived, is closed.
       Fixed as built. Each end of a hold still clears the slice's whole
       parked mask, so a shaped port above rate 0 that keeps ending holds takes
       selections from the ports that are not shaped (specification, Shaping).
     - ``test=shaping`` (port 3 of slice 1 shaped while the other ports of the
       slice keep their rate); ``test=shaping_ports`` (2, then 8, then 15
       ports of one slice at rate 0 in mid-traffic, the remaining port and
       the other slices keeping a backlog)
   * - R2-3
     - Grants at one a cycle for a single queue drain at most every second
       cycle, because of the row spacing, so the grant buffer fills and drops
       grants well below the stated limit.
     - high
     - A grant for a queue that already waits in the same path's buffer adds
       its bytes to that entry (20 bits, saturating and flagged). Grants for
       one queue are never dropped, and drops need more than 8 distinct queues
       of one bank waiting on one path. Fixed as built.
     - ``test=grant_flood`` (grants for one queue on 5 cycles of 8 for 500
       cycles with the bank loaded, no drop)
   * - R2-4
     - A core reset of one cycle releases the top one cycle before the slices.
       The top takes reports and grants for slices still in reset, and offers
       crossing the spine at the reset are picked against cleared tables.
     - high
     - The core reset is stretched to at least 16 cycles. The top's scheduling
       logic stays in reset until every slice is ready, and drops offers and
       requests from a slice that is not ready. Grants are taken only from the
       edge at which ``enq_ready`` is first high. Fixed as built.
     - ``test=core_reset`` (a reset in mid-traffic, a 1 ns pulse between two
       edges, resets during a fill and a register write)
   * - R2-5
     - The synchroniser asserted reset asynchronously into registers with a
       synchronous reset, so flops of one structure saw it at different edges,
       for example an in-flight bit cleared while its bitmap was not.
     - high
     - Two plain flops follow the two flops with asynchronous assertion, so
       assertion and release both reach the logic on a clock edge. Fixed as
       built.
     - ``test=core_reset`` (a 1 ns pulse between two edges) and
       ``test=ring_reset`` (ring reset in mid-traffic); the four-state
       simulation after reset
