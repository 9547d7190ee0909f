Core global-route congestion
============================

The core of commit b681c4d, as the clean sign-off run built it, ended its
last global route with 250 gcell edges over the adjusted capacity, nearly
all of them horizontal:

::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M2        313542    96235      30.69%       1 /  0 /  40
    M4        315864   150334      47.59%       1 /  0 / 175
    M6        205694    94642      46.01%       1 /  0 /  35
    Total    3026312   470336      15.54%       3 /  0 / 250

Detailed routing finished without a violation, so no edge was short of real
tracks. The picture draws the router's overflow markers of that run (yellow
one track over, orange two or three, red four or more) over the die and the
four slices (blue). It was drawn by ``flow/congestion_picture.py``, which the
core's routing stage now runs on every build.

.. image:: pictures/core_congestion_before.png
   :width: 500

Where and why
-------------

Every marker lies in the spine, between x = 80 and 185 um, under the source
queues and the merged arbiter, where the offers of all four slices meet. The
markers stand in columns about 4.3 um apart. Of the 865 markers, 537 lie
within one gcell of an M5 strap of the top's grid, which stood at a pitch of
4.32 um with offset 1.0 um; by chance about a quarter would. Each M5 strap
brings a stack of vias down to the M2 rail of every row, and the landing
shapes of those stacks block the horizontal tracks on M2 and M4 beside the
strap. The top's east-west wiring has only the spine's horizontal tracks,
because the slices take M1 to M6 over their own area, so the grid's columns
cut exactly the capacity that the spine needs. The cause is the power grid of
the floorplan, not the placement.

Fix
---

The top's M5 and M6 straps now stand at 8.64 um, the pitch of its M7 straps,
which halves the via stacks in the spine. The slices' grids are unchanged.

=============================================  ========  ========  ========
Layout (core)                                  Overflow  Setup     IR drop
=============================================  ========  ========  ========
b681c4d, clean sign-off run                    250       +8.6      0.92%
fixed ring-chain ends, straps at 4.32 um       49        +18.6     n.r.
the same, straps at 8.64 um                    8         +37.9     0.64%
=============================================  ========  ========  ========

Overflow is the last global route's total of the routing stage. Setup is in
ps at SS: sign-off's for b681c4d, and the routing stage's own report after
its repair on the extracted wires for the other two, built on the RTL of
b681c4d. IR drop is the worst static drop of the top's share, from sign-off
(``--only grid,ir`` for the last row), against the top's 1.5%. The second
row's own change, the fixed ends of the ring-clock scan chains, moved the
placement enough to take the overflow from 250 to 49 on its own, so the
grid's effect is read between the last two rows.

.. image:: pictures/core_congestion_after.png
   :width: 500

The wider strap pitch lengthens the M2 rail between feeds in the spine from
4.32 to 8.64 um. The drop of 0.64% in the last row was read on the layout of
the RTL of b681c4d. On the final layouts sign-off reads 0.89% on VDD and 0.92%
on VSS, with the worst points over the slices (at x = 211 um, y = 24.6 and
208.4 um), not in the spine, so the spine's straps do not set the top's
worst drop.
