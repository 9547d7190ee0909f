===============================
Salon-VOQ integration notes
===============================

The chip holds four Salon-VOQ cores. Each core (``voq_core``) is a hard block
that contains four placed instances of the hardened slice ``voq_slice``, so you
place the assembled core and never the slices alone. The core is a rectangle
of 272.16 x 226.8 um (1.2:1), with every signal pin on its west and east
edges and its supply on an M8 and M9 mesh that the chip's bumps feed from
above. What the core does at its ports is given in the *Salon-VOQ
interface*.

These notes describe release 1.4, whose core is revision 2 (``ID`` 0x564F5102)
laid out anew from the RTL. Release 1.4's RTL holds revision 2's strict
priority and four repairs (see `Changes from release 1.3`_), and both levels
are synthesized and laid out from it. Every figure below names the run that
gave it. The release run is ``make signoff`` in a clean clone of commit
b472a73. It rebuilt both levels from synthesis to GDS with their abstracts,
wrote the LEF and Liberty views to ``build/handoff/``, ran the sign-off
command on the slice and on the core and then the project's own checks. The
clone was then brought to release 1.4's build commit 1288ef2, whose only change to the
layout scripts is a tighter repair of the core's scan outputs after the clock
tree. The core was laid out again from its clock tree, and the sign-off
command and the own checks ran again on it. ``make handoff handoff-timing``,
``make netlist-figures`` and ``make scan-port-hold`` ran in the same clone
after that. The slice's figures come from the first sign-off and the core's
from the second.


Changes from release 1.3
========================

Release 1.3's build is commit 0716cd1. A chip top built around its core must
change the following.

* The outline grows from 266.976 x 222.48 um to 272.16 x 226.8 um (61,726 um²
  from 59,397 um²) and stays 1.2:1. Take the new size from ``voq_core.lef``.
* Every signal pin keeps its name, edge and layer, but all of them move,
  within a band from 100.5 to 126.3 um above the south edge in place of 98.3
  to 124.1 um (see `Outline and pins`_).
* The M8 and M9 supply straps follow the bump grid centred on the new
  outline, still with 42 VDD and 30 VSS bumps (see `Power`_). Take the straps
  from ``voq_core.lef`` and the bumps from the table under `Power`_.
* The Liberty views, netlists, parasitics, GDS and hand-off constraints are
  new.
* Bits 7, 15, 23, 31 and 39 of ``scan_in`` and ``scan_out``, the ports of
  the ring-clock scan chains, are timed against ``ring_clk`` in place of
  ``core_clk``, with 1.6 ns outside in the functional mode (see `Port
  budgets`_). Time them against ``ring_clk`` in the chip too.

Software sees the following.

* A ring access that meets a core reset never runs after the reset. It is
  answered with status 10, or with 01 if it had already run, and every access
  during the initialisation after the reset is answered with status 10
  (*Salon-VOQ interface*, sections Core reset and Ring reset).
* ``enq_ready`` falls one edge earlier after ``core_rst_n`` falls, so that no
  report is taken on the edge at which the core's west input takes its
  reset. The last edge with a transfer on each handshake is given in the
  *Salon-VOQ interface*, section Core reset.
* A grant that arrives at a full grant buffer takes the entry that another
  grant leaves on the same edge and is no longer dropped. A grant whose
  queue's waiting entry already holds 255 grants is dropped and counted in
  ``GDROP_COUNT`` (*Salon-VOQ interface*, section Errors and limits).
* ``DROP_COUNT`` and ``DBE_COUNT`` count every grant merged into a dropped
  entry, where they counted the entry once (*Salon-VOQ interface*, section
  Slice registers (hops 1 to 4)).
* The top's ``ID`` still reads 0x564F5102, so software cannot tell release
  1.4 from release 1.3 by it.


Changes from release 1.2
========================

Release 1.2 is commit 632bae2. For the chip top, release 1.3 changes the
following.

