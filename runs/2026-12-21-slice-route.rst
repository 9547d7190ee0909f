Slice clock tree, routing and sign-off of the routed slice
==========================================================

The slice was taken from its netlist through placement, the clock tree,
routing, fill and GDS with ``make route-slice gds-slice abstract-slice`` (four
threads, eight for detailed routing), and sign-off then ran with ``--only
slack,electrical,clocks,placement,routing``. The RTL was uncommitted and
changed during the day, so runs 1 and 2 share one netlist (6,579 flops) and
runs 3 and 4 the next one. From the netlist to the routed database took under
two minutes, with detailed routing at 1.8 GB at most. Each sign-off took 14 to
17 minutes, most of it in the clocks group.

SRAM clock pins on the register tree
------------------------------------

The SRAMs' clock pins are taken off ``core_clk`` before the tree is built and
hung on the register tree afterwards. In a first trial each pin was put on
the leaf net of its nearest register. An SRAM clock pin loads 25 fF, so the
BUFx4 leaf that took two of them slowed by about 60 ps, and the input
registers on that leaf arrived late:

.. code-block:: text

    Endpoint: enq_length_pin[4]$_DFF_P_  (hold, SS)
     204.3  clock network delay (propagated)   input reference pin
     305.5  clock network delay (propagated)   capture register
    -126.0  slack (VIOLATED)

Hold repair then added 3,705 buffers. Each SRAM now gets a copy of that leaf
buffer, driven from the same parent net and placed at the SRAM's pins, so its
clock arrives with the leaf's registers. Both trials ran on one placement of
an earlier netlist.

============================  ===============  ==============
After the tree                leaf net shared  own leaf copy
============================  ===============  ==============
hold WNS before repair (ps)   -126.0           -56.8
hold buffers added            3,705            2,201
setup WNS after repair (ps)   +1.4             +6.5
============================  ===============  ==============

The remaining hold repair is mostly on scan paths (QN to SI) between
registers under different clock gates, and on the input ports, whose minimum
delay of 0 counts from the mean clock arrival, so that every input register
sees the tree's 5% early and late derates.

Global routing layer adjustment
-------------------------------

Global routes of the clock tree's database were compared before the stage
was written. Without adjustment no gcell edge overflows, but the arbiter and
bitmaps in the middle of the slice need 108% of their tracks. A tenth held
back on every layer lowers that to 104%, and a quarter leaves overflow that
global routing cannot clear.

==========================  ========  ============================
Adjustment on M2 to M6      Overflow  Tightest gcells
==========================  ========  ============================
0                           0         108%, 0.7% of the die > 100%
0.10 (chosen)               0         104%, 0.5% of the die > 100%
0.25                        45        105%, 0.1% of the die > 100%
0.5, 0.3, 0.2, 0.1, 0.1     82        103%, 0.1% of the die > 100%
==========================  ========  ============================

The netlist of runs 3 and 4 is less crowded: its tightest gcells need 96%.

Port buffers (run 1 to run 2)
-----------------------------

The first sign-off failed one item:

.. code-block:: text

    FAIL  electrical   12 of 13 items passed, 431 s
            fail port_buffers: 32 ports meet logic with no buffer or pad
            between: enq_valid, fcredit, fgrant_valid, lcredit, lgrant_valid
            and 27 more

The clock-tree stage now puts a BUFx2 (LVT) on each of the 115 switching
inputs before the tree is built, and run 2 passed electrical with 13 of 13
items.

Hold after detailed routing (run 3 to run 4)
--------------------------------------------

Run 3 passed, but with 3.2 ps of hold at FF, where the flow had repaired to
8 ps on the global routes. The worst ends are scan paths into the port
registers, whose clock arrives 36 ps after that of the bank controllers:

.. code-block:: text

    Startpoint: gen_bank[0].u_controller.s1_path$_DFF_P_
    Endpoint: lgrant_bytes_pin[9]$_DFF_P_   (SI, FF)
                                        0.0032   slack (MET)

Flat timing of the core reads hold inside a block a few picoseconds worse
than the block alone, so 3 ps would not hold there. A wider margin on the
global routes (14 ps) still ended at 3.1 ps after routing, because the loss
comes from the extracted clock wires. The routing stage now extracts after
detailed routing, repairs hold to 10 ps on those parasitics (789 buffers),
and routes again the 1,755 nets whose pins changed or moved. Sign-off's hold
at FF rose from 3.2 to 11.5 ps at the same setup slack, and detailed routing
again ended with no violations.

Results
-------

Figures are sign-off's, at SS for setup and at each corner for hold, on
extracted parasitics. The SRAM has a typical view only, so paths that touch
it are estimates.

============================  ==========  ==========  ==========  ==========
Item                          run 1       run 2       run 3       run 4
============================  ==========  ==========  ==========  ==========
setup WNS, SS (ps)            +53.4       +49.8       +36.2       +36.2
hold WNS, SS (ps)             +20.7       +21.3       +14.9       +27.1
hold WNS, TT (ps)             +12.3       +12.6       +10.0       +18.2
hold WNS, FF (ps)             +6.4        +6.7        +3.2        +11.5
clock skew (ps)               17.7        20.1        28.4        28.4
port skew (ps)                9.7         10.1        17.8        17.9
clock slew, TT (ps)           37.6        37.1        32.3        32.3
router violations             0           0           0           0
cell area (um²)               7,299       7,241       7,140       7,200
electrical                    FAIL        PASS        PASS        PASS
============================  ==========  ==========  ==========  ==========

Static IR drop was estimated in the router's own analysis at TT with its
default activity and the SRAMs at their Liberty power, fed at the M6 pins: 0.3%
on VDD and 0.3% on VSS for run 4, against the slice's share of 1.0%. The
straps were left as they are, because this estimate gives no reason to widen
them. Sign-off's own ir check, with the workload's activity, was not run.

Not checked here: drc, lvs, antenna, grid, ir, power, sdc and the other
groups that ``--only`` left out.
