===============================
Salon-VOQ integration notes
===============================

The chip holds four Salon-VOQ cores. Each core (``voq_core``) is a hard block
that contains four placed instances of the hardened slice ``voq_slice``, so you
place the assembled core and never the slices alone. The core is a rectangle
of 279.936 x 233.28 um (1.2:1), the size fixed at RTL freeze, with every
signal pin on its west and east edges and its supply on an M8 and M9 mesh that
the chip's bumps feed from above. What the core does at its ports is given in
the *Salon-VOQ interface*.

These notes describe the final layouts, those of the *Closure at the locked
outline* run record. Compared with the layouts of the *Slice sized by its
rows* record (commit b681c4d), they register each reset once for each unit at
both levels, hold every shaped port of a slice while a shaped offer waits,
confirm each ring access on one more ring cycle, end each ring-clock scan
chain on a fixed register, and space the top's M5 and M6 straps in the spine
at 8.64 um. Both outlines are unchanged. In the RTL, limits on the offers of
shaped ports in each slice, with parked queues revisited by request events
(*Salon-VOQ specification*, section Shaping), have since replaced the hold of
every shaped port and given the slice 20 more signal pins. A slice also blocks
a port over rate while its over-rate ports have 4 offers outstanding, and each
path's arbiter searches from the last selection of an urgent bank (section
Selection and the fast path). The top holds
the waiting offers of shaped ports in each local source queue to the same
limits, exempting the excess from the bucket, and clamps each bucket at its
most negative value. These layouts have none of these changes, and no layout
with them has been built.

Every figure below names the run that gave it. Two runs on the final layouts
are named:

* The hand-off build of the final layouts is ``make handoff`` on those
  layouts, which wrote ``build/handoff/``.
* The sign-off parts of the closure record are the sign-off command run on
  the final layouts in parts (``--only``), each level on its own, together
  with the project's own checks on the same layouts (flat timing, scan shift
  and targets).

The whole sign-off of the final layouts then ran in a clean checkout of
commit 109c50f (``make signoff``, in the closure record), on layouts byte for
byte those of the incremental build. It gave SIGNOFF OPEN at both levels, with
the misses listed in ``signoff/pending``, and it gives the static IR drop and
power below. Every figure from a run on older layouts says so.


Hand-off views
==============

``make handoff`` builds every view from the routed layouts into
``build/handoff/``, running the layout stages and the abstracts first where
they are out of date. The abstracts and timing views are also kept in the
repository under ``handoff/``, and sign-off holds those copies equal to the
ones just built. ``make handoff-update`` copies newly built views there. The
hand-off build of the final layouts wrote the 25 files below, and the
``rebuilt`` check of the sign-off parts of the closure record found the
copies in ``handoff/`` equal to them at both levels.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - View
     - File in ``build/handoff/``
     - Kept in ``handoff/``
   * - assembled core GDS, the four slices merged
     - ``voq_core.gds``
     - no
   * - slice GDS
     - ``voq_slice.gds``
     - no
   * - core abstract
     - ``voq_core.lef``
     - yes
   * - core timing views, SS, TT and FF
     - ``voq_core_SS.lib``, ``voq_core_TT.lib``, ``voq_core_FF.lib``
     - yes
   * - slice abstract
     - ``voq_slice.lef``
     - yes
   * - slice timing views, SS, TT and FF
     - ``voq_slice_SS.lib``, ``voq_slice_TT.lib``, ``voq_slice_FF.lib``
     - yes
   * - mean clock arrival that goes with each timing view
     - ``voq_core_SS.latency`` and so on, ``voq_slice_SS.latency`` and so on
     - no
   * - final netlists
     - ``voq_core.v``, ``voq_slice.v``
     - no
   * - parasitics, slow (maximum RC) and fast (minimum RC)
     - ``voq_core_SS.spef``, ``voq_core_FF.spef``, ``voq_slice_SS.spef``,
       ``voq_slice_FF.spef``
     - no
   * - core constraints, functional and scan shift
     - ``voq_core.func.sdc``, ``voq_core.shift.sdc``
     - no
   * - slice budgets as the top set them
     - ``voq_slice.func.sdc``
     - no

