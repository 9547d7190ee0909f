=====================================
Core revision 2 ECO: strict priority
=====================================

Revision 2 of the top takes an ``ARB_WEIGHT`` write with one weight of 0 and
gives the other path strict priority, and its ``ID`` reads 0x564F5102
(*Salon-VOQ interface*, sections Arbitration and shaping, Top registers and
Revisions). It was made as a functional ECO on the routed core of release 1.2
(commit 632bae2), with the slice and every placed cell of that core kept
(*Salon-VOQ specification*, section Core revision 2 ECO).

Estimate
========

The estimate was made from the change before the ECO ran, by writing out
the gates of each register's new next state.

=================================  =====  ==============================================
Part                               Cells  Nets
=================================  =====  ==============================================
turn in force                      7      7 new, ``turn_local``'s QN and 16 weight QN
write and read decode              17     17 new, 16 data, 16 address, 3 control QN
16 weights and ``STATUS[9]``       34     34 new, 17 D nets that lose their pin
``ID`` bits 0 and 1                3      3 new, 2 D nets
repair buffers                     ~20
total                              ~81    61 new and 72 touched, about 135
=================================  =====  ==============================================

The goals of the ECO's configuration allow twice this: 160 cells added, 270
nets rerouted, none removed, resized or moved.

What failed on the way
======================

Every trial below ran the three stages from the same start in under a minute
together, and was judged on the flow's own extraction before sign-off.

#. The first placement put each new cell at the mean of all the pins on its
   nets. For the D-pin gates that mean lay among the fanout of the ring
   node's address and data registers, far from the register they feed, and
   ``reg_rdata[1]`` lost 119 ps of its 129 ps setup margin. Each gate that
   feeds a register is now anchored at it, and each decode gate at the
   drivers of its inputs.
#. The new loads on the address registers' QN nets cost a path to
   ``creq_count[31]`` 13 ps and took the worst setup of the core from +33.4
   to +21.6 ps. Setup repair with a margin of 40 ps, allowed to change only
   new cells and touched nets, buffered them off the path (10 buffers) and
   gave +33.4 ps back.
#. The first routing let the router work on the whole core: it rerouted 557
   untouched nets, 8 clock nets among them, to clear its own violations, and
   sign-off counted 719 nets rerouted against the goal of 270. The routing
   stage now holds every untouched net as fixed special wiring, apart from
   those with M1 or M2 wires within 0.3 um of a new cell, whose pins would
   otherwise be shut in (the router stopped with DRT-0073 on an AND4 when
   none were free). Clock nets are always held. That left 65 untouched nets
   rerouted.
#. The equivalence check against the synthesized patched RTL failed on 19
   registers. The RTL held ``turn_local`` when it was not toggled, while the
   netlist's hold path reads the register's QN and so took the turn in
   force, and the new write and read terms were not gated by the registers'
   reset. The patch now lets the register take the turn in force in every
   cycle it is not toggled, which changes nothing in weighted order, and the
   ECO gates both terms with ``core_reset_regs``. Equivalence then passed.
#. Assembling the routes by reading DEF into a new database put the supply
   pins first, so the abstract wrote them in another order than release
   1.2's. The routing stage now works on the placed database itself and
   gives the held nets their own wires back, and the core's LEF is byte for
   byte that of release 1.2.

Result
======

.. image:: pictures/voq_core_eco_routed.png
   :alt: routed core of revision 2
   :width: 400

The picture is the routed ECO core, drawn by the ECO's final stage. The
release run of release 1.3 rebuilt the ECO from a clean clone of commit
0716cd1 into a byte-identical layout, and its sign-off of the ECO's
configuration passed all 32 checks (*Release 1.3* run record). The figures
below come from a sign-off run on an earlier incremental build, whose DEF
differed only in the names of four new nets, and the release run gave the
same ones (setup +45.4 ps, hold +9.2 ps, 85 cells added, 223 nets rerouted).

Sign-off of the ECO's configuration without the bench groups
(``--only logic,timing,layout,decks,levels,goals``, build/signoff/eco-layout2)
passed every check that ran. Its goals check could not judge the three bench
figures, which that run did not measure.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 71 s
    PASS  frozen       6 of 6 items passed, 77 s
    PASS  slack        39 of 39 items passed, 93 s
    PASS  rtl          6 of 6 items passed, 124 s
    PASS  routing      6 of 6 items passed, 244 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  drc          3 of 3 items passed, 819 s

