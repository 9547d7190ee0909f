Runs
====

WNS and TNS are setup at SS and hold WNS is the worst hold at any corner, all
in ps, from sign-off where it ran and from the flow otherwise. Overflow counts
gcell edges over the adjusted capacity after the last global route, and DRC
the router's violations. Area is sign-off's standard-cell area, without the
slices at the core, or the flow's design area with them where marked.

==================  =====  =======================  =====  ======  ========  ========  ====  =============  ===========
Run                 Level  Stage reached            WNS    TNS     Hold WNS  Overflow  DRC   Area (um²)     Commit
==================  =====  =======================  =====  ======  ========  ========  ====  =============  ===========
slice-route, run 1  slice  sign-off subset, failed  +53.4  0       +6.4      0         0     7,299          uncommitted
slice-route, run 2  slice  sign-off subset, passed  +49.8  0       +6.7      0         0     7,241          uncommitted
slice-route, run 3  slice  sign-off subset, passed  +36.2  0       +3.2      0         0     7,140          uncommitted
slice-route, run 4  slice  sign-off subset, passed  +36.2  0       +11.5     0         0     7,200          uncommitted
core-route, run 1   core   routed, GDS              -6.2   -14.2   +6.9      2         0     58,628 (flow)  uncommitted
core-route, run 2   core   sign-off subset, failed  -44.9  -104.8  +6.5      0         0     4,833          uncommitted
core-route, run 3   core   sign-off subset, failed  -45.3  -90.2   +13.3     1         0     4,719          uncommitted
core-electrical, 1  core   sign-off subset, passed  +52.6  0       +11.6     0         0     4,627          uncommitted
core-grid-drc, 1    slice  routed, GDS, abstract    +26.5  0       +12.1     1         0     8,370 (flow)   uncommitted
core-grid-drc, 1    core   sign-off subset, passed  +52.6  0       +11.6     0         0     4,627          uncommitted
voq_slice, frozen   slice  whole sign-off, failed   +43.4  0       +11.7     0         0     7,249          3e1722e
core-fixes, 1       core   sign-off subset, passed  +22.0  0       +12.1     n.r.      0     n.r.           6310864
core-fixes, 2       core   sign-off subset, passed  +26.1  0       +9.6      90        0     4,776          df90e6f
clean-signoff, 1    slice  whole sign-off, passed   +43.4  0       +11.7     1         0     7,249          a623283
clean-signoff, 1    core   whole sign-off, failed   +26.1  0       +9.6      90        0     4,776          a623283
clean-signoff, 2    core   whole sign-off, passed   +26.1  0       +9.6      90        0     4,776          cf3f145
slice-rows, 1       slice  whole sign-off, passed   +53.5  0       +12.0     9         0     7,243          b681c4d
slice-rows, 1       core   whole sign-off, passed   +8.6   0       +9.1      250       0     4,677          b681c4d
reset-distribution  slice  routed, abstract         +20.9  0       +11.9     15        0     8,431 (flow)   c775581
reset-distribution  core   sign-off subset, passed  +35.5  0       +7.3      240       0     59,819 (flow)  c775581
core-congestion, 1  core   routed, grid and IR      +37.9  0       +10.0     8         0     n.r.           uncommitted
closure, parts      slice  sign-off subset, passed  +30.0  0       +11.8     0         0     7,264          a45fd60
closure, parts      core   sign-off subset, passed  +24.8  0       +9.2      2         0     4,544          a45fd60
closure, clean run  slice  whole sign-off, open     +30.0  0       +11.8     0         0     7,264          109c50f
closure, clean run  core   whole sign-off, open     +24.8  0       +9.2      2         0     4,544          109c50f
shaping-limits      slice  whole sign-off, passed   +32.4  0       +11.3     7         0     7,601          dfb7701
shaping-limits      core   whole sign-off, passed   +37.6  0       +10.2     155       0     4,967          dfb7701
slice-area, 1       slice  routed, flow report      +32.7  0       +12.0     n.r.      0     8,451 (flow)   uncommitted
slice-area, 2       slice  sign-off subset, passed  +48.1  0       +11.8     1         0     7,209          f9dd4f8
release-1.1         slice  whole sign-off, passed   +48.1  0       +11.8     1         0     7,209          4c96756
release-1.1         core   whole sign-off, passed   +55.3  0       +9.6      26        0     4,999          4c96756
outlines-1.2, 1     slice  whole sign-off, passed   +43.3  0       +11.7     0         0     7,210          c084153
outlines-1.2, 1     core   whole sign-off, passed   +42.3  0       +4.5      14        0     4,964          c084153
outlines-1.2, 2     slice  whole sign-off, passed   +48.6  0       +11.0     0         0     7,306          e217dea
outlines-1.2, 2     core   whole sign-off, passed   +41.6  0       +9.3      16        0     5,022          e217dea
outlines-1.2, 3     core   whole sign-off, passed   +50.2  0       +9.2      17        0     5,050          a947ede
release-1.2         slice  whole sign-off, passed   +48.6  0       +11.0     0         0     7,306          632bae2
release-1.2         core   whole sign-off, passed   +50.2  0       +9.2      17        0     5,050          632bae2
eco-rev2, 1         core   routed ECO, flow report  +33.2  0       +10.0     0         0     n.r.           uncommitted
eco-rev2, 2         core   routed ECO, flow report  +35.4  0       +10.0     0         0     n.r.           uncommitted
eco-rev2, 3         core   sign-off subset, passed  +45.4  0       +9.2      0         0     5,058          uncommitted
release-1.4, 1      slice  routed, flow report      +35.9  0       +11.7     n.r.      n.r.  n.r.           uncommitted
release-1.4, 1      core   routed, flow report      +12.3  0       +9.8      n.r.      n.r.  n.r.           uncommitted
release-1.4, 2      slice  routed, flow report      +34.5  0       +11.9     n.r.      n.r.  n.r.           uncommitted
release-1.4, 2      core   routed, flow report      -12.8  -22.7   +9.9      n.r.      n.r.  n.r.           uncommitted
release-1.4, 3      slice  whole sign-off, passed   +53.7  0       +3.6      1         0     7,544          b472a73
release-1.4, 3      core   whole sign-off, passed   +34.1  0       +10.7     2         0     4,959          b472a73
release-1.4, 4      core   whole sign-off, passed   +21.9  0       +9.5      2         0     4,967          1288ef2
==================  =====  =======================  =====  ======  ========  ========  ====  =============  ===========

