Sign-off from a clean checkout
==============================

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"`` ran in a fresh
clone of commit a623283 with an empty build folder. It synthesized, placed,
routed and streamed both levels in about 5 minutes, signed off the slice in
18 minutes and the core in 31, and then ran the own checks. Two earlier
attempts were stopped: the first (commit 5fcbe36) once it showed that the
core's synthesis ran before the slice's timing view existed (fixed in commit
f9bace7), the second once the slice's directed mutant cases had landed.

Both levels came out byte for byte as in the incremental build: the same
synthesized netlists, placement and clock-tree databases, and routed DEFs.

Results
-------

.. code-block:: text

    SIGNOFF PASS voq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    FAIL  faults       0 of 3 items passed, 193 s
            fail dequeue_output_stages: no item of bench:test=latency went from pass to fail
            (fail run/test=latency: BENCH FAIL, after: ERROR ... grant to dequeue takes 13 cycles, above 12)
    SIGNOFF FAIL voq_core (not signed off): 29 passed; failed: faults
    targets: slice_utilization_pct             53.53   53 +/- 0.5               FAIL
    own checks: FAIL: check-targets

Every planted fault failed its bench run as intended, but the entries named
the bench items ``test=NAME`` where sign-off names them ``run/test=NAME``,
so no item matched. Commit 219bf22 corrects the names, and ``--only faults``
then passed 3 of 3.

The own target check found the synthesized slice at 53.53% of its rows,
0.03 points outside the half-point band. The slice's floorplan sizes the
die at 53%, and the rows leave two rows clear at the south and north edges.
A trial that sized the rows instead widened the slice from 129.600 to
131.328 um, left the core's outline and its 1.2:1 ratio as they were, and
brought the channel to 12.00 um; the core then missed setup by 22.7 ps in
the flow's own extraction (a reset path from the core's reset synchroniser
to the register read data, launched 68 ps late). That trial was not taken,
and the miss is listed in the pending list (commit cf3f145).

========================================  ==============  ==============
Figure                                    Slice           Core
========================================  ==============  ==============
setup at SS, func                         +43.4 ps        +26.1 ps
hold at SS / TT / FF, func                +29.8 / +18.7   +27.6 / +16.5
                                          / +11.7 ps      / +9.6 ps
static IR drop                            0.34%           0.87%
DRC, router violations                    0, 0            0, 0
line / branch coverage                    97.5% / 95.5%   97.5% / 95.5%
mutants, main / control                   30/30, 15/20    28/30, 17/20
gate-level runs                           22 of 22        22 of 22
power on the workload                     41.1 mW         171.8 mW
standard-cell area                        7,249 um²       4,776 um²
========================================  ==============  ==============

The core was then signed off whole again on the same build, with the
corrected fault entries (commit cf3f145, ``--record``, eight cores, 34
minutes):

.. code-block:: text

    PASS  faults       3 of 3 items passed, 166 s
    SIGNOFF PASS voq_core: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its figures equal those of the clean run. ``runs/signoff.csv`` holds the
core's figures from this run and the slice's from the clean run.

The core's power includes its four slices. Flat timing across both levels
with sign-off's parasitics passed in both modes: setup +24.8 ps at SS, hold
+27.5 ps at SS and +8.1 ps at FF, every slice budget met with at least
85.2 ps to spare, port-register insertion 430.0 to 455.9 ps and at most
18.2 ps of skew across a crossing. The scan shift through all 40 chains and
the four-state reset check passed.