* Software: an ``ARB_WEIGHT`` write with exactly one weight of 0 is now
  taken, and gives the other path strict priority. A write with both weights
  0 is still refused and sets ``STATUS[9]``. The top's ``ID`` reads
  0x564F5102 (*Salon-VOQ interface*, sections Arbitration and shaping, Top
  registers and Revisions). Software that wrote a weight of 0 to test the
  refusal must now write 0 to both.
* The core's LEF is byte for byte that of release 1.2: outline, pins,
  layers and supply straps are unchanged, so the chip's floorplan and power
  grid stand as they are.
* The core's Liberty, netlist, parasitics, GDS and hand-off constraints are
  those of revision 2. The port budgets and modes are unchanged, and the
  port slack moved by a few picoseconds at most (see `Slack at the ports`_).


Changes from release 1.1 to 1.2
===============================

Release 1.1 is commit 4c96756. A chip top built around its core must change
the following.

* The outline shrinks from 279.936 x 233.28 um to 266.976 x 222.48 um, 9.0%
  less area, and stays 1.2:1. Take the new size from ``voq_core.lef``.
* Every signal pin keeps its name, edge and layer (M4 on the west and east
  edges), but all of them move, within a band from 98.3 to 124.1 um above the
  south edge in place of 104.8 to 128.5 um (see `Outline and pins`_).
* The supply pins are the M8 and M9 straps of the new outline. Their pitch
  and width are unchanged, but their offset now follows the bump grid, which
  is centred on the new outline: 42 VDD and 30 VSS bumps in place of 42 and
  35 (see `Power`_).
* The hand-off parasitics are now those of the sign-off command's own
  extraction, with via resistance, one file a corner (SS, TT and FF), and the
  hand-off constraints take their clock arrivals from them.
* The timing views and hand-off constraints are new. The port budgets and
  modes are unchanged.

The slice's own ring budgets changed inside the core (*Salon-VOQ
specification*, section Slice port budgets), which you do not see at the
core's ports.


Hand-off views
==============

``make handoff`` builds the 28 files below from the routed layouts into
``build/handoff/``, running the layout stages and the abstracts first where
they are out of date, and takes the parasitics from the last sign-off run of
each level, so it runs after ``make signoff``. The abstracts and timing views
are also kept in the repository under ``handoff/``, and sign-off holds those
copies equal to the ones just built. ``make handoff-update`` copies newly
built views there. The release run built the eight LEF and Liberty views,
which ``make signoff`` needs, and the ``rebuilt`` check of its sign-off found
the copies in ``handoff/`` equal to them at both levels. The full ``make
handoff`` then ran in the same clone and wrote all 28 files.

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
   * - parasitics, slow (maximum RC), typical and fast (minimum RC)
     - ``voq_core_SS.spef``, ``voq_core_TT.spef``, ``voq_core_FF.spef``,
       ``voq_slice_SS.spef`` and so on
     - no
   * - core constraints, functional and scan shift
     - ``voq_core.func.sdc``, ``voq_core.shift.sdc``
     - no
   * - slice budgets as the top set them, functional and scan shift
     - ``voq_slice.func.sdc``, ``voq_slice.shift.sdc``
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
parasitics once for each of the four instances (``read_spef -path``). The
parasitics are the sign-off command's own extraction of each level, which
adds a resistance to each via. The kit has one set of extraction rules, so
the three corners' files of a level hold the same extraction.

The SRAM of the kit has no layout, so its cells stay empty in both GDS files,
and its timing view is typical only. Every timing figure on a path through an
SRAM is therefore an estimate.


Outline and pins
================

The abstract closes every layer from M1 to M9 over the whole outline, so the
chip routes around the core and reaches it only at its pins. The signal pins
are on M4, on the west and east edges within the spine, in the band from
100.5 to 126.3 um above the south edge. Nothing crosses the north or south
edge. Within the band the pin placer chose the order by wire length, so the
groups below interleave. Take the order from the LEF. The table gives the pin
centres in ``voq_core.lef`` as the release run built it, which equals the
copy in ``handoff/``.

