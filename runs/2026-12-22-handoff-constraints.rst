Stand-alone hand-off constraints of both levels
===============================================

Cause
-----

The slice's hand-off constraints were a copy of its functional constraints,
which source the sign-off installation's procedure for the reference
register, so a chip without that installation could not read them. Its scan
shift constraints were not handed off at all. The core's stand-alone
constraints were known to give outputs 16 to 31 ps less slack than the
sign-off constraints, and ``scan_out[24]`` had read -13.0 ps under them on the
layouts of the *Slice sized by its rows* record. That difference had been put
down to the clock pessimism that the launching register shares with the
reference register, which sign-off removes and a number cannot.

That explanation fits the router's timer, not sign-off. Every port delay of the sign-off constraints names the reference
register with ``-reference_pin``, and the two timers read it differently for
an output. OpenROAD, which the sign-off command runs, takes the reference
register's arrival on the same side as the launching register (late in
setup, early in hold) and credits nothing. The router's timer takes the
early arrival in setup and credits the clock path shared by the two
registers. The hand-off constraints take the early arrival in setup and the
late one in hold with no credit. Against sign-off, each hand-off output is
therefore stricter by the reference register's whole spread between early and
late arrival, 54.7 ps at SS and 34.0 ps at FF on the core's ``core_clk``.
``deq_bytes[5]`` and ``scan_out[0]`` show the three readings at SS in the
functional mode:

.. code-block:: text

    OpenROAD, sign-off constraints, deq_bytes[5]
       1.85 1505.23 ^ g_source[0].u_local.credit_port[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.00 1475.23   clock reconvergence pessimism
     -440.00 1035.23   output external delay
             244.72   slack (MET)

    router's timer, sign-off constraints, deq_bytes[5] and scan_out[0]
       1.15 1450.61 ^ u_regs.burst[166]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      54.30 1474.91   clock reconvergence pessimism
             244.22   slack (MET)
      15.82 1436.43   clock reconvergence pessimism
             204.08   slack (MET)

    hand-off constraints, either timer, scan_out[8]
       0.0 1111.0   clock network delay (propagated)
     -30.0 1081.0   clock uncertainty
    -104.4  976.6   output external delay
            -2.7   slack (VIOLATED)

Fix
---

``make handoff`` now measures the slice's early and late arrivals on its own
routed database and parasitics, one session a corner, as it does the core's,
and rewrites both of the slice's constraint files as it does the core's. The
hand-off holds 26 files, and none of its four constraint files sources
anything. The output budgets stay stricter than sign-off's, because the
register that captures an output outside a level shares no clock buffer with
that level's tree, and the chip's own timing of the core's view takes the
core's late insertion against that register's early arrival. The integration
notes say so (section Port budgets).

``make handoff-timing`` times both levels from the hand-off netlists and
parasitics, at SS and FF in both modes, the core with its slices as their
timing views. It reads each set in its own session, the sign-off set in
OpenROAD and the hand-off set in the router's timer, reports the worst setup
and hold slack of each interface and fails on any port that misses the
hand-off constraints, or that the hand-off constraints leave untimed where
sign-off times it. The sign-off procedure picks its register when the
constraints are read, so the script reads the parasitics before the
constraints and again after them. Read the other way round, the procedure
picked its register without wires, and the worst input hold of the slice
differed by 6.3 ps between the two sets.

``make handoff-timing-tight`` appends ``tests/cases/handoff_budget_tight.sdc``
(900 ps for the slice's offers in place of 400 ps) to a copy of the slice's
functional hand-off constraints and must fail. It did:

.. code-block:: text

    handoff timing: miss loffer_port[2] setup -56.4 ps
    handoff timing: miss loffer_valid setup -27.9 ps
    handoff timing: FAIL voq_slice func SS, handoff constraints, 38 misses
    make: *** [scripts/handoff.mk:180: handoff-timing-tight] Error 1

Run
---

``make handoff handoff-timing`` ran at commit a746ec3 on the incremental
build of commit 48270ae, whose layout sources are those of dfb7701. Every
layout key matched, so only the core's abstract, the arrivals and the
constraints were written. The core's arrivals came out as on dfb7701. The
target failed on one port:

.. code-block:: text

    handoff slack: voq_core   func   scan                    43.5 SS      -2.7 SS      18.4 FF      18.3 FF  scan_out[8], scan_in[17]
    handoff slack: FAIL voq_core func SS scan_out[8] setup misses by 2.7 ps

The slack of every interface under both sets is in the integration notes.

=================================================  ==========================  ==========================
Item                                               Before                      After
=================================================  ==========================  ==========================
slice constraints handed off                       functional, sources the     functional and scan shift,
                                                   sign-off procedure          stand-alone
timer of the sign-off set in the comparison        router's                    OpenROAD, as sign-off
outputs, hand-off against sign-off, SS, core_clk   16 to 31 ps stricter        54.7 ps stricter
inputs, hand-off against sign-off, functional      within 1.4 ps               within 0.5 ps (3.0 ps on
                                                                               ``deq_ready`` at FF)
``scan_out[24]`` setup at SS, sign-off / hand-off  +3.0 / -13.0 ps (older      +60.6 / +5.9 ps
                                                   layouts)
``scan_out[8]`` setup at SS, sign-off / hand-off   not compared                +52.0 / -2.7 ps
ports missing the hand-off constraints             not checked                 1 (``scan_out[8]``)
=================================================  ==========================  ==========================

Not done
--------

``scan_out[8]`` still misses the hand-off constraints by 2.7 ps at SS in the
functional mode (+1.3 ps timed flat), and no layout was changed for it. The
slack was taken on the flow's parasitics, without via resistance, and not on
sign-off's extraction, which has not run on these layouts in this checkout.
In scan shift the hand-off constraints use the functional arrivals, and
OpenROAD's sign-off procedure picks a reference whose arrival differs by up
to 4.6 ps, which leaves the slice's inputs up to 3.6 ps more hold slack under
the hand-off constraints than under sign-off. The TT constraints were built
but not timed. The whole sign-off did not run, since no layout changed.

On the layouts of the slice area recovery
-----------------------------------------

``make handoff handoff-timing`` ran again on the layouts of commit 9ed8e4d
(slice synthesized with the fractional drives, core rebuilt on its views),
with this record's scripts. Every port of both levels meets the hand-off
constraints, and ``scan_out[8]`` no longer misses. The worst setup slack at SS
and hold slack at FF of the core in the functional mode, sign-off / hand-off,
in ps:

.. code-block:: text

    handoff slack: voq_core   func   credit requests        114.4 SS     114.3 SS      22.7 FF      22.3 FF  creq_ready, creq_ready
    handoff slack: voq_core   func   dequeue commands       179.6 SS     166.2 SS      24.0 FF      23.6 FF  deq_queue[0], deq_ready
    handoff slack: voq_core   func   enqueue reports        296.8 SS     233.4 SS      11.1 FF      10.7 FF  enq_ready, enq_queue[2]
    handoff slack: voq_core   func   scan                    84.5 SS      38.2 SS      13.0 FF      12.6 FF  scan_out[24], scan_in[33]
    handoff slack: PASS, every port meets the hand-off constraints

The slice's worst hand-off setup slack is +78.5 ps (scan, functional mode)
and its worst hand-off hold slack +16.3 ps (register ring). These figures
still rest on the flow's parasitics. The release run record gives them again
on the release commit.