Each timing view is written in a session that holds its own corner alone, from
the constraints without their port drivers, because a view would otherwise
count the clock port's driver into every arc. The views leave out path
exceptions that name ``-through`` or ``-to`` points, such as the bounds on the
clock-domain crossings, so the paths that those exceptions relax are modelled
at a full period. The core's view times the slices by their own view of the
same corner.

The core's netlist and parasitics hold the top's own logic with the slices as
instances. For flat timing of the assembled core, read the slice's netlist and
parasitics once for each of the four instances (``read_spef -path``). The kit
has one set of extraction rules, so the slow and the fast parasitics of a
level are the same extraction, the one that the flow made after routing. It
takes the vias as the technology LEF gives them, without resistance, where the
sign-off command's own extraction adds a resistance to each via.

The slice budgets (``voq_slice.func.sdc``) are a copy of the slice's own
functional constraints. Unlike the core's hand-off constraints, they still
find their reference register with a procedure of the sign-off installation.

The SRAM of the kit has no layout, so its cells stay empty in both GDS files,
and its timing view is typical only. Every timing figure on a path through an
SRAM is therefore an estimate.


Outline and pins
================

The abstract closes every layer from M1 to M9 over the whole outline, so the
chip routes around the core and reaches it only at its pins. The signal pins
are on M4, on the west and east edges within the spine, in the band from
104.8 to 128.5 um above the south edge. Nothing crosses the north or south
edge. Within the band the pin placer chose the order by wire length, so the
groups below interleave. Take the order from the LEF. The table gives the pin
centres in ``voq_core.lef`` of the hand-off build of the final layouts.

==================================================  ====  =====  ============================
Pins                                                Edge  Layer  Centres (um from south edge)
==================================================  ====  =====  ============================
``core_clk``                                        west  M4     116.7
``ring_clk``                                        west  M4     112.4
``core_rst_n``, ``ring_rst_n``                      west  M4     115.5 to 116.2
``enq_*``                                           west  M4     120.9 to 124.2
``fgrant_*``, ``lgrant_*``                          west  M4     107.9 to 125.4
``ring_in_*``                                       west  M4     110.3 to 111.7
``ring_out_*``                                      west  M4     123.5 to 124.9
``scan_*``, ``test_mode``                           west  M4     104.8 to 128.5
``deq_*``                                           east  M4     112.9 to 119.3
``creq_*``                                          east  M4     116.3 to 122.7
==================================================  ====  =====  ============================

The 187 west and 45 east pins sit at least two M4 tracks (96 nm) apart. The
supply pins are the M9 straps of each rail over the whole core, where the
bumps land, and the ends of the M1, M2, M6 and M8 rails and straps at the west
and east edges.


Clocks
======

Both clocks enter on the west edge. The insertion delay below is the mean
arrival at the top's own registers, from the clock pin with no driver in front
of it, as the timing views count it.

==============================  ==========  ==========  ==========
Mean arrival (ps)               SS          TT          FF
==============================  ==========  ==========  ==========
``core_clk``, top's registers   380.6       287.4       234.8
``ring_clk``, top's registers   233.3       178.9       148.4
``core_clk``, inside a slice    208.8       159.0       130.9
``ring_clk``, inside a slice    46.3        35.3        29.2
==============================  ==========  ==========  ==========

The core figures come from ``voq_core_SS.latency`` and its TT and FF
companions in the hand-off build of the final layouts, and the slice figures,
which count from the slice's own clock pin, from ``voq_slice_SS.latency`` and
its companions.

