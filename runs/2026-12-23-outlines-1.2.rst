=======================
Outlines of release 1.2
=======================

Cause
=====

After the slice's area recovery its rows started at 49.23% of the outline
held since RTL freeze, so about 7% of every slice's rows and the core area
around them carried no cells. The own target check read the specification's
53% as a ceiling and passed. It now holds the figure to 53% within one step
of the width's 0.432 um grid on either side (commit f47f676). On the layouts
that commit 94c65f2 builds, rebuilt with ``make THREADS=4 route-core`` in a
clean clone, it fails, and the miss was listed until the new outline met it:

.. code-block:: text

    targets: slice_outline_um             131.328x103.680   131.328x103.680          pass
    targets: slice_utilization_pct             49.23   52.83 to 53.17           FAIL
    targets: synthesized area 6633.4 um2, 7117.9 to 7164.8 um2 within the window

That rebuild gave the figures of release 1.1 exactly (slice +48.1 and
+11.8 ps, core +55.3 and +9.6 ps, flat +47.7 and +10.4 ps in sign-off's
slack check and ``make flat-timing``), and it serves as the baseline below.

Derivation
==========

The slice's floorplan now tries each slice height on its 2.16 um grid,
solves the width from the rows' area at 53% and derives the core from the
slice pair, the least channel and a spine that holds the top's own cells at
50%. The smallest core wins (commit 1d1bb5e). On the netlists of release 1.1
that is a slice of 130.464 x 97.2 um and a core of 266.976 x 222.48 um, with
a spine of 28.08 um, a channel of 6.048 um and no margins at the spine's
ends. The next heights give cores of 60,556 and 61,726 um². The derivation
and its reasons are in the *Salon-VOQ specification*, section Sizes.

Judged before routing
=====================

Each level was judged after placement and after the clock tree, in build
folders of its own (``make THREADS=4``), against the rebuild of 94c65f2.

=======================================  =================  =================
Before routing                           1.1 rebuilt        1.2 first build
=======================================  =================  =================
slice placed utilization (flow)          59%                63%
slice tightest gcells / area over 100%   116% / 2.3%        117% / 5.7%
slice setup SS / hold FF after the tree  +23.3 / +8.0 ps    +4.6 / +8.0 ps
core tightest gcells / area over 100%    118% / 2.0%        115% / 1.4%
core setup SS / hold FF after the tree   +7.7 / +8.0 ps     +10.3 / +8.0 ps
=======================================  =================  =================

The slice's congestion map showed no region short of tracks, only the spots
of 1.1 a little denser. Its worst path after the tree runs from the row
register of a bank controller's first stage to the arbiter's start of that
bank (``u_select.bank_last``), launched 41.6 ps later than it is captured and
with 74 ps of hold buffers at its start. The same start limited 1.1 after the
tree, at +23.3 ps, and routing recovers such paths by 20 ps or more, so both
levels were routed. The slice routed with no violation at +36.6 ps (flow),
and the core with 14 gcell edges over the adjusted capacity, all with free
tracks, against 26 in 1.1.

Bumps on the new outline
========================

The core's power-grid stage of the first build wrote 168 feed points for 42
VDD bumps but 30 for 30 VSS bumps. The bump grid is centred on the die, and
on the new die every VSS pad covered a single M8 and a single M9 strap of its
rail, where a single point had alone given 1% of drop before. The bumps stay
centred, so that the plan is the same in R0 and MX, and the M8 and M9 straps
now start at the offset that puts every pad 2.5 um from a strap of each rail
(commit c7e1ea7). Every pad then covers two straps of its rail each way: 168
points for VDD and 120 for VSS. The stage stops on a bump with fewer than
four points. It did so on the first offset tried, which left the first row
of VDD pads with one M8 strap:

.. code-block:: text

    Error: pdn.tcl, 133 the VDD bump at 13.488 11.240 um meets 2 feed points

Design review and ring budgets
==============================

The outlines were reviewed from the requirements and the specification alone
(*Salon-VOQ design review*, section Outlines of release 1.2). Of its three
findings, R4-1 showed that the slice's ring ports, with 1,600 ps outside
each, let two slices take 4,980 ps of a 4 ns hop, and that in scan shift the
straight scan and ring ports had no room for the wire. The slice now gives
its ring ports 2,400 ps outside and its straight ports 6,000 ps in scan
shift (commit cf764f2). Synthesis gave the same netlist under the new
constraints, but timing-driven placement of the slice moved, so both levels
were rebuilt. R4-2, the east slices' ``scan_out`` in the functional mode, has
no fix and is timed whole by the flat run.

Results
=======

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"`` in a clean clone of
commit e217dea rebuilt both levels byte for byte as the incremental build had
them (DEF, netlists, GDS and timing views) and gave SIGNOFF PASS at both
levels, with every own check passing:

.. code-block:: text

    SIGNOFF PASS voq_slice: 27 passed; not applicable: lock, frozen, antenna, levels, goals, faults, record
    SIGNOFF PASS voq_core: 30 passed; not applicable: lock, frozen, antenna, record
    targets: slice_outline_um             130.464x97.200   130.464x97.200           pass
    targets: slice_utilization_pct             52.90   52.82 to 53.18           pass
    targets: slice_budget_margin_ps            182.7   at least 0               pass
    own checks: PASS

The lock check had nothing to compare in that clone, which lies outside the
project's own folder tree; the release run record has it passing.

