===========
Release 1.3
===========

Release 1.3 holds core revision 2, made as a functional ECO on the routed
core of release 1.2 (*Core revision 2 ECO* run record), with the slice of
release 1.2 unchanged. Its build is commit 0716cd1, and the release commit is
the one that adds this record and the figures that the run below recorded in
``runs/signoff.csv``.

Sign-off
========

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"`` ran in a clean clone
of commit 0716cd1, beside the project's locked limits, from 09:07 to 10:30
(82 min 45 s). It rebuilt the slice, the core of release 1.2 and the ECO core
from synthesis to GDS, signed off the slice and both core revisions, and ran
the own checks on each core.

.. code-block:: text

    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
    PASS  faults       5 of 5 items passed, 246 s
    SIGNOFF PASS voq_core: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 96 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 126 s
    SIGNOFF PASS voq_core_eco: 32 passed; not applicable: antenna, record
    own checks: PASS                                    (core of release 1.2)
    targets: slice_budget_margin_ps            172.8   at least 0   pass
    ring stage: PASS
    own checks: PASS                                    (core revision 2)

The record check was not applicable because the run wrote the figures.
``make signoff`` without ``--record`` was not run again on the release
commit, so the comparison against the recorded figures has not been made
there. The slice's and release 1.2 core's rows of ``runs/signoff.csv`` came
out unchanged, and the ECO core's are new.

The clean build's DEF, GDS, netlists and hand-off views of all three
layouts are byte for byte those of the incremental build that the committed
views were taken from. The core's LEF is byte for byte that of release 1.2.

=========================================  ======================  ======================
Figure                                     632bae2 (release 1.2)   0716cd1 (revision 2)
=========================================  ======================  ======================
core setup at SS                           +50.2 ps                +45.4 ps
core hold at SS / TT / FF                  +28.3 / +15.8 / +9.2    +28.3 / +15.8 / +9.2
flat setup at SS                           +32.4 ps                +31.3 ps
flat hold at SS / FF                       +28.3 / +9.2            +28.3 / +9.2
least slice budget margin                  167.7 ps                172.8 ps
IR drop, top                               1.10%                   1.10%
SLVT share, top / all levels               3.9% / 7.4%             3.9% / 7.4%
cells of the top                           33,656                  33,741
cell area of the top                       5,050 um²               5,058 um²
mutants, core: main / control              29/30, 18/20            29/30, 18/20
line / branch coverage                     98.1% / 96.5%           98.1% / 96.5%
power, core                                172.0 mW                172.0 mW
=========================================  ======================  ======================

The three mutants that survive in the ECO's configuration are those of
release 1.2 (9, 103 and 107), in the slice's RTL. No mutant was drawn in the
changed lines of the arbiter or the registers.

Release runs
============

In the same clone, after the sign-off:

* ``signoff run signoff/voq_core_eco.toml --release`` (11:44 to 12:17) and
  ``signoff run signoff/voq_slice.toml --release`` (11:44 to 12:10) gave
  SIGNOFF PASS. Their record checks compared every figure with the
  ``runs/signoff.csv`` that the sign-off had just written, which is the
  committed one.

  .. code-block:: text

      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS voq_core_eco: 33 passed; not applicable: antenna
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults

* ``make handoff handoff-timing`` passed: every port of the slice and of
  revision 2 meets the hand-off constraints at SS, TT and FF in both modes
  (``handoff slack: PASS, every port meets the hand-off constraints``). The
  core's least functional setup slack is 16.4 ps on ``scan_out[8]`` under the
  hand-off set, and its least hold slack 16.0 ps on the ring.
* ``make netlist-figures-eco`` on the final netlists of revision 2 with the
  slice: 1.0000 dequeue commands a cycle, 11 cycles from grant to dequeue
  and a 5-cycle loop, all three runs ending in BENCH PASS (bench built in
  808 s).
* ``.ci/run`` (``make ci``) passed in another clean clone of commit e8c0c0b
  with no HOME set, in 15 min 10 s, the ECO's bench run among its steps.

``make handoff`` was called with ``THREADS=3``. The layout stages' keys hold
the thread count, so every layout stage of both levels and the ECO ran again
while the two release runs were reading the layouts. Every rebuilt DEF, GDS,
netlist and view came out byte for byte the same as the 4-thread build.

Slice SLVT share
================

The slice's SLVT share fell from 15.8% in release 1.1 to 7.9% in release 1.2
in one step, the setup repair on global routes, which sizes every cell for
slack and area together. In release 1.1 that step turned about 2,100 LVT and
RVT cells into SLVT; in release 1.2 it turned about 3,700 SLVT cells back
into LVT and RVT, although release 1.2 entered it further behind (-24.4 ps
on 129 endpoints against -2.7 ps on 4). The flow, its margins and the tool
were the same, so this is how that repair resolved the new placement, not
less timing pressure.

=======================================  ===============  ===============
SLVT cells of the slice (logic cells)    Release 1.1      Release 1.2
=======================================  ===============  ===============
synthesis                                0                0
placement                                7,144 (12.8%)    7,155 (12.7%)
clock tree                               7,168 (12.3%)    8,663 (14.7%)
routed                                   9,491 (15.8%)    4,745 (7.9%)
=======================================  ===============  ===============

The counts come from the DEFs and databases of both builds, and the step from
the repair tables of each ``5_route.log`` (``Resized 8913 instances: ...
2701 VT`` in 1.1, ``Resized 14443 instances: ... 8073 VT`` in 1.2). The
repair's log gives the number of threshold changes but not their direction,
so the direction rests on the counts before and after the stage.
