Slew and port buffers of the routed core
========================================

The core's sign-off failed the electrical group on two counts, slew at every
corner and one output port without a buffer. Both sit on the scan outputs of
the slices. Each slice's ``scan_out`` pins lie on its spine edge, and the top
joins them either to its own scan chains or straight to a ``scan_out`` port
at the west end of the spine. The clock-tree and routing stages were changed
and run again with ``make route-core gds-core`` (eight threads), against the
same netlist, floorplan, grid and placement, and sign-off then ran with
``--only electrical,slack,clocks,routing,placement``.

The RTL in the checkout carried uncommitted changes to the package and to
core files, which would have started synthesis and a rebuild of the slice.
make was therefore given ``-o`` for the core's netlist and for the slice's
abstract and GDS, so that only the stages after placement ran.

Cause
-----

.. code-block:: text

    fail slew/func/SS: 4 pins over; worst rebuffer737/A 0.3826 ns (at most
         0.32), u_slice_se/scan_out[0] 0.382 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between:
         scan_out[20]

Setup repair after the clock tree had moved the only load of
``u_slice_se/scan_out[0]`` (and of ``u_slice_ne/scan_out[0]``) to a buffer
58 um west of the pin, in the middle of the spine. The slice drives its scan
outputs weakly, so the slew at the pin reached 382 ps at SS. Slew was repaired
only at placement, ahead of that move, so nothing caught it.

``scan_out[20]`` is wired in the RTL to ``u_slice_nw/scan_out[4]``. The flow
buffered only the inputs, and every other output was already driven by a
buffer or an inverter of the netlist, so this port alone met a slice pin with
no cell between.

Fix
---

The clock-tree stage now runs ``buffer_ports`` on the outputs as well as the
inputs. Every output port gets a BUFx2 at its pin (93 of them), including
those fed from a slice, and later repairs keep them. After setup repair the
stage runs ``repair_design`` again, with 20% of the slew limit held back,
because the placement estimate read 358 ps on the failing wire where
extraction gave 394. It covers every net, those driven by a slice pin and
those into a port included. On this layout it put one buffer at the pin of
each east slice's ``scan_out[0]``.

A second ``repair_design`` on the global routes was tried and dropped. There
the router also buffers nets into and over the slices against crosstalk,
which no limit asks for. It added 3,046 buffers, and setup at SS on the
repaired global routes fell from +30 to -61 ps. The routing stage now writes
the slew, capacitance and fanout violators of the extracted design to
``reports/final_electrical.rpt``, and the log gives their counts.

After the change:

.. code-block:: text

    pass slew/func/SS: 0 pins over; worst u_slice_se/scan_out[0] 0.2284 ns
         (at most 0.32)
    pass port_buffers: 0 ports meet logic with no buffer or pad between

The slew that is left at ``u_slice_se/scan_out[0]`` comes from the slice's
own output drive, with the buffer less than 2 um from the pin.

Channel between the slices
--------------------------

The floorplan rounds the east pair's x down to the placement grid. Read from
the routed database, both pairs have a channel of 11.664 um, within the
specification's limit of 12 um:

==========  ====================  ====================  =========
Pair        west slice, x (um)    east slice, x (um)    channel
==========  ====================  ====================  =========
south       3.456 to 133.920      145.584 to 276.048    11.664
north       3.456 to 133.920      145.584 to 276.048    11.664
==========  ====================  ====================  =========

The spine between the pairs is 25.92 um.

Results
-------

Figures are sign-off's on extracted parasitics. The slices are timed by
their views, so paths inside them are not part of these figures.

============================  ==============  ==============
Item                          before          after
============================  ==============  ==============
slew, worst at SS (ps)        382.6           228.4
pins over the slew limit, SS  4               0
ports without a buffer        1               0
setup WNS, SS (ps)            +34.6           +52.6
hold WNS, SS (ps)             +35.7           +33.6
hold WNS, FF (ps)             +13.0           +11.6
port skew, SS (ps)            13.5            16.6
cell area (um²)               4,546           4,627
router violations             0               0
electrical                    FAIL            PASS
============================  ==============  ==============

The output buffers cost 81 um² of cell area. Detailed routing ended with no
violations, and the last global route with no overflow.

Not checked
-----------

This run covered only the five groups named above. The last full sign-off
of the layout before this change also failed drc (18 markers of M4.S.2 near
the north-west slice's spine edge), ir (1.66% on VDD against 1.5%) and
crossings, and those groups were not run here. Flat timing across both
levels was not run.
