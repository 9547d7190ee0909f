===============================
Salon-VOQ integration notes
===============================

The chip holds four Salon-VOQ cores. Each core (``voq_core``) is a hard block
that contains four placed instances of the hardened slice ``voq_slice``, so you
place the assembled core and never the slices alone. The core's outline comes
from its floorplan script and follows the synthesized area at a width to height
ratio of 1.2:1 (285.12 x 237.60 um on the trial netlist, as given in the
*Salon-VOQ specification*, section Floorplan). What the core does at its ports
is given in the *Salon-VOQ interface*.


Hand-off views
==============

Every view is built by ``make`` from a clean checkout into ``build/``, which is
not part of the repository. The constraints are kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - View
     - File
     - Built by
   * - assembled core GDS
     - ``build/voq_core/6_final.gds``
     - ``make gds-core``
   * - slice GDS, merged into the core GDS
     - ``build/voq_slice/6_final.gds``
     - ``make gds-slice``
   * - slice abstract
     - ``build/voq_slice/abstract/voq_slice.lef``
     - ``make abstract-slice``
   * - slice timing views, SS, FF and TT
     - ``build/voq_slice/abstract/voq_slice_SS.lib`` and the same for FF and TT
     - ``make abstract-slice``
   * - slice mean clock arrival, SS, FF and TT
     - ``build/voq_slice/abstract/voq_slice_SS.latency`` and the same for FF and TT
     - ``make abstract-slice``
   * - core netlist
     - ``build/voq_core/6_final.v``
     - ``make route-core``
   * - slice netlist
     - ``build/voq_slice/6_final.v``
     - ``make route-slice``
   * - core parasitics (SPEF)
     - ``build/voq_core/6_final.spef``
     - ``make route-core``
   * - slice parasitics (SPEF)
     - ``build/voq_slice/6_final.spef``
     - ``make route-slice``
   * - constraints, functional mode
     - ``constraints/voq_core.func.sdc``
     - kept in the repository
   * - constraints, scan shift mode
     - ``constraints/voq_core.shift.sdc``
     - kept in the repository
   * - core abstract (LEF)
     - none
     - not built yet
   * - core timing views
     - none
     - not built yet

The core's netlist and parasitics hold the top's own logic with the slices as
instances. For flat timing of the assembled core you need the slice's netlist
and parasitics as well, read once for each of the four instances. The SRAM
model of the kit has no layout, so its cells stay empty in both GDS files, and
its timing view is typical only, so every timing figure that rests on it is an
estimate.

The constraints take the mean clock arrival at the core's registers from the
sign-off command's SDC procedures, so the chip's timing setup must provide an
equivalent. Each port budget below counts from that arrival.


Clocks, resets and modes
========================

The chip top must provide these inputs at the core's west edge.

===============  ==================================================================
Input            Requirement
===============  ==================================================================
``core_clk``     900 MHz (1.111 ns) in the functional mode, 100 MHz in scan shift
``ring_clk``     250 MHz (4.0 ns), asynchronous to ``core_clk``, 100 MHz in scan
                 shift
``core_rst_n``   active low, asserted asynchronously, released at any time; the
                 core synchronises the release
``ring_rst_n``   as ``core_rst_n``, for the ring domain
``scan_en``      0 in the functional mode, 1 in scan shift
``test_mode``    0 in the functional mode, 1 in scan shift
===============  ==================================================================

Keep both clocks running during either reset. Each reset can be applied alone,
and what the ports do meanwhile is given in the *Salon-VOQ interface*, section
Resets. Both reset inputs are timed as asynchronous paths of at most one core
period from the pin. In test mode the reset synchronisers take the reset
straight from the pin, so that scan controls their flops.

The core has 40 scan chains, 8 in each slice and 8 in the top. Bits
``[8k+7:8k]`` of ``scan_in`` and ``scan_out`` belong to slice *k* and bits
``[39:32]`` to the top.


Port budgets
============

The budgets are the delays outside the core, measured from the core's mean
clock arrival. Every minimum delay is 0. The core is timed with inputs driven by
``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF.

==================================================  ==========  ==================
Ports                                               Clock       External delay
==================================================  ==========  ==================
``enq_*``, ``fgrant_*``, ``lgrant_*``               core_clk    500 ps
(``enq_ready`` too)
``deq_*`` (``deq_ready`` too)                       core_clk    440 ps
``creq_*`` (``creq_ready`` too)                     core_clk    610 ps
``ring_in_*``, ``ring_out_*``                       ring_clk    2.0 ns
``scan_*``, functional mode                         core_clk    40% of the period
every port, scan shift                              both        40% of 10 ns
==================================================  ==========  ==================

All functional and scan ports sit at the spine's west end, except the dequeue
and request ports at its east end. Nothing crosses the north or south edge.


Power
=====

The core carries its own power mesh on M8 and M9, with straps 1.6 um wide at a
pitch of 10 um on each layer, and uses M1 to M7 for signals. The chip top
connects bumps straight onto the M9 straps. Each rail has its bumps on a 40 um
grid over the whole core, with the VSS grid shifted by half a pitch in both
directions from the VDD grid, and each bump's 16 um pad feeds the M9 straps of
its own rail beneath it. ``make pdn-core`` writes these feed points to
``build/voq_core/reports/power_sources.toml``.

The static IR-drop limit of 2.5% per rail is shared out between the levels,
because their drops add: 1.5% in the top (9.45 mV at 0.63 V) and 1.0% in each
slice (6.3 mV), with each SRAM taken at 4 mW. The core's analysis takes the
bumps as ideal sources, so any drop in the package and bumps falls outside these
shares and belongs to the chip's own budget.