=========================================  =====================  =====================
Figure                                     1.1 (94c65f2 rebuilt)  1.2 (e217dea, clean)
=========================================  =====================  =====================
slice outline                              131.328 x 103.68 um    130.464 x 97.2 um
slice area                                 13,616 um²             12,681 um²
core outline                               279.936 x 233.28 um    266.976 x 222.48 um
core area                                  65,303 um²             59,397 um²
spine, channel                             25.92 um, 11.664 um    28.08 um, 6.048 um
slice rows, starting utilization           49.23%                 52.90%
slice, placed utilization (target check)   61.8%                  67.2%
top's cells in the spine (sign-off area)   68.9%                  67.0%
wire length, slice / core                  436,327 / 250,669 um   410,016 / 245,694 um
core overflow after routing                26 gcell edges         16 gcell edges
slice setup SS / hold FF                   +48.1 / +11.8 ps       +48.6 / +11.0 ps
core setup SS / hold FF                    +55.3 / +9.6 ps        +41.6 / +9.3 ps
flat setup SS / hold FF                    +47.7 / +10.4 ps       +15.9 / +9.3 ps
slice budgets, least margin                177.3 ps               182.7 ps
power, slice / core (TT, workload)         41.3 / 171.9 mW        41.2 / 172.0 mW
IR drop, slice / top                       0.33% / 0.93%          0.36% / 1.10%
SLVT share, slice / all levels             15.8% / 15.3%          7.9% / 7.6%
cells placed, slice / top / core           59,974 / 33,215 /      60,349 / 33,300 /
                                           273,111                274,696
=========================================  =====================  =====================

The core's area falls by 9.0% and the slice's by 6.9%. The slice's rows
carry about 3.7 points more of their area, and its placed utilization rises
by 5.4 points. The core routes with fewer congested edges than before, on a
spine 2.2 um higher and 13 um shorter. The top's IR drop rises from 0.93% to
1.10% (VSS, over ``u_slice_nw``), within its 1.5% share, and the smaller die
holds 30 VSS bumps in place of 35. The SLVT share of the slice halves.

The flat run's least setup margin fell from +47.7 to +15.9 ps, and lies on
the functional-mode path from the last register of the west chain in
``u_slice_ne`` to ``scan_out[24]`` on the core's west edge, about 150 um
away (412 ps on the top's side). In 1.1 the least margin lay inside a slice,
and this path had +96.8 ps in the core's sign-off (+53.4 ps now).
No target is missed, so no further attempt was made. The path carries data
only in scan shift, and design review R4-2 gives why no budget split can
cover it.

Hand-off miss on the scan outputs
=================================

``make handoff handoff-timing`` in a clean clone of commit 9a81ea5, after a
clean ``make signoff`` that passed at both levels, timed the hand-off views
at SS, TT and FF on sign-off's parasitics and failed on one port:

.. code-block:: text

    handoff timing: miss scan_out[24] setup -4.9 ps
    handoff slack: voq_core   func   scan   41.6 SS   -4.9 SS   16.8 FF   16.7 FF  scan_out[24], scan_in[20]
    handoff slack: FAIL voq_core func SS scan_out[24] setup misses by 4.9 ps

Sign-off's constraints refer each output to a register's clock arrival,
which the timer takes late in setup, while the hand-off constraints give the
chip that register's early arrival, 57.3 ps earlier at SS. The scan outputs
of the east slices cross the whole spine, and repair, which saw +53.4 ps on
``scan_out[24]``, had left their wires at x2 and x3 buffers. The core's
clock-tree stage now repairs the scan outputs with their budget tightened by
that spread and reads the constraints again afterwards (commit 47a0d57).
Only the core changed. The slice's sign-off, in its release run on the same
slice, and every other port were unaffected.

=========================================  ======================  ======================
Core, before and after                     9a81ea5 (clean run)     a947ede (incremental)
=========================================  ======================  ======================
core setup SS / hold FF, sign-off          +41.6 / +9.3 ps         +50.2 / +9.2 ps
flat setup SS / hold FF                    +15.9 / +9.3 ps         +32.4 / +9.2 ps
scan ports, hand-off setup at SS           -4.9 ps                 +13.9 ps
slice budgets, least margin                182.7 ps                167.7 ps
core cell area, wire length                5,022 um², 245,694 um   5,050 um², 246,731 um
core overflow after routing                16 gcell edges          17 gcell edges
SLVT share, top / all levels               5.4% / 7.6%             3.9% / 7.4%
cells placed, top / core                   33,300 / 274,696        33,656 / 275,052
=========================================  ======================  ======================

The core's whole sign-off on the incremental build with ``--record`` gave
SIGNOFF PASS with 31 checks (the record check not compared), reading the
slice's release run of the same slice for its levels check, and ``make
own-checks CHECK_STAGE=6_final`` passed. The least budget margin moved to
the ``loffer_bytes[15]`` output of ``u_slice_sw``, because the repair moved
station cells. The release run of the new commit is in the *Release 1.2*
run record.

Not done
========

The core's hold margin at FF, +9.3 ps (+9.6 ps in 1.1), lies in the west
input's skid buffer, and was not raised. The first 1.2 build, before the ring
budgets changed, had +4.5 ps there, on a scan input into ``u_slice_nw``.
``make model`` was not run, since no protocol or RTL changed.
