===========
Release 1.2
===========

Release 1.2 is commit 632bae2. It holds the outlines derived again at the
slice's 53% starting utilization, the core's straps phased to the bump grid,
the slice's new ring and scan shift budgets, the core's scan outputs repaired
against the hand-off reading of their budget, and the hand-off on sign-off's
parasitics at three corners (*Outlines of release 1.2* run record). Its
``runs/signoff.csv`` holds the figures of its own layouts.

Sign-off
========

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8"`` ran in a clean clone of
commit 632bae2, beside the project's locked limits, from 03:39 to 04:38.
It rebuilt both levels from synthesis to GDS, signed off the slice and then
the core, compared every recorded figure, and ran the own checks.

.. code-block:: text

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS voq_core: 32 passed; not applicable: frozen, antenna
    scan shift: PASS
    xprop: PASS, 28 control outputs known from cycle 50 to 500
    flat timing: PASS func SS
    flat timing: PASS func FF
    flat timing: PASS shift SS
    flat timing: PASS shift FF
    targets: slice_utilization_pct             52.90   52.82 to 53.18           pass
    targets: slice_budget_margin_ps            167.7   at least 0               pass
    ring stage: PASS
    own checks: PASS

Its DEF, netlists, GDS and timing views are byte for byte those of the
incremental build of commit a947ede that the hand-off views in ``handoff/``
and the recorded figures were taken from.

=========================================  ======================  ======================
Figure                                     4c96756 (release 1.1)   632bae2 (release 1.2)
=========================================  ======================  ======================
core area                                  65,303 um²              59,397 um²
slice area                                 13,616 um²              12,681 um²
slice starting utilization                 49.23%                  52.90%
slice setup at SS                          +48.1 ps                +48.6 ps
slice hold at SS / TT / FF                 +22.5 / +19.2 / +11.8   +31.7 / +19.5 / +11.0
core setup at SS                           +55.3 ps                +50.2 ps
core hold at SS / TT / FF                  +31.9 / +18.8 / +9.6    +28.3 / +15.8 / +9.2
flat setup at SS                           +47.7 ps                +32.4 ps
flat hold at SS / FF                       +29.6 / +10.4           +28.3 / +9.2
IR drop, slice / top                       0.33% / 0.93%           0.36% / 1.10%
SLVT share, all levels                     15.3%                   7.4%
mutants, slice: main / control             30/30, 20/20            30/30, 20/20
mutants, core: main / control              29/30, 18/20            29/30, 18/20
line / branch coverage                     98.1% / 96.5%           98.1% / 96.5%
power, slice / core                        41.3 / 171.9 mW         41.2 / 172.0 mW
=========================================  ======================  ======================

The core's mutant survivors are still 9, 103 and 107. The pictures of both
routed levels in ``runs/pictures/`` come from these layouts.

Release runs
============

In the same clone, after ``make signoff``:

.. code-block:: text

    make handoff
    handoff: 28 files in build/handoff
    make handoff-timing
    handoff slack: voq_core   func   scan   60.6 SS   13.9 SS   16.1 FF   15.6 FF  scan_out[8], scan_in[4]
    handoff slack: PASS, every port meets the hand-off constraints

    signoff run signoff/voq_slice.toml --release -j 8
    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    signoff run signoff/voq_core.toml --release -j 8
    SIGNOFF PASS voq_core: 32 passed; not applicable: frozen, antenna

    make netlist-figures
      FIGURE dequeue_per_cycle 1.0000
      FIGURE grant_to_dequeue_cycles 11
      FIGURE eligibility_loop_cycles 5
    bench: PASS (3 runs)

Both release runs compared the recorded figures and passed the record
check.

``make handoff`` took the hand-off parasitics of all three corners from the
sign-off run's own extraction, and ``make handoff-timing`` timed both levels
at SS, TT and FF in both modes under both sets of constraints. Its arrivals
and every line of its port-slack table equal those of the incremental build
at commit a947ede (integration notes, section Port budgets). Before the
core's scan outputs were repaired, the same targets in a clean clone of
commit 9a81ea5 failed on ``scan_out[24]`` by 4.9 ps, and the slice's release
run there passed on the same slice (*Outlines of release 1.2* run record).

Continuous integration
======================

``.ci/run`` passed in another clean clone of commit 632bae2, with an empty
``HOME``, in 894 s, while the sign-off above was building the levels and
signing off the slice. It proved the slice's placed netlist equal to the RTL and passed
the early checks of both levels.

Protocol models
===============

``make model`` was not part of the release runs, since no protocol or RTL
changed. It ran afterwards on commit b5c8f3c, whose models and RTL are those
of 632bae2, and both models passed:

.. code-block:: text

    445490 states, 2484103 rules fired in 4s.
    model: ring_access passed in 4 s
    886508 states, 1517080 rules fired in 41s.
    model: table_pipeline passed in 41 s

Not run
=======

The mean arrivals that sign-off's own constraints take were not tabulated.
