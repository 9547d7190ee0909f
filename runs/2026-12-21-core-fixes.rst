Gate-level runs, test mode and spine stations
=============================================

The whole sign-off run of the frozen core left two misses, and the flat run
two figures that could not be right. Each was traced and fixed on the routed
build of the frozen RTL, and checked with sign-off subsets (``--only``) on
eight cores or fewer.

Gate-level simulation
---------------------

At the core the slices are simulated as their RTL, and every run from a
random start failed on the first clock edges:

.. code-block:: text

    [1000] %Error: voq_request_gen.sv:119: Assertion failed in voq_tb.dut.u_u_slice_ne.u_request_gen.no_excess

The slice's reset flop starts at 0 or 1 at random, and so does every count,
so the assertions judged power-up state. Arming the assertions by a reset
seen inside the RTL was tried first and still failed at 3 ns, because a
one-cycle reset pulse out of the power-up state armed them before the
bench's reset had acted, while the top still drove power-up values. The
bench now turns the design's assertions off until the core is ready after
its first reset, the point from which it already judges the outputs, and
the RTL stays as frozen. Sign-off ``gatesim`` then passed 22 of 22 runs.

Test-mode slew
--------------

.. code-block:: text

    fail slew/func/SS: 3 pins over; worst u_slice_ne/test_mode 0.4789 ns (at most 0.3197)

The constraints hold ``test_mode`` at 0, and the flow's port buffering
passes over an input under case analysis, so the port itself drove the four
slices over 51 fF of wire. Lifting the case analysis around the repair alone
changed nothing, because the placement estimate gives a constant net no
wire. The case analysis is now lifted for the port buffering and for a new
estimate ahead of the electrical repair, which then added three buffers.
Sign-off ``electrical`` passed 13 of 13 items.

Flat run figures
----------------

The flat run reported 389.7 ps of insertion spread and crossing skew at the
slices' port registers. It took the launch clock from the path end's source
latency, which is the clock's source latency alone (0 ps here), so every
outbound crossing counted its slice register with no tree. The script now
reads the launch arrival at the start register's clock pin, takes insertion
and skew from late arrivals at both ends, and names the crossings that set
each figure. The outbound budgets, which had looked 300 to 400 ps better
than they were, then fell to margins of 39 to 136 ps, and the inbound budget
of the south-east slice was exceeded:

.. code-block:: text

    flat timing: FAIL u_slice_se input budget exceeded by 25.6 ps (lgrant_valid, top side 425.6 of 400)

Spine stations
--------------

The station flop of that crossing stood at x = 17 um, next to the west
inputs, and its wire ran 185 um through two repair buffers to the slice pin
at x = 203 um. The specification places each station in the spine under the
middle of its slice's pin edge, and nothing in the flow held it there, since
the crossing has 460 ps of slack in the slice's timing view. Each station
pair now has a placement region 40 um wide and 6.48 um deep at the middle of
its slice's edge. A first try with regions of 100 um across half the spine
stopped in global placement (GPL-0301), because no other cell may enter a
region and the rest of the top needed 190% of what was left.

========================================  ============  ============
Flat run, func mode at SS                 Before        After
========================================  ============  ============
least input budget margin                 -25.6 ps      +153.8 ps
least output budget margin                +39.2 ps      +85.2 ps
insertion at the port registers           423.7-452.7   430.0-455.9
largest skew across a crossing            35.1 ps       18.2 ps
setup worst slack                         +10.9 ps      +24.8 ps
hold worst slack, SS / FF                 +29.7 / n.r.  +27.5 / +8.1
========================================  ============  ============

Both columns use sign-off's parasitics; "after" is the flat run of
``make signoff`` from a clean checkout of commit a623283, and "n.r." marks
a figure that the "before" run did not take. Sign-off ``slack`` on the new
layout gave +26.1 ps of setup and +9.6 ps of hold, with ``placement``,
``routing`` and ``electrical`` passing.

Clean checkout
--------------

The first ``make signoff`` from a clean checkout synthesized the core
before the slice's timing view existed, and so produced another core
netlist than the incremental build, which had read the view. The core's
synthesis now waits for the slice's abstract, and the clean build then gave
the same placement and clock-tree databases as the incremental one, key for
key.

The crossing entries for the ends of the ring-clock scan chains named ring
pin flops that no chain ends on in this layout, which sign-off fails; they
now name the ring node and the slices' scan outputs alone.
