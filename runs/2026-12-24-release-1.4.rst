===========
Release 1.4
===========

Release 1.4 repairs four faults of the RTL and one of the constraints, and
lays both levels out again from the RTL. ``rtl/`` and ``tb/`` now hold core
revision 2, which release 1.3 made as an ECO, and the repairs:

* A ring access that meets a core reset is answered with status 10 and never
  runs after the reset. The ring side of each node now sees its level ready
  only once the level has initialised, and fails every access in which it
  has seen it not ready (*Salon-VOQ interface*, section Core reset).
* A grant that arrives at a full grant buffer takes the entry that issues in
  the same cycle, so no grant is dropped unless 8 grants for other queues
  wait and none of them leaves.
* Each buffer entry counts the grants it holds, and ``DROP_COUNT`` and
  ``DBE_COUNT`` add that count. A grant that would take an entry past 255
  grants is dropped and counted in ``GDROP_COUNT``.
* ``enq_ready`` falls an edge before the west input takes its reset, so no
  report is taken on that edge.
* The ring-clock scan chains' ports (``scan_in`` and ``scan_out`` bits 7 of
  the slice, and 7, 15, 23, 31 and 39 of the core) are timed on ``ring_clk``
  in both modes. The hold false paths between the clocks had left them
  without a hold check.

Each RTL repair has a testbench case that fails on the RTL before it and
passes after it. On the RTL of commit 2094455 the ``core_reset`` run failed on
the ring writes across a one-cycle core reset (status 01 with the written
value, at hops 0 to 4) and on a report taken on the 4th edge after the reset
fell, the ``grant_flood`` run on 18 grants dropped across the end of a fill,
and the ``errors`` run on ``DROP_COUNT`` 7 for 107 grants to a disabled queue
and ``DBE_COUNT`` 31 for 80 grants to an uncorrectable entry.

Layouts
=======

All figures in this section are the flow's own reports at SS (setup) and FF
(hold), from incremental builds in the working checkout.

========================================  ==============  ==============  ==============
Build                                     Slice setup     Core setup      Core hold (FF)
========================================  ==============  ==============  ==============
ring node, reset edge and scan ports      +35.9 ps        +12.3 ps        +9.8 ps
every repair, outlines of release 1.2     +34.5 ps        -12.8 ps        +9.9 ps
outlines derived again                    +44.9 ps        +14.0 ps        +10.9 ps
scan outputs repaired 15 ps tighter       (unchanged)     +17.6 ps        +10.1 ps
========================================  ==============  ==============  ==============

With every repair in, the slice's synthesized cells and SRAMs took 54.91% of
the rows of release 1.2's outline, against a target of 53% within one width
step (52.82 to 53.18%). The grant buffer repairs add 252 flops and about 2,100 cells
to the slice. Both outlines were therefore derived again, as the
*Salon-VOQ specification* (section Sizes) does it: a slice of 132.192 x 99.36
um at 53.00% and a core of 272.16 x 226.8 um (61,726 um², within the locked
65,304 um²), with a channel of 7.776 um. The core's failing path at the old
outline was ``scan_out[10]``, the east slice's scan output across the spine
(design review R4-2), with 368 ps of buffers on 155 um.

Sign-off
========

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"`` ran in a clean clone
of commit b472a73, beside the locked limits, from 05:06 to 06:11 (64 min 33
s). It built both levels from synthesis to GDS and gave:

.. code-block:: text

    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
    PASS  faults       6 of 6 items passed, 292 s
    SIGNOFF PASS voq_core: 31 passed; not applicable: frozen, antenna, record
    flat timing: PASS func SS / func FF / shift SS / shift FF
    targets: slice_utilization_pct             53.00   52.83 to 53.17           pass
    own checks: PASS

``make handoff handoff-timing`` in the same clone then failed. Two scan
outputs of the east slices missed the hand-off constraints, which time an
output against the reference register's early arrival:

.. code-block:: text

    handoff timing: miss scan_out[8] setup -1.2 ps
    handoff timing: miss scan_out[25] setup -0.8 ps
    handoff timing: FAIL voq_core func SS, handoff constraints, 2 misses

The core's repair after the clock tree meets these outputs under the
hand-off reading on the placement estimate with 10 ps of margin, and the
extracted wires of the routed core took about 11 ps from them. Commit 923eaa1
repairs them 15 ps tighter and tightens only the chains on ``core_clk``. The
core was built again from its clock tree in the same clone (commit 1288ef2,
with the hand-off views of that build), and only the core was signed off
again, since no input of the slice changed:

.. code-block:: text

    FAIL  rebuilt      1 of 4 items passed, 1 s
            fail handoff/voq_core_SS.lib: 1 entries differ from build/handoff/voq_core_SS.lib: (its groups)
    PASS  faults       6 of 6 items passed, 281 s
    SIGNOFF FAIL voq_core (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, record

The views in ``build/handoff`` were still those of the first core, because
this run called the sign-off command directly and not through ``make
signoff``, which builds them first. ``make handoff`` then wrote them from the
new core, and the rebuilt check, run again on its own, compared them with
the committed views:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 1 s

The own checks ran again on the new core (``make own-checks
CHECK_STAGE=6_final``):

.. code-block:: text

    flat timing: setup worst slack 21.8 ps
    flat timing: hold worst slack 9.5 ps                 (FF, both modes)
    targets: slice_budget_margin_ps            123.0   at least 0               pass
    targets: port_insertion_spread_ps           39.3   at most 55               pass
    targets: slvt_share_all_pct                 11.2   at most 35               pass
    ring stage: PASS
    own checks: PASS

``make handoff handoff-timing`` then passed at SS, TT and FF in both modes:

.. code-block:: text

    handoff slack: PASS, every port meets the hand-off constraints

A whole sign-off of the core was run once more, with the rebuilt views in
place (``signoff run signoff/voq_core.toml -j 8 --record``, from 07:20):

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1545 s
    PASS  faults       6 of 6 items passed, 244 s
    SIGNOFF PASS voq_core: 31 passed; not applicable: frozen, antenna, record

Its figures equal those of the run before it, and they are the core's rows
of ``runs/signoff.csv``. The slice's rows are those of the first run.

Figures
=======

Release 1.3's figures are those of its record (core revision 2 on the slice
of release 1.2). Release 1.4's are the slice's from the first run and the
core's, the flat run's and the own targets' from the second.