The slices' registers are balanced against the top's by the core's clock
tree. In the flat run of the sign-off parts of the closure record, with the
BUFx4 driver of the constraints at the clock pin, the registers on port paths
of both levels were clocked between 433.6 and 463.3 ps at SS, with at most
34.5 ps of skew across a crossing.

``core_clk`` runs at 900 MHz (1.111 ns) in the functional mode and
``ring_clk`` at 250 MHz (4.0 ns), asynchronous to it. In scan shift both run at
100 MHz. The ring-clock logic and the core-clock logic meet only in the ring
nodes, whose handshake crosses through synchronisers.


Resets and modes
================

The chip top must drive these inputs at the core's west edge.

===============  ==================================================================
Input            Requirement
===============  ==================================================================
``core_rst_n``   active low, asserted asynchronously and released at any time,
                 with the release synchronised inside the core
``ring_rst_n``   as ``core_rst_n``, for the ring domain
``scan_en``      0 in the functional mode, 1 in scan shift
``test_mode``    0 in the functional mode, 1 in scan shift
===============  ==================================================================

Keep both clocks running during either reset. Each reset can be applied alone.
A core reset lasts at least 16 ``core_clk`` cycles inside the core.
``enq_ready``, ``deq_valid`` and ``creq_valid`` are low from the 4th
``core_clk`` edge after ``core_rst_n`` falls, and the core is ready at most 200
cycles after ``core_rst_n`` rises, from the first edge at which ``enq_ready``
is high. The ring takes packets from the 16th ``ring_clk`` edge after
``ring_rst_n`` rises. What the ports do meanwhile is given in the *Salon-VOQ
interface*, section Resets.

Each reset pin feeds one synchroniser, and the top registers its output once
for each unit, and each slice once more for each of its units (*Salon-VOQ
specification*, section Reset distribution). Both reset inputs are timed as
asynchronous paths of at most one core period from the pin in the functional
mode, and of one 10 ns period in scan shift. In test mode the reset
synchronisers take the reset straight from the pin, so that scan controls
their flops.


Port budgets
============

The budgets are the delays outside the core, measured from the core's clock
arrival at its registers. Every minimum delay is 0. The core is timed with
inputs driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF.

==========================================================  ==========  ==================
Ports                                                       Clock       External delay
==========================================================  ==========  ==================
``enq_*``, ``fgrant_*``, ``lgrant_*`` (``enq_ready`` too)   core_clk    500 ps
``deq_*`` (``deq_ready`` too)                               core_clk    440 ps
``creq_*`` (``creq_ready`` too)                             core_clk    610 ps
``ring_in_*``, ``ring_out_*``                               ring_clk    2.0 ns
``scan_en``, ``scan_in``, ``scan_out``, functional mode     core_clk    444 ps (40%)
every port, scan shift                                      both        4.0 ns (40%)
==========================================================  ==========  ==================

The core's worst setup path at SS starts at ``creq_ready`` and ends in the
credit request queue, at +24.8 ps in the sign-off parts of the closure record
and +15.4 ps in their flat run. Of all the port budgets, that of
``creq_ready`` leaves the core the least room.

The repository's constraints find the register nearest the mean arrival with a
procedure of the sign-off installation. The hand-off constraints
(``voq_core.func.sdc``, ``voq_core.shift.sdc``) need no such procedure. They
carry that register's early and late arrival at each corner as numbers. Set
``VOQ_CORNER`` to ``SS``, ``TT`` or ``FF`` in the environment before you read
them, and SS is taken otherwise. An input adds the late arrival to its maximum
delay and the early one to its minimum, and an output takes the early one off
its maximum and the late one off its minimum.

=====================  =================  =================  =================
Arrival, early / late  SS (ps)            TT (ps)            FF (ps)
=====================  =================  =================  =================
``core_clk``           369.2 / 427.9      278.0 / 320.4      224.4 / 261.3
``ring_clk``           234.6 / 269.7      177.9 / 204.2      146.4 / 167.3
=====================  =================  =================  =================