==================================================  ====  =====  ============================
Pins                                                Edge  Layer  Centres (um from south edge)
==================================================  ====  =====  ============================
``core_clk``                                        west  M4     113.4
``ring_clk``                                        west  M4     110.5
``core_rst_n``, ``ring_rst_n``                      west  M4     116.0 to 116.6
``enq_*``                                           west  M4     116.7 to 122.0
``fgrant_*``, ``lgrant_*``                          west  M4     103.6 to 123.3
``ring_in_*``                                       west  M4     107.0 to 108.7
``ring_out_*``                                      west  M4     122.1 to 123.0
``scan_*``, ``test_mode``                           west  M4     100.5 to 126.3
``deq_*``                                           east  M4     109.8 to 113.9
``creq_*``                                          east  M4     108.7 to 113.0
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
``core_clk``, top's registers   368.4       278.0       227.0
``ring_clk``, top's registers   237.7       183.2       152.5
``core_clk``, inside a slice    193.3       146.5       120.4
``ring_clk``, inside a slice    65.9        50.5        42.1
==============================  ==========  ==========  ==========

The core figures come from ``voq_core_SS.latency`` and its TT and FF
companions as the abstract stage of the release run wrote them, and ``make
handoff`` copies them unchanged. The slice figures, which count from the
slice's own clock pin, come from ``voq_slice_SS.latency`` and its companions
in the same run.

The slices' registers are balanced against the top's by the core's clock
tree. In the flat timing of the release run, with the BUFx4 driver of the
constraints at the clock pin, the registers on port paths of both levels
were clocked between 405.8 and 445.1 ps at SS, with at most 25.5 ps of skew
across a crossing.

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
A core reset lasts at least 16 ``core_clk`` cycles inside the core, and the
core is ready at most 200 cycles after ``core_rst_n`` rises, from the first
edge at which ``enq_ready`` is high. The last edge after ``core_rst_n`` falls
at which each handshake can still transfer, the edge from which the ring
takes packets after ``ring_rst_n`` rises, and what the ports and the ring do
meanwhile are given in the *Salon-VOQ interface*, section Resets. The edges
allow for a first synchroniser flop that takes the pin one edge late.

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
ring-clock chains' scan ports, functional mode              ring_clk    1.6 ns (40%)
every port, scan shift                                      both        4.0 ns (40%)
==========================================================  ==========  ==================

Bits 7, 15, 23, 31 and 39 of ``scan_in`` and ``scan_out`` belong to the chains
that shift on ``ring_clk`` (see `Scan chains`_). They are timed against
``ring_clk`` in both modes, and ``scan_en`` and every other scan port against
``core_clk``.

In the release run the core's worst setup path at SS lies inside the top,
from the ring node's register address to a counter of the register block,
at +21.9 ps. Of the port paths ``creq_ready`` into the credit request queue
comes closest, at +40.2 ps on its 610 ps external delay, and of the outputs
``scan_out[24]`` from ``u_slice_ne``, at +76.4 ps on the 444 ps of the scan
ports in the functional mode. The flat run's worst setup path is the same
path inside the top, at +21.8 ps (see `Timing and checks of the final
layouts`_).

The repository's constraints find the register nearest the mean arrival with a
procedure of the sign-off installation. The hand-off constraints of both
levels and both modes (``voq_core.func.sdc``, ``voq_core.shift.sdc``,
``voq_slice.func.sdc`` and ``voq_slice.shift.sdc``) need no such procedure and
source no other file. They carry that register's early and late arrival at
each corner as numbers. Set ``VOQ_CORNER`` to ``SS``, ``TT`` or ``FF`` in the
environment before you read them, and SS is taken otherwise. An input adds
the late arrival to its maximum delay and the early one to its minimum, and
an output takes the early one off its maximum and the late one off its
minimum.

``make handoff`` measures these arrivals on each level's own routed layout
and on the parasitics of its last sign-off run, one session a corner, with
the port drivers in place and in the functional mode, into
``build/handoff/arrivals/voq_core_SS.latency``, ``voq_slice_SS.latency`` and
their companions. The slice's arrivals count from its own clock pin. ``make
handoff`` in the release clone, after its sign-off, took these arrivals:

