=========================
Salon-VOQ design review
=========================

The plan was reviewed before design work by working concrete cases through it,
and a second review followed the first fixes. Each finding below is a case that
the plan got wrong, with its fix and the testbench run (by its plusarg) or model
that covers it. Findings 1 to 12 come from the first review and R2-1 to R2-5
from the second. Their fixes are part of the *Salon-VOQ specification*, and
every one of them is built in the RTL. A third review of three later changes
follows in `Shaping hold, reset copies and ring confirm`_, a fourth, of the
outlines of release 1.2, in `Outlines of release 1.2`_, and a fifth and sixth,
of core revision 2, in `Strict priority of core revision 2`_.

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
       low once. As built, each side checks the handshake signal again on
       three edges after it copies a held word, and the core side ignores
       its synchroniser for two cycles after its reset.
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
     - A collector FIFO per path with one write port per bank (12 entries, one
       for each source-queue credit of the path, and at most *W* + 4 offers in
       *W* cycles), and a request collector of ``REQ_CREDITS`` entries. Both
       bypass when empty, and the slice asserts in simulation that neither
       overflows. Fixed as built.
     - ``test=hazards`` (fast paths in banks 1 to 3 while selections of bank 0
       are in flight, two a cycle); ``test=random``; the collectors' assertions
       in every run
   * - R2-2
     - A local port shaped to a low rate keeps being selected in its slice.
       Its committed offers wait in the slice's local source queue until all
       12 entries hold them, and the slice's local path then stops for every
       port.
     - high
     - Each slice counts its outstanding offers per port and commits no offer
       for a shaped port that has 3 outstanding, or 1 while it is over rate, or
       while its shaped ports have 8 outstanding in all, or while it is over
       rate and its over-rate ports have 4 (R3-1). Queues of a blocked port are
       parked and are revisited by request events once a port is released
       (R3-2). This replaces the fix first built, in which the top held every
       shaped port of a slice while an offer for any of them waited there, and
       the end of any hold cleared the whole parked mask. The limits left the
       offers committed before the slice saw their port shaped. A port shaped
       again with a spent bucket at a rate of 0 kept them, and in
       ``test=shaping_ports``, at the phases of 8 and 15 shaped ports, the open
       port of slice 2 fell to 0.0775 commands a cycle with 11 of the 12
       entries held. Each local source queue now holds its waiting offers of
       shaped ports to the same limits, 3 for a port and 8 in all, and makes
       the youngest beyond them exempt from the bucket, one a cycle. An exempt
       pick is charged to the bucket, which is clamped at its most negative
       value. At most 8 entries of a local source queue then wait for a
       bucket, whatever was committed before shaping took effect, and the open
       port keeps 0.2500 (``FIGURE shaping_open_port_per_cycle``,
       ``test=shaping_ports``). Fixed as built by the limits and the
       source-queue exemption.
     - ``test=shaping`` (port 3 of slice 1 shaped while the other ports of the
       slice keep their rate); ``test=shaping_ports`` (2, then 8, then 15
       ports of one slice at rate 0 in mid-traffic, shaped again with the
       buckets that the first phase spent, the remaining port and the other
       slices keeping a backlog)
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


Shaping hold, reset copies and ring confirm
===========================================