The records are the slice and core routing records, the core electrical
record, the core grid and drc record, the sign-off records of the frozen
build, the record of the gate-level, test-mode and spine-station fixes (core-
fixes), and the record of ``make signoff`` from a clean checkout (clean-
signoff), the record of the slice sized by its rows (slice-rows), the record
of the reset distribution (reset-distribution), the record of the hand-off
views and the figures on the final netlists (handoff), which ran no layout
stage, the core congestion record (core-congestion) and the closure record
(closure), all of 2026-12-21, and the record of the shaped-offer limits
(shaping-limits), the slice area recovery (slice-area) and release 1.1
(release-1.1) of 2026-12-22, and the record of the outlines of release 1.2
(outlines-1.2) and of release 1.2 (release-1.2) of 2026-12-23, and the
record of the core revision 2 ECO (eco-rev2). Its first row is the ECO with
the router free on the whole core, its second with the untouched wires held,
and its third the ECO as released, whose overflow is that of the ECO's own
global route. In the release 1.4 record (release-1.4) of 2026-12-24,
run 1 has the ring node, the reset edge and the scan ports alone, run 2
every repair on the outlines of release 1.2, run 3 the outlines derived
again (signed off, and then failing the hand-off timing on two scan
outputs), and run 4 the core with its scan outputs repaired tighter. Its first row
is the incremental build of the first 1.2 outline, its second the clean run of
the layouts after the slice's ring budgets changed, and its third the core
after its scan outputs were repaired against the hand-off reading. "n.r."
marks a figure that the run did not report. The core's overflow of 90, 155,
240 and 250 gcell edges lies over the adjusted capacity only; no edge is short
of real tracks.

The shaping-hold record of 2026-12-21 covers an RTL change that was taken
through synthesis and simulation only, so it has no row here. Nor has the record of the stand-alone hand-off constraints
(handoff-constraints) of 2026-12-22, which ran no layout stage.