=====================  ==============  ==============  ==============
Early / late (ps)      SS              TT              FF
=====================  ==============  ==============  ==============
core, ``core_clk``     360.3 / 416.9   270.4 / 313.9   220.8 / 254.2
core, ``ring_clk``     242.6 / 277.5   185.1 / 212.8   153.5 / 175.4
slice, ``core_clk``    194.8 / 230.7   145.0 / 171.2   117.6 / 138.1
slice, ``ring_clk``    74.6 / 87.7     55.8 / 65.5     45.4 / 53.0
=====================  ==============  ==============  ==============

At SS the core's reference registers were ``u_inbound_ne.control_q[32]`` and
``ring_out_data[6]``, and the slice's
``u_select.u_parked.gen_group[0].group_bits[26]`` and
``u_ring_node.packet_body[14]``. Sign-off's own constraints, in their session,
referred ``core_clk`` at SS to ``u_west_input.enq_length_q[1]`` at the core
and to ``gen_bank[1].u_controller.dequeue_wait[1][3]`` at the slice, and
``ring_clk`` to the same registers as the hand-off constraints. The mean
arrivals that sign-off's constraints took were not tabulated for these
layouts.

Outputs against sign-off
------------------------

The hand-off constraints give the chip stricter output budgets than the
sign-off constraints, and you must time the core against the hand-off ones.
Each port delay of the sign-off constraints names the reference register as
its reference pin. OpenROAD, the timer of the sign-off command, times an
output against that register's clock arrival on the same side as the
launching register, the late arrival in setup and the early one in hold, with
no pessimism between the two. An output is then allowed to arrive as if the
register outside were clocked exactly with the core's latest register. The
hand-off constraints take the early arrival in setup and the late one in
hold, so each output budget is stricter by the reference register's spread
between its early and late arrival. That spread is 56.6 ps at SS and 33.4 ps
at FF on the core's ``core_clk``, 34.9 and 21.9 ps on its ``ring_clk``, and
35.9 and 20.5 ps on the slice's ``core_clk``. Inputs take the same side in
both sets. The core's scan outputs on ``core_clk`` are repaired against the
stricter reading, with 15 ps more for what the extracted wires of the routed
core take (*Outlines of release 1.2* run record).

The stricter budget is what the chip needs. The register that captures a
core output is clocked from the chip's own tree, which shares no buffer with
the core's tree below ``core_clk``. The chip times that path through the
core's timing view, with the core's late insertion on the launch and its own
register's early arrival on the capture, and the hand-off constraints state
exactly this. The same holds for a slice output and the station register in
the top. The sign-off constraints are left as they are.

The router's timer reads the reference pin in a third way. It takes the early
arrival in setup and then credits the clock path that the launching register
shares with the reference register. On the layouts of dfb7701 (*Stand-alone
hand-off constraints of both levels* run record) that credit was 15.8 ps for
an output launched in a slice, which shares only the top's clock trunk with
the reference register, and up to 54.3 ps for a register of the top. An
earlier comparison in the router's timer had found the outputs 16 to 31 ps
tighter, which fits that credit and not sign-off's reading. ``make
handoff-timing`` therefore times the sign-off constraints in OpenROAD.

In scan shift the sign-off procedure in OpenROAD picks its reference
register among arrivals that differ slightly from the functional mode's,
while the hand-off constraints take the functional arrivals in both modes,
so the two sets can differ by a few ps on the inputs in scan shift.

Slack at the ports
------------------

``make handoff-timing`` times both levels from the hand-off netlists and
parasitics, at SS, TT and FF in both modes, under both sets of constraints.
The core's slices are instances of the slice's timing view of the same
corner, as the core's sign-off and the chip see them. The target fails when
a port misses the hand-off constraints. The tables give the worst slack of
each interface from ``make handoff handoff-timing`` in the release clone
after its sign-off. Setup is worst at SS and hold at FF everywhere, and TT is
never the worst. In scan shift every port has at least 5,352 ps of setup
slack at the core and 3,658 ps at the slice under either set.

