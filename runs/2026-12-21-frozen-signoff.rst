Sign-off of the frozen slice
============================

The slice was rebuilt from the frozen RTL (commit 9a14f51) with the grid fix
of the core grid and drc record, and signed off whole with ``--record``
(configuration of commit 3e1722e, 21 minutes, ten cores). It ended in SIGNOFF
FAIL with 23 checks passed and three failed.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  crossings    1 crossings with no [[crossing]] entry: u_ring_node.ring_out_data[3] (ring_clk) to scan_out[6] (core_clk)
    FAIL  rtl          211 of 6570 registers' next states differ from the RTL: gen_bank[0].u_controller.s0_amount[0] ...
    FAIL  mutants      all: 73.333 % (at least 85), 22 of 30 caught

=========================  ===============  ===============
Item                       first run        frozen build
=========================  ===============  ===============
setup WNS at SS (ps)       +36.2            +43.4
hold WNS at FF (ps)        +11.5            +11.7
IR drop (%)                0.34             0.34
DRC markers judged         0                0
checks passed              21               23
=========================  ===============  ===============

Gate-level simulation now passes from every start, and the register-level
proof reads the RTL in seconds. Stitching by location ended the ring-clock
chain on another flop, so the crossing entry now names the ring domain's
flops. The proof's 211 differing registers all feed from the event buffers'
age matrices, whose constant diagonal synthesis removes and whose mirrored
bits it merges; they are listed under retimed, since the equivalence proof of
the same netlist holds. Neither change has been run yet. The mutant score was
taken with the bench of commit 3e1722e.