=========================================  ======================  ======================
Figure                                     0716cd1 (release 1.3)   1288ef2 (release 1.4)
=========================================  ======================  ======================
slice setup at SS                          +48.6 ps                +53.7 ps
slice hold at SS / TT / FF                 +31.7 / +19.5 / +11.0   +15.6 / +8.4 / +3.6
core setup at SS                           +45.4 ps                +21.9 ps
core hold at SS / TT / FF                  +28.3 / +15.8 / +9.2    +28.7 / +16.3 / +9.5
flat setup at SS                           +31.3 ps                +21.8 ps
flat hold at SS / FF                       +28.3 / +9.2            +28.7 / +9.5
least slice budget margin                  172.8 ps                123.0 ps
IR drop, slice / top                       0.36% / 1.10%           0.34% / 0.97%
SLVT share, slice / top / all levels       7.9% / 3.9% / 7.4%      11.9% / 5.6% / 11.2%
cells as placed, slice / top               60,349 / 33,741         62,671 / 32,892
cell area, slice / top                     7,306 / 5,058 um²       7,544 / 4,967 um²
die area, slice / core                     12,681 / 59,397 um²     13,135 / 61,726 um²
mutants, core: main / control              29/30, 18/20            29/30, 18/20
line / branch coverage                     98.1% / 96.5%           98.3% / 96.6%
power, slice / core                        41.2 / 172.0 mW         41.4 / 172.5 mW
=========================================  ======================  ======================

The core's setup slack fell from +34.1 ps in the first core of this release
to +21.9 ps, as the tighter scan repair changed the repair of the rest.
The core's mutant survivors are 9, 103 and 107, as in release 1.3: 9 and
103 are the same statements, and 107 makes the same change to the grant
buffer's age order on the signal that now writes it (``written`` in place
of ``allocate``), an order that the specification leaves free.

Other runs
==========

* ``make netlist-figures`` in the same clone, on the final netlists of both
  levels: 1.0000 dequeue commands a cycle, 11 cycles from grant to dequeue
  and a 5-cycle loop, each run ending in BENCH PASS.
* ``.ci/run`` (``make ci``) passed in another clean clone of commit 1288ef2
  with no HOME set, in 17 min 29 s, while the core's sign-off ran beside it.

Ring-clock scan ports
=====================

``make scan-port-hold CHECK_STAGE=6_final`` times each level's ring-clock
scan ports on the final layout, under the present constraints and under those
of commit 2094455, read from git. It fails when a port has no hold check on
``ring_clk`` under the present constraints; with the old constraints put in
their place it failed on the slice (``4 checks missing``). Hold at FF, on
the release layouts:

======================  =========================  ===============
Port                    Before (commit 2094455)    After, both modes
======================  =========================  ===============
slice ``scan_in[7]``    no hold check              +15.3 ps
slice ``scan_out[7]``   no hold check              +73.0 ps
core ``scan_in[7]``     no hold check              +22.0 ps
core ``scan_out[7]``    no hold check              +87.5 ps
core ``scan_in[15]``    no hold check              +106.1 ps
core ``scan_out[15]``   no hold check              +195.5 ps
core ``scan_in[23]``    no hold check              +20.6 ps
core ``scan_out[23]``   no hold check              +90.2 ps
core ``scan_in[31]``    no hold check              +97.2 ps
core ``scan_out[31]``   no hold check              +217.1 ps
core ``scan_in[39]``    no hold check              +30.2 ps
core ``scan_out[39]``   no hold check              +69.0 ps
======================  =========================  ===============

.. code-block:: text

    scan port hold: voq_core func, before constraints: scan_in[39]: no hold check at FF
    scan port hold: voq_core func, before constraints: scan_in[39]: setup at SS +75.8 ps, core_clk to ring_clk, scan_in[39] to ring_out_data[3]$_DFF_P_/SI
    scan port hold: voq_core func, after constraints: scan_in[39]: hold at FF +30.2 ps, ring_clk to ring_clk, scan_in[39] to ring_out_data[3]$_DFF_P_/SI

Under the old constraints every one of these ports was timed on
``core_clk`` for setup only. Release 1.3's slice, laid out again in a working
checkout and timed under the new constraints, missed hold on ``scan_in[7]``
by 10.3 ps at FF.

Not done or open
================

* The bench took 47.7 s in the slice's sign-off run and 51.6 s in the core's
  (``rtl_simulation_s``), against the 40 s that the sign-off guide asks for
  all runs together. The machine ran other jobs at the time. The sign-off
  bench check passed; the time was not measured on an idle machine. The new
  cases add about 0.4 s (ring and reset) and 0.7 s (grants).
* The slice's hold slack at FF is +3.6 ps (+11.0 in release 1.2), on the
  input ``port_over_rate``, whose input delay refers to a register's clock.
* ``signoff run --release`` was not run.
* The ring access model (``make model``) passes but has no initialisation, so
  it does not check that an access sent before a core reset ended never runs
  after it.
* The revision ``ID`` of the top (0x564F5102) and of the slices (0x564F5301)
  are unchanged, so software cannot tell this release's silicon from release
  1.3's by them.