These come from ``build/handoff/arrivals/voq_core_SS.latency`` and its
companions in the hand-off build of the final layouts, measured with the port
drivers in place, in the functional mode and on the flow's own parasitics.
The register nearest the mean on those parasitics can differ from the one that
sign-off picks on its own extraction. At SS the hand-off build took
``u_inbound_sw.control_q[11]`` for ``core_clk``, and the sign-off parts of the
closure record took ``u_inbound_se.data_q[29]``, at a mean arrival of
402.5 ps. The sign-off parts gave the same mean arrival in both modes at every
corner, because the case analysis of scan shift changes no clock path.

The hand-off constraints have been compared with the sign-off constraints only
on the layouts of the *Slice sized by its rows* record, in the *Hand-off views
and the figures on the final netlists* record. There the worst input paths of
each clock agreed within 1.4 ps at SS. The worst output paths came out 16 to
31 ps tighter, because the sign-off constraints also remove the pessimism of
the clock path that the launching register shares with the reference
register, and a number cannot. ``scan_out[24]`` read -13.0 ps of setup slack
at SS in the functional mode under the hand-off constraints, against +3.0 ps
under the sign-off constraints. On the final layouts the sign-off parts of the
closure record give ``scan_out[24]`` +49.8 ps under the sign-off constraints,
and the comparison has not been repeated.

Paths that a clock-crossing bound (``set_max_delay -ignore_clock_latency``)
covers take the arrival inside the port delay, which that bound does not
ignore. In the functional mode this loosens the bound on the ring-clock scan
chain ends (``scan_out[7]``, ``scan_out[15]``, ``scan_out[23]``,
``scan_out[31]`` and ``scan_out[39]``) by the early arrival, which is harmless
because ``scan_out`` carries data only in scan shift. Both hand-off files were
read in a plain timer session at FF with no procedure of the sign-off
installation, on the layouts of the *Slice sized by its rows* record.


Timing and checks of the final layouts
======================================

The sign-off parts of the closure record ran the checks size, equiv, rtl,
structure, crossings, placement, routing, slack, clocks, electrical and
rebuilt at each level. Every one of them passed. The core's part also ran the
goals check, which passed on the core's area (65,303 um² against at most
65,304 um²) and reported an error on the three testbench figures, because the
testbench was not among the parts. The flat run read the parasitics of these
parts, and every figure in the table comes from them.

==========================================  ==============  ==============  ==============
Figure                                      Slice           Core            Flat
==========================================  ==============  ==============  ==============
setup at SS, functional                     +30.0 ps        +24.8 ps        +15.4 ps
setup at SS, scan shift                     +5,614.2 ps     +5,382.8 ps     +5,382.6 ps
hold at SS, both modes                      +26.6 ps        +30.1 ps        +26.6 ps
hold at TT, both modes                      +18.3 ps        +16.4 ps        not run
hold at FF, both modes                      +11.8 ps        +9.2 ps         +9.2 ps
slice budgets, least margin                                                 150.1 ps
router violations                           0               0
crossing check items passed                 7 of 7          9 of 9
slew, capacitance and fanout items passed   13 of 13        13 of 13
placed cells                                56,621          29,348 (own)
SLVT share of cells                         11.8%           5.1% (own)
starting utilization of the slice's rows    53.32%
core width to height                                        1.2000
channel between the slices of a pair                        11.664 um
==========================================  ==============  ==============  ==============

The least slice budget margin is on the ``ready`` output of ``u_slice_ne``,
which takes 249.9 ps of its 400 ps on the top's side. The slice's worst setup
paths run from an SRAM's read data into the bank controller's poison check,
and they are estimates. The sign-off parts ran no testbench, gate-level,
power, IR-drop, DRC or LVS check; the clean run of commit 109c50f ran them all,
and every one passed but those that repeat the failing run
``test=shaping_ports`` (listed in ``signoff/pending``). The four-state reset
check on the final netlists (``make xprop-sim CHECK_STAGE=6_final``) passed,
with 28 control outputs known from cycle 50 to 500.


