First synthesis and the choice of BANKS
=======================================

Both levels were synthesized at the SS corner (0.63 V, 100 C) against their
functional constraints, with every register kept, on the RTL of commit
7f63591 (``make synth-slice`` and ``make synth-core``, four threads). Timing was
read without wires and with ideal clocks, so it is optimistic.

=============  ======  ======  ===========  ============  =============  ===========
Level          Effort  Vt      Cells        Flops         Area (um²)     WNS (ps)
=============  ======  ======  ===========  ============  =============  ===========
slice          medium  LVT     50,774       6,529         7,468          -56.1
slice          medium  LVT,    48,941       6,529         7,183          -33.2
                       SLVT
slice          high    LVT     47,043       6,529         7,183          -14.2
top (own)      medium  LVT     21,425       6,179         3,387          +120.5
=============  ======  ======  ===========  ============  =============  ===========

Slice areas include the four SRAMs (1,124 um²). The SLVT run put 23% of the
cells on SLVT.

Cause of the size
-----------------

The plan expected 24,000 cells a slice and 14,000 for the top. The slice's
per-queue state lives in flops: the fabric and local eligibility bitmaps, the
in-flight, parked and pending-request masks (2,560 flops), and their two
512-bit arbiters and the request generator's arbiter. Together with the event
buffers and collectors they take about two thirds of the slice. In the top,
the eight source queues of 12 offers take about 10,000 cells and the 16
shaping buckets about 6,000.

Decision
--------

``BANKS`` stays at 4. Only 4 banks give the 16 SRAMs of the plan, and the
counts are close to the planned sizes in the sign-off limits (48,000 a slice,
28,000 for the top). Two banks would halve the queues and SRAMs to reach a
cell count near the plan's estimate. The outline is derived from the
synthesized area (slice 132.19 x 105.84 um, core 285.12 x 237.60 um).

Worst paths
-----------

Of 274 failing endpoints in the slice (medium effort, LVT, no wires), 252 are
bits of the in-flight mask and 21 are S0 registers of the bank controllers.
The worst path starts at the slice's grant input registers and runs through the
grant buffer's bank match and issue, the S0 choice and the arbiter's acceptance
into the in-flight mask: about 35 levels, 1,114 ps against 1,058 ps. Placement
repair closed it (see the placement record). The top's worst path is the
update of a shaping bucket, 952 ps without wires.

Not checked here: hold, the clock tree and anything after placement.
