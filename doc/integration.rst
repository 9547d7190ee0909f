===============================
Salon-VOQ integration notes
===============================

The chip holds four Salon-VOQ cores. Each core (``voq_core``) is a hard block
that contains four placed instances of the hardened slice ``voq_slice``, so you
place the assembled core and never the slices alone. The core is a rectangle
of 279.936 x 233.28 um (1.2:1), with every signal pin on its west and east
edges and its supply on an M8 and M9 mesh that the chip's bumps feed from
above. What the core does at its ports is given in the *Salon-VOQ interface*.

Every figure below names the run that gave it. "Hand-off build" means
``make handoff`` on the routed layouts of the current sources, which are those
of the *Slice sized by its rows* run record (commit b681c4d). Those layouts
will be rebuilt once more before release, and the figures in the tables will
then be renewed from the same files.


Hand-off views
==============

``make handoff`` builds every view from the routed layouts into
``build/handoff/``, running the layout stages and the abstracts first where
they are out of date. The abstracts and timing views are also kept in the
repository under ``handoff/``, and sign-off holds those copies equal to the
ones just built. ``make handoff-update`` copies newly built views there.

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
groups below interleave. Take the order from the LEF.

=========================================================  ====  =====  ==========================
Pins (hand-off build, ``voq_core.lef``)                    Edge  Layer  Band (um from south edge)
=========================================================  ====  =====  ==========================
``core_clk``                                               west  M4     116.844
``ring_clk``                                               west  M4     111.756
``core_rst_n``, ``ring_rst_n``                             west  M4     119.3 to 120.1
``enq_valid``, ``enq_ready``, ``enq_queue``,               west  M4     118.9 to 124.5
``enq_length``
``fgrant_*``, ``lgrant_*``                                 west  M4     107.9 to 124.3
``ring_in_*``, ``ring_out_*``                              west  M4     108.3 to 125.4
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``      west  M4     104.8 to 128.5
``deq_*``                                                  east  M4     110.0 to 116.6
``creq_*``                                                 east  M4     112.6 to 117.0
=========================================================  ====  =====  ==========================

The 187 west and 45 east pins sit at least two M4 tracks apart. The supply pins
are the M9 straps of each rail over the whole core, where the bumps land, and
the ends of the M1, M2, M6 and M8 rails and straps at the west and east edges.


Clocks
======

Both clocks enter on the west edge. The insertion delay below is the mean
arrival at the top's own registers, from the clock pin with no driver in front
of it, as the timing views count it. The slices' registers are balanced
against the top's by the core's clock tree, and the flat timing run of the
*Slice sized by its rows* record found the registers on port paths of both
levels between 427.4 and 445.9 ps at SS, with the BUFx4 driver of the
constraints at the clock pin.

==============================  ==========  ==========  ==========
Mean arrival (ps)               SS          TT          FF
==============================  ==========  ==========  ==========
``core_clk``, top's registers   386.6       292.2       238.9
``ring_clk``, top's registers   243.9       188.2       156.4
``core_clk``, inside a slice    198.7       148.8       121.3
``ring_clk``, inside a slice    53.4        41.4        34.6
==============================  ==========  ==========  ==========

The core figures come from ``voq_core_SS.latency`` and its TT and FF
companions in the hand-off build, and the slice figures, which count from the
slice's own clock pin, from ``voq_slice_SS.latency`` and its companions.

``core_clk`` runs at 900 MHz (1.111 ns) in the functional mode and
``ring_clk`` at 250 MHz (4.0 ns), asynchronous to it. In scan shift both run at
100 MHz. The ring-clock logic and the core-clock logic meet only in the ring
node, whose handshake crosses through synchronisers.


Resets and modes
================

The chip top must drive these inputs at the core's west edge.

===============  ==================================================================
Input            Requirement
===============  ==================================================================
``core_rst_n``   active low, asserted asynchronously, released at any time; the
                 core synchronises the release
``ring_rst_n``   as ``core_rst_n``, for the ring domain
``scan_en``      0 in the functional mode, 1 in scan shift
``test_mode``    0 in the functional mode, 1 in scan shift
===============  ==================================================================

Keep both clocks running during either reset. Each reset can be applied alone.
A core reset lasts at least 16 ``core_clk`` cycles inside the core, and the
core is ready at most 200 cycles after ``core_rst_n`` rises, from the first
edge at which ``enq_ready`` is high. The ring takes packets from the 16th
``ring_clk`` edge after ``ring_rst_n`` rises. What the ports do meanwhile is
given in the *Salon-VOQ interface*, section Resets. Both reset inputs are timed
as asynchronous paths of at most one core period from the pin. In test mode
the reset synchronisers take the reset straight from the pin, so that scan
controls their flops.


Port budgets
============

The budgets are the delays outside the core, measured from the core's clock
arrival at its registers. Every minimum delay is 0. The core is timed with
inputs driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF.

==================================================  ==========  ==================
Ports                                               Clock       External delay
==================================================  ==========  ==================
``enq_*``, ``fgrant_*``, ``lgrant_*``               core_clk    500 ps
(``enq_ready`` too)
``deq_*`` (``deq_ready`` too)                       core_clk    440 ps
``creq_*`` (``creq_ready`` too)                     core_clk    610 ps
``ring_in_*``, ``ring_out_*``                       ring_clk    2.0 ns
``scan_*``, functional mode                         core_clk    444 ps (40%)
every port, scan shift                              both        4.0 ns (40%)
==================================================  ==========  ==================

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
``core_clk``           374.7 / 434.7      279.9 / 328.0      227.8 / 266.3
``ring_clk``           245.4 / 282.3      187.1 / 214.8      153.9 / 176.4
=====================  =================  =================  =================

