First whole sign-off of the slice and the core
==============================================

The routed slice was signed off whole on the layout built from commit b476ab4
(``signoff run signoff/voq_slice.toml -j 10``, 21 minutes), and the core on
the routed top of the same netlist with every group but the function group
and the register-level proof (``--only`` with 24 checks, 21 minutes). Both
ended in SIGNOFF FAIL.

Slice
-----

Every layout, timing and deck check passed: setup +36.2 ps at SS, hold +11.5
ps at FF, no router violation, DRC and LVS clean, static IR drop 0.34% at
40.96 mW. Seven checks failed:

.. code-block:: text

    FAIL  crossings    120 crossings with no [[crossing]] entry: u_ring_node.acknowledge ...
    FAIL  equiv        6575 of 6575 registers' next states differ from the synthesised netlist
    FAIL  coverage     branches: 84.725 % (at least 90)
    FAIL  gatesim      fails from seed3: ring: 1 packets with no access outstanding
    ERROR rtl          read_slang: yosys had not finished after 15 minutes
    FAIL  mutants      all: 43.333 % (at least 85), 13 of 30 caught
    ERROR record       runs/signoff.csv has no row for voq_slice

The crossing list and the scan that layout inserts were missing from the
slice's configuration, so every register compared against the scan-free
netlist; both are now listed. Coverage and mutants ran only the workload,
because the slice's design description named one bench run; it now names all
eleven. From random start 3 the ring output stage held a random frame bit
for one ring cycle before the reset reached it, and the bench read that byte
as a stray packet; the bench now judges no output before the first reset has
acted, as the sign-off rules for a random start require. The register-level
proof never started because the reader mapped 311 dividers by the constant
``BANKS`` in full (over 30 GB); bank and row are now bit fields, which leaves
the netlist unchanged and reads in 25 s.

Core
----

.. code-block:: text

    FAIL  crossings    11 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to ...
    FAIL  electrical   slew/func/SS: 4 pins over; worst rebuffer737/A 0.3826 ns (at most 0.32)
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[20]
    FAIL  ir           drop/VDD: 1.6579 % (at most 1.5), 11.6 mV at u_slice_sw (68.688, 24.892)
    FAIL  drc          rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (125.61, 133.58)
    FAIL  levels       voq_slice: build/signoff/full-slice/report.json says FAIL

Setup (+34.6 ps after the scan-enable bound was corrected), hold, clocks,
routing, LVS, grid and power passed. The reset inputs and the ring-clock
scan-chain ends are now listed as crossings. The electrical misses were fixed
in the layout (see the core electrical record). The IR drop and the M4
spacing markers are open.

==============================  ============  ============
Item                            slice         core
==============================  ============  ============
setup WNS at SS (ps)            +36.2         +34.6
hold WNS, worst corner (ps)     +11.5         +13.0
router violations               0             0
DRC markers judged              0             18
IR drop (%)                     0.34          1.66 (VDD)
power (mW)                      40.96         170.54
checks passed                   21            18
==============================  ============  ============

Not run at the core: bench, coverage, mutants, gatesim, rtl, faults and
record.