This review took three changes made after the second one: the hold of every
shaped port of a slice while an offer for any shaped port waits, the reset
copies per unit at both levels, and the third confirm cycle of the ring side.
The bound of 9 waiting shaped offers, the 3 credits left for ports that are
not shaped, the latency of the reset copies behind the synchroniser and the
18-cycle register access of a node were recounted and hold as stated.
R3-1, R3-2 and R3-5 are fixed by limits on the offers of shaped ports in each
slice and by revisiting parked queues through request events, which replace
the hold (*Salon-VOQ specification*, section Shaping). R3-6 was found later by
the testbench and is fixed by a start per bank in the dequeue arbiters
(*Salon-VOQ specification*, section Selection and the fast path). R3-3 and
R3-4 are closed by the changes and tests in their rows. The case of R3-3 did
not arise in the RTL before its change, which the row explains.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Every local port is shaped (``SHAPE_ENABLE`` 0xFFFF), ``RATE[0]`` is
       set to 0 to pause port 0, and ports 1 to 15 keep the reset rate of 16
       bytes a cycle. The table was filled with the port taken from the index,
       so every port has backlogged queues in every slice. Once the bucket of
       port 0 is spent, an offer for port 0 waits in the local source queue of
       each slice. The second hold case then holds all 16 ports in all four
       slices for as long as port 0 stays paused, and ports 1 to 15 get no
       command beyond those already committed, although their buckets are
       full. One paused port thus stops every shaped port of the core, not
       only the shaped ports of one slice as the interface puts it.
     - high
     - Each slice counts its outstanding offers for every port, from the
       commit in S3 until the local credit comes back with its port
       (``lcredit_port``). A shaped port is blocked while it has 3 offers
       counted, while the shaped ports have 8 in all, while it is over rate
       with 1 counted, or while it is over rate and the over-rate ports have 4
       counted in all. S3 refuses a selection whose port is blocked and
       commits at most one offer for a shaped port a cycle. The top sends
       ``port_shaped``, ``port_over_rate`` and ``lcredit_port`` instead of
       ``port_held``. A paused port normally keeps one entry of each slice and
       never more than 3, and the other shaped ports share the rest of the 8.
       The limits are 3 and 8 rather than the 2 and 9 first proposed. With 2
       a shaped port would get fewer picks from each slice, and three picks of
       one port in a row within one bucket could not come from one slice. That
       was first put at 2 picks in 11 cycles, counting an offer for the whole
       credit loop. An offer counts only until its credit is back in the
       slice, so that figure was too low. A total of 9 would leave 3 entries
       to the ports that are not shaped, as the hold did when the open port
       of R3-5 got 0.2017 commands a cycle against 0.25. The proposal blocked a
       port as soon as it was over rate. Blocking it only once it has an offer
       counted keeps that offer ready for the pick when its bucket refills. The
       proposed port table was not built. Its 2,048 flops would add about a
       third to the flops of a slice, and at the locked outline that takes the
       slice's starting utilization far above the specification's 53%. The
       parked mask stays instead (R3-2). The over-rate total of 4 came later,
       so that offers waiting on a spent bucket take at most half of the 8
       entries. Without it, ports over rate held the free entries of every
       slice while they waited for their buckets, and the worst of ports 1 to
       15 got 0.896 of its rate against the run's floor of 0.92. With it the
       worst gets 0.9920 (``FIGURE shaping_paused_port_others_of_rate``,
       ``test=shaping``). Fixed as built.
     - ``test=shaping`` (every port shaped, port 0 paused at a rate of 0)
   * - R3-2
     - In slice 0, port 1 is shaped to 1 byte a cycle and has 400 backlogged
       queues, so it is over rate except for one command in about 2,050
       cycles. Port 2 is shaped to 0xFFFF (about 4,096 bytes a cycle) and is
       never over rate. Port 3 is not shaped. Ports 2 and 3 have one
       backlogged queue each, and the rest of the core is idle. Each command
       of port 2 raises the second hold case for a cycle or two, and its fall
       clears the whole parked mask. The local arbiter then walks the 400
       queues of port 1 again, one selection a cycle that ends held in S3,
       and reaches the queues of ports 2 and 3 once in about 402 cycles, when
       the next command of port 2 clears the mask again. Port 3 gets one
       command in about 400 cycles. Before the change port 2 was never held,
       the mask cleared once in about 2,050 cycles, and port 3 was served at
       its 5-cycle loop for about four fifths of the time. The interface
       calls this a loss of part of the share.
     - high
     - The parked mask is no longer cleared as a whole. Every event in S3
       parks its queue while the queue's port is blocked and releases it
       otherwise, so a queue of port 1 is parked by its grant or by one
       refused selection. When a port with parked queues is released, every
       parked queue gets a request event, whose S3 parks it again or releases
       it. This revisit takes request-event slots, never local selections or
       source-queue credits, so the local arbiter never walks parked queues
       and the selections of port 3 are not spent on port 1. The cost moves
       to the request generator. Credit requests of the slice can wait behind
       up to one request event for each parked queue, and released queues
       wait for their revisit (*Salon-VOQ specification*, section Shaping).
       Fixed as built.
     - ``test=shaping`` (port 1 shaped to 1 byte a cycle with hundreds of
       parked queues in slice 0, beside a shaped port at full rate and a port
       that is not shaped)
   * - R3-3
     - Step 2 of the access handshake gives the core side two confirm cycles
       after it copies the address and data, the count that failed on the
       ring side. The same section states that the far side can see a reset
       three cycles late, and the protocol-model findings say that the core
       side already checks the request that way. With ``core_clk`` at 600 MHz and
       ``ring_clk`` at 250 MHz, the core side copies 3.3 to 5.0 ns after the
       ring edge that raised the request. A ring reset that clears the
       request and the held words on the next ring edge, just before the copy
       edge, with the first request stage resolving to the old value, leaves
       both confirm cycles high. The core side then runs a cleared or
       partly cleared word, for example a ``QUANTUM_L`` write that lands on
       ``QUANTUM_F`` or ``STATUS``. At 900 MHz against 250 MHz the copy falls
       2.2 to 3.4 ns after the raising edge, at least 0.6 ns before the next
       ring edge, so the plan's clocks are safe only through their ratio,
       which the plan does not state.
     - low
     - The core side confirms the request on three core edges after the
       copy (commit a7dcbcd), and step 2 and the findings give that count.
       The ring-stage bench puts a ring reset within one core period of the
       copy edge, at 900 MHz and at 600 MHz, forces the request's first
       stage to the old value for the next core edge, and checks every
       access that the node runs against the word sent. It passes on the RTL
       before the change too, with the reset 0.006 ns before the copy edge at
       600 MHz. The core side copied in its idle state and then checked the
       request on three edges (two confirm cycles and the edge of
       ``reg_valid``), so a stale first-stage sample after the copy was always
       followed by a fresh one. The ring side, which copies in the state that
       counts, had only one. The change adds one sample of margin and one
       core cycle to every access, and makes the access time of
       27 ``ring_clk`` cycles the same at every phase of the two clocks.
     - ``make ring-stage`` (ring reset at the copy edge, both clocks)
   * - R3-4
     - The reset edges are counted from asynchronous pins with no allowance
       for the first sampling stage. When ``core_rst_n`` falls inside the
       setup window of a ``core_clk`` edge, the first plain flop of the
       synchroniser can take it one edge late. The top's copies are then set
       on the 4th edge, the outputs fall on the 5th, and a command can be
       taken on the 5th edge although the interface has ``deq_valid`` low
       from the 4th. When ``ring_rst_n`` rises inside the recovery window of
       a ``ring_clk`` edge, the ring's input register is freed one edge late.
       A packet whose first byte arrives on the 16th edge then loses that
       byte, and a node takes its last six bytes as a short packet and
       answers with status 10 instead of serving the access.
     - low
     - The *Salon-VOQ interface* (section Resets) gives the last edge with a
       transfer at each output after ``core_rst_n`` falls, for a fall both
       outside and inside the setup window, and the ring open from the 17th
       edge after ``ring_rst_n`` rises, and the specification says why. The
       testbench judges the outputs from the 5th edge and sends its first
       ring access after every ring reset on the 17th edge.
     - ``test=core_reset``; ``test=ring_reset`` (first access after each ring
       reset)
   * - R3-5
     - Found by the first phase of ``test=shaping_ports``, not by reading. In
       slice 2, ports 0 to 15 but the open port 5 are shaped to rate 0 with a
       burst of one quantum before any traffic for them, and then get a
       backlog on six queues each, while four queues of port 5 in every slice
       stay backlogged. From 200 cycles after the last backlog, the open port
       of slice 2 gets 0.2017 commands a cycle over 600 cycles, against 0.25
       expected and 0.2617 to 0.2633 in the other slices. The run's later
       phases, with those ports' queues still backlogged, leave it 0.0750. The cause was not analysed.
       The parked-queue selections of R3-2 and the three entries left to ports
       that are not shaped are candidates.
     - high
     - Both candidates are removed by the fixes of R3-1 and R3-2. Four entries
       stay for ports that are not shaped, enough for a share of one pick in
       3 cycles over the 11-cycle credit loop. Parked queues are revisited by
       request events instead of local selections, so a queue of a blocked
       port takes at most one refused selection until its port is released.
       The cause of the 0.2017 was not isolated further. The phase now
       measures over 600 cycles from 200 cycles after the shaped ports fall
       silent (no command for 64 cycles), as the later phases do. Its fixed
       window from 200 cycles after the backlog counted the shaped ports' own
       burst commands, which the slice must let through, against the open port
       (0.2333 on the RTL as built). Fixed as built.
     - ``test=shaping_ports``, first phase
   * - R3-6
     - Found by ``test=shaping_ports`` after shaping was lifted, not by
       reading. The local path of slice 2 got one source-queue credit every 4
       cycles, so its banks became urgent in turn (2, 3, 1, 0) and the path was
       held to the urgent bank. Its arbiter searched from the shared pointer,
       each lap skipped the same queues of every bank, and the queues of ports
       1, 4, 6, 7, 9, 12, 14 and 15 got no command for 300 cycles.
     - high
     - Each path keeps the last selection of each bank and, while a bank of
       the path is urgent, searches from that of the lowest-numbered urgent
       bank. A selection from the shared pointer moves every bank's start to
       it, and one from a bank's start moves that start only. Every port
       resumed, and the arbiter sweeps of ``test=latency`` still see ascending
       order. The starts take 72 flops in a slice. Fixed as built. The
       over-rate waiting limit, added after this fix, changed the traffic
       after shaping is lifted, so that run no longer needs it, and the lock
       is now built directly: every slice's path is short of credits, and
       each bank holds five backlogged queues, on low rows in banks 0 and 2
       and on high rows in banks 1 and 3.
     - ``test=latency`` and ``test=loop`` (urgent banks in turn on each
       path, every queue served within 140 cycles)