===================  ===========  ===========  ===========  ===========  ===========  ===========
Core (ps)            Setup, func               Hold, func                Hold, shift
-------------------  ------------------------  ------------------------  ------------------------
Interface            Sign-off     Hand-off     Sign-off     Hand-off     Sign-off     Hand-off
===================  ===========  ===========  ===========  ===========  ===========  ===========
enqueue reports      266.8        267.5        32.5         32.7         34.0         32.7
fabric grants        269.3        269.9        29.3         29.6         30.8         29.6
local grants         280.5        281.2        32.6         32.8         34.1         32.8
dequeue commands     151.8        152.4        22.0         22.3         23.5         22.3
credit requests      40.2         40.8         29.1         23.7         30.6         23.7
register ring        1,760.3      1,730.7      24.8         24.8         24.8         24.8
scan                 70.6         19.1         11.2         11.4         12.7         11.4
resets               983.6        978.4        not timed    not timed    not timed    not timed
===================  ===========  ===========  ===========  ===========  ===========  ===========

===================  ===========  ===========  ===========  ===========  ===========  ===========
Slice (ps)           Setup, func               Hold, func                Hold, shift
-------------------  ------------------------  ------------------------  ------------------------
Interface            Sign-off     Hand-off     Sign-off     Hand-off     Sign-off     Hand-off
===================  ===========  ===========  ===========  ===========  ===========  ===========
enqueue reports      435.0        398.9        10.0         10.1         10.4         10.1
fabric grants        466.0        465.9        9.2          9.2          9.5          9.2
local grants         463.9        463.9        7.3          7.3          7.6          7.3
source credits       507.9        507.9        6.1          6.1          6.4          6.1
shaping              502.8        502.9        3.6          3.6          3.9          3.6
offers               493.9        457.9        52.2         31.7         51.8         31.7
credit requests      510.0        474.0        7.1          7.1          7.4          7.1
ready                425.7        389.7        103.7        83.2         103.3        83.2
register ring        1,384.1      1,371.0      12.7         12.7         12.7         12.7
scan                 105.3        105.3        5.6          5.6          5.9          5.6
resets               331.3        331.1        14.2         14.2         14.2         14.2
===================  ===========  ===========  ===========  ===========  ===========  ===========

The reset inputs of the core are bounded by ``set_max_delay
-ignore_clock_latency`` in both sets, and the 5.2 ps between the two columns
comes from the timers, the router's for the hand-off set and OpenROAD for
sign-off.

Every port of both levels meets the hand-off constraints. The core's scan
outputs come closest, with ``scan_out[24]`` at +19.1 ps at SS in the
functional mode.

Paths that a clock-crossing bound (``set_max_delay -ignore_clock_latency``)
covers take the arrival inside the port delay, which that bound does not
ignore. Of the ports only ``scan_en`` has such paths, into the ring-clock scan
flops in the functional mode, where the arrival of ``core_clk`` makes its
bound stricter. On the layouts of dfb7701 the core's
functional file was also timed in OpenROAD at SS in the same way, and it gave
the slack of the router's timer within 0.1 ps on every interface except the
resets. That comparison has not been repeated on these layouts.


Timing and checks of the final layouts
======================================

The sign-off command ran every check on the slice in the first sign-off and on
the core in the second, and all of them passed, 28 at the slice and 31 at the
core. Antenna did not apply, because the kit has no antenna rules, nor frozen,
because neither configuration freezes anything, nor record, because the runs
wrote the figures. Levels, goals and faults did not apply at the slice. The
core's goals check passed on the core's area (61,726 um² against at most
65,304 um² in the locked limits and 61,726 um² in the core's own
configuration) and on the three testbench figures. The own checks passed on
the final layouts of both levels. The flat timing read the parasitics of
sign-off's own extraction at both levels.