Power
=====

The core carries its own power mesh on M8 and M9, with straps 1.6 um wide at a
pitch of 10 um for each rail on each layer, and uses M1 to M7 for signals and
the lower grid. In the spine the top's M5 and M6 straps stand at 8.64 um, the
pitch of its M7 straps, which keeps the via stacks down to the rails off most
of the spine's horizontal tracks. The chip top connects bumps straight onto
the M9 straps. Each rail has its bumps on a 40 um grid, the VSS grid shifted
by half a pitch in both directions from the VDD grid, both centred on the
core together. Each bump's 16 um pad feeds the M9 straps of its own rail
beneath it.

====================================  ========================================  =====  =====
Bumps                                 Centres, um from the core's origin        Count  Feeds
====================================  ========================================  =====  =====
VDD                                   x = 9.968 + 40 i (i = 0 to 6),            42     84
                                      y = 16.64 + 40 j (j = 0 to 5)
VSS                                   x = 29.968 + 40 i (i = 0 to 6),           35     140
                                      y = 36.64 + 40 j (j = 0 to 4)
====================================  ========================================  =====  =====

``make pdn-core`` writes the feed points under these pads (the crossings of
each rail's M9 and M8 straps beneath a pad) to
``build/voq_core/reports/power_sources.toml``, and the core's sign-off takes
them as its sources. The counts above come from the power grid stage's log
(``2_pdn.log``) in the hand-off build of the final layouts. The static IR-drop
limit of 2.5% per rail is shared out between the levels, because their drops
add.

=============================  ===========  ====================
Share of the IR-drop limit     Limit        Clean run of 109c50f
=============================  ===========  ====================
slice                          1.0%         0.34%
top, with the slices' current  1.5%         0.92%
chip (package, bumps, RDL)     the rest     not analysed here
=============================  ===========  ====================

The drops are sign-off's static analysis in the clean run of commit 109c50f. The
top's worst points lie over the slices, not in the spine. The core's analysis
takes the bumps as ideal sources, so any drop in the package and bumps falls
outside these shares and belongs to the chip's own budget. Each SRAM is taken
at 4 mW. On the testbench's workload the slice drew 40.98 mW and the core
170.4 mW, at TT in the same run.


Scan chains
===========

The core has 40 scan chains, stitched by location after placement. Bits
``[8k+7:8k]`` of ``scan_in`` and ``scan_out`` belong to slice *k* and bits
``[39:32]`` to the top. Every chain stays within one clock, and the chains of
a clock shift together on that clock. Exactly one chain of each level serves
``ring_clk``, on that level's highest scan pair, and it always ends on the
ring node's output frame register (``u_ring_node.ring_out_frame``). In scan
shift hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 100 MHz,
and in the functional mode hold both at 0. Chains marked as inverting deliver
the complement of what entered them, because the kit's scan flop has only an
inverted output.

==============================  ==========  ==========  ==========  ==========
Chains                          Clock       Flops       Level       Inverting
==============================  ==========  ==========  ==========  ==========
``8k``                          core_clk    926         slice *k*   no
``8k+1`` to ``8k+6``            core_clk    929 each    slice *k*   yes
``8k+7``                        ring_clk    90          slice *k*   no
32 to 37                        core_clk    833 each    top         yes
38                              core_clk    831         top         yes
39                              ring_clk    109         top         yes
==============================  ==========  ==========  ==========  ==========

The lengths come from the chain trace of ``make scan-sim CHECK_STAGE=6_final``
in the sign-off parts of the closure record, which found all 32,298 scan flops
on the 40 chains and shifted a pattern through every chain. The longest chain
takes 929 shift cycles, or 9.29 us at 100 MHz.


Register ring
=============

The register ring carries one register access at a time on ``ring_clk``. It
enters at ``ring_in_data`` and ``ring_in_frame`` on the west edge, passes the
top's node and then the four slices in turn, and leaves at ``ring_out_data``
and ``ring_out_frame``, also on the west edge. Its ports have 2.0 ns of the
4.0 ns period outside the core in each direction. Each core's ring holds five
nodes, which a packet's hop field addresses, and the packet format, the
addresses and the access rules are given in the *Salon-VOQ interface*, section
Register ring. How the chip joins the rings of its four cores is left to the
chip, since the hop field addresses the nodes of one core alone.

A register access takes about 27 ``ring_clk`` cycles from the first byte at
``ring_in_data`` to the first byte of its response at ``ring_out_data``,
whichever node it addresses. This includes the third cycle in which the ring
side confirms the core side's acknowledge (*Salon-VOQ specification*, section
Ring timing). Table accesses and fills also wait for the slice's bank
pipeline.