Outlines of release 1.2
=======================

This review took the outlines derived again for release 1.2 (*Salon-VOQ
specification*, sections Sizes and Outline at RTL freeze), with the phase of
the core's M8 and M9 straps to the bump grid, and was given the requirements
and the specification alone. The slice's area and window, the height sweep,
the grids, the 1.2:1 ratio, the spine's share for the top's cells, the pin
counts on both levels' edges, the station budgets, the latency and loop
tables, the four clock branches, the IR-drop shares and the feed points
under every pad in R0 and MX were recomputed and hold as stated. The three
findings below lie in the slice's port budgets and in the figures of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The ring's slice budgets put 1,600 ps outside each ring port, so each
       slice may take 2,400 ps of the 4 ns period inside. On the hop from
       ``u_slice_se`` to ``u_slice_nw`` (about 170 um, 180 ps) two slices at
       their budgets need 2,400 + 180 + 2,400 = 4,980 ps of the 3,970 ps
       left after uncertainty. In scan shift every slice port had 4,000 ps
       outside, so a ring or scan path through two slices, or a slice and a
       core port, could take 6,000 + 6,000 ps of 10 ns.
     - medium
     - Each ring port has 2,400 ps outside the slice in the functional mode,
       so the slice keeps 40% of the period and the wire 800 ps. The ring and
       scan ports have 6,000 ps outside in scan shift. Synthesis gave the
       same netlist under the new constraints.
     - the slice's sign-off (sdc, slack) on the new budgets; ``make
       flat-timing``, which times every hop whole in all four contexts
   * - R4-2
     - The slice's ``scan_out`` budget of 600 ps leaves the top 156 ps after
       the core's 444 ps, but the wires from the east slices' scan pins run
       about 150 um to the core's west edge. In the flat run of release 1.2
       the top's side of ``scan_out[8]`` took 395 ps from the pin of
       ``u_slice_se``. The path holds only because the slice uses about
       200 ps less than its budget.
     - medium
     - None. The core's scan ports are held to 40% of the period by the
       specification's limits, so no split of that path leaves both sides
       their part in the functional mode, where ``scan_out`` carries no data.
       The path is timed whole instead, the core repairs these outputs
       against the hand-off reading of their budget, and in scan shift the
       new 6,000 ps leave the top 2,000 ps.
     - ``make flat-timing``: +32.4 ps at SS in the functional mode, the
       least setup margin of the flat run of release 1.2; ``make
       handoff-timing``
   * - R4-3
     - The specification gave release 1.1 margins of 2.64 um at the spine's
       ends, but 2 x 131.328 + 11.664 + 2 x 2.64 = 279.6 um, not the core's
       279.936 um, and 2.64 um is off the 0.432 um grid, so slices placed at
       it would stand half an M5 track off the top's tracks.
     - low
     - The floorplan puts the west slices at the nearest grid point to their
       margin and the east slices at the grid point below a 12 um channel, so
       the 1.1 layout had margins of 2.592 and 3.024 um. The specification
       now gives these, and the rounded channels of the neighbouring heights.
       The 1.2 outline has no margins.
     - own floorplan check (channel at most 12 um); the core's floorplan
       log