==========================  ========  =========  ========
Frozen figure               Estimate  Goal       Measured
==========================  ========  =========  ========
cells added                 ~81       160        85
cells removed               0         0          0
cells resized               0         0          0
cells moved                 0         0          0
nets rerouted               ~135      270        223
==========================  ========  =========  ========

The 85 cells are 62 logic cells (the reset gating of step 4 added one), 19
slew buffers that repair put on the long new nets and the data registers' QN
nets, and 4 setup buffers. The
223 nets are 85 new nets, 73 that gained or lost a pin and 65 untouched nets
beside new cells. 105 fill cells gave way to new cells.

Worst paths through the changed logic, SS, the flow's own extraction, before
the ECO and after it (``reports/eco_before.rpt``, ``eco_after.rpt``):

=============================================  ========  ========
Path                                           Before    After
=============================================  ========  ========
from ``turn_local`` (through the OA21), setup  +394.1    +359.3
into ``turn_local``, setup                     +125.7    +123.9
into ``reg_rdata[1]``, setup                   +128.9    +71.3
into ``local_weight[5]``, setup                +206.1    +114.1
from ``turn_local`` to an offer slot, hold     +40.5     +39.5
into the slices' offer and credit pins, setup  +760.4    +757.8
worst of the core, setup / hold (FF)           +33.4 /   +34.7 /
                                               +10.0     +10.0
=============================================  ========  ========

The merged pick reads the turn only through the OA21, and every other input
of the pick is unchanged, so its paths from the offer registers to the slices'
credit pins moved by under 5 ps. Sign-off gives the ECO core +45.4 ps of setup
and +9.2 ps of hold (release 1.2's core: +50.2 and +9.2).

The own checks ran on the ECO layout with the slice of release 1.2, on the
parasitics of that sign-off run (build/checks-eco): the scan shift through
all 40 chains, the four-state reset check and the ring stage passed, and
flat timing gave +31.3 ps of setup and +9.2 ps of hold (release 1.2: +32.4
and +9.2), with a least slice budget margin of 172.8 ps.

Testbench
=========

The strict-priority cases were written from the interface as a patch of the
testbench and run in the errors run (``+test=errors +priority``), because the
bench may have no thirteenth run. They first measure weighted turns at 1:1
for contrast, then hold each priority with both paths backlogged in every
slice, leave it for 1:3 and 3:1, run each path alone, and hold every local
command by shaping under local priority. A window is judged only from the
write's response on, so every command in it was picked under the new
weights.

=========================================  =====  ======  =====
Window (local : fabric)                    Local  Fabric  Edges
=========================================  =====  ======  =====
1 : 1                                      59     60      119
1 : 0, through a refused write of two 0    666    0       666
0 : 1                                      0      133     133
1 : 3, after fabric priority               30     89      119
3 : 0                                      99     0       99
3 : 1, after local priority                90     29      119
3 : 0, every local command held by shaping 0      100     100
3 : 0, shaping lifted                      266    0       266
=========================================  =====  ======  =====

The patched bench on the RTL of revision 1 (``make eco-bench-rev1``, the
errors run alone, 7 min 54 s with its build) failed as it must:

.. code-block:: text

    ERROR 13481000 cycle 12124: top STATUS[9] after one weight of 0: hop 0 address 00000002 reads 00000201, expected 00000000 (mask 00000200)
    ERROR 35593000 cycle 32008: top ID: hop 0 address 00000000 reads 564f5101, expected 564f5102 (mask ffffffff)
    ERROR 36909000 cycle 33192: fabric weight 0, through a refused write: 333 commands of the path of weight 0 while the other path was backlogged
    ERROR 37205000 cycle 33458: local weight 0: 66 commands of the path of weight 0 while the other path was backlogged
    ERROR 37744000 cycle 33942: fabric weight 0 after weighted turns: 74 commands of the path of weight 0 while the other path was backlogged
    BENCH FAIL

The planted fault of the ECO's configuration, in which the turn in force
ignores a local weight of 0, fails the same run with ``local weight 0: 66
commands of the path of weight 0 while the other path was backlogged``; the
sign-off faults check passed on it. The mirror fault, which ignores a fabric
weight of 0, failed it too, in the bench writer's own runs. A fault that
lets the arbiter see held local commands as offers failed the run on the
reference model's check of an empty command, in the shaping case.

The twelve runs took 32.1 s together on revision 2 in one sitting (34.1 s
for release 1.2's bench in the same sitting) and 34.3 s in a loaded one. The
errors run grew by about 0.9 s, from 32 to 41 us of simulated time, mostly
ring accesses of 16 table writes.