SRAMs
=====

Each slice holds four 128 x 64 two-port SRAMs (``fakeregfile_128x64``) of the
kit, 16 in the core. The kit gives them an abstract and a typical timing view
alone, with no layout and no slow or fast view. Their cells are therefore
empty in the GDS, and the chip must take them as black boxes in its own DRC
and LVS. Sign-off times them with the typical view at every corner and twice
the usual derate (10% early and late), and every figure that rests on them is
an estimate.


Placing four cores
==================

The chip must respect these limits when it places four cores side by side.

* Place each core whole, in R0 or MX. The pins stay on the west and east
  edges in either orientation, with their order mirrored in MX, and the bump
  grid in `Power`_ is symmetric about the core's horizontal axis. The core is
  laid out and timed in R0 alone.
* Leave a routing channel on the west and east side of every core, because
  all of its signal pins are there, on M4. Do not abut two cores along a west
  or east edge: the pins and the ends of the M1, M2, M6 and M8 supply shapes
  lie on those edges.
* Route nothing over a core. Its abstract closes M1 to M9 over the whole
  outline.
* Put the bumps where the core's power grid stage put them, in the table
  under `Power`_, relative to each core's origin. Four cores at a pitch that
  is a multiple of 40 um in x share one bump grid. Any other placement needs a
  new IR-drop analysis of the core with the chip's bumps.
* Keep the drop in the package and bumps within what the chip's budget
  leaves after the core's 2.5%.
* Drive ``core_clk`` and ``ring_clk`` so that the registers outside meet the
  port budgets from the arrivals above, and balance the chip's clock to each
  core against the core's insertion delay.

Abutment along the north and south edges, and the spacing of shapes between
neighbouring cores, have not been checked by DRC here. Check them in the
chip's own run.


Stated figures on the final netlists
====================================

``make netlist-figures`` runs the testbench's workload, latency and loop runs
on the final netlist of the assembled core: the routed core with each slice
instance bound to the routed slice, the kit's cells modelled from Liberty and
the SRAM model, from a random start of every register. Each run must end in
BENCH PASS.

=======================================  ==========  ==========  ==========
Figure (``make netlist-figures``)        Limit       Measured    Run time
=======================================  ==========  ==========  ==========
dequeue commands a cycle, sustained      at least 1  1.0000      5.2 s
grant to dequeue command                 at most 12  11 cycles   5.2 s
eligibility loop                         at most 6   5 cycles    5.0 s
=======================================  ==========  ==========  ==========

These come from the runs' FIGURE lines in ``build/checks/figures``, from
``make netlist-figures`` on the netlists of the hand-off build of the final
layouts, from a random start with seed 1. All three runs ended in BENCH PASS.
The latency run measured 11 cycles for every slice and path, and the loop
run's shortest interval between two commands for one queue was 5 cycles.
Building the bench on the netlists took
about 8 minutes with four threads.
