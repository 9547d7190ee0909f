Shaping hold for every shaped port of a slice
=============================================

Cause
-----

Design review R2-2 left a residual limit. The top raised a slice's
``port_held`` bit for a port once the port was over rate or two of its
offers waited in the slice's local source queue, but offers that the slice
committed before the bit reached S3 still arrived. With several ports of one
slice at a rate of 0, these offers never left the queue, and once they held
all 12 entries the slice's local path stopped.

Fix
---

The top now also holds every shaped port of a slice while an offer for any
shaped port waits in that slice's source queue or is at its input. The
*Salon-VOQ specification*, section Shaping, counts the cycles from the
source-queue input to S3 and derives a bound of 9 waiting shaped offers,
which leaves 3 entries to the ports that are not shaped. The per-port count
of two waiting offers is dropped, so a port that is not shaped is never held.
The RTL change is commit fbb41ed.

Synthesis
---------

Both netlists were synthesized with ``make synth-core`` (medium effort, LVT)
against the routed slice's timing view of commit decad8a. The baseline is
the build of decad8a. Timing is read at SS by the netlist timing script,
without wires and with ideal clocks, and by synthesis' own layout estimate.

=============================  ============  ============
Item                           decad8a       fbb41ed
=============================  ============  ============
top cells (own)                21,499        20,778
flops                          6,179         5,923
cell area, macros included     36,624 um²    36,511 um²
WNS, synthesis estimate        +13 ps        +11 ps
WNS, netlist without wires     +124.5 ps     +111.0 ps
=============================  ============  ============

The worst path of both netlists is the bucket update of the shaper, from a
``RATE`` register to a ``bucket`` flop, which the change does not touch. The
new flag is far from critical. Its worst path runs from a ``SHAPE_ENABLE``
register through the slot port multiplexer and the OR of 12 slots to a
``port_held`` flop, 566 ps with 506 ps of slack. From the outbound spine
station the worst path to ``port_held`` is 274 ps. The 256 fewer flops are the
per-port counts of the four local source queues.

.. code-block:: text

    u_shaper.bucket[205]$_DFF_P_/D   required 1072.9  arrival 961.9  slack 111.0
    u_regs.shape_enable[9] -> u_shaper.port_held[15]   arrival 566.1  slack 506.5

The routed WNS of the core (+8.6 ps in the slice-rows run) was not measured
again. The flow was not run on this RTL.

Simulation
----------

``make bench THREADS=4`` passed all 11 runs on fbb41ed. The ``shaping`` run
measured 0.9267 commands a cycle for the other ports of slice 1 and 2.007
bytes a cycle for shaped port 3.

A directed run outside the testbench, not kept in the repository, loaded every
queue with a large backlog (slices 0 and 2 fabric, 1 and 3 local) and shaped
2, 8 and then 15 ports to a rate of 0. Figures are local commands a cycle of
each local slice over 2,000 cycles, 1,500 cycles after the step:

=========================  ==============  ==============
Ports at rate 0, burst     decad8a         fbb41ed
=========================  ==============  ==============
none                       0.250 / 0.250   0.250 / 0.250
8, 4,096 bytes             0.250 / 0.250   0.250 / 0.250
15, 4,096 bytes            0.075 / 0.266   0.250 / 0.250
15, 65,535 bytes           0.204 / 0.069   0.285 / 0.215
=========================  ==============  ==============

With 15 ports at rate 0, fbb41ed settles at 0.250 in both slices once the
buckets are empty. A run with ports 0 to 13 at rate 0 and port 14 at 16 bytes
a cycle gave slice 3 only 0.070. Port 14 keeps ending holds there, each end
clears the parked mask, and hundreds of queues of the ports at rate 0 are
selected again. The specification states this limit.

The testbench's ``shaping_ports`` run, which shapes 2, 8 and 15 ports of
slice 2 to a rate of 0 with four queues of the open port backlogged in every
slice, was run on fbb41ed together with the testbench that adds it, outside
this commit. It passed, with the open port at 0.2504 commands a cycle on every
slice at 15 ports (``FIGURE shaping_open_port_per_cycle 0.2500``), and all 12
runs passed. With the hold patched out as in the planted fault, slice 2 fell
to 0.1800 and the run failed.
