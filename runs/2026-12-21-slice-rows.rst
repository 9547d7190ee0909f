Slice sized by its rows
=======================

The first ``make signoff`` from a clean checkout missed one own target: the
synthesized slice filled 53.53% of its rows, against 53 +/- 0.5%. The
slice's floorplan sized the die at 53%, while the rows leave two rows clear
at the south and north edges for the outer rails. The floorplan now sizes
the rows, so the slice is 131.328 um wide (was 129.600) at the same height
of 103.68 um, and starts at 52.83%. The core's outline stays 279.936 x
233.28 um, since the slices still fit the width that its 1.2:1 ratio gives.

Core timing with the wider slice
--------------------------------

The first build of the wider slice left the core 22.7 ps short of setup in
the flow's extraction:

.. code-block:: text

    u_core_reset_sync.g_stretch.stretched  ->  u_regs.reg_rdata[7]
    launch 440.2 ps, capture 372.1 ps; 16 gates and buffers; 196 um of wire
    between ends 6.1 um apart; repair on the global routes taken back (RSZ-9930)

The reset synchroniser's output fans out to the whole top through a buffer
tree, and the register read data take a branch deep in that tree. The repair
on the global routes tried the path and was taken back, because, timed in
full, it ended worse than it began. The repair on the extracted wires now
mends slew and setup ahead of hold. With setup alone, it reached +10.6 ps
in the flow's extraction, and sign-off then found one pin at 369 ps of slew
against 320. With slew first, then setup at a margin of 10 ps, the flow read
+0.2 ps, and sign-off gave:

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
core setup at SS (sign-off)            -22.7 (flow)    +8.6 ps
core hold, worst corner (sign-off)     +22.2 (flow)    +9.1 ps
core electrical                        1 pin over      13 of 13
slice setup at SS (sign-off)           +43.4 ps        +53.5 ps
slice hold at FF (sign-off)            +11.7 ps        +12.0 ps
=====================================  ==============  ==============

The setup margin at the core fell from +26.1 ps on the narrower slice to
+8.6 ps. Stitching by location on the wider slice ends its ring-clock scan
chain on the ring reset's pin flop, and the crossing entry names it.

Clean run
---------

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"`` ran in a fresh
clone of commit b681c4d: about 5 minutes to build both levels, 21 minutes to
sign off the slice, 33 for the core, and then the own checks.

.. code-block:: text

    SIGNOFF PASS voq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS voq_core: 30 passed; not applicable: frozen, antenna, rebuilt, record
    targets: slice_utilization_pct             52.83   53 +/- 0.5               pass
    own checks: PASS

========================================  ==============  ==============
Figure                                    Slice           Core
========================================  ==============  ==============
setup at SS, func                         +53.5 ps        +8.6 ps
hold at SS / TT / FF, func                +30.9 / +19.4   +22.3 / +14.7
                                          / +12.0 ps      / +9.1 ps
static IR drop                            0.34%           0.92%
DRC, router violations                    0, 0            0, 0
line / branch coverage                    97.5% / 95.5%   97.5% / 95.5%
mutants, main / control                   30/30, 15/20    28/30, 17/20
gate-level runs                           22 of 22        22 of 22
power on the workload                     41.2 mW         171.6 mW
standard-cell area                        7,243 um²       4,677 um²
========================================  ==============  ==============

Flat timing across both levels passed in both modes: setup +8.5 ps at SS,
hold +22.2 ps at SS and +9.1 ps at FF, every slice budget met with at least
161.7 ps to spare, port-register insertion 427.4 to 445.9 ps and at most
17.9 ps of skew across a crossing. The own targets all passed: SLVT 15.2%
of all cells, the slice at 52.83%, the core at 1.2000:1, channels of
11.664 um. The core's global route ends with 250 gcell edges over the
adjusted capacity, none short of real tracks, and detailed routing ended
with no violation.