Strict priority of core revision 2
==================================

This review took the change of core revision 2 before it was built: the
requirements, the *Salon-VOQ interface* and *Salon-VOQ specification* as
changed, and the RTL patch. Its cases were run on the arbiter, the shaper and
the eight source queues of the patched RTL alone, in a harness of the
reviewer's own, including random runs of 200,000 cycles with random weight
writes. The register block, weighted order, the counter limits, the shaping
bounds and the resets were found sound. All six findings are faults of the
documents or of a comment, and R5-1 also holds for revision 1. The fixes are
in the documents and the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - With *F* = 0, port 0 shaped at rate 0 and a burst of 1 byte, and slice
       0 holding local commands for ports 0, 0 and 5, the picks were local
       (port 0), fabric, local (port 5). The slice chooses its local offer a
       cycle ahead, so when the first pick spent the bucket it presented
       nothing for a cycle while the port 5 command waited. With no fabric
       offers the same cycle is idle. The interface said that the arbiter
       never idles while an offer waits.
     - high
     - The interface and the specification now define an offer as the
       command presented, and give the cycle without a local offer after
       each change of over-rate or exempt state. The RTL is unchanged, since
       a next-cycle choice would lengthen the pick.
     - ``test=errors +priority``: under local priority, every local command
       held by shaping gives the fabric path every edge, and lifting shaping
       gives the local path every edge again. The single cycle itself is not
       timed at the ports.
   * - R5-2
     - Written during a fabric turn, 0x00000003 (fabric weight 0) gave the
       next pick to local, where the interface's rule for the turn in
       progress promised the fabric path one more pick.
     - medium
     - The interface says that a write that sets the weight of the path in
       turn to 0 ends that turn at once, and limits the rule for the turn in
       progress to writes that leave both weights nonzero.
     - the review's cases on the arbiter alone. The testbench judges each
       priority only from the write's response on, because the ports do not
       show the edge at which the register changes.
   * - R5-3
     - The interface's register access rules still listed a weight of 0 as
       refused.
     - medium
     - They now say 0 in both arbiter weights.
     - ``test=errors`` (refused writes)
   * - R5-4
     - The specification described only weighted turns and its test plan had
       no case for strict priority, the refusal of two weights of 0 or the
       new ``ID``.
     - medium
     - The specification's merged arbiter describes the turn in force, and
       its test plan lists the run.
     - ``test=errors +priority``
   * - R5-5
     - The interface's example of one pick in 4 cycles for a slice holds only
       when the fabric path has no offers.
     - low
     - The example now says so.
     - none (wording)
   * - R5-6
     - The RTL comment on the refusal read as if any two weights of 0 were
       refused.
     - low
     - The comment says a write with both weights 0.
     - none (wording)

