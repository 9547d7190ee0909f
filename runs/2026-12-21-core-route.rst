Core clock structure, routing and sign-off of the routed core
=============================================================

The core was taken from its netlist through placement, the clock structure,
routing, fill and the assembled GDS with ``make route-core gds-core`` (four
threads, eight for detailed routing), against the routed slice's abstract and
timing views, and sign-off then ran with ``--only
slack,electrical,clocks,placement,routing``. Run 1 used the slice of the
morning's netlist, and runs 2 and 3 the slice of the next one. From the
netlist to the assembled GDS took two and a half minutes, with detailed
routing at 1.5 GB at most.

Clock structure
---------------

``core_clk`` runs from its west pin on a trunk of four BUFx16f to the tap at
the centre of the spine (140 um), and from there on four branches of two
BUFx12 each to the slices' clock pins, which it reaches 193 ps after the pin
at SS. One more buffer at the tap carries the top's own 3,316 sinks, on a
tree that the tree builder balances across the clock gates. ``ring_clk`` has
the same structure.

The slices' registers sit a further 198 ps inside (``core_clk``, mean at SS,
from the slice's routed timing view), so the top's registers must see their
clock about 390 ps after the pin. The local tree alone arrived at 308 ps in
the first trial, and delay buffers ahead of its root close the gap:

=====================================  ==============  ==============
Mean register arrival at SS (ps)       top's own       slices'
=====================================  ==============  ==============
trial, local tree alone                308.0           389.0
trial, three BUFx4 ahead of the root   382.0           388.6
run 3, ``core_clk``                    386.8           392.2
run 3, ``ring_clk``                    239.3           239.0
=====================================  ==============  ==============

In the trial the balance swung back and forth on ``ring_clk``, because a
BUFx4 step (about 24 ps) is wider than the window of 16 ps. The side is now
chosen once, and buffers are added while the gap is over half a step.
Sign-off's clocks group passed in run 3 with 18 ps of skew, 11 ps of port
skew and 24 ps of clock slew at TT.

Routing
-------

The slices close M1 to M6 over their area, so the top routes in the spine
and the channels, and on M7 over the slices. The tightest gcells lie in the
spine where the slices' pins meet it: 116% of their tracks without
adjustment, 113% with a tenth of M2 to M6 held back. After repair one or two
gcell edges on M2 stayed a track or two over the adjusted capacity, within
the held-back tenth, and detailed routing ended with no violations in every
run.

Port buffers and hold
---------------------

Run 2 failed electrical on 13 inputs (``core_rst_n``, ``ring_in_data`` and
others) that meet logic without a buffer. As in the slice, the clock stage
now buffers every switching input, and run 3 passed electrical with 13 of 13
items. Run 3 also takes the slice's hold repair on the extracted wires after
detailed routing, which raised hold at FF from 6.5 to 13.3 ps.

Worst paths
-----------

.. code-block:: text

    fail setup/func/SS: -0.045333 ns (at least 0), scan_en to
    u_slice_se/scan_en; 2 of 19319 endpoints miss, by 0.0902 ns in all

In runs 2 and 3 every failing end is ``scan_en`` into ring-clock registers of
the east slices, under the core-to-ring ``set_max_delay -ignore_clock_latency`` of
1,111 ps. The input delay of ``scan_en`` counts from the mean arrival of
``core_clk`` (about 400 ps at SS), and that latency stays in the path although
the exception ignores clock latency. The constraint needs a change, so the
layout leaves it as it is.

Results
-------

Run 1 has the flow's own figures on extracted parasitics, runs 2 and 3
sign-off's. The slices are timed by their views, so paths inside them are
not part of these figures.

============================  ==========  ==========  ==========
Item                          run 1       run 2       run 3
============================  ==========  ==========  ==========
setup WNS, SS (ps)            -6.2        -44.9       -45.3
setup TNS, SS (ps)            -14.2       -104.8      -90.2
hold WNS, FF (ps)             +6.9        +6.5        +13.3
router violations             0           0           0
electrical                    not run     FAIL        PASS
clocks                        not run     PASS        PASS
============================  ==========  ==========  ==========

Not checked: flat timing across both levels, drc and lvs of the assembled
GDS, and every group that ``--only`` left out.
