===========
Release 1.1
===========

Release 1.1 is commit 4c96756. It holds the slice's area recovery, the
stand-alone hand-off constraints of both levels and the tests of the slice's
surviving mutants, the shaped total of 8 and design review R3-3 and R3-4
(*Slice area recovery*, *Stand-alone hand-off constraints of both levels* and
*Slice survivors, reset edges and the copy edge* run records).

Sign-off
========

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"`` ran in a clean
clone of commit 4c96756, from 20:30 to 21:22. It rebuilt both levels from
synthesis to GDS, signed off the slice and then the core, and ran the own
checks. It recorded the new figures in ``runs/signoff.csv``.

.. code-block:: text

    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
    SIGNOFF PASS voq_core: 31 passed; not applicable: frozen, antenna, record
    flat timing: PASS func SS
    flat timing: PASS func FF
    flat timing: PASS shift SS
    flat timing: PASS shift FF
    targets: slice_utilization_pct             49.23   at most 53.02            pass
    targets: slice_budget_margin_ps            177.3   at least 0               pass
    ring stage: PASS
    own checks: PASS

An earlier clean run of commit 27c9e60, which has the same layout sources,
built byte for byte the same DEF, netlist, SPEF and GDS files at both levels.
Without ``--record`` it failed only the slice's record check, on the figures
of dfb7701 still in ``runs/signoff.csv``, and through it the core's levels
check.

=========================================  ======================  ======================
Figure                                     clean run of dfb7701     4c96756 (release 1.1)
=========================================  ======================  ======================
slice setup at SS                          +32.4 ps                +48.1 ps
slice hold at SS / TT / FF                 +30.3 / +18.6 / +11.3   +22.5 / +19.2 / +11.8
core setup at SS                           +37.6 ps                +55.3 ps
core hold at SS / TT / FF                  +27.6 / +17.4 / +10.2   +31.9 / +18.8 / +9.6
flat setup at SS                           +20.8 ps                +47.7 ps
flat hold at SS / FF                       +27.6 / +10.3           +29.6 / +10.4
slice starting utilization                 55.93%                  49.23%
slice cell area, sign-off                  7,601 um²               7,209 um²
SLVT share, all levels                     10.0%                   15.3%
mutants, slice: main / control             28/30, 17/20            30/30, 20/20
mutants, core: main / control              29/30, 18/20            29/30, 18/20
line / branch coverage                     98.1% / 96.5%           98.1% / 96.5%
power, slice / core                        41.2 / 171.4 mW         41.3 / 171.9 mW
=========================================  ======================  ======================

The core's mutant survivors are 9, 103 and 107, which the mutants record
argues statement by statement. The pictures of both routed levels in
``runs/pictures/`` come from this run.

Release runs
============

In the same clone, after ``make signoff``:

.. code-block:: text

    signoff run signoff/voq_slice.toml --release -j 8
    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, levels, goals, faults
    signoff run signoff/voq_core.toml --release -j 8
    SIGNOFF PASS voq_core: 32 passed; not applicable: frozen, antenna

    make handoff handoff-timing
    handoff: 26 files in build/handoff
    handoff slack: PASS, every port meets the hand-off constraints

    make netlist-figures
      FIGURE dequeue_per_cycle 1.0000
      FIGURE grant_to_dequeue_cycles 11
      FIGURE eligibility_loop_cycles 5
    bench: PASS (3 runs)

The release runs checked the recorded figures and passed the record check
at both levels. The hand-off arrivals and every line of the port-slack table
equal those of the incremental build at commit 4b97f68 (integration notes,
section Port budgets). ``.ci/run`` passed in another clean clone of commit
4c96756, with an empty ``HOME``, in 838 s, while the slice's release run was
going.

Not run
=======

The hand-off slack was not taken on sign-off's own extraction, and the TT
hand-off constraints were built but not timed. ``make model`` was run on
commit a7dcbcd (*Slice survivors, reset edges and the copy edge*), not in this
clone.