==========================================  ==============  ==============  ==============
Figure                                      Slice           Core            Flat
==========================================  ==============  ==============  ==============
setup at SS, functional                     +53.7 ps        +21.9 ps        +21.8 ps
setup at SS, scan shift                     +3,694.9 ps     +5,407.6 ps     +5,382.6 ps
hold at SS, both modes                      +15.6 ps        +28.7 ps        +28.7 ps
hold at TT, both modes                      +8.4 ps         +16.3 ps        not run
hold at FF, both modes                      +3.6 ps         +9.5 ps         +9.5 ps
slice budgets, least margin                                                 123.0 ps
router violations                           0               0
crossing check items passed                 6 of 6          8 of 8
slew, capacitance and fanout items passed   13 of 13        13 of 13
placed cells                                62,671          32,892 (own)
SLVT share of cells                         11.9%           5.6% (own)      11.2% (all)
starting utilization of the slice's rows    53.00%
core width to height                                        1.2000
channel between the slices of a pair                        7.776 um
==========================================  ==============  ==============  ==============

The least slice budget margin is on the ``enq_credit`` output of
``u_slice_ne``, whose path on the top's side takes 277.0 ps of its 400 ps. The
slice's worst setup path runs from a bank controller's row register to the
enqueue return registers. The next, at +56.7 ps, starts at an SRAM's read data
and is therefore an estimate. The slice's worst hold path, at +3.6 ps at FF,
runs from its ``port_over_rate[0]`` input to the pin register. The slice's
scan shift setup is smaller than the core's because its ring and scan ports
have 6,000 ps outside in scan shift. The four-state reset check on the final
netlists (``make xprop-sim CHECK_STAGE=6_final``) passed among those own
checks, with 28 control outputs known from cycle 50 to 500.


Power
=====

The core carries its own power mesh on M8 and M9, with straps 1.6 um wide at a
pitch of 10 um for each rail on each layer, and uses M1 to M7 for signals and
the lower grid. In the spine the top's M5 and M6 straps stand at 8.64 um, the
pitch of its M7 straps, which keeps the via stacks down to the rails off most
of the spine's horizontal tracks. The chip top connects bumps straight onto
the M9 straps. Each rail has its bumps on a 40 um grid, the VSS grid shifted
by half a pitch in both directions from the VDD grid, both centred on the
core together. The M8 and M9 straps start at the offset that puts the centre
of every pad 2.5 um from a strap of each rail, so each bump's 16 um pad
covers two M9 straps of its own rail, and the point under it where each
crosses two M8 straps of that rail.

====================================  ========================================  =====  =====
Bumps                                 Centres, um from the core's origin        Count  Feeds
====================================  ========================================  =====  =====
VDD                                   x = 16.08 + 40 i (i = 0 to 6),            42     168
                                      y = 13.4 + 40 j (j = 0 to 5)
VSS                                   x = 36.08 + 40 i (i = 0 to 5),            30     120
                                      y = 33.4 + 40 j (j = 0 to 4)
====================================  ========================================  =====  =====

