Closure at the locked outline
=============================

This record covers the changes made after the clean sign-off of commit
b681c4d, each with its cause and fix, and the layouts that they gave. The
RTL changes have records of their own (*Shaping hold*, *Reset distribution*),
and so do the congestion fix (*Core global-route congestion*), the testbench
audit (*Bench audit*) and the hand-off views (*Hand-off views and the figures
on the final netlists*).

Locked outline
--------------

The core's outline joined the locked limits as a goal, at most 65,304 um².
Both floorplan scripts derived the outline from the synthesized area, so any
change of cell area would have moved it. They still derive it and print it,
then take the frozen sizes. On the final RTL the slice's derivation gives
129.600 x 105.84 um and the frozen 131.328 x 103.68 um is kept. The change of
cell area is absorbed inside the outline:

=====================================  ==================  ==================
Slice                                  b681c4d             final RTL
=====================================  ==================  ==================
cell area, SRAMs left out              5,994.9 um²         6,061.3 um²
starting utilization of the rows       52.83%              53.32%
=====================================  ==================  ==================

The reset distribution alone took the slice to 6,088.9 um² (53.53%, outside
the own target's 53 +/- 0.5%), because synthesis mapped the slice's logic
differently once each unit had its own reset. The ring node's third confirm
cycle and the shaping change came after it, and synthesis of the final RTL
gives 53.32%.

Ring-clock scan chain ends
--------------------------

Stitching by location moved the end of each ring-clock chain with every
placement. The crossing entries named one layout's flops, and the core's
entry covered the whole ring node (``u_ring_node.*``) and every slice scan
output. The stitching script now takes a register name for a clock: that
clock gets exactly one chain, on the level's highest free scan pair, and the
chain ends on the named register. Both levels name the ring node's output
frame register, so the ring-clock chain is chain 7 in a slice and chain 39
in the top:

.. code-block:: text

      chain 0: core_clk, 926 flops
      chain 7: ring_clk, 90 flops
    ...
      chain 38: core_clk, 831 flops
      chain 39: ring_clk, 109 flops

The static entries now name ``u_ring_node.ring_out_frame`` and the slices'
``scan_out[7]`` as sources, and exactly ``scan_out[7]``, ``scan_out[15]``,
``scan_out[23]``, ``scan_out[31]`` and ``scan_out[39]`` at the core. The
crossings check passed with them at both levels on three layouts since
(7 of 7 at the slice, 9 of 9 at the core), and the scan shift check found
every chain.

Ring access under a core reset
------------------------------

The ring access model, brought to the RTL's reset behaviour, failed on the
frozen RTL: a core reset in the last core cycle before the ring side copies a
read's reply can make it answer status 01 with the cleared data 0, when the
first synchroniser stage resolves to the old acknowledge on the next edge.
The ring side now confirms the acknowledge on three edges after the copy,
which adds one ring cycle to each access, and the model passes (440,990
states). The case needs a force on a synchroniser stage inside the design,
which the sign-off bench may not hold, so ``make ring-stage`` runs it on the
RTL, among the own checks. It failed on a copy of the frozen ring node with
8 errors (status 01 with data 0 at each of the four offsets) and passes now.

Slice budgets and sizes
-----------------------

The slice constraints derived the budgets from the plan's 100 x 78 um slice
and 100 um of wire, and the specification's Sizes table gave the trial
netlist's outline. ``make station-distances`` now reads the routed core and
traces every slice port to the top's register at its other end. On the
layouts of b681c4d the largest distance was 40.6 um in every context, and
the longest ring hop 172 um. The specification, section Slice port budgets,
now derives the budgets once from these distances and from the flat run's
top-side figures, and its Sizes table gives the frozen outline. The slice
constraints keep only the figures.

Shaping runs and the planted fault
----------------------------------

The sign-off command's faults check failed twice on the final layouts (a
release run of the core, ``--out build/signoff/release-probe-core``). The
dequeue output-stage fault no longer applied, because the dequeue queue now
takes its own reset copy; the patch was brought to the new RTL. The fault
that removes the shaping hold (``port_held <= over_rate``) was not caught:

.. code-block:: text

    fail shaping_hold_off: no item of bench:run/test=shaping_ports went from pass to fail
    figures: ... bench_shaping_open_port_per_cycle=0.2496

On the RTL of the shaping-hold branch the same fault had brought the open
port to 0.18. The ring access's third confirm cycle and the reset copies
came after that run, and with them the shaped ports' offers no longer fill
the source queue in this run. Six backlogged queues for each shaped port in
place of two did not help (0.2475 with the fault). A new case shapes the
other 15 ports of slice 2 to rate 0 with a burst of one quantum before their
traffic starts. As a run of its own it failed with the fault (0.2183), but
it also failed without it:

.. code-block:: text

    shaping_ports: 15 ports shaped, cycles 6415 to 7015, open ports 0.2633 0.2633 0.1967 0.2633 a cycle
    ERROR 7801000 cycle 7015: an open port fell to 0.1967 commands a cycle, expected 0.25

The sign-off bench holds at most 12 runs, so the case is now the first phase
of ``test=shaping_ports``, which therefore fails too. In that run the first
phase leaves the open port 0.2017 commands a cycle, and the run's later
phases, which now start with the shaped ports' queues still backlogged,
0.0750:

.. code-block:: text

    shaping_ports: 15 ports shaped, cycles 6415 to 7015, open ports 0.2617 0.2617 0.2017 0.2633 a cycle
    shaping_ports: 8 ports shaped, cycles 12543 to 12943, open ports 0.3100 0.3100 0.0750 0.3100 a cycle
    FIGURE shaping_open_port_per_cycle 0.0750

So the hold does not keep the open port's share in this case, which the
interface claims. The run stays in the bench as a listed miss, with the
gate-level and mutant checks that repeat it and the core's level check that
follows the slice's open sign-off. The fault stays listed: its run now fails
without it, and before the new phase that run did not catch it.
The design review gives the case as R3-5 (high, open); its cause was not
analysed. The same review found R3-1 and R3-2 (high) by reading: one port at
a rate of 0 can stop every shaped port of the core, and each end of a hold
lets the parked queues take the slice's local selections again.

Five worst setup paths
----------------------

At SS in the functional mode, from the sign-off reports (``timing/func/SS``)
of the clean run of b681c4d and of the sign-off subsets on the final layouts:

.. code-block:: text

    slice, b681c4d
      +53.5  fgrant_index_pin[1] -> u_select.local_turn[3]
      +57.3  gen_bank[2].u_controller.s0_row[5] -> gen_bank[3].u_controller.s3_dequeue
      +58.3  gen_bank[2].u_controller.s0_row[5] -> gen_bank[3].u_controller.s0_row[6]
      +59.3  gen_bank[2].u_controller.s0_row[5] -> u_select.credit_count[1][2]
      +59.5  gen_bank[2].u_controller.s0_row[5] -> u_select.u_arbiter_local.pointer[4]
    slice, final
      +30.0  gen_bank[1].u_sram.u_macro -> gen_bank[1].u_controller.s2_read_poison
      +34.1  gen_bank[0].u_sram.u_macro -> gen_bank[0].u_controller.s2_read_poison
      +34.2  gen_bank[3].u_sram.u_macro -> gen_bank[3].u_controller.s2_read_poison
      +44.9  u_ring_node.reg_address[12] -> u_regs.threshold2_quantum[22]
      +45.5  gen_bank[2].u_controller.s3_entry[24] -> gen_bank[2].u_controller.s4_entry[23]
    core, b681c4d
       +8.6  creq_ready -> u_creq_queue.stored[2]
      +20.6  u_regs.rate[80] -> u_shaper.bucket[159]
      +20.8  u_regs.rate[80] -> u_shaper.bucket[153]
      +21.8  u_regs.rate[80] -> u_shaper.bucket[162]
      +22.8  scan_en -> u_slice_sw
    core, final
      +24.8  creq_ready -> u_creq_queue.stored[2]
      +34.7  creq_ready -> u_creq_queue.stored[1]
      +42.7  creq_ready -> u_creq_queue.out_data[1]
      +43.2  creq_ready -> u_creq_queue.out_data[11]
      +43.5  creq_ready -> u_creq_queue.out_data[9]