These come from ``build/handoff/arrivals/voq_core_SS.latency`` and its
companions in the hand-off build, measured with the port drivers in place and
in the functional mode. At SS the mean arrivals of both modes were equal to
0.1 ps on these layouts, because the case analysis of scan shift changes no
clock path. Timed against the routed core at SS, the hand-off constraints gave
the sign-off constraints' slack within 1.4 ps on the worst input paths of each
clock. The worst output paths came out 16 to 31 ps tighter, because the
sign-off constraints also remove the pessimism of the clock path that the
launching register shares with the reference register, and a number cannot.
``scan_out[24]`` therefore reads -13.0 ps of setup slack at SS in the
functional mode under the hand-off constraints, against +3.0 ps under the
sign-off constraints. Paths that a clock-crossing bound
(``set_max_delay -ignore_clock_latency``) covers take the arrival inside the
port delay, which that bound does not ignore. In the functional mode this
loosens the bound on the ring-clock scan chain ends at ``scan_out`` by the
early arrival, which is harmless because ``scan_out`` carries data only in
scan shift. Both hand-off files were read in a plain timer session at FF with
no procedure of the sign-off installation.


Power
=====

The core carries its own power mesh on M8 and M9, with straps 1.6 um wide at a
pitch of 10 um for each rail on each layer, and uses M1 to M7 for signals and
the lower grid. The chip top connects bumps straight onto the M9 straps. Each
rail has its bumps on a 40 um grid, the VSS grid shifted by half a pitch in
both directions from the VDD grid, both centred on the core together. Each
bump's 16 um pad feeds the M9 straps of its own rail beneath it.

=========================  ====================================  =====  =====
Bumps (``make pdn-core``)  Centres, um from the core's origin    Count  Feeds
=========================  ====================================  =====  =====
VDD                        x = 9.968 + 40 i, y = 16.64 + 40 j    42     84
VSS                        x = 29.968 + 40 i, y = 36.64 + 40 j   35     140
=========================  ====================================  =====  =====

``make pdn-core`` writes the feed points under these pads (the crossings of
each rail's M9 and M8 straps beneath a pad) to
``build/voq_core/reports/power_sources.toml``, and the core's sign-off takes
them as its sources. The static IR-drop limit of 2.5% per rail is shared out
between the levels, because their drops add.

=============================  ===========  ======================================
Share of the IR-drop limit     Limit        Measured (*Slice sized by its rows*)
=============================  ===========  ======================================
slice                          1.0%         0.34%
top, with the slices' current  1.5%         0.92%
chip (package, bumps, RDL)     the rest     not analysed here
=============================  ===========  ======================================

The core's analysis takes the bumps as ideal sources, so any drop in the
package and bumps falls outside these shares and belongs to the chip's own
budget. Each SRAM is taken at 4 mW, and the core drew 171.6 mW on the
testbench's workload in the same run.


Scan chains
===========

The core has 40 scan chains, stitched by location after placement. Bits
``[8k+7:8k]`` of ``scan_in`` and ``scan_out`` belong to slice *k* and bits
``[39:32]`` to the top. Every chain stays within one clock, and the chains of
a clock shift together on that clock. In scan shift hold ``scan_en`` and
``test_mode`` at 1 and run both clocks at 100 MHz, and in the functional mode
hold both at 0. Chains marked as inverting deliver the complement of what
entered them, because the kit's scan flop has only an inverted output.

==============================  ==========  ==========  ==========  ==========
Chains                          Clock       Flops       Level       Inverting
==============================  ==========  ==========  ==========  ==========
``8k``                          core_clk    924         slice *k*   no
``8k+1`` to ``8k+5``, ``8k+7``  core_clk    927 each    slice *k*   yes
``8k+6``                        ring_clk    89          slice *k*   yes
32                              ring_clk    104         top         no
33 to 38                        core_clk    868 each    top         no
39                              core_clk    863         top         yes
==============================  ==========  ==========  ==========  ==========

The lengths come from the chain trace of ``make scan-sim CHECK_STAGE=6_final``
on the layouts of the hand-off build, which found all 32,475 scan flops on
the 40 chains and shifted a pattern through every chain. The longest chain
takes 927 shift cycles, or 9.27 us at 100 MHz.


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
  grid below is symmetric about the core's horizontal axis. The core was
  signed off in R0 alone.
* Leave a routing channel on the west and east side of every core, because
  all of its signal pins are there, on M4. Do not abut two cores along a west
  or east edge: the pins and the ends of the M1, M2, M6 and M8 supply shapes
  lie on those edges.
* Route nothing over a core. Its abstract closes M1 to M9 over the whole
  outline.
* Put the bumps where the core's sign-off put them, in the table under
  `Power`_, relative to each core's origin. Four cores at a pitch that is a
  multiple of 40 um in x share one bump grid. Any other placement needs a new
  IR-drop analysis of the core with the chip's bumps.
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
dequeue commands a cycle, sustained      at least 1  1.0000      6.8 s
grant to dequeue command                 at most 12  11 cycles   7.4 s
eligibility loop                         at most 6   5 cycles    8.1 s
=======================================  ==========  ==========  ==========

These come from the runs' FIGURE lines in ``build/checks/figures`` on the
layouts of the hand-off build, from a random start with seed 1. Building the
bench on the netlists takes about 12 minutes.