``make pdn-core`` writes the feed points under these pads (the crossings of
each rail's M9 and M8 straps beneath a pad) to
``build/voq_core/reports/power_sources.toml``, and the core's sign-off takes
them as its sources. The stage stops if a pad has fewer than four. The counts
above come from the power grid stage's log (``2_pdn.log``) in the release
run. The static IR-drop limit of 2.5% per rail is shared out between the
levels, because their drops add.

=============================  ==========  ============  ============
Share of the IR-drop limit     Limit       Release 1.3   Release 1.4
=============================  ==========  ============  ============
slice                          1.0%        0.36%         0.34%
top, with the slices' current  1.5%        1.10%         0.97%
chip (package, bumps, RDL)     the rest    not analysed  not analysed
=============================  ==========  ============  ============

The drops are sign-off's static analysis, the worse of the two rails at each
level. Release 1.4's come from its release run. Release 1.3's top figure
comes from its own release run, and its slice, which was that of release
1.2, gave 0.36% in release 1.2's run. In release 1.4 the top's worst VSS
point lies over ``u_slice_nw`` and its worst VDD point, at 0.74%, at a clock
buffer in the spine. The slice's worst points lie at its SRAMs. The core's
analysis takes the bumps as ideal sources, so any drop in the package and
bumps falls outside these shares and belongs to the chip's own budget. Each
SRAM is taken at 4 mW. On the testbench's workload the slice drew 41.4 mW
and the core 172.5 mW with its four slices, at TT in the release run.


Scan chains
===========

The core has 40 scan chains, stitched by location after placement. Bits
``[8k+7:8k]`` of ``scan_in`` and ``scan_out`` belong to slice *k* and bits
``[39:32]`` to the top. Every chain stays within one clock, and the chains of
a clock shift together on that clock. Exactly one chain of each level serves
``ring_clk``, on that level's highest scan pair, and it always ends on the
ring node's output frame register (``u_ring_node.ring_out_frame``). The scan
ports of every chain are timed against the chain's own clock. In scan shift
hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 100 MHz,
and in the functional mode hold both at 0. Chains marked as inverting deliver
the complement of what entered them, because the kit's scan flop has only an
inverted output.

==============================  ==========  ==========  ==========  ==========
Chains                          Clock       Flops       Level       Inverting
==============================  ==========  ==========  ==========  ==========
``8k``                          core_clk    989         slice *k*   yes
``8k+1`` to ``8k+6``            core_clk    992 each    slice *k*   no
``8k+7``                        ring_clk    93          slice *k*   yes
32 to 38                        core_clk    847 each    top         yes
39                              ring_clk    112         top         no
==============================  ==========  ==========  ==========  ==========

The lengths come from the chain trace of ``make scan-sim CHECK_STAGE=6_final``
in the release run, which found all 34,177 scan flops on the 40 chains and
shifted a pattern through every chain. The longest chain takes 992 shift
cycles, or 9.92 us at 100 MHz.

``make scan-port-hold`` times the scan ports of the ring-clock chains on
each level's routed layout, with the layout's own extracted parasitics, in
both modes, under the present constraints and under those of commit 2094455,
which timed them on ``core_clk``. Under the present constraints every one of
these ports has a hold check against ``ring_clk`` at SS and at FF, and under
the older ones none had. In the release clone after sign-off it gave these
worst slacks against ``ring_clk``. Hold is the same in both modes.

===================================  ==========  ==========  ====================
Ports                                Hold, FF    Hold, SS    Setup, SS, functional
===================================  ==========  ==========  ====================
slice ``scan_in[7]``                 +15.3 ps    +41.9 ps    +1,443.9 ps
slice ``scan_out[7]``                +73.0 ps    +148.9 ps   +1,366.2 ps
core ``scan_in``, ring-clock bits    +20.6 ps    +57.6 ps    +1,990.5 ps
core ``scan_out``, ring-clock bits   +69.0 ps    +149.1 ps   +1,780.8 ps
===================================  ==========  ==========  ====================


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

A register access takes a fixed number of ``ring_clk`` cycles from pin to pin,
whichever node it addresses and at every phase of the two clocks. The figure
is given in the *Salon-VOQ interface*, section Access rules, and derived in the
*Salon-VOQ specification*, section Ring timing. Table accesses and fills also
wait for the slice's bank pipeline.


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
dequeue commands a cycle, sustained      at least 1  1.0000      3.9 s
grant to dequeue command                 at most 12  11 cycles   7.1 s
eligibility loop                         at most 6   5 cycles    7.1 s
=======================================  ==========  ==========  ==========

These come from the runs' FIGURE lines, from ``make netlist-figures`` in the
release clone after its sign-off, on the final netlists of both levels, from
a random start with seed 1. All three runs ended in BENCH PASS. The latency
run measured 11 cycles for every slice and path, and the loop run's shortest
interval between two commands for one queue was 5 cycles. Building the bench
on the netlists took about 12 minutes with four threads.
