Reset distribution
==================

In the sign-off of the slice sized by its rows, the core's worst setup path
(+8.6 ps at SS) ran from the core reset synchroniser's output register to the
register read data. One flop drove the core reset to every unit of the top,
and an AND gate after it, which added the slices' readiness, drove the
datapath reset. The synthesized core of commit decad8a shows the tree:

.. code-block:: text

    u_core_reset_sync.g_stretch.stretched   2 loads
      AND2x4 (datapath reset)               128 loads, 925 pins after 4 buffers
      INVx1 -> INVx1 -> INVx6               fanout 16, 20, 144 on the way to u_regs.reg_rdata[21]

The slice had the same form at its pin. Its ``reset`` register reached 4,370
pins through 22 buffers and inverters.

Commit c775581 replaces each of these registers by one copy for each unit, all
fed from the same value in the same cycle (specification, section Reset
distribution). Synthesis keeps the copies, because its script keeps every
register under its source name, so the synthesis script did not change.

Synthesis
---------

Both levels were synthesized with ``make synth-slice`` and ``make synth-core``
(four threads, medium effort, LVT, SS) on commit decad8a (before) and c775581
(after). Both cores were synthesized against the routed slice's timing view of
decad8a, so the core figures take the slice's pins as they were before. Timing
is read without wires and with ideal clocks (``netlist_timing.rpt`` and the
same script's five worst endpoints), and synthesis's own estimate of the layout
is given as it printed it.

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
slice cells                         46,734        48,041
slice flops                         6,575         6,590
slice area, SRAMs included          7,095.7 um²   7,189.6 um²
slice worst setup, no wires         -11.85 ps     +19.22 ps
slice, synthesis's layout estimate  -45 ps        -14 ps
slice worst path from a reset       +346.9 ps     +479.9 ps
core cells (own)                    21,503        21,604
core flops (own)                    6,179         6,198
core worst setup, no wires          +124.53 ps    +113.55 ps
core, synthesis's layout estimate   +13 ps        +5 ps
core reset to register read data    +389.8 ps     +438.1 ps
==================================  ============  ============

The slice gained 1,307 cells (2.8%) and 94 um² (1.3%) for 15 flops. Its
netlist differs beyond the copies, since synthesis gave 3,107 flops a
synchronous-reset form against 3,710 before, and its worst paths (the enqueue
credit return and the bank controllers' S0) gained 31 ps. The core's five
worst endpoints are shaping bucket bits before and after. Their 11 ps loss lies
in the bucket arithmetic, which the change does not touch, and is taken as
synthesis noise.

The five worst setup endpoints of ``core_clk``, without wires, in ps:

==========================================  ======  =========================================  ======
Slice, before                               Slack   Slice, after                               Slack
==========================================  ======  =========================================  ======
``enqueue_returns[2]``                      -11.85  ``enqueue_returns[2]``                     +19.22
``enq_credit``                              -3.65   ``gen_bank[2].u_controller.s0_amount[0]``  +33.15
``enqueue_returns[3]``                      -2.12   ``gen_bank[3].u_controller.s0_row[1]``     +33.37
``gen_bank[1].u_controller.s0_amount[3]``   -1.19   ``gen_bank[3].u_controller.s0_row[5]``     +33.94
``gen_bank[1].u_controller.s0_amount[17]``  +1.50   ``enqueue_returns[1]``                     +34.64
==========================================  ======  =========================================  ======

=======================  =======  ========================  =======
Core, before             Slack    Core, after               Slack
=======================  =======  ========================  =======
``u_shaper.bucket[77]``  +124.53  ``u_shaper.bucket[46]``   +113.55
``u_shaper.bucket[71]``  +124.65  ``u_shaper.bucket[47]``   +113.58
``u_shaper.bucket[73]``  +124.77  ``u_shaper.bucket[105]``  +114.67
``u_shaper.bucket[80]``  +124.77  ``u_shaper.bucket[32]``   +114.71
``u_shaper.bucket[76]``  +125.06  ``u_shaper.bucket[36]``   +114.71
=======================  =======  ========================  =======


Fanout of the copies
--------------------

Loads are the pins on a copy's own net, and pins the loads reached through
its buffers and inverters, in the synthesized netlists of c775581.

============================  ======  ==========  ============================  ========  ========
Core copy                     Loads   Pins        Slice copy                    Loads     Pins
============================  ======  ==========  ============================  ========  ========
``core_reset_station[k]``     9       28          ``core_reset_pins``           23        23
``core_reset_regs``           13      256         ``core_reset_node``           85        90
``core_reset_node``           88      96          ``core_reset_regs``           7         251
``datapath_reset_west``       27      44          ``core_reset_fabric_grants``  56        56
``datapath_reset_source[k]``  1 to 4  189 to 206  ``core_reset_local_grants``   51        51
``datapath_reset_arbiter``    6       10          ``core_reset_enqueues``       28        67
``datapath_reset_shaper``     69      157         ``core_reset_bank[b]``        23 to 29  29 to 33
``datapath_reset_deq``        11      15          ``core_reset_select``         32        3,123
``datapath_reset_requests``   53      136         ``core_reset_request_gen``    23        935
``datapath_reset_status``     1       1           ``core_reset_fabric_offers``  8         8
``ring_reset_ports``          18      18          ``core_reset_local_offers``   12        15
``ring_reset_node``           34      52          ``core_reset_requests``       6         11
``ring_reset_slice[k]``       1       1           ``ring_reset_pins``           9         9
                                                  ``ring_reset_node``           35        60
============================  ======  ==========  ============================  ========  ========

The dequeue selection's copy still drives 3,123 pins, the eligibility bitmaps
and masks, through two levels of 13 buffers. That tree stays inside the unit.

Layout
------

Both levels were then placed, routed and given their views (``make equiv-core``
and ``make route-core``, four threads), the core against the new slice's view.
The flow's own extraction at SS gave:

==============================  ===================  ===================
Figure                          Before (decad8a)     After (c775581)
==============================  ===================  ===================
slice setup                     +47.2 ps             +20.9 ps
slice worst from a reset        n.r.                 +96.8 ps
core setup                      +0.2 ps (reset)      -12.0 ps
core worst from a reset         +0.2 ps              +20.9 ps
==============================  ===================  ===================

The before figures are the flow's lines from the slice-rows record and the last
build of decad8a. No path from a reset copy is the worst at either level now.
In the flow's extraction the core's worst path runs from the ring node's
register address to the register read data, one endpoint at -12.0 ps:

.. code-block:: text

    u_ring_node.reg_address[14]  ->  u_regs.reg_rdata[15]
    launch 442.8 ps, capture 386.2 ps; 10 gates and 7 buffers;
    280 um of wire between ends 38.9 um apart

It ends in the same read multiplexer as the reset path did (``core_reset_regs``
reaches ``reg_rdata[15]`` at +20.9 ps), and its wire runs seven times the
distance between its ends. The slice's worst path, from bank 0's SRAM to its
read poison flag, loses 85 ps to clock skew. Neither path passes a reset copy,
and the layout of one build does not tell whether they come from the change
or from the spread between builds.

Checks
------

``make bench`` passed all 11 runs, ``test=core_reset`` and ``test=ring_reset``
among them, and ``signoff run signoff/voq_core.toml --only lock,design,bench``
passed 2, 14 and 15 items. The equivalence proofs of both synthesized
netlists against the RTL passed (``make equiv-slice``, ``make equiv-core``). The
four-state check passed on the synthesized and on the routed netlists of both
levels (``make xprop-sim`` with ``CHECK_STAGE=1_synth`` and ``6_final``), with
28 control outputs known from cycle 50 to 500, and the scan shift simulation
passed on all 40 chains of the routed netlists (``make scan-sim
CHECK_STAGE=6_final``).

The crossing check (``--only crossings``) first failed at both levels on the
ring-clock scan chain ends, which stitching by location had moved. The slice's
chain now ends on ``u_ring_node.ring_ready``, which the ring node's reset
entry took and failed on, and the core's on ``ring_reset_slice[2]``, which no
entry listed. The chain-end entries were changed to name those flops, and
crossings then passed 7 of 7 at the slice and 9 of 9 at the core. This
layout was built without the stitching change that ends every ring-clock
chain on the ring node's output frame register; with both changes merged
the entries name that register instead (see the record of the ring-chain
ends in the closure run).

Sign-off's timing of the routed core (``--only slack``) passed 39 of 39 items,
with setup at +35.5 ps and hold at +7.3 ps, against +8.6 ps and +9.1 ps in the
slice-rows record:

.. code-block:: text

    PASS  slack        39 of 39 items passed, 218 s
    figures: period_ns=1.111 setup_slack_ns=0.035508 hold_slack_ns=0.007283

Its worst setup path at SS runs from ``creq_ready`` into the credit request
queue (+35.5 ps), and the register address path of the flow's miss reads
+37.8 ps there. No reset copy starts one of its worst paths.

Not run: the whole sign-off of either level, and sign-off's timing of the
slice.