A second reviewer took a later change of the patch before it was built: the
turn register now takes the turn in force in every cycle in which it is not
toggled, which the ECO's netlist edit gives and the first version did not
hold. Random runs of the arbiter alone, 80 million cycles with writes entering
and leaving strict priority and resets, found no fault of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The reviewer ran the errors run with an early testbench patch that
       still expected a weight of 0 to be refused and had no strict-priority
       cases, and it failed.
     - high
     - None in the design. The delivered testbench patch holds the cases and
       passes, and the planted fault fails it.
     - ``test=errors +priority``; the ECO's faults check
   * - R6-2
     - Weights 4 and 4, a write of 0x00000004 in a local turn: the row for
       weight writes against traffic let the local turn end at its weight,
       which suggests a fabric turn after it, but local gets every pick.
     - low
     - The row now says that a write that sets one weight to 0 gives the
       other path every pick, and limits the rule for the turn in progress to
       writes that leave both weights nonzero.
     - ``test=errors +priority`` (3 : 0 after weighted turns)
   * - R6-3
     - After local priority, 0x00C70002 and then 0x00000404 with no pick
       between: the first local turn ended after 1 pick, because the picks
       counted under strict priority carry over.
     - low
     - The interface says that a turn's picks count from its start, before a
       write and under strict priority too. The first turn still has 1 to
       its path's new weight picks.
     - the reviewer's run of the arbiter alone; not at the ports, which can't
       place two writes with no pick between them



Repairs of release 1.4
======================

This review took four repairs of release 1.4 after they were written: the
ring node's failure of an access that meets a core reset, ``enq_ready``
falling an edge before the west input takes its reset, the free entry of a
full grant buffer, and the count of grants in each buffer entry. A random
run of the event buffer against a reference model, six settings of 200,000
cycles each with reuse of issuing entries, merges and the refusal at 255,
found no fault, and neither did 360 trials of a one-cycle core reset around
the ready edge at hops 0 and 4. The edges of the west input were checked by
counting them in the RTL. The two findings are in the interface's wording.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - Both resets rise together and a read of the top's ``ID`` takes its
       first byte on the 17th ``ring_clk`` edge after the rise: it is
       answered with status 10, while the interface's ring reset section
       promised that the first such access is served.
     - low
     - The section now says so only when no core reset or initialisation is
       in progress, and points to the core reset table.
     - the reviewer's run at the ports; the testbench has no case of both
       resets with an access on the 17th edge
   * - R7-2
     - A read of a mapped top register during the initialisation is answered
       with status 10, while the register access rules said that only an
       unmapped address gives status 10 in the top node.
     - low
     - The rule now leaves out an access that meets a core reset.
     - none (wording)
