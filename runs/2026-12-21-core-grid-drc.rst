Static drop and M4 spacing of the routed core
=============================================

The last full sign-off of the routed core failed two groups, static IR drop
on VDD and one drc rule inside the slices:

.. code-block:: text

    fail drop/VDD: 1.6579 % (at most 1.5), 11.6 mV at u_slice_sw (68.688, 24.892)
    fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at
         (125.61, 133.58) in voq_core, (125.58, 133.58), (125.61, 135.88) and 15 more

VSS passed at 1.255%. The core's own layout was not changed. The power-grid
stage was run again for its feed points, the slice was rebuilt from its power
grid to its abstract and GDS against the same netlist (``make route-slice
gds-slice abstract-slice`` with ``-o`` on the slice's netlist), and ``make
route-core gds-core`` with ``-o`` on the core's netlist and the slice's views
then merged the new slice GDS. The slice's abstract and timing views came out
the same as before, so the core's floorplan, placement and routing stayed up
to date. Sign-off ran with ``--only ir,drc,slack,electrical,grid``, on a copy
of the sign-off configuration that carries the new feed points.

Static drop on VDD
------------------

Each bump fed the grid at one point on each M9 strap of its rail under its
16 um pad, at the bump's centre. The VDD bumps stood at y = 20, 60, 100 um and
so on, and the VDD M8 straps lie at y = 7, 17, 27 um and on every 10 um, so
each point lay between two M8 crossings. In ``ir/VDD.current.csv`` each
point's current (up to 4.1 mA) runs north along 6 to 7 um of M9 to the
crossing at 27 um, and none runs south. M9 is thin on this kit (0.4 ohm a
square). The worst slice node lies beside the bump at (67, 20).

The share of each level was found by setting the resistance of the layers
above it near zero and solving again, with sign-off's own script and power:

=========================================  ==========
Layers with resistance removed             VDD drop
=========================================  ==========
none                                       1.66%
M9 and its vias                            0.68%
and M8 with the M8 to M9 vias              0.51%
and M7 with the M7 to M8 vias              0.39%
and the M6 to M7 vias                      0.36%
=========================================  ==========

The M9 leg alone gave about 1% of the drop. M7 and the M6 to M7 vias over the
slices gave 0.15%, so denser M7 or more M6 to M7 vias would gain little. VSS
passed only because its bumps stood 2 um from one of its own M8 straps.

The VDD grid had 84 points and the VSS grid 60, because the VDD bumps started
half a pitch from the die's corner and the VSS bumps a whole pitch. The VSS
array lost a column and a row, since the die is 279.9 um wide, just under the
280 um that a seventh column needed.

The power-grid stage now centres both bump grids on the die together, keeps
every bump whose pad lies on the die, and writes a feed point at each
crossing of its rail's M9 and M8 straps under the pad. The pitch stays 40 um
for each rail, with VSS shifted by half a pitch in both directions. That gives
42 VDD bumps and 35 VSS bumps, because the die's height holds eleven rows at
the half pitch. A VDD pad covers two of its M9 straps and one of its M8
straps, and a VSS pad two of each, so the stage writes 84 VDD points and 140
VSS points.

The same script with these points, before sign-off ran, gave:

==============================================  ======  ======
Feed points                                     VDD     VSS
==============================================  ======  ======
bump centre on each strap (run before)          1.66%   1.25%
crossings under the pad, bumps as before        0.78%   0.99%
crossings under the pad, centred bumps          0.88%   0.88%
==============================================  ======  ======

Spacing on M4 in the slice
--------------------------

Every marker lies inside the slice's own GDS, at the left edge of the two
SRAMs of the east column (``gen_bank[1]`` and ``gen_bank[3]``, placed N at
x = 122.104 um in the slice), so all four slices carry them. The SRAM's LEF
starts its M4 supply stripes 24 nm from its M4 signal pins. The slice's M5
strap at x = 122.092 um crosses the start of each VDD stripe, and its via
lands an M4 pad at 122.159 um. The router's wire into the signal pin beside it
ends at 122.128 um, 31 nm away, where the deck asks for 40 nm. The slice's
abstract already blocks M1 to M6 over its whole area, and the top has no M4
there, so neither a routing blockage at the top nor the abstract could change
it. The west column is mirrored, and no strap crosses the start of its
stripes.

The slice's power-grid stage now removes each supply via whose M4 shape lies
within 40 nm of an SRAM signal pin. It removed 76 vias, all on the VDD
stripes of the east SRAMs. Every stripe keeps its vias to the other three
VDD straps over the SRAM, and every shape of both nets stayed connected.

The slice's flow figures after the rebuild:

==================================  ==========  ==========
Item                                run 4       this run
==================================  ==========  ==========
setup WNS, SS (ps)                  +36.2       +26.5
hold WNS, FF (ps)                   +11.5       +12.1
router violations                   0           0
==================================  ==========  ==========

Run 4 has sign-off's figures and this run the flow's.

Results
-------

The slices are counted at 40.96 mW each, as before. Sign-off finds a
hardened block's power in an earlier sign-off of the same GDS file, and the
rebuilt slice has none yet, so the full run counted the slices at nothing and
read 0.39% on VDD and 0.31% on VSS. Those figures are not valid. The figures
below come from a second run of ir alone, with ``power.macro_mw.voq_slice =
40.96`` added to the copy of the configuration (171 mW in all, as before).

.. code-block:: text

    pass drop/VDD: 0.88286 % (at most 1.5), 6.18 mV at u_slice_nw (68.688, 208.387)
    pass drop/VSS: 0.88271 % (at most 1.5), 6.18 mV at u_slice_se (210.816, 24.596)

============================  ==============  ==============
Item                          before          after
============================  ==============  ==============
static drop, VDD              1.658%          0.883%
static drop, VSS              1.255%          0.883%
feed points, VDD and VSS      84 and 60       84 and 140
M4.S.2 markers                18              0
drc                           FAIL            PASS
ir                            FAIL            PASS
setup WNS, SS (ps)            +34.6           +52.6
hold WNS, FF (ps)             +13.0           +11.6
electrical                    PASS            PASS
grid                          PASS            PASS
============================  ==============  ==============

The slack figures differ only because the run before had the layout from
ahead of the output buffers (the core electrical record). drc ran on the same
135 windows in both runs, and the windows that held the markers are clean.

Not checked
-----------

Sign-off of the rebuilt slice was not run, and its figures above are the
flow's. Until it runs on the new slice GDS, the core's ir needs the slice's
power in ``power.macro_mw``, or it reads the slices as drawing nothing.
The core's drc ran on a sample of its windows, as every run does. A check of
M4.S.2 alone over the whole merged GDS found no marker. Flat timing
across both levels was not run, nor any group that ``--only`` left out.