The report lists the worst paths of each path group, so these are the worst
five over those paths. Sign-off's own worst core path at b681c4d was the
``creq_ready`` input, not the reset path that the routing stage's report had
named, whose repair on the global routes the stage took back. No reset path is
among the worst at either level now. The slice's worst paths are now the
SRAM's read into the poison check, which rests on the SRAM's typical-only
view and is an estimate.

Final layouts
-------------

Both levels were built at ``THREADS=4`` from the final sources, and signed
off in parts before the whole run (``--only`` with slack, clocks,
electrical, crossings, equiv, rtl, structure, size, rebuilt, placement and
routing, and at the core also goals, each level in its own folder). Every
check passed but the core's goals, whose area goal passed while its three
testbench goals had no figure, since the bench was not part of that run. The
flat run read those parts' parasitics:

==========================================  ===============  ===============
Figure                                      b681c4d          final layouts
==========================================  ===============  ===============
slice setup / hold at FF (sign-off)         +53.5 / +12.0    +30.0 / +11.8
core setup / hold at FF (sign-off)          +8.6 / +9.1      +24.8 / +9.2
flat setup at SS / hold at FF               +8.5 / +9.1      +15.4 / +9.2
slice budget least margin                   161.7 ps         150.1 ps
port-register insertion spread / skew       18.5 / 17.9 ps   29.7 / 34.5 ps
core global-route overflow                  250              2
slice starting utilization                  52.83%           53.32%
==========================================  ===============  ===============

The reference model keeps each queue's credit and bytes and leaves the order
of commands free, so the shaping hold needed no change to it. The new runs'
own checks judge the rates, and the model judges every table read-back.

Clean sign-off run
------------------

``make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"`` ran in a clean
clone of commit 109c50f. The flow and the hand-off views took about 4
minutes, and every netlist, GDS and view came out byte for byte as in the
incremental build. The run gave:

.. code-block:: text

    SIGNOFF OPEN voq_slice (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN voq_core (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, faults
    own checks: PASS

Every open item is a row of ``signoff/pending``: the failing run
``test=shaping_ports``, the checks that repeat it (coverage and mutants stop at
it), the core's level check, which follows the slice's open verdict, and the
planted fault that removes the shaping hold. An earlier start of the same run
stopped on two things that the probes had not shown: the design check allows
at most 12 bench runs, so the new case became the first phase of
``test=shaping_ports``, and the coverage check errs on a failing run until it
is listed.

========================================  ================  ================
Figure                                    Slice             Core
========================================  ================  ================
setup at SS                               +30.0 ps          +24.8 ps
hold at SS / TT / FF                      +26.6 / +18.3 /   +30.1 / +16.4 /
                                          +11.8 ps          +9.2 ps
static IR drop, worst rail                0.34%             0.92%
power on the workload (TT)                40.98 mW          170.45 mW
cells as placed                           56,621            29,348 (own)
die area                                  13,616 um²        65,303 um²
========================================  ================  ================

The flat run gave +15.4 ps of setup at SS and +9.2 ps of hold at FF, a least
slice budget margin of 150.1 ps, an insertion spread of 29.7 ps and a skew of
34.5 ps at the port registers. The SLVT share is 11.1% over all levels.
``make netlist-figures`` on the same netlists (byte for byte those of this
run) gave 1.0000 dequeue commands a cycle, 11 cycles from grant to dequeue
command and an eligibility loop of 5 cycles, each run ending in BENCH PASS.
The core's global route after repair had 2 overflowed edges:

.. image:: pictures/core_congestion_final.png
   :width: 500

Release runs
------------

In the same clone, with the recorded figures of this run in place (those of
commit a861949), ``signoff run --release`` ran on each level. A release
counts every listed item as failed, so both levels fail on exactly the items
that ``signoff/pending`` lists, and every other check passes, the record of
the main figures among them (19 of 19 at each level):

.. code-block:: text

    SIGNOFF FAIL voq_slice (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF FAIL voq_core (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels, faults

Release 1.0 is therefore commit 109c50f with these misses listed, not signed
off.
